# ============================================================================
# gds_xor.py : layer-by-layer XOR of two GDS files
# ============================================================================

import argparse
import os
import re
import resource
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layers above M1 and V0 may differ in a metal-only change. Every other layer,
# including one that the platform's map does not name, must be equal.
UPPER = re.compile(r"^(M[2-9]|V[1-9])$")


def shown(path):
    """A path under the working folder, relative to it, without following links."""
    full = os.path.abspath(path)
    return os.path.relpath(full) if full.startswith(os.getcwd() + os.sep) else path


def fail(message):
    print(f"gds_xor.py: {message}", file=sys.stderr)
    sys.exit(2)


def read_map(path):
    """Layer name by (layer, datatype), from the KLayout layer properties."""
    text = Path(path).read_text()
    layers = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        words = name.group(1).split() if name else []
        if source and len(words) >= 4 and words[1] == "/":
            layers[(int(source.group(1)), int(source.group(2)))] = (words[3], " ".join(words[4:]))
    if not layers:
        fail(f"{path} names no layer")
    return layers


def read_layout(path, top_name):
    if not Path(path).is_file():
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top_name) if top_name else layout.top_cell()
    if cell is None:
        fail(f"{path} has no cell {top_name}")
    return layout, cell


def flat_texts(layout, cell, index):
    """Multiset of (string, x, y) of the texts on one layer, flattened."""
    texts = Counter()
    if not any(next(iter(child.shapes(index).each(db.Shapes.STexts)), None) for child in layout.each_cell()):
        return texts
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True, help="stepping A GDS")
    parser.add_argument("--b", required=True, help="stepping B GDS")
    parser.add_argument("--map", required=True, help="platform layer properties (.lyp)")
    parser.add_argument("--top", default="", help="top cell (default: the only top cell)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--mode", choices=("deep", "tiled"), default="deep")
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in tiled mode, um")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    start = time.time()

    names = read_map(args.map)
    layout_a, top_a = read_layout(args.a, args.top)
    layout_b, top_b = read_layout(args.b, args.top or top_a.name)
    if top_a.name != top_b.name:
        fail(f"top cells differ: {top_a.name} and {top_b.name}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    loaded = time.time() - start

    # Layers of either file
    keys = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b) for info in layout.layer_infos()})
    indices = {}
    for key in keys:
        info = db.LayerInfo(*key)
        indices[key] = (layout_a.layer(info), layout_b.layer(info))

    # Deep mode keeps the hierarchy, so equal cells cost little. Tiled mode
    # flattens each tile and serves as a cross-check.
    differences = {}
    if args.mode == "deep":
        store = db.DeepShapeStore()
        store.threads = args.threads
        for key in keys:
            index_a, index_b = indices[key]
            region_a = db.Region(top_a.begin_shapes_rec(index_a), store)
            region_b = db.Region(top_b.begin_shapes_rec(index_b), store)
            differences[key] = (region_a ^ region_b).flatten()
    else:
        processor = db.TilingProcessor()
        processor.dbu = layout_a.dbu
        processor.tile_size(args.tile, args.tile)
        processor.threads = args.threads
        for number, key in enumerate(keys):
            index_a, index_b = indices[key]
            processor.input(f"a{number}", top_a.begin_shapes_rec(index_a))
            processor.input(f"b{number}", top_b.begin_shapes_rec(index_b))
            differences[key] = db.Region()
            processor.output(f"x{number}", differences[key])
            processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile)")
        processor.execute("GDS XOR")
    compared = time.time() - start - loaded

    # Texts, flat
    texts_start = time.time()
    text_changes = {}
    for key in keys:
        index_a, index_b = indices[key]
        texts_a = flat_texts(layout_a, top_a, index_a)
        texts_b = flat_texts(layout_b, top_b, index_b)
        text_changes[key] = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    texts_time = time.time() - texts_start

    # Report
    scale = layout_a.dbu ** 2
    lines = [
        f"GDS XOR of {top_a.name}, flattened from the top cell",
        f"A        {shown(args.a)}",
        f"B        {shown(args.b)}",
        f"Layers   {args.map}",
        f"Mode     {args.mode}" + (f", tiles of {args.tile:g} um" if args.mode == "tiled" else "") + f", {args.threads} threads",
        "",
        f"{'Layer':<9} {'Name':<22} {'Class':<9} {'XOR area (um2)':>15} {'Texts':>6}  Extent of the differences (um)",
    ]
    base_changes = []
    for key in keys:
        layer, purpose = names.get(key, ("?", "not in the map"))
        kind = "upper" if UPPER.match(layer) else ("base" if key in names else "unmapped")
        region = differences[key]
        area = region.area() * scale
        where = ""
        if not region.is_empty():
            box = region.bbox().to_dtype(layout_a.dbu)
            where = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
        changed = not region.is_empty() or text_changes[key] > 0
        if changed and kind != "upper":
            base_changes.append(f"{key[0]}/{key[1]}")
        label = f"{layer} {purpose}".strip()
        lines.append(f"{key[0]:>3}/{key[1]:<5} {label:<22} {kind:<9} {area:15.6f} {text_changes[key]:6d}  {where}".rstrip())

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    total = time.time() - start
    lines += [
        "",
        f"Time     {total:.1f} s (read {loaded:.1f} s, XOR {compared:.1f} s, texts {texts_time:.1f} s), "
        f"peak memory {peak:.0f} MB",
    ]
    if base_changes:
        lines.append(f"FAIL layers through M1 and V0 differ: {', '.join(base_changes)}")
    else:
        lines.append("PASS every layer through M1 and V0 is equal")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if base_changes else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"{type(error).__name__}: {error}")

# ============================================================================
# spare_map.py : spare-cell share, reach and map
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

import odb

# ----------------------------------------------------------------------------
# Limits and kinds
# ----------------------------------------------------------------------------

MIN_SHARE   = 0.02
MAX_REACH   = 20.0          # um, Manhattan
SAMPLE_STEP = 1.0           # um along each row

# Any drive strength of a kind counts, because sizing may change the spare
# flip-flop, which is not marked do-not-touch.
KINDS = [
    ("inv",   "INVx",   (0, 114, 178),   "INVERTER"),
    ("nand2", "NAND2x", (0, 158, 115),   "NAND2"),
    ("nor2",  "NOR2x",  (230, 159, 0),   "NOR2"),
    ("aoi22", "AOI22x", (204, 121, 167), "AOI22"),
    ("sdfh",  "SDFH",   (86, 180, 233),  "SCAN FLOP"),
]
TIE = ("tie", "TIE", (120, 120, 120), "TIE")

CONTROL_PINS = {"CLK", "SE", "SI"}


def kind_of(master_name):
    for kind, prefix, _, _ in KINDS + [TIE]:
        if master_name.startswith(prefix):
            return kind
    return None


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

def is_free(inst):
    """A spare is free while every data input still hangs on a tie cell."""
    for iterm in inst.getITerms():
        term = iterm.getMTerm()
        if term.getSigType() not in ("SIGNAL", "CLOCK") or term.getIoType() != "INPUT":
            continue
        if term.getName() in CONTROL_PINS:
            continue
        net = iterm.getNet()
        if net is None:
            continue
        drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()]
        if not drivers or not all(name.startswith("TIE") for name in drivers):
            return False
    return True


def peer_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def connections(inst):
    """Driver of each input pin and loads of each output pin, by instance and pin."""
    result = {}
    for iterm in inst.getITerms():
        term = iterm.getMTerm()
        if term.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        net = iterm.getNet()
        peers = set()
        if net is not None:
            wanted = "OUTPUT" if term.getIoType() == "INPUT" else "INPUT"
            for other in net.getITerms():
                if other.getInst().getId() != inst.getId() and other.getMTerm().getIoType() in (wanted, "INOUT"):
                    peers.add(peer_name(other))
            for port in net.getBTerms():
                if port.getIoType() in ("INPUT" if wanted == "OUTPUT" else "OUTPUT", "INOUT"):
                    peers.add(f"port/{port.getName()}")
        result[term.getName()] = peers
    return result


def changed_pins(kind, before, after):
    """Pins whose driver or loads differ. A tie cell counts only where it gained a load,
    because it also loses one whenever a change takes a spare that it held."""
    pins = []
    for pin in sorted(set(before) | set(after)):
        old, new = before.get(pin, set()), after.get(pin, set())
        if (new - old) if kind == "tie" else (old != new):
            pins.append(pin)
    return pins


def read_cells(block, scale):
    areas = {"logic": 0.0, "tap": 0.0, "fill": 0.0}
    macros = []
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
            continue
        area = master.getWidth() * master.getHeight() / scale ** 2
        name = master.getName()
        if master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
            areas["fill"] += area
            continue
        if master.getType() == "CORE_WELLTAP":
            areas["tap"] += area
            continue
        areas["logic"] += area
        if not inst.getName().startswith("spare_"):
            continue
        kind = kind_of(name)
        if kind is None:
            sys.exit(f"spare_map.py: {inst.getName()} is a {name}, which is no spare kind")
        spares.append({
            "name": inst.getName(),
            "master": name,
            "kind": kind,
            "x": (box.xMin() + box.xMax()) / 2 / scale,
            "y": (box.yMin() + box.yMax()) / 2 / scale,
            "box": (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale),
            "area": area,
            "free": kind == "tie" or is_free(inst),
            "stitched": kind != "sdfh" or all(inst.findITerm(pin).getNet() is not None for pin in CONTROL_PINS),
            "instance": inst,
            "taken": "",
        })
    return areas, macros, spares


# ----------------------------------------------------------------------------
# Placeable points
# ----------------------------------------------------------------------------

def inside_any(xs, y, boxes):
    hit = np.zeros(len(xs), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        if y0 <= y <= y1:
            hit |= (xs >= x0) & (xs <= x1)
    return hit


def sample_rows(block, scale, macros):
    """One point every SAMPLE_STEP along the middle of each row, off macros and blockages."""
    keepouts = list(macros)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        keepouts.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        x0, x1 = box.xMin() / scale, box.xMax() / scale
        y0, y1 = box.yMin() / scale, box.yMax() / scale
        xs = np.arange(x0 + SAMPLE_STEP / 2, x1, SAMPLE_STEP)
        y = (y0 + y1) / 2
        keep = ~inside_any(xs, y, keepouts)
        rows.append((x0, y0, y1, xs, keep))
    return rows


def nearest(points, spots):
    """Manhattan and Euclidean distance from each point to the nearest spot."""
    if len(spots) == 0:
        return np.full(len(points), np.inf), np.full(len(points), np.inf)
    manhattan = np.empty(len(points))
    euclidean = np.empty(len(points))
    for start in range(0, len(points), 4096):
        dx = np.abs(points[start:start + 4096, None, 0] - spots[None, :, 0])
        dy = np.abs(points[start:start + 4096, None, 1] - spots[None, :, 1])
        manhattan[start:start + 4096] = (dx + dy).min(axis=1)
        euclidean[start:start + 4096] = np.hypot(dx, dy).min(axis=1)
    return manhattan, euclidean


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def draw_text(image, left, top, text, size=2, colour=(0, 0, 0)):
    for index, char in enumerate(text.upper()):
        rows = GLYPHS.get(char, GLYPHS[" "]).split()
        for line, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 6 + column) * size
                    y = top + line * size
                    image[y:y + size, x:x + size] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                     + chunk(b"IEND", b""))


def draw_map(path, title, die, rows, reach, macros, spares):
    die_x, die_y, width_um, height_um = die
    pixels = 1600 / max(width_um, height_um)
    legend = 150
    width = int(round(width_um * pixels))
    height = int(round(height_um * pixels))
    image = np.full((height + legend, width, 3), 255, dtype=np.uint8)

    def to_pixels(x0, y0, x1, y1, grow=0):
        left = int((x0 - die_x) * pixels) - grow
        right = max(int((x1 - die_x) * pixels), left + 1) + grow
        top = height - int((y1 - die_y) * pixels) - grow
        bottom = max(height - int((y0 - die_y) * pixels), top + 1) + grow
        return max(top, 0), min(bottom, height), max(left, 0), min(right, width)

    # Reach shading: white near a full set of spares, grey towards the limit
    image[:height] = (235, 235, 235)
    offset = 0
    for x0, y0, y1, xs, keep in rows:
        distance = reach[offset:offset + len(xs)]
        offset += len(xs)
        top, bottom, left, right = to_pixels(x0, y0, x0 + len(xs) * SAMPLE_STEP, y1)
        columns = np.arange(left, right)
        index = np.clip(((columns + 0.5) / pixels + die_x - x0) // SAMPLE_STEP, 0, len(xs) - 1).astype(int)
        shade = np.clip(255 - 110 * distance[index] / MAX_REACH, 145, 255).astype(np.uint8)
        colour = np.stack([shade, shade, shade], axis=1)
        colour[distance[index] > MAX_REACH] = (220, 0, 0)
        colour[~keep[index]] = (235, 235, 235)
        image[top:bottom, left:right] = colour[None, :, :]

    # Macros
    for box in macros:
        top, bottom, left, right = to_pixels(*box)
        image[top:bottom, left:right] = (90, 90, 90)
        image[top:top + 2, left:right] = 0
        image[bottom - 2:bottom, left:right] = 0
        image[top:bottom, left:left + 2] = 0
        image[top:bottom, right - 2:right] = 0

    # Spare cells, grown to at least three pixels
    colours = {kind: colour for kind, _, colour, _ in KINDS + [TIE]}
    for spare in spares:
        top, bottom, left, right = to_pixels(*spare["box"], grow=1)
        image[top:bottom, left:right] = colours[spare["kind"]] if spare["free"] else (0, 0, 0)

    # Spares taken by the change, ringed
    for spare in spares:
        if spare["taken"]:
            top, bottom, left, right = to_pixels(*spare["box"], grow=14)
            for ring in range(4):
                image[top + ring, left:right] = 0
                image[bottom - 1 - ring, left:right] = 0
                image[top:bottom, left + ring] = 0
                image[top:bottom, right - 1 - ring] = 0

    # Die outline and legend
    image[0:2, :] = 0
    image[height - 2:height, :] = 0
    image[:height, 0:2] = 0
    image[:height, width - 2:width] = 0
    draw_text(image, 10, height + 12, title)
    entries = [(label, colour) for _, _, colour, label in KINDS + [TIE]]
    entries += [("USED", (0, 0, 0)), ("MACRO", (90, 90, 90)), ("MISS", (220, 0, 0))]
    if any(spare["taken"] for spare in spares):
        entries.append(("TAKEN", None))
    for index, (label, colour) in enumerate(entries):
        left = 10 + (index % 5) * 200
        top = height + 50 + (index // 5) * 40
        if colour is None:
            image[top:top + 20, left:left + 20] = 0
            image[top + 3:top + 17, left + 3:left + 17] = 255
        else:
            image[top:top + 20, left:left + 20] = colour
        draw_text(image, left + 30, top + 3, label)
    write_png(path, image)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--base", help="stepping A database, to mark the spares that stepping B took")
    parser.add_argument("--name", required=True, help="stem of the map and table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if not Path(args.odb).is_file():
        sys.exit(f"spare_map.py: no database {args.odb}")
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    areas, macros, spares = read_cells(block, scale)
    if areas["logic"] <= 0:
        sys.exit(f"spare_map.py: {args.odb} holds no standard cells")
    failed = []

    # Share of cell area
    free = [spare for spare in spares if spare["free"]]
    spare_area = sum(spare["area"] for spare in free)
    counted = areas["logic"] + areas["tap"]
    share = spare_area / counted
    print(f"Database      {args.odb}")
    print(f"Spare cells   {len(spares)} ({len(spares) - len(free)} used), {spare_area:.1f} um2 free")
    print(f"Cell area     {counted:.1f} um2 (logic {areas['logic']:.1f}, taps {areas['tap']:.1f}; "
          f"fill and decaps {areas['fill']:.1f} left out)")
    print(f"Spare share   {100 * share:.2f}% of cell area with taps, "
          f"{100 * spare_area / areas['logic']:.2f}% without (limit {100 * MIN_SHARE:.0f}%)")
    if share < MIN_SHARE:
        failed.append(f"spare share {100 * share:.2f}% is under {100 * MIN_SHARE:.0f}%")

    # A spare flip-flop serves a metal-only change only while it is clocked and scanned.
    loose = [spare["name"] for spare in free if not spare["stitched"]]
    print(f"Spare flops   {sum(spare['kind'] == 'sdfh' for spare in free)} free, {len(loose)} without clock, "
          f"scan enable or scan input")
    if loose:
        failed.append(f"{len(loose)} spare flip-flops are not clocked and scanned, first {sorted(loose)[0]}")

    # Reach of each kind from every placeable point
    rows = sample_rows(block, scale, macros)
    points = np.array([(x, (y0 + y1) / 2) for _, y0, y1, xs, keep in rows for x in xs])
    keep = np.concatenate([keep for *_, keep in rows])
    if not keep.any():
        sys.exit(f"spare_map.py: {args.odb} has no placeable row outside the macros")
    print(f"Core points   {int(keep.sum())} on {len(rows)} rows, every {SAMPLE_STEP:g} um, "
          f"Manhattan distance to the cell centre")
    reach = np.zeros(len(points))
    for kind, _, _, label in KINDS:
        spots = np.array([(spare["x"], spare["y"]) for spare in free if spare["kind"] == kind]).reshape(-1, 2)
        manhattan, euclidean = nearest(points, spots)
        distance = np.where(keep, manhattan, 0.0)
        reach = np.maximum(reach, distance)
        worst = int(np.argmax(distance))
        missed = int((distance > MAX_REACH).sum())
        straight = float(np.where(keep, euclidean, 0.0).max())
        print(f"Reach {kind:<6} {len(spots):5d} free  worst {distance[worst]:6.1f} um at "
              f"({points[worst][0]:.1f}, {points[worst][1]:.2f})  {missed} points over {MAX_REACH:g} um  "
              f"(Euclidean worst {straight:.1f} um)")
        if missed:
            failed.append(f"{missed} core points are over {MAX_REACH:g} um from a free {label.lower()}")

    # Spares taken between the steppings
    if args.base:
        if not Path(args.base).is_file():
            sys.exit(f"spare_map.py: no database {args.base}")
        base_database = odb.dbDatabase.create()
        odb.read_db(base_database, args.base)
        base_block = base_database.getChip().getBlock()
        if base_block.getName() != block.getName():
            sys.exit(f"spare_map.py: {args.base} holds {base_block.getName()}, not {block.getName()}")
        present = {spare["name"] for spare in spares}
        missing = sorted(inst.getName() for inst in base_block.getInsts()
                         if inst.getName().startswith("spare_") and inst.getName() not in present)
        for spare in spares:
            before = base_block.findInst(spare["name"])
            if before is None:
                sys.exit(f"spare_map.py: {spare['name']} is not in {args.base}")
            pins = changed_pins(spare["kind"], connections(before), connections(spare["instance"]))
            spare["taken"] = " ".join(pins)
        taken = [spare for spare in spares if spare["taken"]]
        print(f"Stepping A    {args.base}")
        print(f"Taken         {len(taken)} spares whose connections differ from stepping A")
        for spare in sorted(taken, key=lambda spare: spare["name"]):
            print(f"  {spare['name']:<28} {spare['master']:<22} pins {spare['taken']}  "
                  f"at ({spare['x']:.3f}, {spare['y']:.3f})")
        if missing:
            failed.append(f"{len(missing)} spares of stepping A are gone, first {missing[0]}")

    # Table and map
    table = out / f"{args.name}_spares.csv"
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["name", "master", "kind", "x_um", "y_um", "free"]
        writer.writerow(header + (["taken", "changed_pins"] if args.base else []))
        for spare in sorted(spares, key=lambda spare: spare["name"]):
            row = [spare["name"], spare["master"], spare["kind"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
                   int(spare["free"])]
            if args.base:
                row += [int(bool(spare["taken"])), spare["taken"]]
            writer.writerow(row)
    die = block.getDieArea()
    picture = out / f"{args.name}_spares.png"
    title = f"{args.name} spares {100 * share:.2f} pct  worst reach {reach.max():.1f} um"
    if args.base:
        title += f"  {sum(bool(spare['taken']) for spare in spares)} taken"
    draw_map(picture, title, (die.xMin() / scale, die.yMin() / scale, die.dx() / scale, die.dy() / scale),
             rows, reach, macros, spares)
    print(f"Written       {table}, {picture}")

    for line in failed:
        print(f"FAIL {line}")
    if failed:
        sys.exit(1)
    print("PASS spare share and reach")


main()

# ============================================================================
# stepb_pin_vias.py : changed nets cut back to their pin vias
# ============================================================================

import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_paths import encode, wire_paths

results = os.environ["RESULTS_DIR"]

db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/6_0_eco_edit.odb")
block = db.getChip().getBlock()
tech = db.getTech()

with open(f"{results}/6_0_eco_nets.txt") as stream:
    changed = [block.findNet(line.strip()) for line in stream if line.strip()]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Cells on a grid of 5 um, to find the pin under a point
GRID = 5 * block.getDbUnitsPerMicron()
cells = collections.defaultdict(list)
for inst in block.getInsts():
    box = inst.getBBox()
    for column in range(box.xMin() // GRID, box.xMax() // GRID + 1):
        for row in range(box.yMin() // GRID, box.yMax() // GRID + 1):
            cells[column, row].append(inst)


def pin_at(x, y, layer):
    for inst in cells[x // GRID, y // GRID]:
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            for iterm in inst.getITerms():
                for shape_layer, rect in iterm.getGeometries():
                    if shape_layer.getName() == layer and rect.intersects(odb.Point(x, y)):
                        return iterm
    return None


# ----------------------------------------------------------------------------
# Cut back
# ----------------------------------------------------------------------------

# A path that starts on M1 is a via onto a pin. It stays, with the net that
# now holds its pin, so that routing the changed nets again leaves M1 and V0
# exactly as they were. Of the rest of each changed net's wire, every path
# that still joins two others or a pin, and meets no pin that left the net,
# stays too, so that a net which only gains pins keeps its whole wire. The
# router then only joins the new pins and the parts that are left.
def points_of(path):
    return [tuple(step[1:3]) for step in path if step[0] == "point"]


def ports(path):
    """(layer, x1, y1, x2, y2) lines that a path touches."""
    layer = path[0][1]
    found = []
    points = points_of(path)
    for index, point in enumerate(points):
        if index:
            found.append((layer, *points[index - 1], *point))
    for step in path:
        if step[0] == "via":
            via = tech.findVia(step[1])
            other = via.getTopLayer() if via.getBottomLayer().getName() == layer else via.getBottomLayer()
            found += [(layer, *points[-1], *points[-1]), (other.getName(), *points[-1], *points[-1])]
            layer = other.getName()
        elif step[0] == "rect":
            found.append((layer, *points[-1], *points[-1]))
    if len(points) == 1 and not found:
        found.append((layer, *points[0], *points[0]))
    return found


def touch(first, second):
    return any(a[0] == b[0] and min(a[1], a[3]) <= max(b[1], b[3]) and min(b[1], b[3]) <= max(a[1], a[3])
               and min(a[2], a[4]) <= max(b[2], b[4]) and min(b[2], b[4]) <= max(a[2], a[4])
               for a in first for b in second)


def is_stub(path, paths, shapes):
    """A path that no longer joins anything: a segment that meets fewer than
    two others, a via with nothing on one of its layers (its pad alone would
    break the minimum area), or a patch left on its own."""
    joined = [other for other in paths
              if other is not path and not any(step[0] == "rect" for step in other)
              and touch(shapes[id(path)], shapes[id(other)])]
    if any(step[0] == "rect" for step in path):
        return not joined
    if any(step[0] == "via" for step in path):
        return not all(any(touch([port], shapes[id(other)]) for other in joined) for port in shapes[id(path)])
    return len(joined) < 2


kept = collections.defaultdict(list)
taken = 0
for net in changed:
    wire = net.getWire()
    if wire is None:
        continue
    paths = wire_paths(wire)
    pins = []
    moved = []
    rest = []
    for path in paths:
        if path[0][1] != "M1":
            rest.append(path)
            continue
        points = points_of(path)
        owner = next((iterm for point in points if (iterm := pin_at(*point, "M1"))), None)
        if owner is None or owner.getNet() is None:
            sys.exit(f"stepb_pin_vias: {net.getName()} has an M1 path at {points} on no connected pin")
        if owner.getNet().getName() == net.getName():
            pins.append(path)
        else:
            kept[owner.getNet().getName()].append(path)
            moved.append((owner.getNet().getName(), ports(path)))

    # A patch on a via that moves to another net goes with it, because it
    # holds that via's landing at the minimum area (lane trial 5: Min_Area on
    # M2 at the spare input that gate_enable took over).
    shapes = {id(path): ports(path) for path in pins + rest}
    patches = []
    for path in rest:
        owner = next((name for name, via in moved if touch(shapes[id(path)], via)), None)
        if owner is not None and any(step[0] == "rect" for step in path):
            kept[owner].append(path)
            patches.append(path)
    rest = [path for path in rest if all(path is not patch for patch in patches)]

    # Paths over a pin that left the net, and then those that lead nowhere,
    # are taken up. A spare's tie runs on one M2 track over all of its
    # inputs, and kept whole it would short each input that the ECO takes.
    over = [path for path in rest if any(touch(shapes[id(path)], via) for _, via in moved)]
    rest = [path for path in rest if all(path is not other for other in over)]
    taken += len(over)
    while True:
        stubs = [path for path in rest if is_stub(path, pins + rest, shapes)]
        if not stubs:
            break
        rest = [path for path in rest if all(path is not stub for stub in stubs)]
        taken += len(stubs)
    kept[net.getName()] += pins + rest
    odb.dbWire_destroy(wire)

for name, paths in kept.items():
    net = block.findNet(name)
    if name not in {net.getName() for net in changed}:
        sys.exit(f"stepb_pin_vias: {name} holds a pin of a changed net, but did not change")
    encode(net, paths)

moved = sum(len(paths) for paths in kept.values())
print(f"stepb_pin_vias: {len(changed)} changed nets, {moved} paths at pins kept, {taken} other paths taken up")
odb.write_db(db, f"{results}/6_0_eco_cut.odb")
odb.write_def(block, f"{results}/6_0_eco_cut.def")

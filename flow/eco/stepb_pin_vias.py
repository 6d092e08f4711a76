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

# A path that starts on M1 is a via onto a pin, or a patch or jog on it. It
# stays, with the net that now holds its pin, so that routing the changed
# nets again leaves M1 and V0 exactly as they were. So do the M2 segments and
# patches that meet such a via, unless a segment runs to a pin of another
# net: a lone via landing makes line ends that the router's end-of-line rule
# rejects. The rest of each changed net's wire is taken up.
def points_of(path):
    return [tuple(step[1:3]) for step in path if step[0] == "point"]


kept = collections.defaultdict(list)
taken = 0
for net in changed:
    wire = net.getWire()
    if wire is None:
        continue
    paths = wire_paths(wire)
    landing_net = {}
    for path in paths:
        if path[0][1] != "M1":
            continue
        points = points_of(path)
        owner = next((iterm for point in points if (iterm := pin_at(*point, "M1"))), None)
        if owner is None or owner.getNet() is None:
            sys.exit(f"stepb_pin_vias: {net.getName()} has an M1 path at {points} on no connected pin")
        kept[owner.getNet().getName()].append(path)
        if any(step[0] == "via" for step in path):
            landing_net[points[-1]] = owner.getNet().getName()
    for path in paths:
        if path[0][1] == "M1":
            continue
        owners = {landing_net[point] for point in points_of(path) if point in landing_net}
        on_m2 = path[0][1] == "M2" and not any(step[0] == "via" for step in path)
        if on_m2 and len(owners) == 1:
            kept[owners.pop()].append(path)
        else:
            taken += 1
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

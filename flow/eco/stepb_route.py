# ============================================================================
# stepb_route.py : changed nets routed against every held wire
# ============================================================================

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_paths import encode, wire_paths, wire_boxes

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------

# The router rips up and reroutes neighbouring wires and clock trunks even
# when they are FIXED. It is therefore run in a scratch database read from
# the edited DEF, in which every net but the changed ones is special, and
# only the changed nets' wires are taken back into the edited database.
tech = Tech()
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/6_0_eco_cut.def")
block = design.getBlock()
tech_db = block.getDb().getTech()

with open(f"{results}/6_0_eco_nets.txt") as stream:
    changed = [line.strip() for line in stream if line.strip()]
for name in changed:
    if block.findNet(name) is None:
        sys.exit(f"stepb_route: changed net {name} is not in the edited DEF")

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The clock nets keep their double-spacing rule in the real database, but a
# special net has none. Their shapes are widened here by the rule's extra
# spacing on each side, so that a new wire that keeps the normal spacing from
# the widened shape keeps the rule's spacing from the real one.
def rule_margins(net):
    rule = net.getNonDefaultRule()
    margins = {}
    if rule is None:
        return margins
    for layer in tech_db.getLayers():
        if layer.getType() != "ROUTING":
            continue
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None and layer_rule.getSpacing() > layer.getSpacing():
            margins[layer.getName()] = layer_rule.getSpacing() - layer.getSpacing()
    return margins


# M2 shapes by grid cell, to place new pin vias clear of them
M2_GRID = 2000
m2_cells = collections.defaultdict(list)


def index_box(x1, y1, x2, y2):
    for column in range(x1 // M2_GRID, x2 // M2_GRID + 1):
        for row in range(y1 // M2_GRID, y2 // M2_GRID + 1):
            m2_cells[column, row].append((x1, y1, x2, y2))


def m2_clear(x1, y1, x2, y2):
    return not any(box[0] < x2 and x1 < box[2] and box[1] < y2 and y1 < box[3]
                   for column in range(x1 // M2_GRID, x2 // M2_GRID + 1)
                   for row in range(y1 // M2_GRID, y2 // M2_GRID + 1)
                   for box in m2_cells[column, row])


# The router checks no corner spacing against a special wire, but it does
# against an obstruction (lane trial 5: four Corner_Spacing markers on M3
# between new line ends and held via pads on the next track). Near the
# changed nets, each held shape from M2 up is therefore also an obstruction.
# Boxes in line on one track are joined first, because every corner of an
# obstruction counts, even one inside the net's own metal.
def joined_boxes(boxes):
    lines = collections.defaultdict(list)
    for layer, x1, y1, x2, y2 in boxes:
        if layer.getDirection() == "HORIZONTAL":
            lines[layer, "x", y1, y2].append([x1, x2])
        else:
            lines[layer, "y", x1, x2].append([y1, y2])
    for (layer, axis, low, high), spans in lines.items():
        spans.sort()
        merged = [spans[0]]
        for start, end in spans[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            yield (layer, start, low, end, high) if axis == "x" else (layer, low, start, high, end)


NEAR = 5 * block.getDbUnitsPerMicron()
pin_boxes = [iterm.getBBox() for name in changed for iterm in block.findNet(name).getITerms()]
near = (min(box.xMin() for box in pin_boxes) - NEAR, min(box.yMin() for box in pin_boxes) - NEAR,
        max(box.xMax() for box in pin_boxes) + NEAR, max(box.yMax() for box in pin_boxes) + NEAR)


def is_near(x1, y1, x2, y2):
    return x1 <= near[2] and near[0] <= x2 and y1 <= near[3] and near[1] <= y2


held = 0
widened = 0
held_shapes = 0
obstructions = 0
changed_set = set(changed)
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in changed_set:
        continue
    margins = rule_margins(net)
    swire = odb.dbSWire_create(net, "ROUTED")
    upper = []
    for layer, x1, y1, x2, y2 in wire_boxes(wire):
        margin = margins.get(layer.getName(), 0)
        box = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
        odb.dbSBox_create(swire, layer, *box, "NONE")
        held_shapes += 1
        if layer.getName() == "M2":
            index_box(*box)
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= 2 and is_near(*box):
            upper.append((layer, *box))
    for layer, *box in joined_boxes(upper):
        odb.dbObstruction_create(block, layer, *box)
        obstructions += 1
    odb.dbWire_destroy(wire)
    net.setNonDefaultRule(None)
    net.setSpecial()
    held += 1
    widened += bool(margins)
print(f"stepb_route: {held} nets held as special wires ({held_shapes} shapes), "
      f"{widened} of them widened by their spacing rule")
print(f"stepb_route: {obstructions} obstructions from M2 up within {NEAR // block.getDbUnitsPerMicron()} um "
      f"of the changed nets' pins")

# Fill holds no signal pins, and without it pin access takes a third of the time.
fill = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in fill:
    odb.dbInst_destroy(inst)
print(f"stepb_route: {len(fill)} fill cells left out of the scratch design")

# ----------------------------------------------------------------------------
# Kept pin vias
# ----------------------------------------------------------------------------

# The router rips up a changed net's pin vias, and a FIXED via stops it from
# routing the net at all. In the scratch design each kept via's pin is
# therefore taken off its net, the M1 and cut shapes of the kept wire are held
# like the other wires, and its metal from M2 up becomes a pin of the net,
# which the router reaches like any other.
def groups_of(paths):
    """Kept paths in groups that share a point."""
    groups = []
    for path in paths:
        points = {tuple(step[1:3]) for step in path if step[0] == "point"}
        joined = [group for group in groups if group[0] & points]
        for group in joined:
            groups.remove(group)
            points |= group[0]
        groups.append((points, [path] + [item for group in joined for item in group[1]]))
    return [group[1] for group in groups]


hold = odb.dbNet_create(block, "stepb_hold")
hold_wire = odb.dbSWire_create(hold, "ROUTED")
scratch = odb.dbNet_create(block, "stepb_scratch")
landings = 0


def add_landing(net, paths):
    global landings
    encode(scratch, paths)
    landings += 1
    bterm = odb.dbBTerm_create(net, f"stepb_landing_{landings}")
    bterm.setSigType("SIGNAL")
    bterm.setIoType("INOUT")
    bpin = odb.dbBPin_create(bterm)
    for layer, *shape in wire_boxes(scratch.getWire()):
        if layer.getType() == "ROUTING" and layer.getName() != "M1":
            odb.dbBox_create(bpin, layer, *shape)
            if layer.getName() == "M2":
                index_box(*shape)
        else:
            odb.dbSBox_create(hold_wire, layer, *shape, "NONE")
    bpin.setPlacementStatus("FIRM")
    odb.dbWire_destroy(scratch.getWire())


for name in changed:
    net = block.findNet(name)
    if net.getWire() is None:
        continue
    for group in groups_of(wire_paths(net.getWire())):
        vias = [path for path in group if path[0][1] == "M1"]
        for path in vias:
            x, y = next(step[1:3] for step in path if step[0] == "point")
            pin = next((iterm for iterm in net.getITerms()
                        if any(layer.getName() == "M1" and rect.intersects(odb.Point(x, y))
                               for layer, rect in iterm.getGeometries())), None)
            if pin is None:
                sys.exit(f"stepb_route: a kept path of {name} at ({x}, {y}) is on none of its pins")
            pin.disconnect()
        add_landing(net, group)
    odb.dbWire_destroy(net.getWire())

# ----------------------------------------------------------------------------
# New pin vias
# ----------------------------------------------------------------------------

# The router's own access to a new pin (a spare's output) may hang the via's
# M1 enclosure 11 nm past the end of the pin (lane trial 3, two spares), which
# changes M1. Each new pin therefore gets a VIA12 here, on an M2 track where
# the enclosure lies inside the pin and the landing keeps 36 nm (or else
# 18 nm) from other M2 shapes, and the router reaches it like a kept one. A
# pin with an M2 shape of its own (a scan flop's SI) is left to the router,
# which joins it on M2.
via12 = tech_db.findVia("VIA12")
enclosure = next(box for box in via12.getBoxes() if box.getTechLayer().getName() == "M1")
landing = next(box for box in via12.getBoxes() if box.getTechLayer().getName() == "M2")
tracks = sorted(block.findTrackGrid(tech_db.findLayer("M2")).getGridY())
clearance = int(0.036 * block.getDbUnitsPerMicron())
pin_vias = collections.defaultdict(list)
for name in changed:
    net = block.findNet(name)
    for iterm in list(net.getITerms()):
        if any(layer.getName() == "M2" for layer, _ in iterm.getGeometries()):
            continue
        spots = []
        for layer, rect in iterm.getGeometries():
            if layer.getName() != "M1" or rect.dx() < enclosure.getDX():
                continue
            x = (rect.xMin() + rect.xMax()) // 2
            if not (rect.xMin() <= x + enclosure.xMin() and x + enclosure.xMax() <= rect.xMax()):
                continue
            middle = (rect.yMin() + rect.yMax()) // 2
            for y in tracks:
                if rect.yMin() <= y + enclosure.yMin() and y + enclosure.yMax() <= rect.yMax():
                    spots.append((abs(y - middle), x, y))
        spot = next(((x, y) for margin in (clearance, clearance // 2) for _, x, y in sorted(spots)
                     if m2_clear(x + landing.xMin() - margin, y + landing.yMin() - margin,
                                 x + landing.xMax() + margin, y + landing.yMax() + margin)), None)
        if spot is None:
            shapes = [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                      for layer, rect in iterm.getGeometries()]
            sys.exit(f"stepb_route: no via spot inside pin {iterm.getInst().getName()}/"
                     f"{iterm.getMTerm().getName()} {shapes}, candidates {sorted(spots)}")
        path = [("path", "M1"), ("point", *spot), ("via", "VIA12")]
        pin_vias[name].append(path)
        iterm.disconnect()
        add_landing(net, [path])
hold.setSpecial()
odb.dbNet_destroy(scratch)
print(f"stepb_route: {landings} landings, {sum(map(len, pin_vias.values()))} of them new pin vias, stand in as pins of their nets")

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The held wires take most of the global router's capacity, so its overflow
# is allowed. The detailed router follows the guides loosely.
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
design.evalTclString("global_route -allow_congestion -verbose")
# Markers on kept geometry never clear, and the later passes take the whole
# lane again (up to 5 minutes each), so the router stops after 16.
design.evalTclString(f"detailed_route -output_drc {reports}/6_0_eco_drc.rpt -droute_end_iter 16 -verbose 1")
result = design.evalTclString("drt::detailed_route_num_drvs")
if not result.isdigit():
    sys.exit(f"stepb_route: the detailed router did not finish ({result})")

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# The router also marks stepping-A geometry: the end of a kept landing, read
# as a pin, against a held wire (Lef58EolKeepOut), where the same shapes
# routed clean as one wire in stepping A. A marker spans the two shapes that
# break the rule, so it counts against the route when it touches a new shape
# of a changed net on its layer.
scale = block.getDbUnitsPerMicron()
new_shapes = collections.defaultdict(list)
for name in changed:
    net = block.findNet(name)
    paths = wire_paths(net.getWire()) if net.getWire() is not None else []
    if paths or pin_vias[name]:
        encode(scratch_check := odb.dbNet_create(block, "stepb_check"), paths + pin_vias[name])
        for layer, *shape in wire_boxes(scratch_check.getWire()):
            new_shapes[layer.getName()].append(shape)
        odb.dbNet_destroy(scratch_check)


def near_new_shape(layer, x1, y1, x2, y2):
    return any(box[0] <= x2 and x1 <= box[2] and box[1] <= y2 and y1 <= box[3] for box in new_shapes[layer])


markers = []
with open(f"{reports}/6_0_eco_drc.rpt") as stream:
    for line in stream:
        if line.startswith("violation type:"):
            markers.append({"type": line.split(":", 1)[1].strip()})
        elif line.strip().startswith("srcs:"):
            markers[-1]["srcs"] = line.split(":", 1)[1].strip()
        elif line.strip().startswith("bbox"):
            numbers = re.findall(r"-?\d+\.\d+", line)
            markers[-1]["box"] = [round(float(number) * scale) for number in numbers[:4]]
            markers[-1]["layer"] = line.split("on Layer")[1].strip()
violations = [marker for marker in markers if near_new_shape(marker["layer"], *marker["box"])]
for marker in markers:
    where = "new" if marker in violations else "kept"
    print(f"stepb_route: {where:4} {marker['type']} {marker['layer']} {marker['box']} {marker['srcs']}")
print(f"stepb_route: {len(markers)} markers, {len(violations)} of them at new shapes")

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

unrouted = []
with open(f"{results}/6_0_eco_wires.txt", "w") as stream:
    for name in changed:
        net = block.findNet(name)
        # A net whose pins all lie under its kept wire takes no new wire here,
        # and a scan flop's M2 pin can lie under it as well. The joins of
        # every changed net are checked on the final database.
        if net.getWire() is None:
            if pin_vias[name]:
                unrouted.append(name)
            continue
        stream.write(f"net {name}\n")
        for path in wire_paths(net.getWire()) + pin_vias[name]:
            for step in path:
                stream.write(" ".join(str(word) for word in step) + "\n")
        stream.write("end\n")

if unrouted:
    sys.exit(f"stepb_route: unrouted changed nets: {' '.join(unrouted)}")
if violations:
    sys.exit(f"stepb_route: {len(violations)} routing violations at new shapes")
print(f"stepb_route: {len(changed)} changed nets routed clean")

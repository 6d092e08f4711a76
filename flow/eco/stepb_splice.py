# ============================================================================
# stepb_splice.py : scratch-routed wires into the edited database
# ============================================================================

import os
import shutil
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_paths import encode, wire_boxes, wire_paths

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{results}/6_0_eco_cut.odb")
block = design.getBlock()

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

routed = {}
with open(f"{results}/6_0_eco_wires.txt") as stream:
    for line in stream:
        words = line.split()
        if words[0] == "net":
            paths = routed.setdefault(words[1], [])
        elif words[0] == "path":
            paths.append([("path", words[1])])
        elif words[0] in ("point", "rect"):
            paths[-1].append((words[0], *map(int, words[1:])))
        elif words[0] == "via":
            paths[-1].append(("via", words[1]))
        elif words[0] != "end":
            sys.exit(f"stepb_splice: unknown wire step: {line.strip()}")

# Each net keeps its pin vias and takes the scratch route's paths beside them
for name, paths in routed.items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"stepb_splice: {name} is not a net of the edited database")
    kept = []
    if net.getWire() is not None:
        kept = wire_paths(net.getWire())
        odb.dbWire_destroy(net.getWire())
    encode(net, kept + paths)
print(f"stepb_splice: wires of {len(routed)} changed nets taken from the scratch route")

# Where the route drops a VIA23 straight onto a kept or new pin via, the M2
# left between them is two via pads, which the scratch route takes for a pin
# and does not hold to the minimum area (top trial 3: Min_Area on M2 at two
# spare inputs). Such a pad gets a patch along its track.
m2 = block.getDb().getTech().findLayer("M2")
scale = block.getDbUnitsPerMicron()
patched = []
for name in routed:
    net = block.findNet(name)
    boxes = [box[1:] for box in wire_boxes(net.getWire()) if box[0].getName() == "M2"]
    pads = []
    for box in boxes:
        touching = [other for other in pads if other[0] <= box[2] and box[0] <= other[2]
                    and other[1] <= box[3] and box[1] <= other[3]]
        for other in touching:
            pads.remove(other)
        pads.append([min(item[index] for item in touching + [box]) if index < 2 else
                     max(item[index] for item in touching + [box]) for index in range(4)])
    paths = wire_paths(net.getWire())
    for x1, y1, x2, y2 in pads:
        width = y2 - y1
        if (x2 - x1) * width >= m2.getArea() * scale * scale:
            continue
        half = -(-int(m2.getArea() * scale * scale) // width) // 2 + 1
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        paths.append([("path", "M2"), ("point", x, y), ("rect", -half, y1 - y, half, y2 - y)])
        patched.append(f"{name} at ({x / scale:.3f}, {y / scale:.3f})")
    odb.dbWire_destroy(net.getWire())
    encode(net, paths)
print(f"stepb_splice: {len(patched)} M2 pads below the minimum area patched: {', '.join(patched)}")

design.evalTclString(f"check_antennas -report_file {reports}/6_0_eco_antennas.log")
odb.write_db(block.getDb(), f"{results}/5_route.odb")
shutil.copy(f"{results}/6_0_routed.sdc", f"{results}/5_route.sdc")

# ----------------------------------------------------------------------------
# Router check
# ----------------------------------------------------------------------------

# The scratch route sees the other nets as special wires and the kept shapes
# as pins, so it misses some rules between them. The router's checker runs
# again here on the spliced wires, every net a plain one, as in sign-off.
with open(f"{results}/6_0_eco_nets.txt") as stream:
    changed = [line.strip() for line in stream if line.strip()]
boxes = [box for name in changed if block.findNet(name).getWire() is not None
         for box in wire_boxes(block.findNet(name).getWire())]
area = (min(box[1] for box in boxes) - scale, min(box[2] for box in boxes) - scale,
        max(box[3] for box in boxes) + scale, max(box[4] for box in boxes) + scale)
design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, area))}}} "
                     f"-output_file {reports}/6_0_eco_check.rpt")

markers = []
with open(f"{reports}/6_0_eco_check.rpt") as stream:
    for line in stream:
        if line.startswith("violation type:"):
            markers.append([line.split(":", 1)[1].strip()])
        elif line.strip().startswith(("srcs:", "bbox")):
            markers[-1].append(line.split(":" if "srcs" in line else "=", 1)[1].strip())
found = [marker for marker in markers
         if any(source.startswith("net:") and source[4:].replace("\\", "") in changed
                for source in marker[1].split())]
for kind, sources, where in found:
    print(f"stepb_splice: {kind}: {sources} at {where}")
print(f"stepb_splice: router check, {len(markers)} markers near the changed nets, {len(found)} on them")
if found:
    sys.exit(f"stepb_splice: {len(found)} markers on changed nets in {reports}/6_0_eco_check.rpt")

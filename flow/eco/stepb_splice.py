# ============================================================================
# stepb_splice.py : scratch-routed wires into the edited database
# ============================================================================

import os
import shutil
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_paths import encode, wire_paths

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

design.evalTclString(f"check_antennas -report_file {reports}/6_0_eco_antennas.log")
odb.write_db(block.getDb(), f"{results}/5_route.odb")
shutil.copy(f"{results}/6_0_routed.sdc", f"{results}/5_route.sdc")

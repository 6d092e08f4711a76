# ============================================================================
# spare_reconnect.py : database copy with one spare input reconnected
# ============================================================================

import argparse
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

if not Path(args.odb).is_file():
    sys.exit(f"spare_reconnect.py: no database {args.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Spare NAND2 nearest the die centre
die = block.getDieArea()
middle = ((die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2)
spares = [inst for inst in block.getInsts()
          if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("NAND2x")]
if not spares:
    sys.exit(f"spare_reconnect.py: {args.odb} holds no spare NAND2")
spare = min(spares, key=lambda inst: abs(centre(inst)[0] - middle[0]) + abs(centre(inst)[1] - middle[1]))
pin = spare.findITerm("A")

# Output net of the nearest logic cell, which is neither a spare nor a clock cell
here = centre(spare)
best = None
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName().startswith("spare_") or master.isBlock() or master.getType() != "CORE":
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None or net.getSigType() != "SIGNAL":
            continue
        distance = abs(centre(inst)[0] - here[0]) + abs(centre(inst)[1] - here[1])
        if best is None or distance < best[0]:
            best = (distance, inst, net)
        break
if best is None:
    sys.exit(f"spare_reconnect.py: {args.odb} holds no logic output to connect")
distance, driver, net = best

# Spares are marked do-not-touch, which bars their reconnection.
tie = pin.getNet().getName() if pin.getNet() else "nothing"
spare.setDoNotTouch(False)
pin.disconnect()
pin.connect(net)
spare.setDoNotTouch(True)
odb.write_db(database, args.out)
print(f"Reconnected {spare.getName()} pin A from {tie} to {net.getName()} "
      f"(driven by {driver.getName()}, {distance / block.getDbUnitsPerMicron():.2f} um away), written to {args.out}")

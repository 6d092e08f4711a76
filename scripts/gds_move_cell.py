# ============================================================================
# gds_move_cell.py : GDS copy with one cell instance moved
# ============================================================================

import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", default="INVx*_ASAP7_75t_*", help="master of the instance to move (glob)")
parser.add_argument("--dx", type=float, default=0.216, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
args = parser.parse_args()

if not Path(args.gds).is_file():
    sys.exit(f"gds_move_cell.py: no GDS {args.gds}")
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# Lowest, then leftmost, instance of the master in the top cell
candidates = [instance for instance in top.each_inst()
              if fnmatch.fnmatchcase(instance.cell.name, args.cell) and not instance.is_regular_array()]
if not candidates:
    sys.exit(f"gds_move_cell.py: {top.name} holds no instance of {args.cell}")
instance = min(candidates, key=lambda item: (item.dcplx_trans.disp.y, item.dcplx_trans.disp.x))
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(args.dx, args.dy))

layout.write(args.out)
print(f"Moved {instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) in {top.name} "
      f"by ({args.dx:g}, {args.dy:g}) um, written to {args.out}")

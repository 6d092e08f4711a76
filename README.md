# Pambiche-SC

Pambiche-SC is the coherent compounding volume converter of a 3D ultrafast
ultrasound processor. It builds a 64 x 64 x 128-voxel Cartesian volume from 16
polar IQ volumes, one for each diverging-wave transmit. Four hardened lanes
map each voxel into an origin's polar frame, interpolate the IQ samples
trilinearly and rotate them by the demodulation phase of the fractional
delay. A hardened accumulation partition sums the 16 contributions of each
voxel in ping-pong register-file banks and drains finished tiles to a 64-bit
AXI4-Stream. The block is implemented in ASAP7 at 1.0 GHz.

![Placed top level](runs/pambiche/placed.png)

## Status

The design is **not signed off**. This is the first full pass of every
level through the flow: the partitions are routed to GDS and signed off as
far as the items in `signoff/pending`, and the top is being taken from
routed partition views through its clock tree and routing. The RTL is
frozen (section 4 of the specification).

- All twelve bench runs pass on the RTL and on the partitions' synthesised
  and final netlists (gate simulation). Mutants pass at every level (lane
  27 of 30, bar 26), and line and branch coverage are in CI (top: 99.4% of
  lines, 98.1% of branches). A full 512-tile volume at RTL takes 2,123,829
  cycles.
- Accumulation partition: the second complete run passes every check but
  three, all by small margins and all repaired by the routed-database ECO
  (`make accum-eco`) or open in `signoff/pending`.
- Lane: the first global route overflowed over the bank rows (524); with
  routing corridors and channel blockages it routes with no overflow. Its
  sign-off follows its detailed route.
- Top: a trial clock tree on clock tree views routes globally with no
  overflow but misses setup by up to 474 ps, because the tree builder pads
  the top's small register tree to the partitions' insertion delay and
  spreads it over 333 ps (runs/pambiche/cts_trial.rst).
- The lane is 2.5 times the planned size (55,783 logic cells against an
  estimate of 22,000), so the die is 412 x 274.7 um and the design places
  about 270,000 cells against the estimate of 118,000.
- The accumulation partition starts at 38.5% utilization against the
  specification's 46% (design review, R14).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `pambiche_pkg`, `common/` wrappers, `lane/`, `accum/`, `top/` |
| `macros/` | Behavioural models of the register-file macros |
| `model/` | Bit-exact Python reference model, window coverage check, case generator |
| `tb/` | Top-level self-checking testbench and the accumulation partition's unit bench |
| `tests/cases/` | Bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks by level, floorplan generators |
| `signoff/` | Sign-off configurations and the specification's limits |
| `scripts/` | The project's own checks |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `doc/` | Specification, interface, design review |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design and bench checks with mutants, the lane through detailed placement, early sign-off of every level, the floorplan and scan target check |
| `make model` | regenerates the bench cases and runs the window coverage check |
| `make LEVEL-place` | a level (`lane`, `accum`, `pambiche`) through detailed placement; `lane` and `accum` continue with `-cts`, `-grt`, `-route`, `-final` |
| `make lane-signoff`, `make accum-signoff` | a routed partition's whole sign-off (the top's flow ends at placement) |
| `make xcheck`, `make full-volume` | the four-state reset check and the full-volume run at RTL |

`build/` holds every result and can be a link to a cache folder.

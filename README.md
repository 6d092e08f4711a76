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

The design is **not signed off**. This is the first full pass: both
partitions are routed to GDS and signed off as far as the items in
`signoff/pending`, and the top has been through a trial clock tree and
global route only. The RTL is frozen (specification, section 1.3).

- All twelve bench runs pass on the RTL and on the partitions' synthesised
  and final netlists (gate simulation). Mutants pass at every level (lane
  27 of 30, bar 26), and line and branch coverage are in CI (top: 99.4% of
  lines, 98.1% of branches). A full 512-tile volume at RTL takes 2,123,829
  cycles.
- Accumulation partition, routed and taken through the timing ECO: sign-off
  of the ECO database passes setup and hold in both modes at SS, TT and FF,
  LVS, routing, power and coverage (gate simulation, DRC and mutants passed
  on the first complete run; DRC also passes on this one, and gate
  simulation and mutants had not yet reported). Open:
  six spare scan enable pins at
  0.335 ns against a slew limit of 0.32 ns, and a static drop of 0.607% on
  VDD against 0.6% (runs/accum/eco.rst).
- Lane, routed with routing corridors under its bank rows (no overflow, 0
  router violations): sign-off of the routed database passes setup and hold
  everywhere; 31 pins miss the slew limit at SS by up to 5.6%
  (runs/lane/signoff1.rst). Its ECO database is not yet signed off.
- Top: a trial clock tree on clock tree views routes globally with no
  overflow but misses setup by up to 474 ps, because the tree builder pads
  the top's small register tree to the partitions' insertion delay and
  spreads it over 333 ps (runs/pambiche/cts_trial.rst). The routed top, its
  sign-off, flat timing and the top's own checks are not yet run.
- The lane is 2.5 times the planned size (55,783 logic cells against an
  estimate of 22,000), so the die is 412 x 274.7 um and the design places
  about 270,000 cells against the estimate of 118,000.
- The accumulation partition starts at 38.5% utilization against the
  specification's 46% (design review, R14).

## Targets and measured results

Each figure names the run and commit that produced it; records are under
`runs/`. "est." marks figures that rest on the typical-only macro model or on
planned loads.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Volume time, 64 x 64 x 128 voxels, 16 origins | at most 2.6 M cycles | 2,123,829 (full volume at RTL); 2,123,839 projected by the workload run | runs/full_volume.rst (ef72515) |
| Setup at SS with 5% OCV, accum | 0 at sign-off | -25.5 ps on 8 pin paths before the ECO; passes after it | runs/accum/eco.rst (3bebc21) |
| Hold at FF, accum | >= 0 at sign-off | +5.5 ps | runs/accum/eco.rst (3bebc21) |
| Setup at SS, lane | 0 at sign-off | passes at sign-off before the ECO (flow: +5.8 ps) | runs/lane/signoff1.rst (3bebc21) |
| Setup at SS, top | 0 at sign-off | -473.6 ps after a trial clock tree; routed top not yet built | runs/pambiche/cts_trial.rst (3bebc21) |
| SLVT share | at most 35% | accum 8.9% (routed), lane 12.6% (placed), top 8.2% (trial tree) | scripts/level_figures.tcl runs |
| Static IR drop, partitions | at most 0.6% each | accum 0.607% VDD (open), VSS within; lane not yet run | runs/accum/eco.rst (3bebc21) |
| Static IR drop, top | at most 1.4% | 2.84% VDD, 2.68% VSS (est., floorplan, earlier outline) | runs/pambiche/ir_floorplan.rst (a552282) |
| Idle power against full load | at most 15% | 10.7% on placed and clock tree netlists, not yet on final ones | scripts/idle_power.py development run |
| Spare cells | at least 2% of cell area, each kind within 20 um | accum 2.97%, 12.0 um (routed); lane 3.28%, 8.6 um (placed) | scripts/spare_map.py runs |
| Lane starting utilization | 54% | 53.9% | runs/runs.rst, lane place 6 (3bebc21) |
| Accum starting utilization | 46% | 38.5% (open) | runs/accum/floorplan.rst (5e1d445) |
| Top outline | 1.5:1 | 412 x 274.7 um | runs/pambiche/cts_trial.rst |
| Channels between partitions | at most 12 um | 6.3 um between columns, 8.1 to 8.4 um between rows | runs/pambiche/cts_trial.rst |
| Routing | no violation | accum 0 DRC, LVS pass; lane 0 router violations, no overflow | runs/accum/eco.rst, runs/runs.rst |
| Placed cells, all levels | about 118,000 (estimate) | about 270,000 (4 x 61,000 lane, 14,500 accum, 15,700 top) | lane place 6, accum route 3, top trial |
| Sign-off | SIGNOFF PASS at every level | accum OPEN (slew on 6 spare pins, drop 0.607%); lane: slew on 31 pins, run not complete; top not yet run | runs/accum/eco.rst, runs/lane/signoff1.rst |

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
| `make signoff` | every level from a clean checkout to GDS, the timing ECOs, the sign-off command at every level and the project's own checks (`scripts/signoff_all.sh`) |
| `make LEVEL-place` | a level (`lane`, `accum`, `pambiche`) through detailed placement, then `-cts`, `-grt`, `-route`, `-final`; `LEVEL-gds` runs them all |
| `make LEVEL-eco` | the timing ECO on a partition's routed database, in the flow's eco variant |
| `make lane-signoff`, `make accum-signoff` | a routed partition's whole sign-off |
| `make pambiche-handoff` | the top's GDS, netlist, SPEF, SDC, LEF and Liberty in `build/handoff` |
| `make LEVEL-scan-shift`, `LEVEL-spares`, `LEVEL-figures`, `idle-power` | own checks: scan shift through every chain, spare share and reach with the spare-cell map, utilization, skew and SLVT share, idle power |
| `python3 scripts/flat_timing.py` | flat timing of the whole hierarchy in sta, both modes, SS and FF |
| `make xcheck`, `make full-volume` | the four-state reset check and the full-volume run at RTL |

`build/` holds every result and can be a link to a cache folder.

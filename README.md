# Pambiche-SC

Pambiche-SC is the coherent compounding volume converter of a 3D ultrafast
ultrasound processor. It builds a 64 x 64 x 128-voxel Cartesian volume from 16
polar IQ volumes, one for each diverging-wave transmit. Four hardened lanes
map each voxel into an origin's polar frame, interpolate the IQ samples
trilinearly and rotate them by the demodulation phase of the fractional
delay. A hardened accumulation partition sums the 16 contributions of each
voxel in ping-pong register-file banks and drains finished tiles to a 64-bit
AXI4-Stream. The block is implemented in ASAP7 at 1.0 GHz.

![Routed top level, route 2](runs/pambiche/routed2.png)

## Status

The design is **not signed off** as a whole. The accumulation partition is:
its ECO database passes every sign-off check (SIGNOFF PASS). The lane and
the top have open items in `signoff/pending` and below. The RTL froze at
2c529d2 (specification, section 1.3), and every change since names its
reason.

- All bench runs pass on the RTL. Coverage and mutants pass at every level
  (top and lane in their function checks, the accumulation partition in its
  sign-off). A full 512-tile volume at RTL takes 2,123,829 cycles.
- Accumulation partition, ECO 4 on route 4: SIGNOFF PASS, 28 checks, among
  them setup +27.5 ps at SS and hold +10.8 ps at FF in both modes, IR drop
  0.527% against 0.6%, DRC, LVS, gate simulation, mutants (96.7%) and the
  record in `runs/signoff.csv`. The ECO split the one net over the slew
  limit and routed the whole block again along the kept guides, because
  ECOs that rerouted only the changed nets stopped in the router
  (DRT-1231; runs/accum/signoff2.rst).
- Lane, route 3 (register arrays mapped word by word before synthesis, slew
  repaired with a 20% margin): sign-off passes 26 checks, among them setup
  (+9.6 ps), hold (+9.9 ps), slew, IR drop (0.506%), DRC, LVS, gate
  simulation and mutants, and its record is renewed. Open: the comparison of
  the final netlist with the RTL, down from 790 to 129 differing registers;
  136 RTL registers are missing from the netlist, likely merged by synthesis
  with equal registers or dropped as constant (runs/lane/route3.rst,
  `signoff/pending`). The lane's synthesis now keeps every register
  (f1c4e91); no lane run with it is recorded yet.
- Top, route 1 on the partitions' routed views: routed with no violation,
  GDS with both partitions, and signed off as far as this: 20 checks pass
  (setup +11.3 ps, equivalence, comparison with the RTL, bench, coverage,
  gate simulation, mutants, routing, DRC and power among them); hold misses by 29.6 ps
  at FF (248 endpoints), 30 pins break the slew limit, the port skew is
  109 ps against 50 ps, the static IR drop is 3.2% against 1.4%, LVS
  finds 2 shorts at lane 2, one crossing lacks an
  enable, and the lane's master in the top's database is older than its
  LEF (runs/pambiche/route1.rst).
- Top, route 2, with the fixes that route 1's sign-off called for (one of
  them in the RTL: the table word half is now taken with the access, which
  the crossing check asked for): routed clean, GDS with both partitions.
  Its sign-off so far ran the timing, clock, crossing, structure and macro
  checks: crossings, structure and macros pass; hold misses by 9.8 ps at FF
  and setup by 0.5 ps at SS, all on `s_axis_tvalid` into the stream input
  registers; 17 pins break the slew limit (up to 0.337 ns); the port skew
  is 68 ps against 50 ps. Flat timing passes hold but misses setup by
  54.4 ps on the window bus into lane 1, which the lane's view hides. Its
  DRC, LVS, IR drop and a whole run have not run (runs/pambiche/route2.rst).
  The spare check passes on it (13.2%, 18.5 um).
- Top, route 3, a trial of the top's own fixes on route 2's partition views
  (clock tree clusters of at most 25 um, hold margin 30 ps, slew margins,
  the partitions' supply pins in pieces): timing passes at sign-off (setup
  +13.9 ps, hold +0.1 ps); port skew 55 ps at SS (49 and 45 ps at TT and
  FF pass); two spare flip-flops' clock pins and two long wires break the
  slew limits, which two further flow steps address; the IR check could
  not run without lane route 2's GDS, and an OpenROAD run outside the flow read
  0.54% (runs/pambiche/route3.rst). The top has not yet been laid out on
  lane route 3's views.
- The lane is 2.5 times the planned size (55,783 logic cells against an
  estimate of 22,000), so the die is about 410 x 274 um and the design places
  about 300,000 cells against the estimate of 118,000 (lane route 3 four
  times, accumulation ECO 4, top route 2).
- The accumulation partition starts at 38.4% utilization against the
  specification's 46% (design review, R14).

## Targets and measured results

Each figure names the run and commit that produced it; records are under
`runs/`. "est." marks figures that rest on the typical-only macro model or on
planned loads.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Volume time, 64 x 64 x 128 voxels, 16 origins | at most 2.6 M cycles | 2,123,829 (full volume at RTL); 2.1238 M projected by the workload run | runs/full_volume.rst (ef72515); bench (61dc04e) |
| Setup at SS with 5% OCV, accum | 0 at sign-off | +27.5 ps | runs/accum/signoff2.rst, ECO 4 sign-off (dd0337b) |
| Hold at FF, accum | >= 0 at sign-off | +10.8 ps | runs/accum/signoff2.rst, ECO 4 sign-off (dd0337b) |
| Setup at SS, lane | 0 at sign-off | +9.6 ps | runs/lane/route3.rst, lane route 3 sign-off (e58cd54) |
| Hold at FF, lane | >= 0 at sign-off | +9.9 ps | runs/lane/route3.rst, lane route 3 sign-off (e58cd54) |
| Setup at SS, top | 0 at sign-off | route 3 trial: +13.9 ps; route 2: -0.5 ps on 1 endpoint from `s_axis_tvalid`, and -54.4 ps flat on the window bus into lane 1 (open); route 1: +11.3 ps, +5.8 ps flat | runs/pambiche/route3.rst, route2.rst, route1.rst (e2d3e4f, c2c315e, 2bf8d7c) |
| Hold at FF, top | >= 0 at sign-off | route 3 trial: +1.9 ps at FF, +0.1 ps at TT; route 2: -9.8 ps, 14 endpoints, all from `s_axis_tvalid` (open), +10.6 ps flat; route 1: -29.6 ps, 248 endpoints | runs/pambiche/route3.rst, route2.rst, route1.rst (e2d3e4f, c2c315e, 2bf8d7c) |
| SLVT share | at most 35% | accum 10.7%, lane 16.5% (route 3), top 3.1% (route 2) | scripts/level_figures.tcl on the final databases |
| Static IR drop, partitions | at most 0.6% each | accum 0.527%, lane 0.506% | accum ECO 4 (dd0337b), lane route 3 sign-off (e58cd54) |
| Static IR drop, top | at most 1.4% | VDD 3.09%, VSS 3.22% on route 1, worst inside lanes 0 and 2 (open); route 3 trial: not run by sign-off, 0.54% in an OpenROAD run outside the flow with the partitions' supply pins in pieces | runs/pambiche/route1.rst, sign-off `--only ir` (4c1028d); runs/pambiche/route3.rst |
| Idle power against full load | at most 15% | 13.9% (24.7 of 177.9 mW) on the final netlists of top route 1, lane route 2 and accum route 4 | `make idle-power` (2bf8d7c) |
| Spare cells | at least 2% of cell area, each kind within 20 um | accum 2.38%, 13.9 um (ECO 4); lane 3.01%, 9.1 um (route 3); top 13.20%, 18.5 um (route 2) | scripts/spare_map.py on the final databases |
| Lane starting utilization | 54% | 54.0% | lane route 3 (e58cd54) |
| Accum starting utilization | 46% | 38.4% (open) | accum route 4 (80f669a) |
| Top outline | 1.5:1 | 411 x 274 um (1.50:1) | top routes 1 and 2, sign-off die figures |
| Channels between partitions | at most 12 um | 6.3 um between columns, 8.1 to 8.4 um between rows | runs/pambiche/cts_trial.rst |
| Routing | no violation | accum and lane (route 3) 0 router violations, DRC and LVS pass; top route 1 0 router violations, DRC passes, LVS 2 shorts at lane 2; top route 2 0 router violations, DRC and LVS not run | sign-off runs |
| Placed cells, all levels | about 118,000 (estimate) | about 300,000 (4 x 64,641 lane, 14,151 accum, 27,773 top) | lane route 3, accum ECO 4, top route 2 |
| Sign-off | SIGNOFF PASS at every level | accum: SIGNOFF PASS; lane route 3: rtl comparison open (129 registers), 26 checks pass; top route 2: hold, setup, slew, clock slew and port skew open, DRC, LVS and IR drop not yet run (3.2% on route 1) | sign-off runs of accum ECO 4 (dd0337b), lane route 3 (e58cd54), top routes 1 and 2 (2bf8d7c, c2c315e) |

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
| `make xcheck`, `make reset-retime`, `make full-volume` | the four-state reset check, the check that asynchronous reset assertion reaches no data input, and the full-volume run at RTL |

`build/` holds every result and can be a link to a cache folder.

# Pambiche-SC

Pambiche-SC is the coherent compounding volume converter of a 3D ultrafast
ultrasound processor. It builds a 64 x 64 x 128-voxel Cartesian volume from 16
polar IQ volumes, one for each diverging-wave transmit. Four hardened lanes
map each voxel into an origin's polar frame, interpolate the IQ samples
trilinearly and rotate them by the demodulation phase of the fractional
delay. A hardened accumulation partition sums the 16 contributions of each
voxel in ping-pong register-file banks and drains finished tiles to a 64-bit
AXI4-Stream. The block is implemented in ASAP7 at 1.0 GHz.

![Routed top level, route 8 with its second hold ECO](runs/pambiche/routed8.png)

## Status

Release 1.1 lowers the block's standard-cell power on release 1.0's
outline (specification, section 10). Its levers so far are the partitions'
clock trees: the lane's leaves are clusters of 30 sinks within 30 um on
BUFx8 (310 clock buffers in place of 807 BUFx12), and the accumulation
partition's likewise with a BUFx12 trunk and a 12 ps hold margin (865 hold
cells in place of 1,230). The idle-power run on the lane's clock tree
database gave 158.6 mW at full load against 177.1 mW for release 1.0's at
the same stage, and 12.6% idle (runs/lane/cts_power.rst). The top keeps
release 1.0's tree (runs/pambiche/cts_power.rst). The ECO stages now find
their targets in the database that they are given, from its own extracted
timing, and stop when one is left (`flow/eco/eco_targets.tcl`). The top's
port balance no longer lifts a far-sink buffer, and its LEF carries VDD and
VSS as M9 pins at the bump sites.

Release 1.1's first clean build (runs/clean_build4.rst) has built both
partitions through their ECO and Vt stages: the lane's final report reads
+15.5 ps of setup at SS and the accumulation partition's +46.6 ps, with no
slew or hold violation, SLVT shares of 19.1% and 10.6%, and every own
check of the partitions passing. Stepping B's lane ECO (`make lane-stepb`)
failed on that lane: its route left two `Lef58EolKeepOut` markers on M2 at
new shapes of `stepb_wait_closed` beside the unused spare flip-flop
`spare_5_6_sdfh`, so `make signoff` stops after its second group
(`signoff/pending`, row `lane-stepb-route`). The lane's sign-off and the
top's layout had not finished when that build ended, and the top's
sign-off, stepping B's top and both stepping-B sign-offs did not run. So
release 1.1 is not signed off, its power target is not yet measured on
routed databases, and every figure in the table below is release 1.0's. Release 1.0's
baseline by group and unit (`scripts/idle_power.py --breakdown`) has been
measured only for the accumulation partition, whose rebuilt final database
draws 0.632 mW of clock power above its gate and 2.787 mW below it at full
load, with 1,516 hold buffers drawing 0.389 mW.

Release 1.0 is built by commit b88e83f: the design, flow and scripts of
commit 6cf91b8, with two sign-off files corrected. Its sign-off figures
come from commit c8f9fe2, which is b88e83f with the lane's configurations
reading the register-file view without internal power (specification,
section 7.3): a build of it from an empty build folder gave SIGNOFF PASS at
every level of both steppings with every timing figure of 6cf91b8's
(runs/clean_build5.rst). One `make signoff`
at 6cf91b8, from an empty build folder, built both steppings to GDS and
gave SIGNOFF PASS at the lane, the accumulation partition and the top of
stepping A and at stepping B's lane (`lane_b`), with every own check of
both steppings passing, the GDS XOR and the hand-off included
(runs/clean_build3.rst). Stepping B's top (`pambiche_b`) passed 29 checks
there and failed two on committed files: a pending row with nothing left
to cover, and a power figure recorded from an earlier partial run. With
both corrected, its sign-off ran again on the same build and gave SIGNOFF
PASS with 30 checks. The RTL froze at 2c529d2 (specification, section
1.3), and every change since names its reason.

- All bench runs pass on the RTL. Coverage and mutants pass at every level.
  A full 512-tile volume at RTL takes 2,123,829 cycles. The four control
  mutants that survive at the top cannot change an output
  (runs/pambiche/mutants.rst), and the bench catches both mutants that
  carry partial sums into the next volume (`make mutant-r15`).
- Stepping A: the lane (route 4 with ECO 3 and a Vt swap) and the
  accumulation partition (route 5 on its third floorplan at 46.1%, with its
  ECO and Vt swap) sign off with 29 checks each. The top (route 8 on the
  partitions' final views, 409 x 272.667 um) signs off with 30 checks; its
  hold ECO routes the whole top again and hangs one far clock branch on a
  new buffer.
- Stepping B is two metal-only ECOs on stepping A's final databases, from
  the RTL and bench patches in `eco/` (`make stepb-rtl`, function sign-off
  in runs/pambiche/stepb_function.rst). The lane's wait gating (`make
  lane-stepb`) takes five spare gates, the top's sticky overflow (`make
  pambiche-stepb`) eleven. Each routes only its changed nets and keeps
  every other wire, and every layer through M1 and V0 equals stepping A's
  (`make xor-lane`, `make xor-pambiche`). Both sign-offs hold the
  placement, base layers, pins, outline and clock tree frozen against
  stepping A (runs/lane/stepb.rst, runs/pambiche/stepb.rst).
- The hand-off views of both steppings come from `make handoff`, with a
  manifest each (doc/integration.rst, sections 9 and 10).
- Open, and not part of any sign-off: the register-file macros have a
  typical-only timing model, so figures that rest on it are estimates.
- The lane is 2.5 times the planned size (about 56,000 logic cells against
  an estimate of 22,000), so the design places about 294,000 cells against
  the estimate of 118,000.

## Targets and measured results

Each figure comes from the clean `make signoff` of release 1.0 at
6cf91b8 from an empty build folder, which builds both steppings
(runs/clean_build3.rst), or, for sign-off verdicts, power and IR, from
the rebuild of its databases at c8f9fe2 and the sign-off of every level
there (runs/clean_build5.rst, clean build 5). Where only one figure is given, it holds for
stepping A; stepping B's follow where they differ. "est." marks figures
that rest on the typical-only macro model or on planned loads.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Volume time, 64 x 64 x 128 voxels, 16 origins | at most 2.6 M cycles | 2,123,829 (full volume at RTL, against 2,123,828 projected by the workload run) | `make full-volume`, clean build 3 (6cf91b8) |
| Setup at SS with 5% OCV | 0 at sign-off | lane +14.85 ps, accum +3.41 ps, top +43.80 ps; stepping B lane_b +14.85 ps, pambiche_b +43.80 ps | sign-off, clean build 3 (6cf91b8) |
| Hold at FF | >= 0 at sign-off | lane +12.36 ps, accum +7.31 ps, top +8.74 ps; stepping B lane_b +12.36 ps, pambiche_b +8.73 ps | sign-off, clean build 3 (6cf91b8) |
| Flat timing between registers | >= 0 | setup +14.9 ps at SS, hold +7.3 ps at FF (functional), shift hold +13.7 ps at FF; stepping B the same, shift hold +13.5 ps | `scripts/flat_timing.py`, clean build 3 (6cf91b8) |
| SLVT share | at most 35% | lane 19.2%, accum 10.8%, top 2.8% | `make LEVEL-figures`, clean build 3 (6cf91b8) |
| Static IR drop, partitions | at most 0.6% each | lane 0.419%, accum 0.534%; stepping B lane_b 0.406% | sign-off, clean build 5 (c8f9fe2) |
| Static IR drop, top | at most 1.4% | VDD 0.54%, VSS 0.66%; stepping B the same (est.: register-file power from Liberty) | sign-off, clean build 5 (c8f9fe2) |
| Block power, sign-off workload at TT | reported (macros at 2.5 mW each) | top 289.22 mW (lane 56.11, accum 53.24); stepping B 281.72 mW (lane 54.23) (est.) | sign-off, clean build 5 (c8f9fe2) |
| Idle power against full load | at most 15% | 13.5% (24.149 of 178.355 mW); stepping B 13.5% (24.146 of 178.357 mW); on a throttled stream stepping B's lane wait gating saves 40.9% of the four lanes' power (62.084 of 151.714 mW) | `make idle-power`, `make idle-power-ab`, clean build 3 (6cf91b8) |
| Spare cells | at least 2% of cell area, each kind within 20 um | lane 3.12%, 9.2 um; accum 2.44%, 11.5 um; top 14.37%, 19.0 um; stepping B lane 3.12%, 9.2 um (5 taken), top 14.32%, 19.6 um (11 taken) | `make LEVEL-spares`, clean build 3 (6cf91b8) |
| Lane starting utilization | 54% | 54.0% (136.944 x 126.360 um, 17,304 um2 against the outline goal of 17,400) | sign-off, clean build 3 (6cf91b8) |
| Accum starting utilization | 46% | 46.1% (99.792 x 81.810 um, 8,164 um2 against the outline goal of 8,300) | sign-off, clean build 3 (6cf91b8) |
| Top outline | 1.5:1 | 409 x 272.667 um (1.500:1, 111,521 um2 against the outline goal of 114,300) | sign-off, clean build 3 (6cf91b8) |
| Channels between partitions | at most 12 um | 6.3 um between columns, 6.5 um between rows | top floorplan, clean build 3 (6cf91b8) |
| Routing | no violation | every level of both steppings 0 router violations; DRC and LVS pass at every level | sign-off, clean build 3 (6cf91b8) |
| GDS XOR, stepping B against A | every layer through M1 and V0 equal | lane and top equal through M1 and V0 (lane differs on M2 to M5, top on M2 to M6) | `make xor-lane`, `make xor-pambiche`, clean build 3 (6cf91b8) |
| Placed cells, all levels | about 118,000 (estimate) | 293,559 (4 x 65,379 lane, 14,333 accum, 17,710 top) | `make LEVEL-figures`, clean build 3 (6cf91b8) |
| Sign-off, stepping A | SIGNOFF PASS at every level | lane SIGNOFF PASS (28 checks), accum SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks); record not applicable in a recording run | sign-off with `--record`, clean build 5 (c8f9fe2) |
| Sign-off, stepping B | SIGNOFF PASS at every level | lane_b SIGNOFF PASS (29 checks), accum as stepping A, pambiche_b SIGNOFF PASS (30 checks) | sign-off with `--record`, clean build 5 (c8f9fe2) |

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
| `make ci` | the test command: lock, design and bench checks with mutants and coverage, the lane through global placement, early sign-off of every level, the floorplan and scan target check |
| `make model` | regenerates the bench cases and runs the window coverage check |
| `make signoff` | every level of both steppings from a clean checkout to GDS: stepping A with its timing ECOs, stepping B's metal ECOs on its final databases, the sign-off command at every level (lane, accum, pambiche, lane_b, pambiche_b), the project's own checks of both steppings, the XOR and the hand-off (`scripts/signoff_all.sh`) |
| `make LEVEL-place` | a level (`lane`, `accum`, `pambiche`) through detailed placement, then `-cts`, `-grt`, `-route`, `-final`; `LEVEL-gds` runs them all |
| `make LEVEL-eco`, `make LEVEL-vt` | a partition's timing ECO on its routed database (eco variant), then the Vt swap on the ECO's database (vt variant); each finds its targets in its own database and stops when one is left |
| `make LEVEL-eco-targets` | prints the targets that the ECO stages would take from `ECO_TARGETS_ODB` and `ECO_TARGETS_SPEF` (`pambiche-eco-targets` for the top) |
| `make pambiche-eco` | the top's hold ECO on its routed database, in the eco variant: the constraints read again on the routed parasitics, hold repaired to `TOP_ECO_HOLD_MARGIN` ps (8), the block routed again along its guides (`flow/eco/eco.tcl`) |
| `make pambiche-pdn-trim` | the top's routing ECO, in the same eco variant in place of the hold ECO: supply stripe ends that the router's last violations touch are pulled back `ECO_TRIM_BACK` um (1.2) and the signal nets in those violations routed again (`flow/eco/pdn_trim.tcl`); no build step calls it |
| `make lane-signoff`, `make accum-signoff` | a routed partition's whole sign-off |
| `make handoff` | both steppings' hand-off views of every level in `build/handoff/A` and `build/handoff/B` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes) with a manifest; fails if a database is missing (`handoff-A` for one stepping) |
| `make xor-lane`, `make xor-pambiche` | the GDS XOR of a level's stepping B against stepping A; `xor-LEVEL-bad` must fail on a copy with one inverter moved |
| `make LEVEL-scan-shift`, `LEVEL-spares`, `LEVEL-figures`, `idle-power` | own checks: scan shift through every chain (`LEVEL-scan-shift-b` for stepping B's lane and top), spare share and reach with the spare-cell map (`LEVEL-spares-b` marks the spares that stepping B took), utilization, skew and SLVT share, idle power |
| `make idle-power-ab` | idle and full-load power of both steppings in one table, and the lanes' power of both on the throttled bench run, where stepping B's gate closes while a lane waits; fails while a level's database is missing |
| `python3 scripts/flat_timing.py` | flat timing of the whole hierarchy in sta, both modes, SS and FF (`--stepping B` for stepping B's lane and top) |
| `make xcheck`, `make reset-retime`, `make full-volume` | the four-state reset check, the check that asynchronous reset assertion reaches no data input, and the full-volume run at RTL |
| `make mutant-r15` | the R15 mutants (`tests/mutants`) on patched copies of the RTL, each of which `test=err_short` or `test=err_notlast` must catch (`runs/pambiche/mutants.rst`) |

`build/` holds every result and can be a link to a cache folder.

# Pambiche-SC

Pambiche-SC is the coherent compounding volume converter of a 3D ultrafast
ultrasound processor. It builds a 64 x 64 x 128-voxel Cartesian volume from 16
polar IQ volumes, one for each diverging-wave transmit. Four hardened lanes
map each voxel into an origin's polar frame, interpolate the IQ samples
trilinearly and rotate them by the demodulation phase of the fractional
delay. A hardened accumulation partition sums the 16 contributions of each
voxel in ping-pong register-file banks and drains finished tiles to a 64-bit
AXI4-Stream. The block is implemented in ASAP7 at 1.0 GHz.

![Routed top level, route 6 with its hold ECO](runs/pambiche/routed6.png)

## Status

The design is **not signed off** as a whole. Both partitions pass every
sign-off check (SIGNOFF PASS): the lane's Vt-swap database and the
accumulation partition's vt database on its 46% floorplan. The top's route 7
passes every check but the slew limit at one pin (below), whose scripted fix
is laid out and in sign-off. `make signoff` has not yet run from a clean
checkout as one command. The RTL froze at 2c529d2 (specification, section
1.3), and every change since names its reason.

- All bench runs pass on the RTL. Coverage and mutants pass at every level.
  A full 512-tile volume at RTL takes 2,123,829 cycles. The four control
  mutants that survive at the top cannot change an output
  (runs/pambiche/mutants.rst), a fifth is now caught by a case in
  `test=regs`, and the bench catches both mutants that carry partial sums
  into the next volume (`make mutant-r15`).
- Accumulation partition, route 5 on its third floorplan: 99.792 x 81.810
  um (8,164 um2, outline goal 8,300) at 46.1% starting utilization, with a
  logic strip along the west edge beside the contribution pins, halos of
  0.54 um and channels filled like the band. Its ECO reads the constraints
  again, and five input drivers take SLVT (`make accum-vt`). SIGNOFF PASS,
  28 checks: setup +3.4 ps at SS, hold +7.3 ps at FF, IR drop 0.534% / 0.484%
  against 0.6% (runs/accum/floorplan3.rst, bebaa25). The two earlier
  floorplans and attempt 3a are recorded there.
- Lane, route 4 with ECO 3 and a Vt swap: SIGNOFF PASS, 27 checks, setup
  +14.9 ps at SS, hold +12.4 ps at FF, IR drop 0.419% / 0.378%
  (runs/lane/route4.rst, 6ea2fb7). Die 136.944 x 126.360 um (17,304 um2,
  goal 17,400) at 54.0%.
- Top, route 7 (414 x 276 um, 114,264 um2, goal 114,300) on the grid fix
  and the flow change that reads the constraints again after the port
  balance and the long-wire repair: its hold ECO had one endpoint left
  (route 6: 63) and added one buffer. DRC passes, so route 6's 115
  M6.AUX.3 markers are gone. Its sign-off passes slack in every mode and
  corner, clocks, LVS, gate simulation, equivalence, power and mutants, and
  fails the slew limit at one pin (0.3464 ns against 0.32 at the input
  buffer of `scan_in[16]`, 137.7 um from its port). The hold ECO now splits
  that net (flow/pambiche/eco_slew_pins.txt), and that database is in
  sign-off (runs/pambiche/route7.rst).
- Stepping B: both changes are RTL and bench patches in `eco/` (`make
  stepb-rtl`), and their function sign-off passes on the patched RTL
  (runs/pambiche/stepb_function.rst). A second review of stepping B is in
  doc/design_review.rst. The ECO scripts on the routed databases, their
  sign-off, the XOR and hand-off of stepping B are not done yet; the XOR,
  the two-stepping spare map and `make handoff` are written and tested on
  stepping A (runs/pambiche/xor.rst, spares_b.rst, handoff.rst).
- The lane is 2.5 times the planned size (about 56,000 logic cells against
  an estimate of 22,000), so the die is about 414 x 276 um and the design
  places about 300,000 cells against the estimate of 118,000.

## Targets and measured results

Each figure names the run and commit that produced it; records are under
`runs/`. "est." marks figures that rest on the typical-only macro model or on
planned loads.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Volume time, 64 x 64 x 128 voxels, 16 origins | at most 2.6 M cycles | 2,123,829 (full volume at RTL); 2.1238 M projected by the workload run | runs/full_volume.rst (ef72515); bench (61dc04e) |
| Setup at SS with 5% OCV, accum | 0 at sign-off | +3.4 ps (route 5, vt) | runs/accum/floorplan3.rst, sign-off (bebaa25) |
| Hold at FF, accum | >= 0 at sign-off | +7.3 ps (route 5, vt) | runs/accum/floorplan3.rst, sign-off (bebaa25) |
| Setup at SS, lane | 0 at sign-off | +14.9 ps (route 4, ECO 3 and Vt swap) | runs/lane/route4.rst, lane sign-off (6ea2fb7) |
| Hold at FF, lane | >= 0 at sign-off | +12.4 ps (route 4, ECO 3 and Vt swap) | runs/lane/route4.rst, lane sign-off (6ea2fb7) |
| Setup at SS, top | 0 at sign-off | +6.6 ps (route 6 hold ECO); routed database +27.2 ps; flat between registers +14.9 ps (hold ECO) | runs/pambiche/route6.rst, sign-off runs and `scripts/flat_timing.py` (flow c81b9c2, ECO 3586744) |
| Hold at FF, top | >= 0 at sign-off | +7.9 ps (route 6 hold ECO); the routed database missed by 36.7 ps at SS; flat between registers +7.0 ps (hold ECO) | runs/pambiche/route6.rst (c81b9c2, 3586744) |
| SLVT share | at most 35% | accum 10.8% (route 5, vt), lane 19.2% (ECO 3 and Vt swap), top 2.7% (route 7 hold ECO) | scripts/level_figures.tcl on the final databases (lane 6ea2fb7, accum bebaa25, top 5332260 with 0d5951a) |
| Static IR drop, partitions | at most 0.6% each | accum 0.534% (route 5, vt), lane 0.419% (ECO 3 and Vt swap) | accum sign-off (bebaa25), lane sign-off (6ea2fb7) |
| Static IR drop, top | at most 1.4% | VDD 0.654%, VSS 0.831% (route 6, routed database) | runs/pambiche/route6.rst, sign-off (c81b9c2) |
| Idle power against full load | at most 15% | 13.5% (24.16 of 178.41 mW) on the netlists of top route 7's hold ECO, the lane's Vt swap and accum route 5 (vt) | `make idle-power` (bebaa25) |
| Spare cells | at least 2% of cell area, each kind within 20 um | accum 2.35%, 10.9 um (route 5, vt); lane 3.12%, 9.2 um (ECO 3 and Vt swap); top 14.28%, 18.6 um (route 7 hold ECO) | scripts/spare_map.py on the final databases (lane 6ea2fb7, accum and top bebaa25) |
| Lane starting utilization | 54% | 54.0% (136.944 x 126.360 um, 17,304 um2 against the outline goal of 17,400) | lane route 4 (f1c4e91) |
| Accum starting utilization | 46% | 46.1% (99.792 x 81.810 um, 8,164 um2 against the outline goal of 8,300) | accum route 5, runs/accum/floorplan3.rst (caeb769) |
| Top outline | 1.5:1 | 414 x 276 um (1.50:1, 114,264 um2 against the outline goal of 114,300) on lane route 4's views | top route 7, floorplan (5332260) |
| Channels between partitions | at most 12 um | 6.3 um between columns, 8.1 to 8.4 um between rows | runs/pambiche/cts_trial.rst |
| Routing | no violation | accum and lane (ECO 3) 0 router violations, DRC and LVS pass; top route 6: 0 router violations, LVS passes, DRC 115 'M6 may not bend' markers at the upper lanes' top edge (open) | sign-off runs; runs/pambiche/route6.rst |
| Placed cells, all levels | about 118,000 (estimate) | about 294,000 (4 x 65,379 lane, 14,151 accum, 18,037 top) | lane ECO 3 with Vt swap, accum ECO 4, top route 6 hold ECO (scripts/level_figures.tcl) |
| Sign-off | SIGNOFF PASS at every level | accum: SIGNOFF PASS; lane: SIGNOFF PASS (both again on a clean build); top route 6 hold ECO: SIGNOFF FAIL, 27 checks pass, DRC fails (115 M6.AUX.3 markers, pending) | sign-off runs of accum ECO 4 (2597f78), lane ECO 3 with Vt swap (6ea2fb7), top route 6 hold ECO (3586744) |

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
| `make signoff` | every level from a clean checkout to GDS, the timing ECOs, the sign-off command at every level and the project's own checks (`scripts/signoff_all.sh`) |
| `make LEVEL-place` | a level (`lane`, `accum`, `pambiche`) through detailed placement, then `-cts`, `-grt`, `-route`, `-final`; `LEVEL-gds` runs them all |
| `make LEVEL-eco` | the timing ECO on a partition's routed database, in the flow's eco variant |
| `make pambiche-eco` | the top's hold ECO on its routed database, in the eco variant: the constraints read again on the routed parasitics, hold repaired to `TOP_ECO_HOLD_MARGIN` ps (8), the changed nets routed again (`flow/eco/eco.tcl`) |
| `make pambiche-pdn-trim` | the top's routing ECO, in the same eco variant in place of the hold ECO: supply stripe ends that the router's last violations touch are pulled back `ECO_TRIM_BACK` um (1.2) and the signal nets in those violations routed again (`flow/eco/pdn_trim.tcl`); no build step calls it |
| `make lane-signoff`, `make accum-signoff` | a routed partition's whole sign-off |
| `make handoff` | both steppings' hand-off views of every level in `build/handoff/A` and `build/handoff/B` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes) with a manifest; fails if a database is missing (`handoff-A` for one stepping) |
| `make xor-lane`, `make xor-pambiche` | the GDS XOR of a level's stepping B against stepping A; `xor-LEVEL-bad` must fail on a copy with one inverter moved |
| `make LEVEL-scan-shift`, `LEVEL-spares`, `LEVEL-figures`, `idle-power` | own checks: scan shift through every chain, spare share and reach with the spare-cell map (`LEVEL-spares-b` marks the spares that stepping B took), utilization, skew and SLVT share, idle power |
| `python3 scripts/flat_timing.py` | flat timing of the whole hierarchy in sta, both modes, SS and FF |
| `make xcheck`, `make reset-retime`, `make full-volume` | the four-state reset check, the check that asynchronous reset assertion reaches no data input, and the full-volume run at RTL |
| `make mutant-r15` | the R15 mutants (`tests/mutants`) on patched copies of the RTL, each of which `test=err_short` or `test=err_notlast` must catch (`runs/pambiche/mutants.rst`) |

`build/` holds every result and can be a link to a cache folder.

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

The design is **not signed off** as a whole. Both partitions are: the
accumulation partition's ECO database and the lane's Vt-swap database each
pass every sign-off check (SIGNOFF PASS). The top has open items in
`signoff/pending` and below. The RTL froze at 2c529d2 (specification,
section 1.3), and every change since names its reason.

- All bench runs pass on the RTL. Coverage and mutants pass at every level
  (top and lane in their function checks and sign-off runs, the
  accumulation partition in its sign-off). A full 512-tile volume at RTL
  takes 2,123,829 cycles.
- Accumulation partition, ECO 4 on route 4: SIGNOFF PASS, 27 checks, among
  them setup +27.5 ps at SS and hold +10.8 ps at FF in both modes, IR drop
  0.527% against 0.6%, DRC, LVS, gate simulation, mutants and the record
  in `runs/signoff.csv` (runs/accum/signoff2.rst; run again after the top
  RTL change of route 2, 2597f78). Die 105.624 x 83.70 um (8,841 um2).
- Lane, route 4 with ECO 3 (its slew net split, the block routed again)
  and a Vt swap of the one driver then over the slew limit (`make lane-vt`):
  SIGNOFF PASS, 27 checks, with setup +14.9 ps at SS, hold +12.4 ps at FF,
  worst slew 0.3099 ns, IR drop 0.419% / 0.378%, the RTL comparison, DRC
  and LVS (runs/lane/route4.rst, 6ea2fb7). Die 136.944 x 126.360 um
  (17,304 um2) at 54.0% starting utilization.
- Top, route 6 on the partitions' final views (414 x 276 um, 114,264 um2),
  with its hold ECO (`make pambiche-eco`): its sign-off passes 27 checks,
  among them slack in every mode and corner (setup +6.6 ps at SS, hold
  +7.9 ps at FF), clocks (port skew and clock slew, route 5's misses),
  IR drop (VDD 0.65%, VSS 0.83%), LVS, mutants and the RTL comparison, and
  fails DRC; its slack and record checks failed only on pending rows that
  no longer stand.
  The routed database's own sign-off had failed hold on scan inputs by up
  to 36.7 ps (the flow's port-budget reference registers ended 30 ps after
  the final tree's mean arrival); the ECO reads the constraints again and
  repairs against that reading. DRC finds 115 'M6 may not bend' markers
  (M6.AUX.3) where pdngen's M5-M6 vias stand 1 to 2.5 nm above an M6
  stripe at the upper lanes' top edge; the grid fix (5332260) took them
  out in a pdngen trial, and the top has not been laid out on it
  (runs/pambiche/route6.rst). Flat timing, spares, scan shift and
  idle power pass on route 6. Route 5 (runs/pambiche/route5.rst) and
  route 4 (runs/pambiche/route4.rst) are the earlier tops.
- The whole build from a clean checkout (`build` empty) ran from 14:15 to
  17:59 on this machine to the top's GDS: lane 93 minutes to GDS and 60
  more for ECO 3 and the Vt swap, the accumulation partition 73 minutes
  with its ECO beside it, then the top 71 minutes; the top's hold ECO took
  50 minutes. Both partitions' sign-off runs on that build pass with
  every recorded figure unchanged.
- The lane is 2.5 times the planned size (about 56,000 logic cells against
  an estimate of 22,000), so the die is about 414 x 276 um and the design
  places about 300,000 cells against the estimate of 118,000.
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
| Setup at SS, lane | 0 at sign-off | +14.9 ps (route 4, ECO 3 and Vt swap) | runs/lane/route4.rst, lane sign-off (6ea2fb7) |
| Hold at FF, lane | >= 0 at sign-off | +12.4 ps (route 4, ECO 3 and Vt swap) | runs/lane/route4.rst, lane sign-off (6ea2fb7) |
| Setup at SS, top | 0 at sign-off | +6.6 ps (route 6 hold ECO); routed database +27.2 ps; flat between registers +14.9 ps (hold ECO) | runs/pambiche/route6.rst, sign-off runs and `scripts/flat_timing.py` (flow c81b9c2, ECO 3586744) |
| Hold at FF, top | >= 0 at sign-off | +7.9 ps (route 6 hold ECO); the routed database missed by 36.7 ps at SS; flat between registers +7.0 ps (hold ECO) | runs/pambiche/route6.rst (c81b9c2, 3586744) |
| SLVT share | at most 35% | accum 10.7% (ECO 4), lane 19.2% (ECO 3 and Vt swap), top 2.9% (route 6 hold ECO) | scripts/level_figures.tcl on the final databases (lane 6ea2fb7, top 3586744) |
| Static IR drop, partitions | at most 0.6% each | accum 0.527%, lane 0.419% (ECO 3 and Vt swap) | accum ECO 4 (dd0337b), lane sign-off (6ea2fb7) |
| Static IR drop, top | at most 1.4% | VDD 0.654%, VSS 0.831% (route 6, routed database) | runs/pambiche/route6.rst, sign-off (c81b9c2) |
| Idle power against full load | at most 15% | 13.6% (24.35 of 178.43 mW) on the final netlists of top route 6's hold ECO, the lane's Vt swap and accum ECO 4 | `make idle-power` (3586744) |
| Spare cells | at least 2% of cell area, each kind within 20 um | accum 2.38%, 13.9 um (ECO 4); lane 3.12%, 9.2 um (ECO 3 and Vt swap); top 14.94%, 17.7 um (route 6 hold ECO) | scripts/spare_map.py on the final databases (lane 6ea2fb7, top 3586744) |
| Lane starting utilization | 54% | 54.0% (136.944 x 126.360 um) | lane route 4 (f1c4e91) |
| Accum starting utilization | 46% | 38.4% (open) | accum route 4 (80f669a) |
| Top outline | 1.5:1 | 414 x 276 um (1.50:1) on lane route 4's views | top route 6, floorplan (c81b9c2) |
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
| `make ci` | the test command: lock, design and bench checks with mutants, the lane through detailed placement, early sign-off of every level, the floorplan and scan target check |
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

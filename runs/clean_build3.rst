.. ============================================================================
.. clean_build3.rst : clean make signoff of both steppings, release 1.0
.. ============================================================================

=====================================================================
Clean ``make signoff`` of both steppings, release 1.0
=====================================================================

1. Run
======

``make signoff`` ran once at commit 6cf91b8, in a fresh clone whose
``build/`` was an empty cache folder, from 00:38 to 05:32 UTC (17,657 s).
That commit's ``scripts/signoff_all.sh`` builds stepping A with its timing
ECOs, then stepping B's metal-only ECOs on stepping A's final databases, and
runs the sign-off command at the lane, the accumulation partition, the top,
stepping B's lane (``lane_b``) and stepping B's top (``pambiche_b``), with
the project's own checks of both steppings, the GDS XOR and the hand-off of
both. Nothing else ran beside it but a two-thread try of ``make handoff-B``
on the stepping-B databases of another build folder, during the first
group; it wrote nothing into this build.

The steps of each group run side by side, and the command stops after a
group in which a step failed.

=======  =====================  ========  ============================================
Group    Step                   Time (s)  Verdict
=======  =====================  ========  ============================================
1        rtl_checks             285       pass (xcheck, reset-retime, full volume,
                                          stepping-B RTL)
1        layout_accum           2,929     pass (base, ECO, vt)
1        layout_lane            6,104     pass (base, ECO, vt)
2        checks_partitions      337       pass (scan shift, spares, figures, targets)
2        signoff_accum          777       SIGNOFF PASS, 29 checks
2        stepb_lane             891       pass (stepping-B synthesis of lane and top,
                                          lane ECO)
2        signoff_lane           2,716     SIGNOFF PASS, 29 checks
2        layout_pambiche        4,370     pass (base, hold ECO)
3        flat_timing            264       pass, 4 of 4 runs
3        checks_lane_b          459       pass (scan shift, spares, XOR)
3        stepb_pambiche         954       pass (top ECO and its wire checks)
3        checks_pambiche        1,696     pass (scan shift, spares, figures, targets)
3        idle_power             2,503     pass, 13.5%
3        signoff_pambiche       3,266     SIGNOFF PASS, 30 checks
3        signoff_lane_b         3,463     SIGNOFF PASS, 30 checks
4        flat_timing_b          259       pass, 4 of 4 runs (stepping B)
4        handoff                304       pass, 33 files a stepping with manifests
4        checks_pambiche_b      1,848     pass (scan shift, spares, XOR)
4        signoff_pambiche_b     3,124     SIGNOFF FAIL: levels and record (below)
4        idle_power_ab          3,720     pass, 13.5% in both steppings
=======  =====================  ========  ============================================

The command gave SIGNOFF PASS at four levels and SIGNOFF FAIL at
stepping B's top, where 29 checks passed (DRC, LVS, routing, equivalence,
frozen, bench, coverage, mutants and slack among them) and two failed on
committed project files, not on the design:

::

   SIGNOFF PASS accum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pambiche: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row pambiche_b:levels: remove the row
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 438.83, recorded as 11.536 (within 0.231)
   SIGNOFF FAIL pambiche_b (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

- Levels passed on its design items: the lane's and the accumulation
  partition's own runs in this build (``lane_b`` and ``accum``) say PASS.
  The pending row for it, written when those runs were missing from the
  stepping-B top's earlier build folder, had nothing left to cover, and the
  command fails a row under which nothing fails.
- The recorded power of ``pambiche_b`` in runs/signoff.csv, 11.536 mW, came
  from an earlier run with ``--only`` that left the bench out, so its power
  check had no workload activity for the macros. This run's 438.83 mW is the
  full figure, 12.6 mW below stepping A's 451.45 mW.

Both files were corrected in the clone (the pending row removed), and the
sign-off of ``pambiche_b`` ran again on the same build folder with
``--record``, at 10 jobs, from 05:24 UTC:

::

   PASS  drc          3 of 3 items passed, 2032 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS pambiche_b: 30 passed; not applicable: antenna, rebuilt, faults, record

It ended at 05:58 UTC after 2,037 s, with the figures of the first run
(section 3), and wrote them to runs/signoff.csv, where only the power of
``pambiche_b`` changed (11.5364 to 438.829 mW). Every level of both
steppings thus has SIGNOFF PASS on the databases of this one clean build.

The first run's report is kept beside the build as
``signoff_pambiche_b_first``.

2. Stepping A
=============

Every level came out with the figures of both earlier clean builds
(runs/clean_build1.rst, runs/clean_build2.rst). The top's hold ECO again
hung one far clock branch on a new buffer and inserted three hold buffers.

=============================  ==========  ==========  ======================
Figure                         Lane        Accum       Top
=============================  ==========  ==========  ======================
Verdict                        PASS        PASS        PASS
Setup at SS                    +14.85 ps   +3.41 ps    +43.80 ps
Hold at FF                     +12.36 ps   +7.31 ps    +8.74 ps
IR drop, VDD                   0.42%       0.53%       0.59%
IR drop, VSS                   0.38%       0.48%       0.72%
Power                          96.67 mW    53.24 mW    451.45 mW (all levels)
Cell area                      8,903 um2   1,993 um2   2,388 um2
Router and DRC markers         0           0           0
=============================  ==========  ==========  ======================

=====================================  =======================================
Own check                              Result
=====================================  =======================================
Full volume at RTL                     2,123,829 cycles (projected 2,123,828)
Flat timing (scripts/flat_timing.py)   4 of 4 runs pass: between registers,
                                       setup +14.9 ps at SS, hold +7.3 ps at
                                       FF (functional), shift hold +13.7 ps
Scan shift                             pass at every level
Spares                                 lane 3.12%, accum 2.44%, top 14.37%
SLVT share                             lane 19.2%, accum 10.8%, top 2.8%
Targets (floorplan and scan)           pass at every level
Idle power (make idle-power)           13.5% (24.149 of 178.355 mW)
=====================================  =======================================

The top's clock latency to its registers is 274.1 to 402.0 ps at SS (mean
347.7 ps) and 178.5 to 280.4 ps at FF (mean 235.3 ps), from ``make
pambiche-figures``.

3. Stepping B
=============

The lane's ECO took five spares (two INVx1, one AOI22x1, two NOR2x1) and
routed its 13 changed nets with no router marker; none of the 63,985
unchanged nets differs from stepping A. The top's ECO took eleven (one
SDFHx1, four NOR2x1, five INVx1, one AOI22x1) and routed its 23 changed
nets clean; none of the 16,455 unchanged nets differs. The accumulation
partition is stepping A's.

=============================  ==========  ======================
Figure                         lane_b      pambiche_b
=============================  ==========  ======================
Verdict                        PASS        PASS (second run)
Setup at SS                    +14.85 ps   +43.80 ps
Hold at FF                     +12.36 ps   +8.73 ps
IR drop, VDD                   0.41%       0.58%
IR drop, VSS                   0.37%       0.72%
Power                          93.51 mW    438.83 mW (all levels)
Frozen against stepping A      0 changes   0 changes
Router and DRC markers         0           0
Equivalence with patched RTL   all         all registers, outputs
                               registers   and macro inputs
                               but 66 by   proved
                               proof (*)
=============================  ==========  ======================

(*) The lane's rtl check proved 7,302 of its 7,368 registers' next states
equal to the patched RTL; 66 of its 21,586 compare points (bits of
``u_mapper.tangent_part`` among them) rest on 20,000 random cycles, as the
command notes, with ``scan_en`` at 0. Its equiv check proved every register
against the synthesised netlist. The top's rtl check proved all 2,167
registers.

=============================  ==========  ======================
=============================  ==========  ======================

=====================================  =======================================
Own check, stepping B                  Result
=====================================  =======================================
Flat timing (--stepping B)             4 of 4 runs pass: between registers,
                                       setup +14.9 ps at SS, hold +7.3 ps at
                                       FF (functional), shift hold +13.5 ps
Scan shift                             lane 6,845 scan flip-flops, top 32,284,
                                       every chain, pass
Spares                                 lane 3.12%, 9.2 um, 5 taken; top
                                       14.32%, 19.6 um, 11 taken
GDS XOR against stepping A             lane and top: every layer through M1
                                       and V0 equal; the lane differs on M2
                                       to M5 only, the top on M2 to M6
Hand-off                               build/handoff/A and build/handoff/B,
                                       33 files each with a manifest
Idle power of both steppings           A 13.5% (24.149 of 178.355 mW), B
                                       13.5% (24.146 of 178.357 mW)
Lane wait gating, throttled stream     stepping B's gate blocks 11,976 of
                                       24,720 clock edges of each lane
                                       (RTL and netlist alike) and saves
                                       62.084 of 151.714 mW in four lanes
                                       (40.9%)
=====================================  =======================================

4. Not done
===========

- ``make signoff`` itself stopped with SIGNOFF FAIL at ``pambiche_b``, on
  the two committed files above. The sign-off that passes there is the
  second run on the same build folder; ``make signoff`` has not yet run
  uninterrupted on the corrected files from an empty build folder.
- ``make signoff`` runs the sign-off command without ``--record``; the
  figures of ``pambiche_b`` in runs/signoff.csv come from the second run.
- The top's port balance can still lift a far-sink buffer onto a trunk
  net, and the hold ECO's list of far clock pins
  (flow/pambiche/eco_clock_pins.txt) names this layout's instance.
- The register-file macros have a typical-only timing model, so every
  figure that rests on it is an estimate.

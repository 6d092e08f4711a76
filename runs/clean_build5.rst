.. ============================================================================
.. clean_build5.rst : release 1.0 rebuilt and signed off with the lane's
..                    register-file view without internal power
.. ============================================================================

=====================================================================
Release 1.0 rebuilt and signed off with the specified macro power
=====================================================================

1. Run
======

Commit c8f9fe2 is release 1.0's commit b88e83f with one change: the lane's
and stepping B's lane's sign-off configurations read the register-file
Liberty without internal power (``build/lane/views/fakeregfile_128x64.lib``,
written by ``make lane-macro-views``), as the accumulation partition's and
the top's already did (specification, section 7.3; design review, R7).
Before it, the lane's power and IR runs read the kit's view, which charges
1.345 pJ on every edge of both macro clocks, and added the specification's
2.5 mW a macro on top.

In a fresh clone lying beside the locked copies, with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` ran from 05:42 UTC. Its
first group (RTL checks, the lane and the accumulation partition through
their ECO and Vt stages) passed. The rest of ``scripts/signoff_all.sh`` was
then replaced by a driver outside the repository that ran, in this order,
only what the sign-off of every level needs: the top's layout and hold ECO,
the sign-off of the lane and the accumulation partition, stepping B's lane
ECO and its sign-off, stepping B's top ECO, and the sign-off of the top and
of stepping B's top, each with ``--record`` and the job counts of
``signoff_all.sh``. It ended at 14:01 UTC.

=======  =====================  ========  ============================================
Group    Step                   Time (s)  Verdict
=======  =====================  ========  ============================================
1        rtl_checks             491       pass
1        layout_accum           7,348     pass (base, ECO, vt)
1        layout_lane            13,976    pass (base, ECO, vt)
driver   premend_power          929       lane power alone, old configuration
                                          (section 2)
driver   signoff_accum          1,783     SIGNOFF PASS, 28 checks
driver   stepb_lane             2,084     pass, 13 changed nets, no router marker
driver   signoff_lane           6,289     SIGNOFF PASS, 28 checks
driver   signoff_lane_b         6,341     SIGNOFF PASS, 29 checks
driver   layout_pambiche        9,546     pass (base, hold ECO)
driver   stepb_pambiche         1,533     pass
driver   signoff_pambiche       4,927     SIGNOFF PASS, 29 checks
driver   signoff_pambiche_b     4,894     SIGNOFF PASS, 30 checks
=======  =====================  ========  ============================================

::

   SIGNOFF PASS accum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pambiche: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pambiche_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check ran and passed at every level. The record check is not
applicable in a run that writes the record. Every timing figure equals
release 1.0's clean build 3 (runs/clean_build3.rst): setup +14.85, +3.41
and +43.80 ps, hold +12.36, +7.31 and +8.74 ps (stepping B's top +8.73),
with the same cell areas, synthesised cells and endpoint counts, and the
lane's power under the old configuration (section 2) equals its recorded
96.67 mW. The rebuilt databases are therefore taken as release 1.0's.
Of ``runs/signoff.csv`` only the four power figures changed.

Not run in this build: the project's own checks (scan shift, spares,
figures, targets), flat timing, idle power, the GDS XOR and the hand-off.
They read no sign-off configuration, and their release 1.0 figures stand
from clean build 3.

2. Review R7's cover on the lane
================================

Design review R7 is covered by each level's power report: macro power
should equal 2.5 mW times the macros. The lane has eight
``fakeregfile_128x64``.

==============================  =====================  =====================
Figure (lane, TT, workload)     Old configuration      This configuration
==============================  =====================  =====================
macro_power_mw                  61.71                  21.15
power_mw                        96.67                  56.11
internal_power_mw               62.31                  21.75
==============================  =====================  =====================

The old figure is ``signoff run`` with release 1.0's ``signoff/lane.toml``
and ``--only power`` on this build's lane (step ``premend_power``). Its
``power/instances.tsv`` gives each macro 5.07 mW of internal power from the
kit's view, 0.13 mW of leakage and up to 0.03 mW of pin switching, and the
2.5 mW a macro is added to that. With the mended configuration the macro
power is 21.15 mW: the 20 mW of the specification, plus the Liberty's
leakage (8 x 0.129 mW) and the pins' switching, which the stripped copy
keeps. The accumulation partition reads 42.25 mW for its sixteen macros on
the same terms.

3. Figures
==========

=============================  ================  ================
Figure (sign-off)              Clean build 3     This build
=============================  ================  ================
Lane power                     96.67 mW          56.11 mW
Lane power, stepping B         93.51 mW          54.23 mW
Accum power                    53.24 mW          53.24 mW
Block power (top)              451.45 mW         289.22 mW
Block power, stepping B        438.83 mW         281.72 mW
Lane IR drop, VDD / VSS        0.42% / 0.38%     0.42% / 0.38%
Lane IR drop, stepping B       0.406%            0.406%
Top IR drop, VDD / VSS         0.59% / 0.72%     0.54% / 0.66%
Top IR drop, stepping B        0.58% / 0.72%     0.54% / 0.66%
=============================  ================  ================

The lane's own drop did not move at two decimals: its worst point lies
among its standard cells. The top's fell with the lanes' smaller currents.
A lane draws 80 mA at 56.11 mW and 0.7 V.

.. ============================================================================
.. signoff1.rst : accumulation partition, first complete sign-off
.. ============================================================================

==================================================
Accumulation partition, first complete sign-off
==================================================

1. Run
======

The partition was rebuilt from synthesis with the shared clock tree recipe
(HB4 no longer a hold cell), the spare tie nets named apart from their cells,
and the spare grid starting at 18 um (commit b326ab3, 6 threads), then
signed off with ``make accum-signoff SIGNOFF_ARGS="-j 4"`` in both modes at
SS, TT and FF. The flow's own figures were +28.0 ps of setup slack at global
route with no overflow, and a clean detailed route.

2. Results
==========

Every check that the first pass could not run now ran. The table gives the
sign-off's figures.

===============================  ================================  ==================
Figure                           Measured                          Limit
===============================  ================================  ==================
Setup slack, func, SS / TT / FF  +35.8 / +111.9 / +150.7 ps        >= 0
Hold slack, func, SS / TT / FF   +28.0 / +18.4 / +8.6 ps           >= 0
Static drop, VDD / VSS           1.20% / 0.99%                     0.6%
Power at TT, workload            53.2 mW, of which macros 42.2 mW  none
DRC                              0 violations                      0
LVS                              pass                              pass
Gate simulation                  every run passes                  pass
Mutants                          28 of 30 and 19 of 20 caught      26 of 30, 14 of 20
Coverage                         pass                              90%
===============================  ================================  ==================

The run ended SIGNOFF FAIL, for these reasons:

- The static drop is twice the partition's share. Its worst points are
  clock buffers (``macro_clkbuf_9`` at 17.1, 81.3 um on VDD), on M1 and M2
  rails fed by M5 straps 5.4 um apart.
- ``test_mode`` is an unread input of the final netlist. The partition takes
  its reset already synchronised, so no synchroniser uses it.
- Eight pending rows of the first pass no longer failed, and the record has
  no row yet.

The own checks on the same database passed: spare share 2.97% with every
kind within 11.4 um, SLVT share 8.9%, placed utilization 50.2% (38.5%
synthesised), four scan chains of 581 to 584 flip-flops shifting in Icarus.

3. Changes
==========

- The M5 straps of both partitions now stand 2.7 um apart, which quarters
  the rail drop between straps. Both partitions are rerun from the floorplan.
- ``test_mode`` is listed under ``[[allow]]`` with its reason.
- The pending rows that passed were removed.

.. ============================================================================
.. signoff2.rst : accumulation partition, route 4 sign-off and ECO attempts
.. ============================================================================

=====================================================
Accumulation partition, route 4 sign-off and ECOs
=====================================================

1. Run
======

Route 4 is the partition rebuilt from synthesis after the banks began to add
exactly in 25 bits and the drain to limit the sums (commit 80f669a, flow
settings as route 3, 6 threads, ``make accum-gds``). Global routing ended
at +22.1 ps with no overflow, detailed routing with no violation.

2. Sign-off
===========

``make accum-signoff`` (build/signoff/accum_full) passed 25 checks, among
them slack, IR drop, DRC, LVS, gate simulation, equivalence and mutants.

=====================================  =================  ================
Item                                   Route 3 with ECO   Route 4
=====================================  =================  ================
setup slack at SS                      pass               +27.8 ps
hold slack at FF                       pass               +10.0 ps
static IR drop, VDD                    0.607%             0.526%
pins over the slew limit at SS         6                  1
=====================================  =================  ================

::

   fail slew/func/SS: 1 pins over; worst u_xbar.bank_i[69]$_DFF_P_/D 0.3251 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row accum:ir: remove the row

The drop now passes, so its pending row was removed. The six spare scan
enable pins of route 3 pass as well. The record check stays open, because
``runs/signoff.csv`` has no row for the partition yet.

The project's own checks on route 4 passed: spare cells 2.38% of the cell
area with each kind within 13.9 um, SLVT 10.7% of the cells, and the scan
shift through all four chains.

3. ECO attempts
===============

The ECO (``make accum-eco``) was run twice on route 4 and stopped both
times in detailed routing.

::

   [ERROR DRT-1231] Pin gen_bank\[5\].u_bank.sum_i\[6\]$_DFF_P_/SE does not have access point

The first run split five nets whose loads came within 10% of the limit on
the flow's parasitics, two of them scan enable trees of 51 loads. The second
took only the pin that sign-off listed (``flow/accum/eco_slew_pins.txt``) and
buffered its single load, and the moving cells kept a site clear on each
side. The failing pin belongs to an unchanged flip-flop on an unchanged net,
so the split is not its cause. The cause was not found, and the slew miss of
0.325 ns stays in ``signoff/pending``.

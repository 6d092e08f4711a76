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
so the split is not its cause.

A third run on this pass, with the wires of the 261 nets within 1.5 um of
the moved cells destroyed as well, stopped on the same pin. The new buffer
stands at (53.4, 37.5 um) and the flip-flop at (58.6, 47.0 um), 10 um
apart, and the flip-flop's scan enable net kept its wire. The likely cause
is the router's pin access on a block whose other wires are in place: it
found no access point for that pin, and the error came when a violation
made the router take the net again.

4. ECO 4: the whole block routed again
======================================

The ECO now destroys the wire of every net after the repair and routes the
whole block again along the guides that the database keeps (all 14,804
routed nets kept theirs), so that pin access runs on an empty block, as in
the flow. ``make accum-eco NUM_CORES_accum=6`` split the one net
(``u_xbar.select_i[69]``) over a BUFx4f, the repair added two buffers on
slew, and detailed routing ended with no violation after eight passes
(7,909, 1,859, 1,646, 121, 15, 1, 1, 0). The flow's final report reads setup
+33.9 ps and hold +6.9 ps.

Sign-off of the ECO database (``signoff run signoff/accum.toml -D
run=build/accum/results/asap7/accum/eco``): 27 checks pass, among them slack
(setup +27.5 ps at SS, hold +10.8 ps at FF), slew, DRC, LVS, IR drop, gate
simulation, mutants and the record. The only failure was the pending slew
row, which nothing failed any more, so the row was removed, and
``flow/final.txt`` and ``signoff/accum.toml`` now name the ECO database.


.. ============================================================================
.. route7.rst : top level, route 7 and its hold ECO
.. ============================================================================

==========================================
Top level, route 7 and its hold ECO
==========================================

1. Inputs
=========

Route 7 is the top on the grid fix of commit 5332260 (a 0.4 um halo on the
lanes' north edges in the core grid), the flow change of commit 0d5951a
(the constraints read again after the port balance and after the long-wire
repair, whose clock nets are held) and the accumulation partition's route
5 on its third floorplan at 46% (99.792 x 81.810 um). The lane is route 4
with ECO 3 and its Vt swap, as for route 6. The top ran on 8 threads from
the views onwards. The outline stays 414 x 276 um (114,264 um2).

The accumulation partition's final database changed while the top was
built. The top's placement, clock tree and routing read the views of its
first ECO (ECO 5). The hold ECO read those of ECO 7, and its GDS and
sign-off take the final vt variant (ECO 6 with five SLVT input drivers),
whose views were cut again before sign-off. The partition's pins and
outline are the same in all three.

=================================  =========================
Step                               Elapsed (file times)
=================================  =========================
views, placement                   6 min (22:05 to 22:11)
clock tree                         3 min (to 22:14)
global route                       3 min (to 22:17)
detailed route                     32 min (to 22:49)
final                              4 min (22:57 to 23:00)
hold ECO                           36 min (23:26 to 23:59)
=================================  =========================

2. Flow
=======

The table gives the flow's own figures at each stage.

=================  ========  =====================================
Stage              WNS (ps)  Notes
=================  ========  =====================================
placement          +18.5     after the placement repair
clock tree         n/a       8 far sinks buffered (spare flip-flops
                             in the east column, 26 to 89 um from
                             their drivers); port balance, clk:
                             5 moves, leaves within 26.7 ps, worst
                             21.0 ps from the mean of 377.7 ps;
                             pclk: no move; constraints read again,
                             79 hold buffers; 238 clock nets held
                             for the long-wire repair, 79 buffers
                             on 84 nets; constraints read again,
                             3 hold buffers
global route       +8.6      no overflow; 18 setup and 105 hold
                             endpoints repaired (109 hold buffers)
detailed route     n/a       0 violations
final              +8.6      flow's final report, TNS 0
=================  ========  =====================================

The long-wire repair placed its 79 buffers on signal nets only, as on route
6. The 16 BUFx16f buffers on clock nets that route 6's record blamed on it
come from the tree builder's own repair of long clock nets
(``clock_tree_synthesis -repair_clock_nets``), before the constraints are
first read. A trial of this flow through global routing on the older
partition views kept the same 16 with all 250 clock nets held.

3. Hold ECO
===========

``make pambiche-eco`` read the constraints again on the routed parasitics.
It found what the flow had left, and the table compares it with route 6's.

=================================  ==================  ==================
Figure                             Route 6 ECO         Route 7 ECO
=================================  ==================  ==================
Worst hold before repair           -36.2 ps            +7.2 ps
Worst setup before repair          n/a                 +9.0 ps
Hold endpoints under 8 ps          63                  1
Hold buffers added                 25                  1
Nets routed again                  110                 2
Detailed routing                   38 min, 4 passes    28 min
=================================  ==================  ==================

With the constraints read again after the port balance and the long-wire
repair, the port budgets' reference registers follow the final tree, and
the ECO is left with a single endpoint inside its 8 ps margin.

4. DRC on the grid fix
======================

The routed base was checked alone first (``signoff run signoff/pambiche.toml
--only drc`` with ``top`` set to the base variant, build/signoff/top7_drc,
48 minutes on 6 jobs). The deck ran on 230 of the 1,148 windows and found
no marker of any rule beyond a stock block's. Route 6's 115 'M6 may not
bend' markers (M6.AUX.3) at the upper lanes' north edges are gone; the
check failed only on the pending row that listed them, which is now
removed.

5. Sign-off of the hold ECO
===========================

``signoff run signoff/pambiche.toml --record -j 8`` on the hold ECO
(build/signoff/pambiche, with the partitions' final views) failed one check,
the slew limit:

::

   FAIL  electrical   11 of 13 items passed, 48 s
           fail slew/func/SS: 1 pins over; worst input247/A 0.3464 ns (at most 0.32)

``input247`` is the input buffer of ``scan_in[16]``. Placement left it
137.7 um from its port on the south edge, beside the first flip-flop of its
chain in the middle of the west band, so the port drove the whole wire.
Route 6 had no such pin. Slack passed in every mode and corner, and clocks,
LVS, gate simulation, equivalence, power, coverage and mutants passed as
well.

6. What limits setup at SS
==========================

The worst setup paths at SS in the functional mode of the hold ECO are the
following (sign-off's ``timing/func/SS/setup.rpt``).

=================================================  ========
Path                                               Slack
=================================================  ========
``ctb_ready_seen`` to ``u_window_fill.win_data[9]``  +7.0 ps
``ctb_ready_seen`` to ``u_window_fill.win_data[13]`` +11.6 ps
``s_axis_tvalid`` to ``u_stream_in.head_user[11]``   +20.7 ps
=================================================  ========

The first group runs from a register on the ungated register tree, clocked
at 392 ps, to window-fill registers behind the stream gate, clocked at
324 ps. The 68 ps by which the launch comes after the capture counts
against hold at FF, so the flow put three HB3xp67 hold cells on the path
(286 ps at SS), and setup keeps only what the logic and those cells leave.
The stream input paths are limited by their budget: the port delay leaves
half the period inside the top, the registers behind the stream gate clock
about 44 ps before the port budgets' reference, and each input carries a
hold cell for its 0 ps minimum delay. Route 6's worst path, from
``s_axis_tvalid`` into the stream input skid registers (+6.6 ps), is the
same kind.

7. Own checks
=============

The project's own checks ran on the hold ECO's database and the partitions'
final databases.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Flat timing (scripts/flat_timing.py)   4 of 4 runs pass: setup +7.0 ps at SS,
                                       hold +2.9 ps at FF (functional), shift
                                       hold +11.5 ps at FF, between registers
Scan shift (make pambiche-scan-shift)  pass, 32,284 scan flip-flops on chains
Spares (make pambiche-spares)          14.28% of cell area without taps,
                                       each kind within 18.6 um
Level figures                          SLVT 2.7% (486 of 17,853 cells)
Idle power (make idle-power)           13.5% (24.16 of 178.41 mW)
=====================================  =======================================

.. ============================================================================
.. route6.rst : top level, route 6 on the partitions' final views, its
..              sign-off and hold ECO
.. ============================================================================

======================================================================
Top level, route 6 on the partitions' final views, sign-off and ECO
======================================================================

1. Inputs
=========

Route 6 is the first whole build of every level from a clean checkout in
one build folder (``build`` empty at 14:15 UTC): lane route 4 with ECO 3
and its Vt swap (the lane's ``vt`` variant), accumulation route 4 with ECO
4 (``eco``), then the top on their views, with the clock tree changes of
commit a4076fa (scan ports in the port balance; a tree buffer for a
register on a trunk net beyond 25 um) and the grid halo of commit c81b9c2
(the core grid's M6 stripes end 1.08 um before the accumulation partition's
west and east edges). The top ran on 8 threads, the lane on 8 and the
accumulation partition on 6. The outline is 414 x 276 um (114,264 um2).

The partitions came out as their records give: the lane's base route read
setup +16.22 ps in the flow's final report (route 4: +16.2 ps) and its ECO
+14.85 ps (ECO 3: +14.9 ps); the sign-off runs of both partitions on this
build (``build/signoff/lane``, ``build/signoff/accum``, without
``--record``) gave SIGNOFF PASS with every figure of ``runs/signoff.csv``
unchanged (lane setup +14.853 ps, hold +12.355 ps; accumulation setup
+27.483 ps, hold +10.781 ps).

=================================  =========================
Step                               Elapsed (file times)
=================================  =========================
lane, synthesis to GDS             93 min (14:15 to 15:48)
lane ECO 3 (whole block routed     55 min (to 16:43)
again)
lane Vt swap                       5 min (to 16:48)
accumulation, synthesis to GDS     42 min (14:15 to 14:57)
accumulation ECO 4                 31 min (to 15:28)
top views, synthesis to GDS        71 min (16:48 to 17:59)
=================================  =========================

2. Flow
=======

=================  ========  =====================================
Stage              WNS (ps)  Notes
=================  ========  =====================================
placement          +27.0     after the placement repair
clock tree         n/a       5 far sinks buffered (spare_12_8,
                             spare_12_11 at 72 and 77 um,
                             spare_8_8 at 48.6 um and spare_22_15
                             at 34.2 um on trunk nets, spare_25_6
                             at 50.5 um); port balance on 495 port
                             registers, clk: 35 leaves, worst
                             52.5 ps from the mean before and
                             21.2 ps after 17 moves; pclk: worst
                             2.3 ps; 110 hold buffers (3,280
                             endpoints below the 30 ps margin
                             before); 80 buffers on 85 long wires
global route       +22.3     no overflow; 211 hold buffers
detailed route     n/a       0 violations after 40 minutes
final report       -1.42     the flow's parasitics: m_axis_tready
                             into u_vox_out.beat[6] through a hold
                             buffer; design area 80,961 um2
=================  ========  =====================================

The grid halo did what its trial said: the router ended with no
violation at the accumulation partition's edges, where route 5 left 12.

3. Sign-off of the routed database
==================================

``signoff run signoff/pambiche.toml --record -j 8`` on the base variant
(signoff 1.6d, build folder ``build/signoff/pambiche``, the configuration of
commit c59125f with route 5's pending rows): SIGNOFF FAIL, 24 checks pass.

============  =======  ===========================================================
Check         Result   Figures and items
============  =======  ===========================================================
slack         fail     hold -36.7 ps at SS, -25.3 ps at TT, -20.6 ps at FF, in
                       func and in shift, ``scan_in[0]`` to
                       ``u_stream_in.skid_user[9]/SI`` (22 endpoints at FF);
                       setup +27.2 ps at SS
drc           fail     rule M6.AUX.3 ('M6 may not bend'): 115 markers in the
                       236 of 1,176 windows that the deck ran on, all at
                       y = 267.585 um (section 5)
clocks        pass     port skew 30.3 ps at SS against 50 ps (0 of 395 port
                       registers over), clock pin slew 34.3 ps at TT against
                       60 ps: route 5's misses are gone; failed only on
                       route 5's pending rows
macros,       pass     the lane LEF comparison and the router's count pass;
routing                failed only on route 5's pending rows
record        n/a      ``--record`` wrote the figures (taken back out: the
                       record holds the ECO's run)
others        pass     lock, placement, size, structure, design, equiv,
                       parasitics, electrical, corners, crossings, grid,
                       constrained, exceptions, sdc, bench, coverage,
                       gatesim, power (451.5 mW at TT), rtl, ir (VDD
                       0.654%, VSS 0.831% against 1.4%), lvs, mutants
                       (30 of 30 and 16 of 20), levels, goals
============  =======  ===========================================================

The hold misses are on the port budgets. Sign-off reads the constraints
again on the final layout, and ``at_mean_arrival`` then takes as reference
a register at the final tree's mean arrival (``u_tile_seq.params[52]``,
315.7 ps at SS). The flow chose its reference registers when it first read
the constraints after the tree (``u_tile_seq.u_volume_count.low_full``),
before the port balance moved leaves; in the final layout that
register's clock came 30 ps after the mean, so the flow saw the scan
inputs' hold at -6.7 ps where sign-off saw -36.7 ps. The BUFx16f buffers
on clock nets (``wire4167`` to ``wire4172``, one on
``clknet_4_5_0_clk_regs`` ahead of that register's leaf) were first put
down here to the long-wire repair; the top trial of route 7 showed that
the tree builder's own repair of long clock nets
(``clock_tree_synthesis -repair_clock_nets``) places them, before the
constraints are first read, and that the long-wire repair leaves clock
nets alone.

The mutants check passes its bars with four control mutants surviving,
for which no better test has been written yet: ``u_window_fill.emit_pad``
stuck at 1 (``rtl/top/pam_window_fill.sv``, line 311),
``u_accum.run_q`` stuck at 1 (``rtl/accum/accum.sv``, line 118),
``u_lane3.reset_n`` stuck at 1 in the rotator (``rtl/lane/lane_rotator.sv``,
line 310) and ``u_tile_seq.fetch_need`` stuck at 1
(``rtl/top/pam_tile_seq.sv``, line 81).

4. Hold ECO
===========

``make pambiche-eco`` (commit f4443e2: ``flow/eco/eco.tcl`` with the
constraints read again on the routed parasitics, hold repair alone to 8 ps,
and only the changed nets routed again) read hold at -36.2 ps on 63
endpoints, added 25 hold buffers and resized one cell, and routed 110 nets
again: 108, 31, 31 and 0 violations after the router's four passes (38
minutes, about as long as route 6's whole detailed route, since each pass
walks the whole die). The flow's final report then read setup +9.0 ps and hold
+0.8 ps (``scan_in[19]`` into lane 2 at the fast corner).

``signoff run signoff/pambiche.toml --record -j 10`` on the eco variant
(build folder ``build/signoff/pambiche_eco``): see section 6.

5. DRC: M6 bends at the upper lanes' top edge
=============================================

Every marker of M6.AUX.3 lies on the top edge of the M6 VDD stripe at
y = 267.042 to 267.586 um, at the x of a core-grid M5 strap over lanes 2
and 3. Those straps start at y = 267.407 um, 0.745 um inside the lanes'
outline (top edge 268.152 um), where the lane's LEF has no M5 obstruction,
and so overlap the stripe for only 0.18 um of its 0.544 um; pdngen puts a
VIA56 on each such overlap (the floorplan's 100 PDN-0110 warnings are the
VDD straps where the overlap was too small for any via), and the via's M6
stands 1 to 2.5 nm above the stripe's edge. Route 4's outline (273.333 um
high) put no stripe there. Commit 5332260 gives the lanes' macro grid a
halo of 0.4 um on their north edges: in a pdngen trial on route 6's
floorplan, the 256 M5-M6 vias shorter than the stripe (all on such partial
overlaps) were gone, no via was removed (PDN-0195), and the straps there
overlap the stripe by 18 nm with no via (182 more PDN-0110 warnings). A
halo of 0.54 um on the south edges as well moved the partial vias under
lanes 0 and 1, and 0.1 um on both left them in place. The top has not been
laid out on it.

6. Sign-off of the hold ECO
===========================

``signoff run signoff/pambiche.toml --record -j 10`` on the eco variant
(build folder ``build/signoff/pambiche_eco``, the configuration of commit
3586744, which still held route 6's pending rows for hold and for the record):
SIGNOFF FAIL, 27 checks pass. DRC fails on the same markers as the routed
database; slack and record failed only on those two pending rows, under
which nothing failed any more (``--record`` wrote the run's 16 figures to
``runs/signoff.csv``). The rows are gone, and the DRC row stays.

============  =======  ===========================================================
Check         Result   Figures and items
============  =======  ===========================================================
slack         pass     every mode and corner: hold +17.1 ps at SS, +9.1 ps at
                       TT, +7.9 ps at FF; setup +6.6 ps at SS, from
                       ``s_axis_tvalid`` into ``u_stream_in.skid_data[14]``
                       (the routed database's worst was +27.2 ps from
                       ``m_axis_tready``; the stream input registers took
                       hold buffers); the check failed only on the pending
                       row for hold, under which nothing failed any more
drc           fail     rule M6.AUX.3: the same 115 markers at y = 267.585 um
                       as the routed database, in the same 236 of 1,176
                       windows
ir            pass     VDD 0.65%, VSS 0.83% against 1.4%
others        pass     lock, placement, size, structure, design, parasitics,
                       electrical, corners, crossings, grid, equiv, macros,
                       coverage, clocks, exceptions, constrained, sdc,
                       bench, power, gatesim, rtl, routing, mutants, lvs
============  =======  ===========================================================

7. Flat timing and own checks
=============================

Flat timing (``python3 scripts/flat_timing.py``), every run between
registers, with the partitions' final variants:

=============  ========================  ========================
Mode, corner   Routed (flat_timing_r6)   Hold ECO (flat_timing_r6eco)
=============  ========================  ========================
func SS setup  +14.9 ps                  +14.9 ps
func FF hold   +6.5 ps                   +7.0 ps  
shift FF hold  +13.7 ps                  +13.7 ps
=============  ========================  ========================

On the routed database all four runs pass; hold across the lanes' edges at
FF is +6.5 ps or more and across the accumulation partition's +44.6 ps.
Paths from and to the top's ports are printed by the script and judged by
the top's sign-off.

- Spares (``make pambiche-spares``, hold ECO): 14.94% of the top's cell
  area without taps (13.58% with), each kind within 17.7 um of every
  placeable point; passes.
- Figures (``make pambiche-figures``, hold ECO): SLVT 2.9% (528 of 18,037
  cells); the top's register clock latency at SS 276.9 to 379.3 ps (spread
  102.4 ps), at FF 176.4 to 264.8 ps.
- Scan shift (``make pambiche-scan-shift``): on the routed database every
  chain passes (Icarus, 2,410 shift cycles, run 2,343 s); on the hold
  ECO every chain passes as well (32,310 scan flip-flops, run 2,118 s).
- Idle power (``make idle-power``): 24.35 mW idle against 178.43 mW at
  full load, 13.6% against the 15% limit, on the routed database's netlist
  and again on the hold ECO's; passes.

8. What follows
===============

- Lay the top out again from its floorplan on the grid of commit 5332260
  (section 5), and check its DRC.
- The flow: read the constraints again after the port balance and after
  the long-wire repair, so that the port budgets' reference registers
  follow the final tree, and keep the long-wire repair off clock nets;
  the hold ECO then has nothing to do.

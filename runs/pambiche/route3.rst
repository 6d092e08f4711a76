.. ============================================================================
.. route3.rst : top level, route 3, a trial of the clock tree and grid fixes
.. ============================================================================

=====================================================================
Top level, route 3: a trial of the clock tree and grid fixes
=====================================================================

1. Inputs
=========

Route 3 is a trial of the top's own fixes for route 2's misses, laid out on
the partition views that route 2 used (lane route 2, accumulation ECO 4),
because lane route 3 was being built at the same time and changes the lane's
outline. It ran in a separate checkout and build folder, from commit
e2d3e4f, with the project's stage commands called directly (the view rules
need the lane database that lane route 3 replaced), on 7 threads. Its GDS
was not merged, since lane route 2's GDS no longer existed.

Changes against route 2 (commits c299a0f and e2d3e4f):

- Clock tree: sink clusters of at most 25 um and repeaters every 120 um,
  chosen on route 2's placement, where the tree alone (placement
  parasitics, SS) spread the registers over 322 to 430 ps instead of 389 to
  569 ps.
- Hold margin 30 ps instead of 50 ps.
- Slew repaired to 80% of the limit, and every pin held to the cells'
  320 ps in the flow SDC, since the partitions' views give their pins no
  limit.
- The partitions' supply pins written as overlapping 5 um pieces (see
  section 4).

2. Flow
=======

=================  ========  ========  =====================================
Stage              WNS (ps)  TNS (ps)  Notes
=================  ========  ========  =====================================
placement          -50.7     -50.7     flow report
global route       +1.5      0         no overflow; 226 hold buffers to the
                                       30 ps margin
detailed route     n/a       n/a       5,238, 686, 377, 13, 1, 0 violations
final report       +33.2     0         the flow's parasitics
=================  ========  ========  =====================================

The flow's final report shows hold at -19.6 ps from ``scan_in[17]`` into
``u_lane2/scan_in[1]``; sign-off, below, passes it at +0.1 ps.

3. Sign-off, in part
====================

``signoff run signoff/pambiche.toml --only
slack,electrical,clocks,crossings,structure,macros,ir -j 7`` (signoff 1.6d)
in the trial's checkout.

============  =======  ===========================================================
Check         Result   Figures and items
============  =======  ===========================================================
slack         pass     setup +13.9 ps at SS (``s_axis_tvalid`` into the stream
                       input registers), hold +0.1 ps at TT and +1.9 ps at FF
                       (``scan_in[17]`` into lane 2), both modes; the pending
                       row for slack matched nothing
electrical    fail     slew: ``u_vox_out.tile_sent`` data input 0.683 ns at SS,
                       and ``place3358/A`` 0.346 ns
clocks        fail     port skew 55.2 ps at SS (23 of 395 port registers over,
                       ``u_stream_in.skid_data[52]`` at 403 ps against a mean
                       of 348 ps), 49.0 ps at TT and 45.4 ps at FF (pass);
                       route 2 had 68 ps. Clock pin slew 208 ps at TT on two
                       spare flip-flops against 60 ps
crossings     pass
structure     pass
macros        pass
ir            error    the configuration names lane route 2's GDS, which no
                       longer exists
============  =======  ===========================================================

The two clock pins over the slew limit are spare flip-flops in the channel
between the lane rows, hung 92 and 124 um from their tree buffers. The data
input of ``u_vox_out.tile_sent`` sat 328 um from the repeater that drove
it after placement; global routing's repair split the net once and left a
275 um wire. Both are addressed for the next route (commit 2aae28e): a tree
buffer at each register clock pin more than 50 um from its driver, and
repair with wires of at most 150 um after the tree.

4. Static drop
==============

The sign-off IR check did not run (section 3). An OpenROAD run outside the flow on
the trial's final database, with the same feed points, layer resistances
and partition power as route 1's sign-off, read 0.54% on VDD (3.8 mV), where
the same run on route 2's floorplan read 3.09%. The drop analysis takes a
hardened partition's current at the centre of each supply pin shape; with
the lanes' straps whole, each lane's 138 mA entered along its middle row,
and with the straps written as pieces it enters along the straps. This is
not a sign-off figure.

5. Picture
==========

``runs/pambiche/routed3.png`` (the trial's final database).

6. What follows
===============

Route 4 is the top on lane route 3's views with these fixes and the two of
commit 2aae28e, then the whole sign-off with DRC, LVS and IR drop, and flat
timing. Two findings remain without a fix in the flow: the nets that a
partition's output drives (the lanes' contribution buses into the
accumulation partition, up to 357 um) are not buffered by repair, so the
slew into the receiving partition shows only in flat timing; and the port
skew at SS is 5 ps over its limit.

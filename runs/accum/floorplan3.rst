.. ============================================================================
.. floorplan3.rst : accumulation partition, third floorplan at 46%
.. ============================================================================

=============================================
Accumulation partition, third floorplan at 46%
=============================================

1. Reason
=========

The specification asks for a starting utilization of 46%. Two floorplans
are on record. Four columns of four macros at 45.8% overflowed global
routing on M3 and M5 (first global route). Two rows of eight at 38.4%
routed and signed off (second floorplan, route 4), with M5 at 17% and M6
at 27% after placement, the band between the rows at 59% of its rows and
the bank channels at 52%. The second floorplan's channels were sized for
the bank logic at 65% of their rows, but were filled to 52%, while the
band was filled more. Its halos of 1.08 um took 580 um2 of the channels,
which count as free area by the specification's definition.

2. Attempts
===========

Both attempts below keep two rows of eight facing macros, flush with the
south and north core edges, and the contribution buses horizontal in the
band. The floorplan generator now takes the core area from the
utilization, and chooses the channel width so that the channels' rows and
the band's rows are filled alike, with the banks' share of the placed
logic (0.55) measured on the second floorplan's placement. The halos are
0.54 um on every side.

Attempt 3a placed at 54.3% of the core less macros, with no setup miss.
Its clock tree stage added 1,292 hold buffers. The first global route
ended with no overflow, but only after 16 overflows at iteration 5 and one
at iteration 10. After the hold repair of the global route stage (46
buffers, cells moved up to 14.5 um), the incremental route stopped after
27 minutes.

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

All 178 congested cells (100 horizontal, 78 vertical) lay within 10 um of
the west edge, between y = 30 and 60 um, around the 15.4 um pin region of
the 224 contribution pins (``grt3a_congestion.png``). On the clock tree
database that end of the band was filled to 82 to 97% in 5 um squares,
against about 50% in the middle of the band. It held the pin registers,
their input buffers and 57 hold buffers of the input ports.

Attempt 3b moves the macro rows 3.24 um east of the west edge, so that a
strip of logic rows runs along the whole west edge, and widens the
contribution pin region until the pins take half of its slots (24.6 um).
The voxel pins keep the band's own span on the east edge, where the macros
stay flush with the edge. The band is 2.5 um lower than in 3a for the same
core area. The west end then placed at 72%, and the placement trial's 28
overflows moved to the middle of the band (horizontal, 3 rip-up rounds
only). The flow's global route converged with no overflow.

The following table compares the floorplans.

===============================  =============  =============  =============
Figure                           Second         3a             3b
===============================  =============  =============  =============
Die (um)                         105.624 x      96.984 x       99.792 x
                                 83.700         84.240         81.810
Die area (um2)                   8,841          8,170          8,164
Start utilization                38.4%          46.0%          46.1%
Bank channel (um)                9.126          6.986          6.878
Halo (um)                        1.08 / 0.54    0.54           0.54
West logic strip (um)            none           none           3.24
Band between macro rows (um)     14.3           14.9           12.4
Contribution pin region (um)     15.36          15.36          24.58
Placed cells                     12,733         12,389         12,334
Placed cell area (um2)           1,824.8        1,786.3        1,778.8
Placed share of free area        45.4%          54.3%          54.2%
Placed worst setup (ps)          +53.8          +64.9          +55.5
Placement trial overflow         7              16             28
Hold buffers, clock tree stage   n/a            1,292          1,227
Global route overflow            0              stopped        0
===============================  =============  =============  =============

3. Route 5
==========

Attempt 3b was taken through global routing with ``make accum-cts`` and
``make accum-grt`` (6 threads), then routed. Global routing used the layers
as follows.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2               87389         44193           50.57%             0 /  0 /  0
   M3              116653         65078           55.79%             0 /  0 /  0
   M4               95124         36460           38.33%             0 /  0 /  0
   M5              128795         39371           30.57%             0 /  0 /  0
   M6              132614         49141           37.06%             0 /  0 /  0

The global route stage added 286 hold buffers and left setup at -9.5 ps and
hold at +9.8 ps at SS. Detailed routing ended with no violation after 25
minutes. The routed base read -268.5 ps of setup at the flow's final
report, from the contribution input ``ctb3_q[19]`` through two hold cells
into the pin register ``lane_q[82]``: an HB3xp67 hold cell drove 19.5 fF
of wire at 457 ps of slew.

The partition's ECO (``make accum-eco``) split the slew nets and resized 33
cells, and read +2.5 ps in the flow. Its sign-off (build/signoff/accum,
recorded) failed only setup, at -6.8 ps at SS on six contribution inputs
(``ctb1_index[0]`` into ``lane_index[10]``), and the pending row of the old
outline. The flow had kept the port budgets' reference register chosen
after the tree, while sign-off, which reads the constraints again, takes a
register at the final mean (``u_drain.vox_word[40]``, 47 ps after the
failing pin registers at SS). The ECO now reads the constraints again on
the routed parasitics (``ECO_SDC``, as the top's hold ECO does). On the same
routed base it then found 27 setup endpoints in place of 18 and resized 45
cells.

4. ECOs and Vt swap
===================

Each ECO starts from route 5's routed base and routes every net again from
its guides (6 threads). The table gives the flow's repair and sign-off's
setup at SS in the functional mode.

======  ===========================  ===================  ==================
ECO     Setting                      Repair               Sign-off setup
======  ===========================  ===================  ==================
5       flow's reference register,   18 endpoints, 33     -6.8 ps, 6
        margin 5 ps                  cells resized        endpoints
6       constraints read again       27 endpoints, 45     -2.2 ps, 2
        (``ECO_SDC``), margin 5 ps   cells resized        endpoints
7       as 6, margin 15 ps           47 endpoints, 73     -98.3 ps, 7
                                     cells resized        endpoints
======  ===========================  ===================  ==================

After ECO 6 routed every net again, its two worst contribution inputs read
7 ps less than the repair's estimate. ECO 7 sized up 12 cells in place of 7,
and legalisation moved them along the crowded west strip: the input buffer
of ``ctb0_i[14]`` ended 5.4 um from its place, and the hold cell before it
12 um, which left -98 ps. The settings of ECO 6 were therefore kept (its
rerun reproduced the same repair, 27 endpoints and 45 cells), and the
drivers of the five contribution inputs within 3 ps of their budget took
their SLVT flavour without new routing (``make accum-vt``,
``flow/accum/vt_swap_pins.txt``): four BUFx2 input buffers and one AND2.

5. Sign-off
===========

The vt variant is the partition's final database (``flow/final.txt``). Its
sign-off (build/signoff/accum, recorded in ``runs/signoff.csv``) gave
SIGNOFF PASS with 28 checks passed. The table compares it with route 4.

=======================================  ================  ================
Figure                                   Route 4, ECO 4    Route 5, vt
=======================================  ================  ================
Die area (um2)                           8,841             8,164
Start utilization                        38.4%             46.1%
Setup at SS (ps)                         +27.5             +3.4
Hold at FF (ps)                          +10.8             +7.3
Port skew at SS (ps)                     n/a               21.3
Static IR drop, VDD / VSS                0.527% / n/a      0.534% / 0.484%
Power at TT (mW)                         n/a               53.2
Placed cell area (um2)                   1,977.3           1,993.1
SLVT share                               10.7%             10.8%
Spare share, reach                       2.38%, 13.9 um    2.35%, 10.9 um
Mutants, all and control                 n/a               29 of 30, 18 of
                                                           20
=======================================  ================  ================

The setup figure is now the contribution inputs': the port budgets leave
300 ps inside the partition, the pin registers on the ungated register
tree clock 21 ps before the port registers' mean at SS, and each input
carries a hold cell for the 0 ps minimum input delay. Scan shift through
the partition's four chains (``make accum-scan-shift``), the spare check
and the level figures pass on the vt database, and ``make accum-targets``
passes on its placement (utilization 46.1%, keep-outs of 0.54 um).

6. Not run
==========

The partition's flow through the ECO and Vt swap ran in a second build
folder and was copied into the main one; ``make signoff`` from a clean
checkout has not yet run with this floorplan. The placement trial's
overflow of attempt 3b (28, three rip-up rounds) was not investigated
further, because the flow's global route converged.

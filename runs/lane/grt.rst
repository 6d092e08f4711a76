.. ============================================================================
.. grt.rst : lane, first clock tree and global route
.. ============================================================================

=============================================
Lane, first clock tree and global route
=============================================

1. Runs
=======

The lane's third placement (commit 2c529d2) was taken through the clock
tree with the accumulation partition's recipe, now in ``common.mk`` (ICGx4
root gate, BUFx12 tree sized on M5, macros two buffer levels above their
nearest leaf, setup pass after legalisation, HB1 to HB3 as hold cells), and
then through global routing with ``make lane-cts lane-grt`` (8 threads).

2. Clock tree
=============

The tree builder put 1,549 sinks on the ungated branch and 5,870 behind the
root gate, five buffers deep on both. Setup repair took the worst slack from
-35.8 ps to the 20 ps margin with 229 buffers and 708 resized cells. Hold
repair found 2,987 endpoints under its 15 ps margin and added 201 cells; it
stopped at -0.8 ps on the window data pin registers, where more delay would
have broken setup. The stage took 13.9 minutes.

3. Global route
===============

Global routing failed after its 30 rip-up rounds (20 minutes):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              362352        170998           47.19%             2 /  0 / 319
   M3              503385        222633           44.23%             0 /  2 / 65
   M4              388034         62108           16.01%             1 /  0 / 101
   M5              371836         38912           10.46%             0 /  2 / 39
   Total          1625607        494651           30.43%             3 /  4 / 524
   [ERROR GRT-0116] Global routing finished with congestion.

The lane as a whole uses less than a third of its tracks. Every overflow
lies in the 10 um of the outer banks' columns of each row (x = 40 to 50 and
80 to 95 um), and nine in ten of them are gcells of zero horizontal
capacity over a bank. The banks block M1 to M4 and M5 runs vertically, so
no net can cross a bank row. The nets that do are of two kinds, found by
their pins in the clock tree database: logic that the placer put in the
channel between a facing pair (826 to 948 cells a channel, 45% of its area)
with loads beyond the outer bank, and, after the fix below, the banks' read
data with their sinks beyond it. Each crossing is about 12 um as the placer
sees it and 60 um around the row.

4. Trials
=========

Trials ran ``make lane-grt-trial`` (three rip-up rounds, database
unchanged).

=================================================  ========  ========  ==========
Trial                                              M2        M4        Total
=================================================  ========  ========  ==========
clock tree database, flow as above                 869       807       1,788
soft blockages over the four channels, placed      799       1,147     2,020
corridors and channel blockages, placed            0         0         63
=================================================  ========  ========  ==========

The channel blockages emptied the channels (about 10 um2 of spares and
buffers left in each) and took the placed worst slack from -35.8 to
-94.7 ps, but the overflow stayed over the outer banks: the read data sinks
went beyond them instead.

5. Fix
======

Each bank row now stands 16 rows (4.32 um) inside its core edge
(``LANE_CORRIDOR`` in the floorplan generator), and ``channels.tcl`` puts a
soft blockage over each corridor as well as over each channel. A corridor
gives about 150 horizontal tracks on M2 and M4 after the layer adjustment,
for some 50 crossing nets a bank. On the fifth placement (commit b326ab3,
placed worst slack -61.9 ps, TNS -397.7 ps) the trial left 63 overflows, all
vertical on M3 at the banks' inner corners, and none over a bank.

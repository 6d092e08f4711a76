.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==================================
Pambiche-SC integration notes
==================================

1. Block
========

Pambiche-SC is delivered as one hard block, ``pambiche``, of 409 x 272.667 um,
with four copies of the hardened ``lane`` partition and one ``accum``
partition inside it. Its ports, registers and error behaviour are given in
the Pambiche-SC ports and registers document. This document covers what the
chip needs around it.

The block is delivered in two steppings. Stepping A is the base design.
Stepping B is a metal-only respin of it with two changes (section 8), and
has the same outline, pins and port timing.

2. Pins
=======

Every signal pin sits on the die's edge. The sides follow the data flow:
samples enter on the west edge, voxels leave on the east edge, and APB, the
clock and the core reset come from the north. The pins of stepping A's
hand-off LEF are listed below, with the extent of their centres along the
edge counted from the die's south-west corner (*Hand-off views of stepping
A*, section 3).

==============================  =====  =====  =====  ====================
Ports                           Count  Side   Layer  Extent (um)
==============================  =====  =====  =====  ====================
s_axis_*                        160    west   M4     y 134.700 to 196.620
m_axis_*                        67     east   M4     y 96.204 to 179.820
p*, irq                         84     north  M5     x 1.068 to 14.412
clk, rst_n                      2      north  M5     x 211.980, 202.092
scan_en, test_mode, scan_*      66     south  M5     x 6.060 to 306.924
==============================  =====  =====  =====  ====================

The block routes signals on M2 to M7 and supplies on M8 and M9. Its LEF
obstructs M1 to M9 over the whole die, so the chip routes nothing over it.

3. Clocks and resets
====================

The block has two clocks, which must be treated as asynchronous to each
other.

=========  ===========  ==================================================
Clock      Frequency    Notes
=========  ===========  ==================================================
clk        1.0 GHz      core clock; 100 MHz in scan shift
pclk       100 MHz      APB clock, also in scan shift
=========  ===========  ==================================================

The block's own tree starts at the ``clk`` pin. On stepping A the clock
latency from the pin to the top's registers is 274.1 to 402.0 ps at SS (mean
347.7 ps) and 178.5 to 280.4 ps at FF (mean 235.3 ps), from ``make
pambiche-figures`` on the top's final database in the second clean build
(*Uninterrupted clean make signoff of stepping A*). Stepping B keeps every
clock wire and buffer of stepping A. The chip's clock tree must be balanced
against these figures, since every port budget in section 4 counts from the
block's registers.

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the
block through three-stage synchronisers. ``rst_n`` must stay low for at least
16 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with both
clocks running. Either reset may be applied alone, and the outcome of each
is listed in the ports and registers document, section 3.5. A reset takes
effect at the third rising edge of its clock after the reset input falls.
``test_mode`` bypasses both synchronisers and must be 0 in functional
operation.

4. Port timing
==============

The port budgets below are the specification's. They are counted from the
mean clock arrival at the block's port registers, and every port is held to
a BUFx4 driver and a 4 fF load.

=================  ======  =========  =======================================
Ports              Clock   Mode       Budget outside the block, in and out
=================  ======  =========  =======================================
s_axis_*           clk     both       500 ps
m_axis_*           clk     both       400 ps
p*, irq            pclk    both       4.0 ns
scan_in, scan_out  clk     func       200 ps
scan_in, scan_out  clk     shift      2.0 ns
=================  ======  =========  =======================================

Within these budgets every path of stepping A's top, the ports' included,
meets setup with at least +43.8 ps at SS and hold with at least +8.7 ps at
FF, in both modes (sign-off of the top in the second clean build,
*Uninterrupted clean make signoff of stepping A*, section 2).

5. Power
========

The block is fed through bumps on M9, VDD and VSS alternating on a 20 um
grid with 10 um pads. M8 and M9 carry power only, as 2 um straps. Each bump
feeds its rail at three points along its own M9 strap inside its pad
(*Top-level IR drop at the floorplan*, section 1). For the 409 x 272.667 um
outline the top's floorplan script gives 130 VDD and 130 VSS bump sites,
which the top's sign-off configuration holds (``signoff/pambiche.toml``,
counted in *Hand-off views of stepping A*, section 3). The chip's bumps must
land on these sites.

The static drop limit of 2% per rail is shared between the levels, since
their drops add. Each register-file macro is counted at 2.5 mW. The share
and the measured drop of stepping A are listed below, from the sign-off of
each level on release 1.0's databases (*Release 1.0 rebuilt and signed off
with the specified macro power*, section 3).

==========  =====  =======================
Level       Share  Measured
==========  =====  =======================
pambiche    1.4%   VDD 0.54%, VSS 0.66%
lane        0.6%   VDD 0.42%, VSS 0.38%
accum       0.6%   VDD 0.53%, VSS 0.48%
==========  =====  =======================

Sign-off puts the block at 289.2 mW at the typical corner on the sign-off
workload, from the top's sign-off in the same run: 56.1 mW a lane, 53.2 mW
for the accumulation partition, each register-file macro at 2.5 mW plus its
Liberty leakage. Idle power, armed with no volume in flight, is 13.5% of
full load (24.149 of 178.355 mW of standard-cell power, ``make idle-power``
in release 1.0's clean build), against the specification's 15%. Figures that rest on the macros'
typical-only model are estimates.

6. Test
=======

The block has 32 scan chains on ``scan_in`` and ``scan_out``, stitched at
each level after placement. Each chain holds flops of one clock only and at
most 1,600 of them.

=============  ======================  ==========
Chains         Level                   Clock
=============  ======================  ==========
0 to 2         pambiche                clk
3              pambiche                pclk
4 to 27        u_lane0 to u_lane3      clk
28 to 31       u_accum                 clk
=============  ======================  ==========

``scan_en`` selects shift and is taken on the clock gates' test enable, so
gated registers shift too. ``test_mode`` bypasses the reset synchronisers.
Both must be 0 in functional operation. The ASAP7 scan flop has only an
inverting output, so a chain with an odd number of flops returns its data
inverted. Spare flops are on the chains in both steppings, so the chains'
lengths do not change between them.

7. Programming
==============

A volume is set up and run as follows.

1. Release both resets and wait until ``STATUS.INIT`` reads 0.
2. Write the 64 parameter words of the 16 origins into ``TABLE`` while the
   converter is disarmed.
3. Write ``TILES`` and set ``CTRL.ARM`` (and ``CTRL.IRQ_EN`` if wanted).
4. Stream the volume's windows on ``s_axis``. Voxels leave on ``m_axis``,
   tile by tile.
5. Wait for ``STATUS.DONE`` or ``irq``, read the counters and clear DONE by
   writing 1.

The table can be changed only while ``STATUS.ARMED`` reads 0, which needs
``CTRL.ARM`` cleared and the volume in flight finished.

8. Steppings
============

Stepping B differs from stepping A by the two changes below. Both are made
from spare cells on stepping A's routed databases, with at most 30 gates
each, and move or remove no base cell.

===================  ========  ===================================================
Change               Level     Stepping B
===================  ========  ===================================================
Lane wait gating     lane      The clock gate of the stepper, mapper,
                               interpolator and rotator also closes while the
                               lane waits for its next window (``win_wait``
                               high), and opens again in time for the cycle in
                               which the next window can start.
Sticky overflow      pambiche  ``STATUS.OVF`` (bit 5, W1C) is set by the
                               accumulation partition's overflow pulse and
                               cleared by writing 1, in the core domain, and
                               reset by ``rst_n``. A set and a clear in the
                               same cycle leave it set.
===================  ========  ===================================================

In stepping A, ``STATUS`` bit 5 is reserved and reads 0. No other register,
port or timing arc changes, so software cannot tell the steppings apart by
``ID``. A driver that wants the overflow bit must know the stepping from the
chip. The lane wait gating changes nothing at the ports and only lowers
power while lanes wait. In the sign-off workload of release 1.0 one lane
draws 54.23 mW in stepping B against 56.11 mW in stepping A, and the whole
block 281.72 mW against 289.22 mW, at the typical corner (*Release 1.0
rebuilt and signed off with the specified macro power*, section 3). Idle power
is 13.5% of full load in both steppings. On a stream that leaves a
256-cycle gap ahead of every window, stepping B's gate blocks 11,976 of
24,720 clock edges of each lane and saves 62.1 of 151.7 mW in the four
lanes (40.9%, ``make idle-power-ab``, same run).

The accumulation partition is the same in both steppings. The lane is one
hardened master, so its change applies to all four copies, and its pins,
clock tree and every base cell stay in place. Every layer through M1 and V0
of each level must be equal to stepping A's, which the GDS XOR of each
changed level checks (``make xor-lane``, ``make xor-pambiche``). The
spare-cell map of stepping B marks the spares that each change took
(``make lane-spares-b``, ``make pambiche-spares-b``).

9. Hand-off views
=================

``make handoff`` writes the views of both steppings into ``build/handoff/A``
and ``build/handoff/B``, and ``make handoff-A`` or ``make handoff-B`` writes
one of them. Stepping A's views come from each level's final database
(``flow/final.txt``), stepping B's from the ``stepb`` databases of the lane
and the top. Stepping B's accumulation files are copies of stepping A's. The
target stops, before it writes anything, if any of these databases is
missing. Each level has the following files.

=======================  ======================================================
File                     Contents
=======================  ======================================================
LEVEL.gds                final GDS; the top's holds its partitions' GDS
LEVEL.v                  final netlist; the top's has the partitions as
                         instances
LEVEL.lef                abstract with pins and obstructions
LEVEL_slow.lib           timing view at SS
LEVEL_typical.lib        timing view at TT
LEVEL_fast.lib           timing view at FF
LEVEL_slow.spef          extracted parasitics for SS
LEVEL_typical.spef       extracted parasitics for TT
LEVEL_fast.spef          extracted parasitics for FF
LEVEL_func.sdc           functional mode constraints
LEVEL_shift.sdc          scan shift mode constraints
manifest.csv             every file with its size in bytes, SHA-256, source
                         database or file, and stepping
=======================  ======================================================

Each corner is extracted and written in an OpenROAD run of its own, because
with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses. The kit has one set of extraction
rules, so the three SPEF files of a level hold the same parasitics, and on
stepping A they equal the flow's own (*Hand-off views of stepping A*,
section 2). The top's timing views are written with the same stepping's
partition views. The timing views are written from constraints without
``set_driving_cell``, because the driver of the clock port would otherwise
be counted into every arc.

The constraints source the sign-off command's port-budget helper
(``/opt/signoff/sdc.tcl``), which measures the mean clock arrival of the
block's port registers. A chip flow without it must replace
``at_mean_arrival`` with the clock and reference pin that it returns.

10. Open items
==============

Every level of both steppings is signed off on release 1.0's databases,
rebuilt from an empty build folder (*Release 1.0 rebuilt and signed off
with the specified macro power*). The items below are open outside
the sign-off.

- The top's LEF gives VDD and VSS only as the strap ends at the die's edge
  and obstructs M1 to M9 over the whole die, so the bump sites of section 5
  are not in it.
- The register-file macros have a typical-only timing model, so every
  figure that rests on it, at SS and FF included, is an estimate.
- The top's flow can lift a far-sink clock buffer onto a trunk net when it
  balances the port registers' clock, and the hold ECO's list of far clock
  pins names an instance of this layout. Neither changes the delivered
  databases, but a new layout of the top must check both.

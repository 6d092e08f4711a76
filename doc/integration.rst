.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==================================
Pambiche-SC integration notes
==================================

1. Block
========

Pambiche-SC is delivered as one hard block, ``pambiche``, with four copies of
the hardened ``lane`` partition and one ``accum`` partition inside it. Its
ports, registers and error behaviour are given in the Pambiche-SC ports and
registers document. This document covers what the chip needs around it.

2. Clocks and resets
====================

The block has two clocks, which must be treated as asynchronous to each
other.

=========  ===========  ==================================================
Clock      Frequency    Notes
=========  ===========  ==================================================
clk        1.0 GHz      core clock; 100 MHz in scan shift
pclk       100 MHz      APB clock, also in scan shift
=========  ===========  ==================================================

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the
block through three-stage synchronisers. ``rst_n`` must stay low for at least
16 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with both
clocks running. Either reset may be applied alone. The outcome of each is
listed in the ports and registers document, section 3.5.

3. Port timing
==============

The port budgets below are the specification's. They are counted from the
mean clock arrival at the block's port registers, and every port is held to
a BUFx4 driver and a 4 fF load.

=================  ======  =================================================
Ports              Clock   Budget outside the block
=================  ======  =================================================
s_axis_*           clk     500 ps in and out
m_axis_*           clk     400 ps in and out
p*, irq            pclk    4.0 ns in and out
scan_in, scan_out  clk     set by the scan configuration of the chip
=================  ======  =================================================

4. Power
========

The block is fed through bumps on M9, VDD and VSS alternating on a 20 um grid.
M8 and M9 carry power only, and the block's signals stay on M2 to M7. The
static drop budget of 2% per rail is shared as 1.4% for the top level and
0.6% for each partition. Each register-file macro is taken at 2.5 mW.

5. Test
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
inverted.

6. Programming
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

7. Views
========

``make pambiche-handoff`` collects the block's views in ``build/handoff``
from the routed top. Each partition is built from its own database first,
and the top reads the partitions' views.

=====================  ======================================================
View                   Source
=====================  ======================================================
pambiche.gds           final GDS of the top, partitions merged
pambiche.v             final netlist, partitions as instances
pambiche.spef          the top's extracted parasitics
pambiche_func.sdc      functional mode constraints
pambiche_shift.sdc     scan shift mode constraints
pambiche.lef           abstract with pins and obstructions
pambiche_slow.lib      timing view at SS, written in a run of its own
pambiche_typical.lib   timing view at TT, written in a run of its own
pambiche_fast.lib      timing view at FF, written in a run of its own
=====================  ======================================================

The constraints source the sign-off command's port-budget helper
(``/opt/signoff/sdc.tcl``), which measures the mean clock arrival of the
block's port registers. The timing views are written from constraints
without ``set_driving_cell``, because the driver of the clock port would
otherwise be counted into every arc.

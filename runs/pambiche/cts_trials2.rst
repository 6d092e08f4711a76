.. ============================================================================
.. cts_trials2.rst : top level, clock tree trials 2 and 3
.. ============================================================================

======================================
Top level, clock tree trials 2 and 3
======================================

1. Runs
=======

Both trials took the top from synthesis through its clock tree on views cut
from the partitions' clock tree databases of this pass (``make
pambiche-place pambiche-cts PARTITION_STAGE=4_cts TOP_CORES=4``; trial 3 is
commit 9edaf6e). The timing figures below were read after the tree with
the flow's clock wire estimate on M5, in ps.

2. Trial 2
==========

The partitions' clock pins were moved onto the register tree, tapping the
first net of the tree, and the stream root gate was moved from the west edge
to the centre of its registers. The first net of the tree was the clock
port's own, so the port drove five wires to the partitions.

::

   clk (in)   fanout 6   116.6 fF   slew 444.4 ps     (SS)
   spare_18_11_sdfh/CLK            329.5 ps           (FF, ungated tree)
   u_vox_out.entry[0][49]/CLK      849.3 ps           (FF, gated tree)
   worst hold after repair        -123.2 ps, 1,913 endpoints before repair

The gated branch ran 200 um of repeated wire ahead of its tree, and the tree
builder padded the ungated tree with delay buffers to match it at SS. The
wire and the buffers scale differently with the corner, so the trees stood
366 ps apart at FF and hold repair could not close the paths between them.

3. Trial 3
==========

The root gate now stands beside the clock pin, so both trees start there.
The tree builder balances the gated tree's levels against the ungated one
(``-balance_levels``) and repeats its own branches every 60 um
(``-distance_between_buffers 60``), and the partitions tap the net one level
below the clock port.

::

   worst slack max     +2.4 ps   u_stream_gate.u_icg/ENA
   worst slack min    -32.8 ps   u_tile_seq.params[58]/SI (scan path)
   hold endpoints before repair   1,499 (1,913 in trial 2)

The remaining hold misses are two scan paths, which the repair after global
routing takes again. The gate's enable arrives from registers across the
die, and its setup is the worst path. Trial 3's settings are the routed
top's.

4. Not checked
==============

The skew of the port registers against sign-off's limit (30 ps or 5% of the
mean latency) was not measured on the trials. It is judged on the routed
top.

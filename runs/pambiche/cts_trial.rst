.. ============================================================================
.. cts_trial.rst : top level, trial clock tree and global route
.. ============================================================================

=============================================
Top level, trial clock tree and global route
=============================================

1. Run
======

The top was taken through placement, clock tree and global route on trial
views, to find the top's own problems before the routed lane existed: the
lane's views were cut from its clock tree database (commit 3bebc21, placement
parasitics, clock propagated) and the accumulation partition's from its
first routed database. The run used 3 threads
(``make pambiche-place pambiche-cts pambiche-grt PARTITION_STAGE=4_cts
TOP_CORES=3``) and was stopped in the repair after global routing. The
partitions' clock pins stay on the tree builder's macro tree, which reads
their insertion delay from the views (lane 300 to 361 ps at SS, accumulation
231 to 288 ps).

2. Results
==========

The die and channels were as in placement 4 (412 x 274.7 um). The top's own
chains held 792, 792, 790 and 108 flip-flops, the spare grid now starting at
18 um. Global routing took 71 s with no overflow and used 5.5% of the
tracks.

The clock tree is the problem. To meet the partitions' insertion delay the
tree builder added 32 delay buffers ahead of the top's registers, whose
latency at SS then spread from 794 to 1,127 ps (mean 918 ps), against 429
to 977 ps at the six macro clock pins. After the tree the setup repair
stopped at -473.6 ps with 159 failing endpoints, and hold repair added
2,333 cells.

::

   Endpoint                                    Required  Actual   Slack
   u_apb.u_core_in_reset_sync.meta/D            981.6   1723.7   -742.2  (test_mode, clk to pclk bound)
   u_apb.prdata[12]/D                           977.6   1638.6   -661.1
   u_stream_in.head_data[73]/D                 1726.0   1917.0   -191.1  (s_axis_tvalid)

3. Diagnosis and changes
========================

- The worst paths start at ``test_mode`` and ``scan_en``, which the flow's
  constraints leave free. Towards pclk registers the clk to pclk bound
  overrides their multicycle path, and their input delay carries the clk
  tree's mean latency (1,057 ps). Both are constant in each sign-off mode,
  so the flow's constraints no longer check their setup to pclk.
- The stream input paths fail because the input budget counts from the mean
  latency of the top's registers, and the registers at the stream pins sit
  on the early side of a 333 ps spread. The spread comes from balancing the
  top's small register tree against the partitions' insertion delay over a
  412 um die. This is not changed in the first pass: the routed top is built
  the same way and the result is recorded with it. A tree that feeds the
  partitions from the root and delays only the top's own registers, in one
  balanced trunk, is the next step.

.. ============================================================================
.. route1.rst : top level, route 1 on the partitions' routed views
.. ============================================================================

=================================================
Top level, route 1 on the partitions' routed views
=================================================

1. Run
======

Route 1 is the first top built on the partitions' final databases: lane
route 2 and accumulation route 4, whose LEF and Liberty views were cut one
corner a run with their extracted parasitics. The clock tree follows trial 3
(runs/pambiche/cts_trials2.rst). The run used 8 threads (``make
pambiche-place pambiche-cts pambiche-grt pambiche-route pambiche-final``,
commit 9edaf6e).

2. Results
==========

The following table gives the flow's own figures at each stage, in ps,
after that stage's repair, whose margins are 20 ps for setup and 15 ps for
hold.

================  ========  ========  ======  =========  ===============
Stage             WNS       TNS       Hold    Overflow   Cells (area)
================  ========  ========  ======  =========  ===============
placement         +62.7     0         -22.4   n/a        21,333 (2,105.0)
clock tree        -41.7     -41.7     +15.0   n/a        n/a
global route      +21.5     0         +15.1   0          23,823 (2,369.8)
================  ========  ========  ======  =========  ===============

The only setup
miss after the tree was the stream root gate's enable, which comes from
registers across the die to the gate beside the clock pin; the repair after
global routing closed it. Global routing used 5.6% of the tracks with no
overflow on any layer.

::

   M2   997259  71445  7.16%   0 / 0 / 0
   M6   903608  78748  8.71%   0 / 0 / 0
   M7  1460162  12699  0.87%   0 / 0 / 0

On the placed top the floorplan and scan target check passes (379 ports on
their edges, four chains of 798, 798, 798 and 110 flip-flops, routing on M2
to M7), and so does the early sign-off (``make pambiche-early``: 5 checks,
among them the constraints and the SDC).

Detailed routing is slow on this die. Its first pass took 46 minutes and
ended with 5,685 violations, and its second pass was still running 26
minutes later.

3. Not yet run
==============

Sign-off of the top, the flat timing runs, the top's scan shift, spare-cell
and figure checks and the idle power run all need the routed top and had
not run when this record was written.

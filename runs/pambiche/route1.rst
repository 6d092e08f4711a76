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

The spare-cell check (``make pambiche-spares`` on the global-route database)
found a share of 12.07%, and every kind within 20 um of each core point but
the scan flip-flop, which is 20.0 um from the die's corner at (0.6, 0.41 um),
and fails there.

Detailed routing took 90 minutes (5,499 s with its set-up) and ended with no
violation.

==========  ==========  ======================
Pass        Violations  Time
==========  ==========  ======================
0           5,685       46 min
1           593         37 min
2 to 6      406 to 0    about 10 min
==========  ==========  ======================

3. Lost results
===============

The routed database did not survive. While the run was in detailed routing,
the stage check's own script (``flow/common/stages.py``) was edited, and it
counted itself among every level's floorplan inputs. The final stage's call
of the check then found the floorplan changed and removed the top's results
from the floorplan on, ``5_route.odb`` among them, so the final stage
stopped.

::

   stages: pambiche floorplan inputs changed, removing 8 results
   stages: pambiche place inputs changed, removing 8 results
   [ERROR ORD-0007] .../pambiche/base/5_route.odb does not exist.

The check now leaves itself out of the hashed inputs. The top was restarted
from placement on the same settings and repeated the figures through global
routing exactly (+21.45 ps, +15.06 ps, 23,823 cells, no overflow). Its
detailed routing was not restarted before this record, and its sign-off, the flat timing runs,
the top's scan shift, spare and figure checks, the idle power run and the
hand-off views still wait for a routed top.

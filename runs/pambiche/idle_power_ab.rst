.. ============================================================================
.. idle_power_ab.rst : idle power of both steppings, throttled lanes
.. ============================================================================

==================================================================
Idle power of both steppings, and the lane wait gating throttled
==================================================================

1. Runs
=======

``make idle-power-ab`` runs ``scripts/idle_power.py --steppings AB
--throttled``. Each level's routed netlist is simulated inside the RTL of the
other two levels of the same stepping, with that stepping's bench (``tb/``
for A, the patched copy that ``make stepb-rtl`` writes for B), under
Verilator 5.046. The partitions' pins are registered, so a netlist must run
cycle for cycle as the RTL does, and the script compares every run's tile
ends and printed figures with the RTL run's. All of them matched. Power is
taken with OpenSTA from the SAIF of the level's own instances, the typical
Liberty, the level's SPEF and the macro Liberty without internal power, as in
``make idle-power``.

The windows are those of ``make idle-power``: 2,000 cycles of run ``idle``
(armed, no volume in flight) and tiles 1 to 4 of run ``workload`` (12,432
cycles) for full load.

The databases were copied from the clean release build of stepping A at
commit f3f59fa and from stepping B's lane ECO database (``lane/stepb``, made
on that build's lane). Stepping B's top had not been built. Two runs were
made, listed below with their netlists.

=======  ========  ==============================================  =========  =========
Level    Stepping  Netlist                                         Run 1      Run 2
=======  ========  ==============================================  =========  =========
top      A         ``pambiche/base``, before the hold ECO          measured
top      A         ``pambiche/eco``, final                                    measured
top      B         stepping A's top in stepping B's bench          estimate   estimate
lane     A         ``lane/vt``, final                              measured   measured
lane     B         ``lane/vt`` with the enable rewired             estimate
lane     B         ``lane/stepb``, ECO database                               measured
accum    A and B   ``accum/vt``, final                             measured   measured
=======  ========  ==============================================  =========  =========

Run 1 was made while the release build's hold ECO of the top had stopped in
detailed routing (``[ERROR DRT-1231] Pin u_tile_seq.params\[45\]$_DFFE_PP_/SE
does not have access point``) and stepping B's lane ECO was not finished. Its
stepping-B lane was a copy of stepping A's lane netlist, made outside the
project's scripts, in which the clock gate's enable pin is driven by the five
gates of the specification (section 9.3), unplaced and without parasitics,
from the same taps as the ECO. Run 2 read the top's final database, which
the release build wrote to the eco variant later, and stepping B's lane ECO
database, in which the clock
gate's enable is ``stepb_gate_enable`` from five spare cells. In both runs
stepping A's top stands in for stepping B's. Stepping B's top change (section
9.2) acts only on an overflow, and neither the idle nor the workload run has
one.

Run 2, at commit 62a0cfe under ``nice -n 10``, was::

    T=build/pambiche/results/asap7/pambiche/eco/6_final
    make idle-power-ab IDLE_POWER_ARGS="--b-top-netlist $T.v --b-top-spef $T.spef --b-top-sdc $T.sdc"

Run 1, at commit 861724d, gave the stand-ins with ``--top-netlist``,
``--b-top-netlist`` and ``--b-lane-netlist`` (with stepping A's lane SPEF and
constraints). Both runs ended in ``PASS  idle_power``, with 100% of every
level's pins annotated in every run.

2. Throttled stream
===================

Steady streaming never raises ``window_wait``, so the new bench run
``throttled`` plays the ``workload`` case with ``s_axis_tvalid`` held low for
256 cycles ahead of every window (``+throttle`` sets the gap). A window then
takes 515 stream cycles, and each lane receives one every 2,060 cycles,
issues for 1,024, drains in 37 and waits for the rest. The tile period grows
from 4,144 to 8,240 cycles, and ``LANE_WAIT`` reads 49,961 of 51,285 volume
cycles. The window is tiles 1 to 4, 24,720 cycles. The run compares every
voxel, and it passes on both steppings' RTL and lane netlists and on the
rewired copy. It changes no other run, and runs ``workload``,
``idle``, ``stalls``, ``regs``, ``core_reset``, ``apb_reset``,
``err_notlast``, ``err_long``, ``err_short``, ``repeat``, ``saturate`` and
``worstcase`` of stepping A, and ``gaps``, ``stalls`` and ``saturate`` of
stepping B, pass on the changed bench. Run ``workload`` still projects
2,123,828 cycles for a full volume.

Each lane's clock gate is found in the SAIF as the one instance under the
lane with a ``GCLK`` pin, and its toggle count gives the edges that it let
through. The counts per lane are given below. All four lanes had the same
count.

==========  =======  ======================  =========
Stepping    Model    Edges per lane          Passed
==========  =======  ======================  =========
A           RTL      24,720 of 24,720        100.0%
A           netlist  24,720 of 24,720        100.0%
B           RTL      12,744 of 24,720        51.6%
B           netlist  12,744 of 24,720        51.6%
==========  =======  ======================  =========

In stepping B each lane's gate passes 1,062 edges in every 2,060-cycle round,
which are the 1,024 issue cycles, the 37 of the drain and the start edge.

3. Results
==========

The table below gives the standard-cell power of each level in mW from run 2,
without macros, against the specification's limit of 15%.

==========  ==========  ==========  ==========  ==========
Level       A idle      A load      B idle      B load
==========  ==========  ==========  ==========  ==========
top         4.006       9.639       4.006 (e)   9.639 (e)
lane x4     19.037      156.002     19.035      156.004
accum       1.106       12.731      1.106       12.731
total       24.149      178.373     24.147 (e)  178.375 (e)
ratio                   13.5%                   13.5% (e)
==========  ==========  ==========  ==========  ==========

Figures marked (e) rest on stepping A's top. No lane waits in the idle or the
workload window, so the lane change leaves both as they were. Stepping A's
ratio is the 13.5% that top route 7's hold ECO gave (24.16 of 178.41 mW)
when the whole netlist ran in one simulation. Run 1 gave 24.150 of
178.377 mW for stepping A with the top before its hold ECO.

On the throttled stream the four lanes draw the following. The last row is
run 1's rewired copy of stepping A's lane.

================  ==========  ==========  =============  ==========
Stepping          Clock       Sequential  Combinational  Total
================  ==========  ==========  =============  ==========
A                 36.195      48.491      67.029         151.714
B                 23.429      29.202      37.000         89.631
Saving            12.766      19.289      30.029         62.083
B, rewired (e)    23.429      29.202      37.000         89.629
================  ==========  ==========  =============  ==========

Stepping A's lanes draw 97% of their full-load power on a stream at half
rate, because the open gate keeps the clock tree and the datapath registers
of the gated stages switching while the lanes wait. Stepping B's lane wait
gating takes 62.1 mW (40.9%) off the four lanes on this stream. The gate
then passes 51.6% of the edges, and the lanes' clock power falls by 35%,
since the ungated part of the tree and the pin registers keep running. The
ECO database and the rewired copy differ by 2 uW in the four lanes.

4. Checks seen failing
======================

The new check that stepping B's gate passes fewer edges than stepping A's was
run once with the lane change reversed in ``build/stepb`` (``patch -R`` of
``eco/lane_wait_gating.patch``). It failed as intended::

    B         RTL        24720    24720    24720    24720    24720  100.0%
    edges blocked in stepping B (RTL): u_lane0 0, u_lane1 0, u_lane2 0, u_lane3 0
    FAIL  idle_power: stepping B's lane gate passed as many edges as stepping A's on the throttled stream (RTL)

A level whose database is missing is reported and fails the run, after every
level that could run has been measured. ``make idle-power-ab`` itself, run at
commit ab09333 on the normal build folders, measured the accumulation
partition, stepping A's lanes and both steppings' RTL, and then ended with
one FAIL line for each of the nine missing files (netlist, SPEF and
constraints of three databases), the netlists' lines being::

    FAIL  idle_power: stepping A top: build/pambiche/results/asap7/pambiche/eco/6_final.v does not exist
    FAIL  idle_power: stepping B top: build/pambiche/results/asap7/pambiche/stepb/6_final.v does not exist
    FAIL  idle_power: stepping B lane: build/lane/results/asap7/lane/stepb/6_final.v does not exist
    make: *** [scripts/power.mk:14: idle-power-ab] Error 1

``make idle-power`` still stops at once when a stepping-A database is
missing, with the first of these lines.

The first power runs of a partition inside the RTL stopped with OpenSTA's
``Error: 169 ... saif line 11``, because the RTL package comes out of the
simulation as a second top instance. The script now removes that empty
instance, and the run fails whenever OpenSTA does.

5. Run 3, on stepping B's own top
==================================

The clean build of release 1.0 at 6cf91b8 ran ``make idle-power-ab`` on
both steppings' final databases of its own build folder, stepping B's top
(``pambiche/stepb``) included (*Clean make signoff of both steppings,
release 1.0*). Every netlist run matched its RTL run. It took 3,720 s.

::

   level         A idle mW    A load mW    B idle mW    B load mW
   top               4.005        9.622        4.005        9.622
   lane x4          19.037      156.002       19.034      156.004
   accum             1.106       12.731        1.106       12.731
   total            24.149      178.355       24.146      178.357
   ratio                          13.5%                     13.5%   (limit 15%)

   stepping  model     cycles  u_lane0  u_lane1  u_lane2  u_lane3  passed   lanes mW    clock      seq     comb
   A         netlist    24720    24720    24720    24720    24720  100.0%    151.714   36.195   48.491   67.029
   B         netlist    24720    12744    12744    12744    12744   51.6%     89.630   23.429   29.202   37.000
   lane wait gating saves 62.084 mW of 151.714 mW in four lanes (40.9%)

Stepping B's idle ratio now rests on its own top, and its lane and top
databases are the ones that sign off in the same build.

6. Not run
==========

- Run 3 supersedes runs 1 and 2 for stepping B's figures; the stand-in
  top of runs 1 and 2 is no longer needed.
- The throttled run is not among the sign-off bench runs of
  ``design.json``, and the changed bench was not run with the sign-off's own
  bench build.

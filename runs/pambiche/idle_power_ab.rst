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
commit f3f59fa. In that build the top's hold ECO stopped in detailed routing
(``[ERROR DRT-1231] Pin u_tile_seq.params\[45\]$_DFFE_PP_/SE does not have
access point``), so the top was measured on its routed database before the
hold ECO (the base variant). Stepping B's lane ECO had no finished database
in time, and stepping B's top had not been built. The inputs are listed
below.

=======  ========  ==========================================  ============
Level    Stepping  Netlist                                     Figures
=======  ========  ==========================================  ============
top      A         ``pambiche/base``, before the hold ECO      measured
top      B         the same netlist in stepping B's bench      estimate
lane     A         ``lane/vt``, final                          measured
lane     B         ``lane/vt`` with the enable rewired         estimate
accum    A and B   ``accum/vt``, final                         measured
=======  ========  ==========================================  ============

Stepping B's lane change was estimated on a copy of stepping A's lane
netlist, made outside the project's scripts. In that copy the clock gate's
enable pin is driven by the five gates of the specification (section 9.3),
from the QN outputs of ``next_half``, ``ready[1:0]`` and ``window_wait`` and
the stepping-A ``gate_enable`` net. The five cells are LVT like the spares,
unplaced and without parasitics, and every other net keeps the SPEF of
stepping A. Stepping B's top change (section 9.2) only acts on an overflow,
and neither the idle nor the workload run has one, so stepping A's top
netlist stands in for it.

The final run, at commit 861724d under ``nice -n 10``, was::

    T=build/pambiche/results/asap7/pambiche/base/6_final
    L=build/lane/results/asap7/lane/vt/6_final
    python3 scripts/idle_power.py --steppings AB --throttled \
      --top-netlist $T.v --top-spef $T.spef --top-sdc $T.sdc \
      --b-top-netlist $T.v --b-top-spef $T.spef --b-top-sdc $T.sdc \
      --b-lane-netlist build/lane/results/asap7/lane/estimate/lane_b.v \
      --b-lane-spef $L.spef --b-lane-sdc $L.sdc

It ended in ``PASS  idle_power``, and every level had 100% of its pins
annotated in every run.

2. Throttled stream
===================

Steady streaming never raises ``window_wait``, so the new bench run
``throttled`` plays the ``workload`` case with ``s_axis_tvalid`` held low for
256 cycles ahead of every window (``+throttle`` sets the gap). A window then
takes 515 stream cycles, and each lane receives one every 2,060 cycles,
issues for 1,024, drains in 37 and waits for the rest. The tile period grows
from 4,144 to 8,240 cycles, and ``LANE_WAIT`` reads 49,961 of 51,285 volume
cycles. The window is tiles 1 to 4, 24,720 cycles. The run compares every
voxel, and it passes on both steppings' RTL, on stepping A's lane netlist
and on the rewired copy. It changes no other run, and runs ``workload``,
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
B (est.)    netlist  12,744 of 24,720        51.6%
==========  =======  ======================  =========

In stepping B each lane's gate passes 1,062 edges in every 2,060-cycle round,
which are the 1,024 issue cycles, the 37 of the drain and the start edge.

3. Results
==========

The table below gives the standard-cell power of each level in mW, without
macros, against the specification's limit of 15%.

==========  ==========  ==========  ==========  ==========
Level       A idle      A load      B idle      B load
==========  ==========  ==========  ==========  ==========
top         4.007       9.644       4.007 (e)   9.644 (e)
lane x4     19.037      156.002     19.034 (e)  156.002 (e)
accum       1.106       12.731      1.106       12.731
total       24.150      178.377     24.147 (e)  178.377 (e)
ratio                   13.5%                   13.5% (e)
==========  ==========  ==========  ==========  ==========

Figures marked (e) rest on the stand-ins of section 1. No lane waits in the
idle or the workload window, so the lane change leaves both as they were.
Stepping A's ratio is the 13.5% that top route 7's hold ECO gave (24.16 of
178.41 mW) when the whole netlist ran in one simulation.

On the throttled stream the four lanes draw the following.

==========  ==========  ==========  =============  ==========
Stepping    Clock       Sequential  Combinational  Total
==========  ==========  ==========  =============  ==========
A           36.195      48.491      67.029         151.714
B (est.)    23.429      29.202      37.000         89.629
Saving      12.766      19.289      30.029         62.084
==========  ==========  ==========  =============  ==========

Stepping A's lanes draw 97% of their full-load power on a stream at half
rate, because the open gate keeps the clock tree and the datapath registers
of the gated stages switching while the lanes wait. Closing the gate while a
lane waits takes 62.1 mW (40.9%) off the four lanes on this stream, in the
estimate. The gate then passes 51.6% of the edges, and the lanes' clock power
falls by 35%, since the ungated part of the tree and the pin registers keep
running.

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

5. Not run
==========

- Stepping B's lane and top databases were not available, so stepping B's
  figures rest on the stand-ins of section 1. The run must be repeated on
  ``lane/stepb`` and ``pambiche/stepb``, which ``make idle-power-ab`` reads
  from their normal build folders once they exist.
- Stepping A's top was measured before its hold ECO, because the ECO of
  this build did not finish. ``make idle-power`` on the final top database
  is still to be run.
- The throttled run is not among the sign-off bench runs of
  ``design.json``, and the changed bench was not run with the sign-off's own
  bench build.

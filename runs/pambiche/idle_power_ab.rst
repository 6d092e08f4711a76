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
commit f3f59fa and from the stepping-B lane ECO, as listed below.

=======  ========  ===================================  ===========================
Level    Stepping  Database                             Status
=======  ========  ===================================  ===========================
accum    A and B   ``accum/vt``, 6_final                measured
lane     A         ``lane/vt``, 6_final                 measured
lane     B         ``lane/stepb``, 6_final              not available in time
lane     B (est.)  ``lane/vt`` with the enable rewired  measured, estimate
top      A         ``pambiche/eco``, 6_final            not available in time
top      B         ``pambiche/stepb``, 6_final          not built
=======  ========  ===================================  ===========================

Because stepping B's lane database was not finished, its change was also
estimated on a copy of stepping A's lane netlist, made outside the project's
scripts. In that copy the clock gate's enable pin is driven by the five gates
of the specification (section 9.3), from the QN outputs of ``next_half``,
``ready[1:0]`` and ``window_wait`` and the stepping-A ``gate_enable`` net. The
five cells are LVT like the spares, unplaced and without parasitics, and every
other net keeps the SPEF of stepping A. The copy was given to the script
with ``--b-lane-netlist`` and stepping A's SPEF and constraints.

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
and on the rewired copy described in section 1. It changes no other
run, and runs ``workload``, ``idle``, ``stalls``, ``regs``, ``core_reset``,
``apb_reset``, ``err_notlast``, ``err_long``, ``err_short``, ``repeat``,
``saturate`` and ``worstcase`` of stepping A, and ``gaps``, ``stalls`` and
``saturate`` of stepping B, pass on the changed bench.

Each lane's clock gate is found in the SAIF as the one instance under the
lane with a ``GCLK`` pin, and its toggle count gives the edges that it let
through. The counts per lane are given below.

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
macros.

==========  ==========  ==========  ==========  ==========
Level       A idle      A load      B idle      B load
==========  ==========  ==========  ==========  ==========
top         not run     not run     not run     not run
lane x4     19.037      156.002     19.034 (e)  156.002 (e)
accum       1.106       12.731      1.106       12.731
==========  ==========  ==========  ==========  ==========

The figures marked (e) come from the rewired copy of stepping A's lane. In
idle and at full load no lane waits, so the change leaves both as they were.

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
level that could run has been measured::

    FAIL  idle_power: stepping B lane: build/lane/results/asap7/lane/stepb/6_final.v does not exist

The first power runs of a partition inside the RTL stopped with OpenSTA's
``Error: 169 ... saif line 11``, because the RTL package comes out of the
simulation as a second top instance. The script now removes that empty
instance, and the run fails whenever OpenSTA does.

5. Not run
==========

- Stepping B's lane and top netlists were not available, so stepping B has
  no idle ratio, and the saving of the lane wait gating rests on the
  rewired copy of stepping A's lane. The figure of the ECO database is
  still to be taken. ``make idle-power-ab`` reads the stepb databases from
  their normal build folders once they exist.
- Stepping A's top was not available, so stepping A has no idle ratio in
  this run either.
- The throttled run is not among the sign-off bench runs of
  ``design.json``, and the changed bench was not run with the sign-off's own
  bench build.

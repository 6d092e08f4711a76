.. ============================================================================
.. stepb.rst : lane, stepping-B wait gating ECO and sign-off
.. ============================================================================

===================================================
Lane, stepping-B wait gating ECO and its sign-off
===================================================

1. Inputs
=========

The ECO ran on copies of the lane's final stepping-A database (the vt
variant of the clean release build: ``6_final.odb``, ``.sdc`` and ``.gds``)
with 4 threads. Its equivalence reference is ``make lane-stepb-synth``, the
patched RTL synthesised as stepping A was. It has 60,450 cells against
stepping A's 60,641, because ABC maps the whole block afresh.

2. Edit
=======

``flow/eco/stepb_lane.tcl`` built the enable of section 9.3 of the
specification from five spares of three clusters near the lane control and
the clock gate. Every trial below made the same edit.

::

   [INFO FLW-0991] ECO: INVx1 spare_5_6_inv at (38.37, 46.03) um, 4.2 um from its target.
   [INFO FLW-0991] ECO: AOI22x1 spare_5_6_aoi22 at (39.37, 46.03) um, 4.8 um from its target.
   [INFO FLW-0991] ECO: NOR2x1 spare_5_6_nor2 at (39.20, 45.77) um, 2.4 um from its target.
   [INFO FLW-0991] ECO: INVx1 spare_1_6_inv at (11.31, 46.03) um, 3.4 um from its target.
   [INFO FLW-0991] ECO: NOR2x1 spare_2_6_nor2 at (19.28, 46.03) um, 2.9 um from its target.
   [INFO FLW-0995] ECO: 5 spare cells used (2 INVx1, 1 AOI22x1, 2 NOR2x1).

Thirteen nets changed their pins: the four tapped register outputs, the
stepping-A enable (``gate_enable``), the ties of the three clusters and the
five new nets. No cell was added, moved or resized.

3. Route
========

The router rips up neighbouring wires and clock trunks on a routed lane,
and a FIXED wire only stops it from routing that net. The changed nets are
therefore routed in a scratch design read from DEF, in which every other
net is a special wire (the 17 clock nets widened by their rule's extra
spacing), and the result is spliced into the edited database. Each changed
net keeps the part of its stepping-A wire that still joins its pins, so
that M1 and V0 stay as they were. Five trials were run.

=====  ========================================  =========================================
Trial  Kept of each changed net                  Result
=====  ========================================  =========================================
1      pin vias and their M2 segments            one short on M2 at (37.5, 43.7) um, where
                                                 the router could not leave a kept landing
2      every path that still joins its pins      five shorts of the kept cluster ties with
                                                 new nets, ``spare_1_6_low`` unrouted
3      as 2, without paths over moved pins       router clean, but two new spare-output
                                                 vias hang 11 nm past their M1 pins
4      as 3, with new pin vias placed inside     XOR clean, sign-off routing check fails
       their pins by the script                  (two corner spacings, two minimum areas)
5      as 4, without lone via pads               see below
=====  ========================================  =========================================

Trials 1 to 3 ran as ``make lane-stepb``. Trial 3's route stopped at its
own check on ``spare_1_6_low``, a tie whose remaining inputs all lie under
its kept wire and so take no new wire; that check was relaxed, and trial
3's splice and final steps were run by hand on its route. The full
sign-off below ran on trial 3. Trials 4 and 5 ran the same four sessions by
hand in separate build folders while that sign-off read trial 3's files.
No trial met DRT-1231.

In trial 5 the router's markers went 61, 8, 15, 14, 12, 12, 1 (six passes)
and 0, in 11 minutes, on 13 changed nets with 27 landings, 5 of them new
pin vias.

::

   stepb_pin_vias: 13 changed nets, 156 paths at pins kept, 68 other paths taken up
   stepb_route: 63982 nets held as special wires (2498588 shapes), 17 of them widened by their spacing rule
   stepb_route: 27 landings, 5 of them new pin vias, stand in as pins of their nets
   stepb_route: 0 markers, 0 of them at new shapes
   stepb_route: 13 changed nets routed clean

4. Own checks
=============

``scripts/compare_wires.py`` compares every wire step of every unchanged
net, patches included, and ``scripts/check_changed_nets.py`` checks that
each changed net joins all of its pins and keeps the clock rule's spacing
(36 nm on M2 and M3, 48 nm on M4 and M5) to every clock wire.

=======================================  ==========  ==========  ==========
Check                                    Trial 3     Trial 4     Trial 5
=======================================  ==========  ==========  ==========
unchanged nets that differ (of 63,985)   0           0           0
open pins of changed nets                0           0           0
closest changed wire to a clock, M4      120 nm      120 nm      120 nm
GDS XOR through M1 and V0                M1 fails    pass        pass
sign-off routing check                   5 markers   4 markers   5 markers
=======================================  ==========  ==========  ==========

Each check was seen to fail on a bad input. The wire comparison of the
base route against the vt variant (the stepping-A ECO routed the lane
again) found 34,448 unchanged nets that differ. The joins check on the
cut database of trial 3, before its route, found 38 open pins. The spacing
check on a copy of trial 4 with a 0.2 um M4 piece added to
``stepb_gate_enable`` 24 nm from ``clknet_0_gated_clk`` failed with 24 nm
against 48. The XOR failed on trial 3 by itself.

::

   19/0     M1 drawing             base             0.000396      0  (19.296, 45.844) to (39.330, 45.956)
   FAIL layers through M1 and V0 differ: 19/0

5. Sign-off
===========

``signoff run signoff/lane_b.toml -j 3 --record --out build/signoff/lane_b``
(signoff 1.6d, 40.5 minutes) on trial 3 gave SIGNOFF FAIL: 28 checks pass
and routing fails.

::

   fail rules/Corner_Spacing/M2: 1 ...: _001977_ and _010074_ at 38.187 43.533 um
   fail rules/Corner_Spacing/M3: 3 ...: _000101_ and spare_2_6_low at 19.503 46.269 um, ...
   fail rules/Min_Area/M3: 1 ...: spare_2_6_low at 19.413 46.215 um

The table below gives trial 3's figures beside stepping A's.

============================  =============  =============
Figure                        Stepping B     Stepping A
============================  =============  =============
setup slack at SS             +14.85 ps      +14.9 ps
hold slack at FF              +12.36 ps      +12.4 ps
power at TT                   93.51 mW       96.67 mW
cell area                     8,903 um2      8,903 um2
wire length                   277,073 um     277,000 um
synthesised cells             60,450         60,641
============================  =============  =============

Equivalence with the patched synthesis passes (6 of 6 items), and so do
the rtl comparison, frozen (ports, placement, base layers, pins, pin order,
outline and clock tree), bench, gate simulation, DRC on 37 of 182 windows,
LVS, crossings, IR drop and timing. The power figure comes from the
workload run, in which no lane waits, so it does not show the gating
(review item S4).

The router's own check in the scratch design misses the markers that the
sign-off's routing check finds, because they lie between kept shapes,
which the scratch design holds as pins, and held special wires. Trial 5
took the lone via pads out, and its routing check (``--only routing``, 7
minutes) still finds five markers, all beside the new or cut wires.

::

   fail rules/Corner_Spacing/M3: 4 ...: _006026_ and stepb_wait_closed at 19.251 46.110 um,
        _006027_ and spare_2_6_low at 19.143 46.305 um, _010074_ and u_banks.win_data[92] at 38.943 46.467 um and 1 more
   fail rules/Min_Area/M2: 1 ...: gate_enable at 11.277 46.125 um

These stand in ``signoff/pending``. A fix must let the router see the kept
shapes as wires of their own nets rather than as pins, or check the spliced
database with the router's checker and route the nets beside each marker
again.

6. Not done
===========

Trial 5 was copied into ``build/lane/results/asap7/lane/stepb``, where
``make lane-stepb`` keeps it and its own checks pass, as does the XOR
(``runs/lane/xor.txt``). The full sign-off of trial 5 (``signoff run
signoff/lane_b.toml -j 3 --out build/signoff/lane_b5``, 45 minutes) gave
SIGNOFF OPEN: 29 checks pass, with setup +14.85 ps at SS and hold +12.36 ps
at FF, and routing is open on the five markers listed in ``signoff/pending``.

::

   SIGNOFF OPEN lane_b (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults

Its content stamp was written by hand after the copy, since it was made
by the same scripts outside ``make``. The spacing check was
not tried on a route with the clock rule lifted, only on the synthetic
piece above. The stepping-B views for the top and the top's own ECO were
not run.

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
that M1 and V0 stay as they were. Six trials were run.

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
5      as 4, without lone via pads               router clean, sign-off routing check
                                                 fails (four corner spacings, one
                                                 minimum area)
6      as 5, with the patch of each moved pin    clean in the router, in the router's
       via, and the held shapes near the         check of the spliced database and in
       changed nets also obstructions            sign-off
=====  ========================================  =========================================

Trials 1 to 3 and trial 6 ran as ``make lane-stepb``. Trial 3's route
stopped at its own check on ``spare_1_6_low``, a tie whose remaining inputs
all lie under its kept wire and so take no new wire. That check was
relaxed, and trial 3's splice and final steps were run by hand on its
route. Trials 4 and 5 ran the same four sessions by hand in separate build
folders while the sign-off of trial 3 read its files. No trial met
DRT-1231.

In trial 5 the router's markers went 61, 8, 15, 14, 12, 12, 1 and 0 in
11 minutes. In trial 6 they went 63, 17, 25, 17, 17 and 0 in 7 minutes,
with a peak of 11.3 GB in the last pass. Both routed 13 changed nets with
27 landings, 5 of them new pin vias. Trial 6 (``make lane-stepb`` from
stepping A's database, 17 minutes in all) printed the lines below. Make
wrote its content stamp, and a second ``make lane-stepb`` kept the
database and ran only the own checks.

::

   stepb_pin_vias: 13 changed nets, 158 paths at pins kept, 66 other paths taken up
   stepb_route: 63982 nets held as special wires (2498588 shapes), 17 of them widened by their spacing rule
   stepb_route: 24110 obstructions from M2 up within 5 um of the changed nets' pins
   stepb_route: 27 landings, 5 of them new pin vias, stand in as pins of their nets
   stepb_route: 0 markers, 0 of them at new shapes
   stepb_route: 13 changed nets routed clean
   stepb_splice: wires of 12 changed nets taken from the scratch route
   stepb_splice: router check, 0 markers near the changed nets, 0 on them

4. Markers of trial 5
=====================

The sign-off routing check of trial 5 (``signoff run signoff/lane_b.toml
--only routing``, 6 minutes) found five markers, each between a shape that
the ECO added or cut and a shape next to it. The geometry was read from
the spliced database and compared with stepping A's.

===============  =====  ===========================================  ============================
Marker (um)      Layer  Shapes                                       Distance
===============  =====  ===========================================  ============================
19.251, 46.110   M3     new line end of ``stepb_wait_closed`` and    18 nm across, 2 nm along,
                        the V2 landing of ``_006026_``               18.1 nm corner to corner
19.143, 46.305   M3     new V3 landing of ``spare_2_6_low`` and      18 nm across, 8 nm along,
                        the V2 landing of ``_006027_``               19.7 nm
38.943, 46.467   M3     new line end of ``_010074_`` and the V2      19.7 nm
                        landing of ``u_banks.win_data[92]``
39.087, 45.153   M3     new line end of ``spare_5_6_low`` and the    19.7 nm
                        V2 landing of ``_011952_``
11.277, 46.125   M2     kept VIA12 landing of ``gate_enable`` on     504 nm2 against 666 nm2
                        the spare input that ``spare_1_6_low`` held
===============  =====  ===========================================  ============================

The four M3 markers are one case. Convex corners on M3 must be 20 nm
apart, while neighbouring tracks leave 18 nm, so two line ends on
neighbouring tracks must either overlap along the track or lie at least
8.7 nm apart. Each new line end stopped 2 to 8 nm short of a held via
landing on the next track. The router's checker does not apply the corner
rule against a special wire. On trial 5's spliced database, ``drt::check_drc``
over the ECO's area found all four markers with every net a plain one,
none of them with the unchanged nets made special wires as in the scratch
design, and all four again with those wires made obstructions.

The M2 marker comes from the cut. In stepping A the VIA12 landing of
``spare_1_6_low`` at the spare input carried a 23 nm patch that brought it
to the minimum area. The ECO moves that input to ``gate_enable``, and the
cut kept the via for its new net but took up the patch with the rest of
``spare_1_6_low``'s old path over the moved pin. The router then landed
``gate_enable`` on the bare via from M3, which left 28 x 18 nm of M2.

5. Fix (trial 6)
================

Three changes went into the scripts, so that ``make lane-stepb`` repeats
trial 6 from stepping A's database.

* ``flow/eco/stepb_route.py`` also enters every held shape from M2 up
  within 5 um of the changed nets' pins as an obstruction (24,110 of them),
  against which the router does apply the corner rule. Boxes of one net in
  line on one track are joined first, because each corner of an
  obstruction counts, even one inside the net's own metal. The clock nets'
  shapes keep their widening.
* ``flow/eco/stepb_pin_vias.py`` moves a patch on a pin via together with
  the via when the via passes to another net, so the landing keeps its
  stepping-A area.
* ``flow/eco/stepb_splice.py`` runs the router's checker over the changed
  nets' area (their wires and 1 um around) on the spliced database, every
  net a plain one as in sign-off, and stops on any marker of a changed net.

The splice check was run on trial 5's cut database and route first. It
stopped with exactly the five markers of the sign-off check.

::

   stepb_splice: Min Area: net:gate_enable at (11.2630, 46.1160) - (11.2910, 46.1340) on Layer M2
   stepb_splice: Corner Spacing: net:_006026_ net:stepb_wait_closed at (19.2420, 46.1090) - (19.2600, 46.1110) on Layer M3
   stepb_splice: Corner Spacing: net:_006027_ net:spare_2_6_low at (19.1340, 46.3010) - (19.1520, 46.3090) on Layer M3
   stepb_splice: Corner Spacing: net:_010074_ net:u_banks.win_data\[92\] at (38.9340, 46.4630) - (38.9520, 46.4710) on Layer M3
   stepb_splice: Corner Spacing: net:_011952_ net:spare_5_6_low at (39.0780, 45.1490) - (39.0960, 45.1570) on Layer M3
   stepb_splice: 5 markers on changed nets in .../6_0_eco_check.rpt

6. Own checks
=============

``scripts/compare_wires.py`` compares every wire step of every unchanged
net, patches included, and ``scripts/check_changed_nets.py`` checks that
each changed net joins all of its pins and keeps the clock rule's spacing
(36 nm on M2 and M3, 48 nm on M4 and M5) to every clock wire. The table
gives both with the XOR (``make xor-lane``) and the routing checks.

=======================================  =========  =========  =========  =========
Check                                    Trial 3    Trial 4    Trial 5    Trial 6
=======================================  =========  =========  =========  =========
unchanged nets that differ (of 63,985)   0          0          0          0
open pins of changed nets                0          0          0          0
closest changed wire to a clock, M4      120 nm     120 nm     120 nm     120 nm
GDS XOR through M1 and V0                M1 fails   pass       pass       pass
router check of the spliced database     n/a        n/a        5 markers  0 markers
sign-off routing check                   5 markers  4 markers  5 markers  pass
=======================================  =========  =========  =========  =========

Each check was seen to fail on a bad input. The wire comparison of the
base route against the vt variant (the stepping-A ECO routed the lane
again) found 34,448 unchanged nets that differ. The joins check on the
cut database of trial 3, before its route, found 38 open pins. The spacing
check on a copy of trial 4 with a 0.2 um M4 piece added to
``stepb_gate_enable`` 24 nm from ``clknet_0_gated_clk`` failed with 24 nm
against 48. The XOR failed on trial 3 by itself. The router check of the
splice failed on trial 5 as shown above.

::

   19/0     M1 drawing             base             0.000396      0  (19.296, 45.844) to (39.330, 45.956)
   FAIL layers through M1 and V0 differ: 19/0

Trial 6's XOR (``runs/lane/xor.txt``) differs from stepping A only on V1
to M5, between (11.257, 42.187) and (39.773, 47.453) um. The V1
differences are the five new pin vias.

7. Sign-off
===========

``signoff run signoff/lane_b.toml -j 3 --record --out build/signoff/lane_b``
(signoff 1.6d, 40.5 minutes) on trial 3 gave SIGNOFF FAIL: 28 checks pass
and routing fails.

::

   fail rules/Corner_Spacing/M2: 1 ...: _001977_ and _010074_ at 38.187 43.533 um
   fail rules/Corner_Spacing/M3: 3 ...: _000101_ and spare_2_6_low at 19.503 46.269 um, ...
   fail rules/Min_Area/M3: 1 ...: spare_2_6_low at 19.413 46.215 um

The full sign-off of trial 5 (``signoff run signoff/lane_b.toml -j 3 --out
build/signoff/lane_b5``, 45 minutes) gave SIGNOFF OPEN: 29 checks pass, and
routing was open on the five markers of section 4, which then stood in
``signoff/pending``.

::

   SIGNOFF OPEN lane_b (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults

On trial 6 the routing check run alone passed (``--only routing --out
build/signoff/lane_b_routing``, 4 minutes), and the pending row was
removed. The full sign-off of trial 6 (``signoff run signoff/lane_b.toml
-j 2 --record --out build/signoff/lane_b``, signoff 1.6d, 54 minutes)
gave SIGNOFF PASS: 29 checks pass, and antenna, rebuilt, levels,
faults and record have nothing to judge (``--record`` wrote the figures
instead of comparing them).

::

   PASS  routing      5 of 5 items passed, 846 s
   PASS  drc          3 of 3 items passed, 2745 s
   SIGNOFF PASS lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below gives the sign-off figures of trials 3 and 6 beside
stepping A's.

============================  =============  =============  =============
Figure                        Trial 3        Trial 6        Stepping A
============================  =============  =============  =============
setup slack at SS             +14.85 ps      +14.85 ps      +14.9 ps
hold slack at FF              +12.36 ps      +12.36 ps      +12.4 ps
power at TT                   93.51 mW       93.51 mW       96.67 mW
cell area                     8,903 um2      8,903 um2      8,903 um2
wire length                   277,073 um     277,072 um     277,000 um
router markers                5              0              0
synthesised cells             60,450         60,450         60,641
============================  =============  =============  =============

Equivalence with the patched synthesis passes (6 of 6 items), and so do
the rtl comparison, frozen (ports, placement, base layers, pins, pin order,
outline and clock tree), bench, gate simulation, DRC (on 37 of the die's
182 windows), LVS, crossings, IR drop and timing. The power figure comes from the workload run, in which
no lane waits, so it does not show the gating (review item S4).

8. Views for the top
====================

``make pambiche-views-b`` cut the lane's stepping-B views from trial 6,
one corner a run, into ``build/pambiche/views_b``. The LEF equals
stepping A's. Each Liberty file differs from stepping A's in about 1,510
of its 4,433 numbers, none by more than 0.21 (ps or fF) at the slow
corner, 0.11 at the fast and 0.14 at the typical one. The clock pin's
capacitance rose from 10.5982 to 10.5988 fF.

9. Not done
===========

The top's stepping-B ECO (``make pambiche-stepb``), its sign-off and flat
timing of stepping B were not run. The clock spacing check was not tried
on a route with the clock rule lifted, only on the synthetic piece of
section 6. The obstructions reach 5 um beyond the changed nets' pins, and
a changed net routed farther out would be judged only by the splice's
router check and sign-off. The idle and throttled power of stepping B
(runs/pambiche/idle_power_ab.rst) was measured on an earlier trial and was
not measured again on trial 6.

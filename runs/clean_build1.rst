.. ============================================================================
.. clean_build1.rst : first clean make signoff, top route 8
.. ============================================================================

==============================================
First clean ``make signoff`` and top route 8
==============================================

1. Run
======

``make signoff`` ran at commit f3f59fa in a fresh clone whose ``build/`` was
an empty cache folder, on a new machine, from 13:07 UTC. The partitions and
the RTL checks finished in one command. The top's hold ECO then stopped in
detailed routing, so the top was finished by hand with the same targets
after two fixes, described in sections 3 and 4. The run therefore is not
the single uninterrupted build that closure asks for.

The table gives each step of ``scripts/signoff_all.sh`` with its time and
verdict.

=====================  ========  =================================================
Step                   Time (s)  Verdict
=====================  ========  =================================================
rtl_checks             231       pass (xcheck, reset-retime, full volume)
layout_accum           2,620     pass (base, ECO, vt)
layout_lane            5,724     pass (base, ECO, vt)
checks_partitions      351       pass (scan shift, spares, figures, targets)
signoff_accum          845       SIGNOFF PASS, 29 checks
signoff_lane           1,871     SIGNOFF PASS, 29 checks
layout_pambiche        3,251     fail: hold ECO stopped at DRT-1231
=====================  ========  =================================================

The first start at commit 3e013b9 stopped after 9 s, because the full-volume
run takes its projection from a sign-off report, which a clean build does
not have yet. Commit f3f59fa gives it the bench's own workload run instead.

2. Partitions
=============

Both partitions came out exactly as recorded before: every sign-off figure
is equal to the last recorded one, and their routed pictures, drawn again
from this build, are the same files byte for byte.

=================  ====================  ====================
Figure             Lane (vt)             Accum (vt)
=================  ====================  ====================
Die                136.944 x 126.360 um  99.792 x 81.810 um
Setup, SS          +14.9 ps              +3.4 ps
Hold, FF           +12.4 ps              +7.3 ps
IR drop            0.419%                0.534%
Power              96.67 mW              53.24 mW
Placed cells       65,379                14,333
Scan chains        6, pass               4, pass
Spares             3.12%, 9.2 um         2.44%, 11.5 um
=================  ====================  ====================

3. Top route 8 and its hold ECO
===============================

Route 8 is the top on the partitions' final views. The floorplan script
gives an outline of 409 x 272.667 um (111,521 um2, aspect 1.500), the die
that route 7's sign-off also recorded. The flow reached GDS with no global-route overflow
and no router violation (setup +23.5 ps at global route, +29.9 ps in the
final report).

The hold ECO found one endpoint inside its 8 ps margin and split the
``scan_in[16]`` net as listed. With only its three changed nets routed
again, the router stopped six minutes in:

::

   [ERROR DRT-1231] Pin u_tile_seq.params\[45\]$_DFFE_PP_/SE does not have access point

That flip-flop was on no changed net. Commit b3f4104 routes the top again
in full along its kept guides, as the partitions' ECOs do. ``make
pambiche-eco`` then routed clean in 26 minutes (17.5 GB).

4. Sign-off of the hold ECO
===========================

Sign-off of that database (build/signoff/pambiche, 46 minutes of DRC) failed
three checks. DRC, LVS, slack in every mode and corner, clocks, equivalence,
gate simulation and the bench passed, with setup +31.7 ps at SS and hold
+9.3 ps at FF.

::

   FAIL  electrical   7 of 13 items passed, 52 s
           fail slew/func/FF: 9 pins over; worst clock_reach_buf_8/A 0.3766 ns (at most 0.32), clkbuf_leaf_12_stream_clk/A 0.3394 ns (at most 0.32)
   ERROR ir           0 of 2 items passed, 414 s
           error drop/VDD: power.sources: ['M9', 15.5, 14] lies on no wire of VDD
   FAIL  record       16 of 18 items passed, 0 s

The clock slew came from the tree, not from the ECO. The base database
read the same slews (369.6 ps at ``clock_reach_buf_8/A`` in an OpenROAD
run on the flow's own SPEF). The far-sink buffer of
``u_vox_out.beat[50]`` stood 76 um from its leaf driver, and the port
balance then lifted it three levels, onto the trunk net that feeds nine
``stream_clk`` leaf buffers:

::

   [INFO FLW-0952] Port balance clk: lift clock_reach_buf_8 (3 levels up), worst from 115.7 to 46.9 ps, mean 371.7 ps.

Its 145 um branch loaded that net, whose 230 um of wire left every load
over the limit. Commit 56d9437 gives the hold ECO a list of such pins
(flow/pambiche/eco_clock_pins.txt). Each pin gets a buffer of the tree's
kind beside the net's nearest other load, so that the trunk keeps only its
leaves. A change in the port balance itself, which would keep a long branch
off a trunk net, is not made yet.

The bump feed points in the sign-off configuration had been printed for an
outline of 414 x 276 um and missed the M9 straps of this one. Route 7's
sign-off never reached its IR check, so this was not seen before. They were printed again by
``flow/pambiche/floorplan.py --sources``. The record check failed because the
figures of a new layout differ from the recorded ones, so the next
sign-off ran with ``--record``.

5. Second hold ECO and sign-off
===============================

The top's results were copied into a second cache folder, and ``make
pambiche-eco`` ran there at commit 56d9437:

::

   [INFO FLW-0976] ECO: clock_reach_buf_8/A on net4081 hung on eco_clock_0 beside clkbuf_leaf_12_stream_clk/A, 59.3 um away.
   [INFO RSZ-0032] Inserted 3 hold buffers.

It routed clean in 33 minutes (17.5 GB). The far-sink buffer and its
flip-flop now hang on ``eco_clock_0``.

6. Results
==========

``signoff run signoff/pambiche.toml --record -j 12`` on that database gave
SIGNOFF PASS (29 checks, 38 minutes of which DRC took 37), and the top's own
checks passed on it as well. With the partitions' sign-offs of section 2,
every level of this build is signed off.

::

   PASS  electrical   13 of 13 items passed, 60 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  drc          3 of 3 items passed, 2198 s
   SIGNOFF PASS pambiche: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table compares the two hold ECOs of route 8.

=====================================  ====================  ====================
Figure                                 ECO 6 (b3f4104)       ECO 7 (56d9437)
=====================================  ====================  ====================
Hold endpoints repaired, buffers       1, 1                  3, 3
Setup at SS, sign-off                  +31.7 ps              +43.8 ps
Hold at FF, sign-off                   +9.3 ps               +8.7 ps
Pins over the slew limit               9 (clock)             0
IR drop, VDD and VSS                   not run               0.59%, 0.72%
DRC, LVS                               pass                  pass
Verdict                                SIGNOFF FAIL          SIGNOFF PASS
=====================================  ====================  ====================

The project's own checks on ECO 7 and the partitions' final databases gave
the figures below.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Flat timing (scripts/flat_timing.py)   4 of 4 runs pass: between registers,
                                       setup +14.9 ps at SS, hold +7.3 ps at
                                       FF (functional), shift hold +13.7 ps
Scan shift (make pambiche-scan-shift)  pass, 32,284 scan flip-flops on chains
Spares (make pambiche-spares)          14.37% of cell area without taps,
                                       each kind within 19.0 um
Level figures                          SLVT 2.8% (492 of 17,710 cells)
Idle power (make idle-power)           13.5% (24.149 of 178.377 mW)
Targets (make pambiche-targets)        pass
=====================================  =======================================

The top places 17,710 cells, and the whole hierarchy 293,559 (four lanes of
65,379 and the accumulation partition's 14,333).

7. Not done
===========

- The build was not one uninterrupted ``make signoff``: the top's hold ECO
  and sign-off were run by hand after the fixes above, in a second cache
  folder for the last ECO.
- The partitions' own checks and sign-off ran in the first folder, the
  top's in the second, on the same partition databases.
- The flow itself still lets the port balance lift a far-sink buffer onto a
  trunk net. The ECO's list of clock pins names this layout's instance, so
  a layout that differs needs the list read again from its sign-off.
- The testbench gained a throttled run after this build, so the build's
  bench checks ran on the testbench before that change.

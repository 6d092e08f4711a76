.. ============================================================================
.. design_review.rst : findings of the architecture review
.. ============================================================================

==================================
Pambiche-SC architecture review
==================================

1. Findings
===========

The architecture was reviewed before design work, from the requirements and
the plan alone, in three independent passes: normal operation, limits and
error cases, and budgets. Each finding below was shown with a failing case.
The fix is now part of the Pambiche-SC design specification, and the last
column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After power-up or ``rst_n`` alone mid-volume, tiles 0 and 1 add onto
       whatever the accumulation macros hold, because only the drain writes
       zeros.
     - serious
     - The accumulation partition writes zero to every macro word after each
       release of ``rst_n`` (128 cycles) and holds ``ctb_ready`` low, which
       keeps ``s_axis_tready`` low. The macro models start as X.
     - bench run ``test=core_reset``; gate-level runs from random starts
   * - R2
     - Held windows released together make lanes meet one voxel 2 cycles
       apart. The second read returns the old word and a contribution is
       lost. Steady traffic never reaches this case.
     - serious
     - The adder compares its read address and parity with the sum register
       and the write-back register and takes the newest match.
     - bench run ``test=repeat`` (asserts ``FORWARDS`` > 0);
       accumulation unit bench with repeats at distances 2, 4 and 6
   * - R3
     - Near-root clock gates stay closed through reset, so gated valid flags
       never take their reset value.
     - serious
     - Every gate enable is forced on while its partition's reset is
       asserted, and the reset lasts long enough after the gate opens.
     - four-state Icarus run of the control outputs after reset; gate-level
       runs from random starts
   * - R4
     - After ``presetn`` alone, the ``pclk`` copies of the armed and
       core-in-reset levels restart at 0 and accept a table write while
       the core is armed.
     - serious
     - Those synchronisers reset to the blocking value (armed, in reset).
     - bench run ``test=apb_reset`` (table write in the first cycle after
       ``presetn`` rises)
   * - R5
     - A lost ``s_axis_tlast`` shifts every later window onto the wrong
       origin, and the fill cannot tell.
     - serious
     - ``s_axis_tuser`` carries the origin and a volume-start flag. On a
       mismatch the fill completes the started tile with zero windows, ends
       the volume and resynchronises on the next volume-start window.
     - bench runs ``test=err_notlast``, ``test=err_long`` and
       ``test=err_short``, each followed by a volume compared in full
   * - R6
     - With the range pitch equal to the voxel pitch, a 16-plane tile needs
       17 range samples, so a seam appears every 16 planes.
     - serious
     - The specification derives the coverage condition from the polar
       pitches and the largest tilt, and the model checks it for every tile
       and origin. Voxels outside their window contribute zero and are not
       counted.
     - ``model/coverage.py``; bench run ``test=worstcase``
   * - R7
     - The kit's macro Liberty charges 1.345 pJ an edge on both clocks, and
       the stated 2.5 mW is added on top, so IR runs at about 8 mW a macro.
     - serious
     - Power and IR runs read a run-time copy of the macro Liberty without
       internal power and add 2.5 mW an instance.
     - power report of each level (macro power equals 2.5 mW times the
       macros)
   * - R8
     - Bumps on a 40 um grid give 4 to 5.5% static drop at about
       3.7 W/mm2, against the top's 1.4%.
     - serious
     - Bumps on a 20 um grid, VDD and VSS alternating, fed over each pad,
       with M8 and M9 strapped as wide as the rules allow.
     - IR run on the floorplanned top; IR check of every level
   * - R9
     - Scaling a short run's mean tile time by 512 overstates a volume, and
       at 4 banks it halves the figure for a design twice too slow.
     - serious
     - The workload prints the first tile's latency plus the steady tile
       period times the remaining tiles of a full volume.
     - bench run ``test=workload``; full-volume run at RTL outside CI
   * - R10
     - A tile declared complete when its last window leaves the lanes starts
       its drain while the last writes are still in flight.
     - minor
     - The partition delays the last-window flags through its own pipeline
       and starts the drain after the last write.
     - RTL assertions (no macro port with two requests in one cycle, no
       drain of an incomplete tile); the workload compared in full
   * - R11
     - Spares sized at 2% of the synthesised area end at 1.4 to 1.65% of
       the routed area after scan, tree and repair growth.
     - minor
     - Spares are sized at 3% of the synthesised area and checked against
       2% of the routed cell area.
     - spare-cell script on each routed database
   * - R12
     - A top outline of 272 x 180 um is 1.511:1.
     - minor
     - The top is 270 x 180 um with a 14 um west band.
     - floorplan target script in CI

2. Changes after the review
===========================

Three measured results changed the architecture after the review. Each was
worked through against the requirements in the same way, and the table
below keeps the failing case and the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The lane synthesises to 2.5 times its planned cells, so a lane at 54%
       is about 131 x 121 um instead of 88 x 81 um, and four lanes no longer
       fit the planned 270 x 180 um top.
     - serious
     - The top outline follows the partitions' sizes at 1.5:1 (439.5 x
       293 um at the first placement), with the same order of bands and
       channels of at most 12 um. The floorplan-stage IR estimate must be
       repeated on the real loads.
     - floorplan target check; top placement and floorplan IR records
   * - R14
     - With four columns of four macros in a 53 x 156 um partition, every
       bank's crossbar input takes all four contribution buses along the
       full height, and global routing overflows on M3 and M5, the only
       vertical layers under the M6 limit (1,486 overflows, 159 after layer
       adjustments).
     - serious
     - Two rows of eight macros with the crossbar, drain and pin registers
       in a band between them, so the buses run horizontally. The first
       such floorplan started at 38.5%; the third reaches 46.1% with
       narrower channels, smaller halos and a logic strip along the west
       edge beside the contribution pins.
     - accumulation global route (0 overflows), detailed route (0
       violations) and sign-off of route 5; floorplan target check
   * - R21
     - Balanced against the partitions' insertion delay (300 to 361 ps for a
       lane at SS), the top's small register tree was padded with delay
       buffers and spread from 794 to 1,127 ps, and setup missed by 474 ps.
     - serious
     - The partitions' clock pins are fed one buffer below the ``clk`` pin,
       the stream gate stands beside the pin, and hold repair pads the
       boundary paths.
     - top clock tree trials 2 and 3; top route 1 (setup met after global
       routing)

3. Second review
================

A second review of the plan worked six more cases through it. The table
below keeps each case that held for the plan, what the design does about
it, and the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - An origin mismatch mid-volume leaves the unfinished tile's partial
       sums in its macros, and the next volume's tile of the same parity
       adds onto them.
     - serious
     - Already in the design: the fill completes the unfinished tile with
       zero windows, so it drains and is zeroed behind the drain before the
       volume ends. Clearing ``CTRL.ARM`` lets the volume finish.
     - case ``err_split`` compared in full; disarm in mid-volume in the
       bench; ``make mutant-r15`` builds two mutants that carry partial
       sums into the next volume, and the bench catches both
   * - R16
     - Sums that saturate on every add depend on the order in which the
       lanes' contributions arrive, which output backpressure changes.
     - serious
     - The banks add exactly in 25 bits, and the drain limits each sum to
       24 bits and raises ``ovf`` for each limited voxel.
     - case ``saturate_order`` behind an output stall
   * - R17
     - After ``rst_n`` alone mid-volume, the remains of the old volume are
       taken as a new volume from the wrong tile, and every later volume
       stays shifted.
     - serious
     - Already in the design: after arming, the fill takes a volume only
       from a window with the volume-start flag and origin 0, and a flag on
       any other window is a mismatch.
     - bench run ``test=core_reset`` with the old volume's remains
   * - R18
     - An asynchronous reset assertion reaches the data inputs of
       synchronously reset registers mid-cycle, so the bridge can send a
       request with part of its address and data reset.
     - serious
     - Each reset synchroniser's output passes two flip-flops without
       asynchronous reset, which drive every synchronous reset and gate
       enable.
     - reset retime check (``make reset-retime``, in CI)
   * - R19
     - The voxel stream has no volume marker, so a receiver cannot realign
       after an abandoned volume or a core reset.
     - minor
     - ``m_axis_tdata`` bit 53 marks voxel 0 of tile 0 of every volume.
     - every case compared in full; the first beat after a core reset
   * - R20
     - A window half released when the lane starts its other window could
       be refilled while its last voxels are still in the pipeline.
     - serious
     - Already in the design: a half stays busy until its window's last
       contribution leaves the lane, and ``win_ready`` waits for it.
     - lane RTL assertion on writing a busy half; bench run
       ``test=stalls`` with all lanes released together

4. Stepping-B review
====================

Stepping B (design specification, section 9) was reviewed twice more. The
first pass worked cases through the plan's stepping-B part against the lane
control and stepper RTL, the core registers and the ECO scripts (S1 to S4),
and the plan was fixed. The second pass worked cases through the RTL
patches, the specification and the ECO scripts' gate plans (B1 to B4). The
table below gives each case, its fix and what covers it now. Where the
covering run still waits for the ECO databases or scripts, the last column
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A waiting lane starts its next window on an edge that an enable of
       (``run`` or reset) and not ``window_wait`` blocks, because
       ``window_wait`` is still high in the cycle before the start. The
       stepper keeps the previous origin's steps and voxel 0 takes a wrong
       position. No voxel is lost, so a count check passes.
     - serious
     - The enable is (``run_pin`` or reset) and (not ``window_wait`` or
       ``ready[next_half]``), which is open in every cycle in which a start
       can happen, in five spare gates (specification, section 9.1). The
       second pass found every start edge open in seven kinds of start, and
       the gate plan correct against the stepping-A netlist.
     - bench run ``test=gaps`` compared in full (a start exactly one cycle
       after the drain, a 200-cycle gap, two volumes back to back) and the
       lane assertion on the gate; the wrong enable fails ``gaps``,
       ``stalls`` and ``saturate``. Open: the same runs on the stepping-B
       netlists, and equivalence.
   * - S2
     - Routing the lane change again as a whole block rewires the frozen
       clock tree and moves the lane's insertion delay, against which the
       top's boundary paths were closed (+6.6 ps setup, +7.9 ps hold). The
       sign-off's clock-tree freeze compares cells and sinks, not wires.
     - serious
     - The ECO route removes and routes again only the changed nets and
       keeps every other wire, the clock nets included. In the last lane
       trial the 17 clock nets kept every wire shape.
     - a comparison of every unchanged net's wires between the steppings of
       each level (``make lane-stepb-check``); flat timing of stepping B.
       The lane's ECO routes its 13 changed nets in a scratch design that
       holds every other wire, and all 63,985 unchanged nets, the clock
       nets included, keep every wire step, and the lane's stepping-B
       sign-off passes with no router marker (trial 6). The top's run 6
       keeps all 16,455 unchanged nets, and flat timing of stepping B
       passes 4 of 4 runs with the same register-to-register slack as
       stepping A (runs/pambiche/stepb.rst).
   * - S3
     - Bit 5 is constant 0 in every register term of stepping A, so
       synthesis left the read data register's bit 5 without a STATUS input,
       and there is no reserved input for the flag.
     - minor
     - The top change cuts the input of the read data register's bit 5 and
       inserts the selected flag. Only a STATUS access can change bit 5, so
       reads of every other register are unchanged.
     - the ECO script's gate count (11 cells); equivalence of the
       stepping-B top with its patched RTL, which passes in its sign-off
       (runs/pambiche/stepb.rst).
   * - S4
     - A window round takes 4 x 259 = 1,036 stream cycles against 1,024
       lane cycles, so no lane waits in steady streaming, and the workload
       run and its power figures show no effect of change 1.
     - minor
     - Bench cases with gaps longer than the 37-cycle drain and a start
       exactly one cycle after the drain. The power of change 1 must be
       measured on a throttled stream.
     - bench run ``test=gaps`` (lanes wait one cycle each behind a 26-cycle
       gap and 175 cycles each behind a 200-cycle gap), and ``make
       idle-power-ab`` on bench run ``test=throttled`` (256 cycles of gap
       ahead of every window), which fails when change 1 is reversed. The
       stepping-B gate passes 51.6% of each lane's edges there, on the RTL
       and on the lane ECO database, which saves 62.1 of 151.7 mW in four
       lanes. Open: the stepping-B top, for which stepping A's stands in.
   * - B1
     - A flag that is also cleared when a volume starts, or by a STATUS read
       whose PWDATA[5] is 1 (the bridge holds PWDATA on reads as well),
       passes every bench run, because no check keeps OVF set across a
       volume or an access other than a write of one.
     - minor
     - Run ``saturate`` keeps OVF set through a STATUS read with PWDATA
       0xFFFF_FFFF, a TILES write and a table write with bit 5 set and a
       one-tile volume without overflow, and then clears it with a write of
       one.
     - bench run ``test=saturate``, seen failing on a copy of each wrong
       flag
   * - B2
     - The ECO route lifts the clock NDR, so changed nets can run 24 nm from
       clock wires that need 48 nm on M4. The last lane trial had three such
       segments beside two clock nets. Once the rule is back they are
       spacing faults on the frozen tree, and they add coupling to clock
       nets that the top's boundary timing was closed against.
     - minor
     - After the ECO's detailed route, fail on any changed-net shape closer
       than the NDR spacing to a clock wire on its layer and route it again,
       or block the clock wires' NDR halo during the route.
     - ``scripts/check_changed_nets.py`` in ``make lane-stepb``, seen
       failing on a 24 nm piece beside a clock wire; the lane's ECO holds
       the clock wires widened by the rule's extra spacing during its
       route, and its changed wires come no closer than 120 nm on M4. Open:
       the lane's clock latency from SPEF in both steppings.
   * - B3
     - The specification's gate list for the sticky flag (section 9.3)
       names NAND2 gates, another cut point and the synchronised ``rst_n``
       as the reset, while the top's ECO script builds NOR2, NOR2, INV, INV,
       AOI22, SDFH, NOR2, NOR2 and INV, cuts the read data register's bit-5
       input and takes the core reset after the ``test_mode`` multiplexer.
       Both are correct logic, but the spare map would contradict the
       specification.
     - minor
     - Write the built gate list, the cut net and the reset tap into
       section 9.3.
     - Section 9.3 lists the eleven spares as built, with the cut net
       ``_02873_`` and the reset tap ``net2912``. The stepping-B spare map
       takes exactly those eleven, and equivalence passes
       (runs/pambiche/stepb.rst).
   * - B4
     - The stepping-B lane gate is no longer forced open while the lane's
       reset is asserted, as the specification's section 5 still said. A lane that waits with
       its next half not ready when ``rst_n`` asserts blocks the first
       reset edge, and at power-up the enable can be unknown for one cycle.
     - minor
     - No logic change. The blocked edge loses nothing, because a waiting
       lane's gated valid flags are 0, ``window_wait`` clears on that edge
       and the reset lasts at least 16 cycles (specification, sections 5
       and 9.1). Adding ``~reset_n`` to the wait term would take two spare
       gates.
     - four-state Icarus run of the control outputs after reset on the
       patched RTL; bench run ``test=saturate`` asserts ``rst_n`` with all
       four lanes waiting; the sign-off's gate simulation of the bench on
       the lane's stepping-B netlist (trial 6) and on the top's (run 5).
       Open: no volume is compared after such a reset.

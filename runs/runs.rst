.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

===========
Layout runs
===========

Each deciding layout run is listed below, with its record in the level's run
folder. Timing is the flow's own estimate in ps, at SS for setup and at SS and
FF for hold, and sign-off figures are given in the records. Area is the
standard-cell area without macros, taps and fill, in um2.

=======  ===========  =======================  =======  ========  =======  =============  =====  =========
Level    Run          Stage reached            WNS      TNS       Hold     Overflow       DRC    Area
=======  ===========  =======================  =======  ========  =======  =============  =====  =========
accum    place        placement                +72.7    0         n/a      13 (est.)      n/a    1,844.5
accum    cts trial    hold repair              +23.5    0         -46.5    n/a            n/a    n/a
accum    cts 1        hold repair              +53.2    0         -9.3     n/a            n/a    n/a
accum    cts 5        clock tree               -24.5    -463.6    +14.5    n/a            n/a    2,044.9
accum    grt 1        global route, stopped    n/a      n/a       n/a      1,511          n/a    2,044.9
accum    grt trial 1  global route trial       -24.5    -463.6    +14.5    172            n/a    2,044.9
accum    cts 6        clock tree               +4.1     0         +2.6     159 (trial)    n/a    2,044.6
accum    place 2      placement                +53.8    0         n/a      7 (est.)       n/a    1,824.8
accum    cts 7        clock tree               +14.1    0         +5.3     18 (trial)     n/a    2,019.0
accum    grt 2        global route             -29.7    -104.6    +14.7    0              n/a    2,040.2
accum    route 1      GDS, sign-off            -22.4    -41.4     +8.9     0              0      2,040.2
accum    route 2      detailed route, lost     +28.0    0         n/a      0              0      n/a
accum    place 3      placement                +53.5    0         n/a      n/a            n/a    n/a
accum    route 3      GDS, sign-off            -25.5    -115.5    +5.5     0              0      2,023.1
accum    eco 1        ECO, sign-off            pass     0         pass     0              0      2,023.1
lane     place 1      placement                -28.6    -275.3    n/a      22 (est.)      n/a    10,435.4
lane     place 2      placement                -181.2   -37,460   n/a      n/a            n/a    8,694.5
lane     place 3      placement                -35.8    -638.7    n/a      n/a            n/a    8,384.1
lane     cts 1        clock tree               +20.0    0         -0.8     1,788 (trial)  n/a    n/a
lane     grt 1        global route, stopped    n/a      n/a       n/a      524            n/a    n/a
lane     place 4      placement                -94.7    -977.0    n/a      2,020 (trial)  n/a    n/a
lane     place 5      placement                -61.9    -397.7    n/a      63 (trial)     n/a    n/a
lane     place 6      placement                -51.3    -539.4    n/a      n/a            n/a    n/a
lane     cts 2        clock tree               +20.1    0         +4.2     n/a            n/a    n/a
lane     grt 2        global route             -0.4     n/a       n/a      0              n/a    n/a
lane     route 1      GDS                      +5.8     0         n/a      0              0      n/a
top      place 3      placement                -53.7    -211.2    n/a      n/a            n/a    n/a
top      place 4      placement                0        0         n/a      n/a            n/a    1,665.0
top      cts trial    global route, stopped    -473.6   -47,745   +15.0    0              n/a    n/a
accum    place 4      placement                +42.3    0         n/a      n/a            n/a    1,844.3
accum    route 4      GDS, sign-off            +27.8    0         +10.0    0              0      1,977.3
accum    eco 2        ECO, stopped in DRT      n/a      n/a       n/a      n/a            n/a    n/a
accum    eco 3        ECO, stopped in DRT      n/a      n/a       n/a      n/a            n/a    n/a
lane     route 2      GDS                      +5.8     0         +15.0    0              0      n/a
top      cts trial 2  clock tree               n/a      n/a       -123.2   n/a            n/a    n/a
top      cts trial 3  clock tree               +2.4     0         -32.8    n/a            n/a    n/a
top      route 1      detailed route, lost     +21.5    0         +15.1    0              0      2,369.8
top      route 1 rep  GDS, sign-off            +5.5     0         -29.6    0              0      2,369.8
accum    eco 4        ECO, sign-off            +33.9    0         +6.9     0              0      n/a
lane     eco 1        ECO, stopped in DRT      n/a      n/a       n/a      n/a            n/a    n/a
top      route 2      GDS, partial sign-off    -0.5     -0.5      -9.8     0              0      2,751.9
lane     route 3      GDS, sign-off            +9.6     0         +9.9     0              0      8,783.7
top      route 3      final, partial sign-off  +13.9    0         +0.1     0              0      2,661
lane     route 4      GDS, sign-off            +16.2    0         +10.5    0              0      8,902.3
lane     eco 2        ECO, lost at its check   n/a      n/a       n/a      n/a            0      n/a
top      route 4      GDS, sign-off, stopped   +16.9    0         n/a      0              0      2,448.8
top      eco 1        ECO, sign-off            +9.9     0         +10.7    0              0      2,448.8
lane     eco 3        ECO, sign-off            +14.9    0         +12.4    0              0      8,903.0
lane     vt swap      Vt swap, sign-off        +14.9    0         +12.4    0              0      8,903.0
top      route 5      GDS, partial sign-off    +16.2    0         -2.2     0              12     n/a
top      eco 2        ECO, lost in its final   n/a      n/a       n/a      n/a            0      n/a
top      route 6      GDS, sign-off            +27.2    0         -36.7    0              0      2,425.9
top      eco 3        ECO, sign-off            +6.6     0         +7.9     0              0      2,431.5
accum    place 5      placement (46%, 3a)      +64.9    0         n/a      16 (trial)     n/a    1,786.3
accum    grt 3        global route, stopped    n/a      n/a       n/a      stopped        n/a    n/a
accum    place 6      placement (46%, 3b)      +55.5    0         n/a      28 (trial)     n/a    1,778.8
accum    grt 4        global route             -9.5     n/a       +9.8     0              n/a    n/a
accum    route 5      GDS                      -268.5   -2,681.3  n/a      0              0      n/a
accum    eco 5        ECO, sign-off            -6.8     n/a       +6.9     0              0      1,993.1
accum    eco 6        ECO, sign-off            -2.2     n/a       +7.3     0              0      1,993.1
accum    eco 7        ECO, slack check         -98.3    n/a       n/a      0              0      n/a
accum    vt swap      Vt swap, sign-off        +3.4     0         +7.3     0              0      1,993.1
lane     stepb 3      ECO, sign-off fails      +14.9    0         +12.4    0              5      8,903
lane     stepb 5      ECO, sign-off open       +14.9    0         +12.4    0              5      8,903
lane     stepb 6      ECO, sign-off            +14.9    0         +12.4    0              0      8,903
top      route 7      GDS, DRC                 +8.6     0         n/a      0              0      n/a
top      eco 4        ECO, partial sign-off    +7.0     0         pass     0              n/a    n/a
lane     clean 1      vt, sign-off             +14.9    0         +12.4    0              0      8,903.0
accum    clean 1      vt, sign-off             +3.4     0         +7.3     0              0      1,993.1
top      route 8      GDS                      +29.9    0         +4.8     0              0      n/a
top      eco 5        ECO, stopped in DRT      n/a      n/a       n/a      n/a            n/a    n/a
top      eco 6        ECO, sign-off            +31.7    0         +9.3     0              0      2,387.5
top      eco 7        ECO, sign-off            +43.8    0         +8.7     0              0      2,387.9
top      stepb 1      ECO, route stopped       n/a      n/a       n/a      n/a            2      n/a
top      stepb 2      ECO, sign-off fails      n/a      n/a       n/a      n/a            9      n/a
top      stepb 3      ECO, stopped at splice   n/a      n/a       n/a      n/a            2      n/a
top      stepb 4      ECO, sign-off, no DRC    +43.8    0         +0.0     n/a            0      2,387.9
top      stepb 5      ECO, sign-off, no DRC    +43.8    0         +8.7     n/a            0      2,387.9
lane     clean 2a     ECO, killed (memory)     n/a      n/a       n/a      n/a            n/a    n/a
lane     clean 2      vt, sign-off             +14.9    0         +12.4    0              0      8,903.0
accum    clean 2      vt, sign-off             +3.4     0         +7.3     0              0      1,993.1
top      clean 2      ECO, sign-off            +43.8    0         +8.7     0              0      2,387.9
top      stepb 6      ECO, sign-off, no DRC    +43.8    0         +8.7     n/a            0      2,387.9
lane     clean 3      vt, sign-off             +14.9    0         +12.4    0              0      8,903.0
accum    clean 3      vt, sign-off             +3.4     0         +7.3     0              0      1,993.1
top      clean 3      ECO, sign-off            +43.8    0         +8.7     0              0      2,387.9
lane     stepb cl. 3  ECO, sign-off            +14.9    0         +12.4    0              0      8,903.0
top      stepb cl. 3  ECO, sign-off            +43.8    0         +8.7     0              0      2,387.9
lane     clean 5      vt, sign-off             +14.9    0         +12.4    0              0      8,903.0
accum    clean 5      vt, sign-off             +3.4     0         +7.3     0              0      1,993.1
top      clean 5      ECO, sign-off            +43.8    0         +8.7     0              0      2,387.9
lane     stepb cl. 5  ECO, sign-off            +14.9    0         +12.4    0              0      8,903.0
top      stepb cl. 5  ECO, sign-off            +43.8    0         +8.7     0              0      2,387.9
lane     pwr t1       clock tree, trial        n/a      n/a       n/a      n/a            n/a    n/a
lane     pwr t2       clock tree, trial        n/a      n/a       n/a      n/a            n/a    n/a
lane     pwr t3       clock tree, trial        n/a      n/a       -20.3    n/a            n/a    n/a
lane     pwr t4       clock tree, trial        n/a      n/a       -14.6    n/a            n/a    n/a
lane     pwr t5       clock tree, trial        n/a      n/a       -1.8     n/a            n/a    n/a
lane     pwr t6       clock tree, taken        n/a      n/a       +0.2     n/a            n/a    n/a
lane     pwr t7       clock tree, trial        n/a      n/a       -10.1    n/a            n/a    n/a
lane     pwr t8       clock tree, trial        n/a      n/a       +2.4     n/a            n/a    n/a
lane     pwr t10      clock tree, trial        n/a      n/a       -3.9     n/a            n/a    n/a
lane     pwr g6       recovery, stopped        n/a      n/a       n/a      n/a            n/a    n/a
lane     pwr g6b      recovery, stopped        n/a      n/a       n/a      n/a            n/a    n/a
lane     pwr g6c      recovery, not taken      n/a      n/a       n/a      n/a            n/a    n/a
accum    pwr 1        clock tree, trial        +25.1    n/a       +7.8     n/a            n/a    n/a
accum    pwr 2        clock tree, trial        +27.7    n/a       +8.2     n/a            n/a    n/a
accum    pwr 3        clock tree, taken        +27.7    n/a       +8.2     n/a            n/a    n/a
accum    pwr 4        clock tree, trial        +23.5    n/a       +11.2    n/a            n/a    n/a
accum    pwr 5        clock tree, trial        +24.0    n/a       +9.2     n/a            n/a    n/a
accum    pwr 6        clock tree, trial        +26.9    n/a       +6.3     n/a            n/a    n/a
accum    pwr 7        clock tree, trial        +22.6    n/a       +8.2     n/a            n/a    n/a
accum    pwr 8        clock tree, trial        +21.7    n/a       +8.2     n/a            n/a    n/a
top      pwr 1        clock tree, trial        n/a      n/a       +29.2    n/a            n/a    n/a
top      pwr 2        clock tree, trial        n/a      n/a       +24.0    n/a            n/a    n/a
top      pwr 3        clock tree, not taken    n/a      n/a       +29.2    n/a            n/a    n/a
top      pwr 4        clock tree, trial        n/a      n/a       +10.0    n/a            n/a    n/a
top      pwr 5        clock tree, trial        n/a      n/a       -26.0    n/a            n/a    n/a
top      pwr 6        clock tree, trial        n/a      n/a       +29.2    n/a            n/a    n/a
lane     clean 4/1    ECO, stopped             -8.9     n/a       +8.3     0              n/a    n/a
accum    clean 4/1    ECO, stopped             +45.8    0         +8.0     0              n/a    n/a
lane     clean 4/2    vt, stopped              +15.5    0         +8.3     0              n/a    n/a
lane     clean 4/3    vt, own checks           +15.5    0         +8.3     0              0      n/a
accum    clean 4/3    vt, sign-off             +46.1    0         +6.5     0              0      1,890.9
lane     stepb cl. 4  ECO, stopped             n/a      n/a       n/a      n/a            2      n/a
=======  ===========  =======================  =======  ========  =======  =============  =====  =========

Accumulation route 2 is the first full pass's route on 4 threads, from
placement with HB4 barred as a hold cell: global route at +28.0 ps and no
overflow, detailed route clean after 64 minutes. Its results were removed
before the GDS by the flow's stage check, because a trial script had moved
into the common flow folder, which made every stage look stale. The stage
check now leaves such scripts out, and the run was repeated.

Accumulation route 3 and lane route 1 are the first full pass's partitions
with M5 straps 2.7 um apart (commit 3bebc21). The accumulation figures of
route 3 and ECO 1 are sign-off's (SS setup, FF hold); the lane's are the
flow's own, ahead of its ECO and sign-off.

Accumulation route 4, lane route 2 and the top's trials 2 and 3 are the
second pass, after the RTL changes of the second plan review (commits
80f669a to 9edaf6e). The accumulation figures of route 4 are sign-off's; the
lane's are the flow's own. Lane route 2 repeats route 1's figures, because
the lane's RTL did not change. Both accumulation ECOs stopped in detailed
routing with DRT-1231 on a scan enable pin of an unchanged flip-flop
(runs/accum/signoff2.rst). The top's trials ran on the partitions' clock
tree views (runs/pambiche/cts_trials2.rst). Top route 1's figures are the
flow's after global routing and the router's count; its routed database was
removed by the stage check (runs/pambiche/route1.rst).

Top route 1 repeated (rep) ran on to GDS and sign-off: its setup is the
flow's final report, its hold is sign-off's at FF, which fails (248
endpoints); the DRC count is the router's (runs/pambiche/route1.rst).
Accumulation ECO 4 splits the one net over the slew limit and then routes
the whole block again along the kept guides, since the two ECOs that
rerouted only the changed nets (and, in a third try on the lane, the nets
beside the moved cells) stopped with DRT-1231 on pins of unchanged nets. Its
setup and hold are the flow's final report; sign-off's slew and slack pass
(runs/accum/signoff2.rst). Lane ECO 1 reached detailed routing pass 2 (106
violations) and stopped there with DRT-1231 on u_rotator.phase_low[16]/D.

Top route 2 carries the fixes from route 1's sign-off (one RTL change among
them) and was built from synthesis; its setup and hold are sign-off's (SS
and FF), the DRC count the router's, and its sign-off has so far run the
timing, clock, crossing, structure and macro checks
(runs/pambiche/route2.rst).

Lane route 3 maps the register arrays word by word before synthesis and
repairs slew with a 20% margin; its setup and hold are sign-off's, which
passes every check but the rtl comparison (runs/lane/route3.rst). Top route
3 is a trial of the top's clock tree, hold margin, slew and grid fixes on
route 2's partition views, in a separate build folder; its setup and hold
are sign-off's (hold at TT, the worst corner), its area is route 2's less
the 91 um2 by which the flow's design area fell, and its GDS was not merged
(runs/pambiche/route3.rst).

Lane route 4 keeps every register through synthesis; its setup and hold
are sign-off's, which passes every check but slew on one net, and the rtl
comparison now passes (runs/lane/route4.rst). Lane ECO 2 split that net
and routed the lane again along the kept guides with no violation, then
stopped at its own routed check without naming the nets, and its database
was not written. Top route 4 is the top on
lane route 3's views with the post-tree steps of commit 2aae28e; its
sign-off missed only one pin's slew, which top ECO 1 mended by giving the
driver its SLVT flavour without new routing; setup and hold are sign-off's
(runs/pambiche/route4.rst).

Lane ECO 3 split the net over the slew limit and routed the whole lane
again along the kept guides (0 violations); one pin was then still over
the limit, and the Vt swap gave its driver the SLVT flavour with no new
routing. The two rows give the Vt-swap variant's sign-off figures (SIGNOFF
PASS, runs/lane/route4.rst). Top route 5 is the top on lane route 4's base
views: its setup is the flow's final report, its hold sign-off's at FF,
and its DRC count the router's; its sign-off and top ECO 2 (the PDN trim)
were cut off when their machine was lost (runs/pambiche/route5.rst).

Top route 6 is the first build of every level from a clean checkout in one
build folder: the lane and the accumulation partition came out with their
recorded figures, and the top, on their final views, routed with no
violation. Its setup and hold are sign-off's (SS setup, SS hold, the worst
corner); the hold misses came from the port budgets' reference registers,
and top ECO 3 (the hold ECO) repaired them against sign-off's reading, with
setup at SS and hold at FF from its sign-off. Both runs' DRC finds the M6
bend markers at the upper lanes' top edge that the router does not count
(runs/pambiche/route6.rst).

Lane stepb 3, 5 and 6 are the stepping-B wait gating ECO on the release
build's final lane, routed in a scratch design that holds every unchanged
wire. Setup and hold of trial 3 are sign-off's, which fails only its
routing check; the DRC column gives that check's markers, since the
router's own count in the scratch design was 0 in both. Trial 5 passes the
GDS XOR through M1 and V0 and the wire checks, and its sign-off (setup and
hold in its row) is open on the routing check alone. Trial 6 holds the
unchanged wires near the changed nets as obstructions as well, so that the
router applies the corner rule to them, and checks the spliced database
with the router's checker. It passes sign-off (SIGNOFF PASS, setup and
hold in its row) with no router marker (runs/lane/stepb.rst).

Top route 7 is recorded in runs/pambiche/route7.rst: its hold ECO (eco 4)
passed slack in every mode and corner at sign-off and failed the slew
limit at one pin; its DRC, IR drop and goals were not run. Lane and accum
clean 1 and top route 8 come from the first clean build
(runs/clean_build1.rst), in which both partitions repeated their recorded
figures. Top eco 5 stopped at DRT-1231 with only its changed nets routed
again; eco 6 routed the whole top again and failed the clock slew limit at
nine pins and the IR check on stale bump points; eco 7 adds a buffer on
the long clock branch. Setup and hold of eco 6 and eco 7 are sign-off's.

Top stepb 1 to 5 are the stepping-B sticky overflow ECO on the top's final
database, routed in a scratch design that holds every unchanged wire
(runs/pambiche/stepb.rst). The DRC column gives the scratch router's
markers for run 1, the sign-off routing check's for run 2 and the splice's
router check for run 3. Run 2's sign-off was stopped once its routing check
had failed, so it gave no slack figures. Setup and hold of runs 4 and 5 are
sign-off's (SS setup, FF hold), from runs that left out the DRC deck. Run 4's
hold, +0.005 ps from ``overflow_seen`` to the flag, led to run 5's two
delay inverters.

Clean 2 is the uninterrupted ``make signoff`` of stepping A at e1bb1a7
(runs/clean_build2.rst). Its first start (clean 2a) was killed for memory
in the lane's ECO route while other runs filled the machine; the second
start passed every step, and every level repeated the figures of clean 1
and top eco 7. Top stepb 6 is the top's sticky overflow ECO run again on
the lane's trial 6; its own checks pass, and a sign-off without DRC and
the RTL-level checks passed 24 checks (runs/pambiche/stepb.rst).

Clean 3 is the ``make signoff`` of both steppings at 6cf91b8, release 1.0
(runs/clean_build3.rst). Stepb cl. 3 are its stepping-B ECOs of the lane
and the top. The top's stepping-B sign-off first failed on two committed
files, a stale pending row and a figure recorded from a partial run, and
was run again on the same databases once they were corrected, and passed.

The pwr runs are the clock tree trials of release 1.1 on release 1.0's
placed databases (runs/lane/cts_power.rst, runs/accum/cts_power.rst,
runs/pambiche/cts_power.rst). They were judged on the clock group's power,
the idle-power run and the latency table, so most of their columns were
not measured. Hold is the worst hold endpoint at SS and FF after the
flow's repair, and for the accumulation partition setup is the worst
setup at SS, both estimates on placement parasitics. Lane g6, g6b and g6c tried
power recovery on t6's global route and were judged on their slew repair,
area and SLVT count. Lane t6 and accumulation trial 3 were
taken. The top keeps release 1.0's tree.

Clean 4/1 to 4/3 are the three attempts of release 1.1's first clean build
(runs/clean_build4.rst). Their lane and attempt 1 figures are the ECO
stages' own readings on the extracted parasitics with the constraints read
again; accumulation 4/3 gives sign-off's. Stepb cl. 4 is its stepping-B
lane ECO, whose router left two markers at new shapes.

Clean 5 is release 1.0 rebuilt at c8f9fe2 (b88e83f with the lane's
configurations reading the register-file view without internal power)
from an empty build folder, and signed off at every level of both
steppings with ``--record`` (runs/clean_build5.rst). Every timing figure
repeated clean 3; only the power figures changed.

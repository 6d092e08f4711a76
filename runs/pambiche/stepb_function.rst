.. ============================================================================
.. stepb_function.rst : stepping B, bench and function sign-off on RTL
.. ============================================================================

=========================================================
Stepping B, bench and function sign-off on the RTL
=========================================================

1. Inputs
=========

``make stepb-rtl`` copied ``rtl/`` and ``tb/`` to ``build/stepb`` and applied
``eco/lane_wait_gating.patch``, ``eco/sticky_overflow.patch`` and
``eco/bench.patch`` without fuzz. The function groups of both stepping-B
configurations were then run with signoff 1.6d, two jobs each::

    TMPDIR=/tmp signoff run signoff/pambiche_b.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff/b_function
    TMPDIR=/tmp signoff run signoff/lane_b.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff/lb_function

The bench keeps twelve runs. Run ``err_long`` is gone, its case now follows
``err_split`` in run ``err_short``, and its slot holds the new run ``gaps``.
Run ``saturate`` ends with the STATUS.OVF tests.

2. Results
==========

Both runs end in SIGNOFF PARTIAL with lock, design, bench, coverage and
mutants passed. Both were run three times, before and after the change of
the ``presetn`` test described in section 3 and after the OVF checks of
section 3.1, with the same figures each time. The figures are compared below
with stepping A's last sign-off of each level.

=============================  ==================  ==================  ==================  ==================
Figure                         pambiche_b          pambiche (A)        lane_b              lane (A)
=============================  ==================  ==================  ==================  ==================
bench runs passed              12 of 12            12 of 12            12 of 12            12 of 12
line coverage                  99.43% (1394/1402)  99.43% (1389/1397)  99.86% (710/711)    99.86% (707/708)
branch coverage                98.73% (624/632)    98.73% (622/630)    99.45% (362/364)    99.45% (360/362)
mutants, all                   30 of 30            30 of 30            29 of 30            27 of 30
mutants, control               17 of 20            16 of 20            14 of 20            14 of 20
bench_volume_cycles            2,123,828           2,123,828           2,123,828           2,123,828
=============================  ==================  ==================  ==================  ==================

The top's control survivors are 90 (``emit_pad`` stuck at 1), 93
(``run_q`` stuck at 1) and 110 (``fetch_need`` stuck at 1), all three also
stepping A's. The lane's are 24, 95, 97, 99, 100, 104 and 106, the same
places as in stepping A's lane run. Survivor 95 (``run_pin`` stuck at 1)
reaches only the clock gate enable, so it changes power and no output. The
lane's control figure sits on its bar of 70%, as in stepping A. Mutant 107,
``half_ready[1]`` inverted in the new ``next_ready`` term, was caught by run
``gaps``. No mutant fell on the new lines of the top.

Run ``gaps`` printed the following lines. Lanes begin to wait at a gap of
26 cycles, each for one cycle, so 4 cycles are counted in all. Behind the
200-cycle gap each lane waits 175 cycles (700 in all).

::

    gap of 25 cycles ahead of window 42: LANE_WAIT grew by 0
    gap of 26 cycles ahead of window 48: LANE_WAIT grew by 4
    gap of 200 cycles ahead of window 54: LANE_WAIT grew by 700
    LANE_WAIT 1040 one tile into the second volume

A monitor outside the project's bench, on a copy of the patched RTL, showed
``window_wait`` high for exactly one cycle in each lane behind the 26-cycle
gap, for 175 cycles behind the 200-cycle gap, and for 2,077 cycles before
the first window of the second of two volumes back to back.

Run ``saturate`` found the first offset at which an ``OVF_COUNT`` read sees
the last overflow of a saturated one-tile volume (6,238 cycles after the
stream starts, the last voxel leaving at 6,246 in every trial). A write of
one to OVF one cycle earlier then met the last overflow and left OVF set,
and a write at 6,238 cleared it. Between those two trials, with OVF still
set, the run reads STATUS with PWDATA 0xFFFF_FFFF, writes TILES (0x21) and
table word 0 with bit 5 set while disarmed, and plays a one-tile volume of
windows that miss every voxel, with only DONE cleared ahead of it. OVF stays
1 after each step, and ``OVF_COUNT`` reads 0 after the volume. A write of one
then clears OVF. These steps add 7 us of simulated time to run
``saturate`` (149 us, 0.99 s on one thread).

3. New checks seen failing
==========================

Each new check was run once on stepping A's RTL or on a deliberately wrong
copy of the patched RTL, with the stepping-B bench, built outside the
sign-off with the options of its bench build (Verilator, ``--x-initial
unique``, seed 1). The two reset
rows ran on the final bench. The others ran on the bench before its
``presetn`` test was changed (see below the table), and that change leaves
every step ahead of the test as it was.

==============================================  ==========================================  ===========  ================================================================
Check                                           RTL                                         Run          Failure
==============================================  ==========================================  ===========  ================================================================
OVF set by an overflow                          stepping A                                  saturate     STATUS.OVF is 0, the case expects 1
write of one clears OVF                         clear taken from ``write_data[4]``           saturate     STATUS.OVF stays set after writing one to it
set and clear in one cycle leave OVF set        clear wins over set                         saturate     a write of one to STATUS.OVF in the cycle of the last overflow
                                                                                                         left it clear
``rst_n`` alone clears OVF                      flag without reset                          saturate     STATUS reads 0x00000024 after reset (the wait after ``rst_n``)
``presetn`` alone keeps OVF                     flag also reset by the synchronised         saturate     STATUS reads 0x00000003 after presetn
                                                ``presetn``
gate open while a window issues (assertion)     enable ``(run | reset) & ~window_wait``     gaps         assertion in lane.sv at the first lane start one cycle after
                                                                                                         its drain (also in stalls and saturate)
voxels compared in full                         as above, assertion removed                 gaps         5 voxel mismatches in tile 3, the tile behind the 26-cycle gap
                                                                                                         (8 in stalls, 4 in saturate)
==============================================  ==========================================  ===========  ================================================================

The ``presetn`` test first passed on the copy whose flag ``presetn`` also
resets, because the tile kept draining and set OVF again before the read.
The test now holds the saturated tile on ``m_axis``, so that the drain has
stopped, and checks that ``OVF_COUNT`` did not move across the reset. It
then fails on that copy as listed. The flag without reset powered up at 0
with seed 1, so only the ``rst_n`` test saw it.

On stepping A's RTL, runs ``gaps``, ``regs`` and ``stalls`` pass, so the gap
sweep and the two volumes do not depend on the change they test. With the
wrong enable, run ``workload`` still passes, because steady streaming never
raises ``window_wait``.

3.1 OVF held until a write of one
---------------------------------

The bench first had no check that OVF stays set across volumes or that only
a write of one to STATUS clears it. Every overflowing volume was one volume
long and was followed by a clear, and every read carried PWDATA 0. Two wrong
copies of the patched ``pam_core_regs.sv`` were made in the build folder,
each a patch on ``build/stepb`` that is not kept in the repository:

- the flag also cleared on the cycle in which ``busy`` rises, as
  ``OVF_COUNT`` is at the start of a volume;
- the clear qualified by ``status_select`` in place of ``status_write``, so
  that a STATUS read clears the flag when its held PWDATA[5] is 1.

Run ``saturate`` was built and run as above on the patched RTL and on each
copy, with the bench before and after the steps described in section 2.

=========================================  ===================  ==================================================
RTL                                        Bench before         Bench after
=========================================  ===================  ==================================================
patched RTL                                BENCH PASS, 142 us   BENCH PASS, 149 us
flag also cleared when ``busy`` rises      BENCH PASS, 142 us   STATUS.OVF cleared by a later volume without
                                                                overflow (at 136 us)
clear qualified by ``status_select``       BENCH PASS, 142 us   STATUS.OVF cleared by a STATUS read with
                                                                PWDATA[5] set (at 129 us)
=========================================  ===================  ==================================================

The TILES and table writes catch neither copy. A TILES write does not select
STATUS, and a table write never reaches the core registers, so they only
guard against a flag cleared by any write with bit 5 set. The zero-window
tiles that run ``saturate`` already used behind case ``saturate_order`` are
now filled by one task, which the new volume shares.

4. Lane reset during a wait
===========================

In stepping B the lane's gate is not forced open by its reset. A monitor
outside the project's bench, on a copy of the patched RTL, printed each
lane's enable on every edge of its reset in runs ``core_reset`` and
``saturate``. In run ``core_reset`` no lane waits when ``rst_n`` asserts. In
run ``saturate`` all four lanes have issued their windows and wait while the
saturated tile is held on ``m_axis``, so the first reset edge is blocked and
every later one passes.

::

    MON lane0 cycle 148612 reset edge 0: window_wait 1 next_ready 0 run_pin 0 enable 0
    MON lane0 cycle 148613 reset edge 1: window_wait 0 next_ready 0 enable 1
    MON lane0 cycle 148642 reset released after 30 edges

Run ``saturate`` then reads STATUS but plays no further volume. The
four-state check was also run on the patched RTL, with every changed file
replaced::

    scripts/xcheck --replace rtl/lane/lane.sv=build/stepb/rtl/lane/lane.sv \
        --replace rtl/lane/lane_ctrl.sv=build/stepb/rtl/lane/lane_ctrl.sv \
        --replace rtl/top/pam_core_regs.sv=build/stepb/rtl/top/pam_core_regs.sv \
        --replace rtl/top/pam_tile_seq.sv=build/stepb/rtl/top/pam_tile_seq.sv \
        --replace rtl/top/pambiche.sv=build/stepb/rtl/top/pambiche.sv

It passed with 1160 ``clk`` and 113 ``pclk`` samples of the control outputs,
none unknown, after the power-on reset and after ``rst_n`` alone.

5. Not run and open
===================

- The first STATUS read in the first ``pclk`` cycle after ``presetn`` may end
  with PSLVERR while the core-in-reset level still blocks, so the check
  accepts either PSLVERR or a read with OVF set. Its failing case was not
  shown separately. The first access after ``rst_n`` must end with PSLVERR,
  which the same check of run ``core_reset`` already covered in stepping A.
- Gate-level simulation, equivalence and every physical check wait for the
  ECO databases named in ``signoff/pambiche_b.toml`` and
  ``signoff/lane_b.toml``, which also still need their ``[frozen]`` tables.
- The power effect of change 1 was not measured. Steady streaming does not
  show it, so it needs a throttled stream.
- The six lane survivors of stepping A remain survivors in stepping B.
- No volume is compared in full after a reset that met a lane wait, and the
  monitor of section 4 is not part of the bench.

.. ============================================================================
.. mutants.rst : top-level mutant survivors and the R15 mutants
.. ============================================================================

============================================
Top level, mutant survivors and R15 mutants
============================================

1. Sign-off mutants
===================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and runs the bench's twelve runs on each. It was run on
commit ``15d2cc6`` as follows (signoff 1.6d, Verilator 5.046).

::

    signoff run signoff/pambiche.toml --only lock,design,bench,mutants -j 3 --out build/signoff/mut0

It passed with the figures below.

=======  ==============  ==========  =========  =========  =====  ======
Draw     Caught          Proved      Set aside  Survived   Share  Bar
                         equivalent
=======  ==============  ==========  =========  =========  =====  ======
all      30 of 30        3           1          0          100%   85%
control  16 of 20        1           0          4          80%    70%
=======  ==============  ==========  =========  =========  =====  ======

The four control survivors are listed below as the check names them. No
run caught them and the check's proof did not show them equivalent.

======  ============================  ==================================================
Number  Place                         Change
======  ============================  ==================================================
90      pam_window_fill.sv:311        ``emit_pad`` stuck at 1 as the condition of the
                                      last branch of ``win_addr``'s register
93      accum.sv:118                  ``u_accum.run_q`` stuck at 1
102     lane_rotator.sv:310           ``u_lane3.reset_n`` stuck at 1 as the reset
                                      condition of ``u_lane3.u_rotator.hit``
110     pam_tile_seq.sv:81            ``fetch_need`` stuck at 1 as the condition that
                                      loads ``fetch_origin``
======  ============================  ==================================================

None of them can change an output of the top level in any cycle after
reset, so no bench run can catch them. The bench was left unchanged for them,
and sections 2 to 5 give the reasons from the RTL.

The check may set a survivor aside without proof when it changes only a
RAM's idle pins or unused reads, but that analysis does not always finish.
The second run (``build/signoff/mut1``, commit ``83fa7e8``, bench unchanged)
set 110 aside and drew 111 in its place, which survived as well:

======  ============================  ==================================================
Number  Place                         Change
======  ============================  ==================================================
111     pam_bridge_core.sv:30         ``!acknowledge`` stuck at 1 in ``access_start``
======  ============================  ==================================================

Mutant 111 can change an output, and section 6 gives the case that now
catches it.

2. Window address (90)
======================

``win_addr`` loads 0, 1 or 2 on header beats and ``beat`` on sample and pad
beats. The mutant also loads ``beat`` in every cycle in which the fill emits
nothing, where the original holds the register. The write enables are
registered from ``emit`` on the same edge (``win_we[n] <= emit & ...``), so in
every cycle in which the two versions differ, ``win_we`` is low on all four
lanes, and the next emitted beat writes ``win_addr`` in both.

Each lane registers ``win_we`` and ``win_addr`` alike at its pins. There
``win_addr`` feeds only the header decode (``win_we & win_hdr & (win_addr ==
k)``), the bank write enables (``win_we & ~win_hdr & ...``) and the banks'
write address, which the macros ignore while ``wen_in`` is low. No register
beyond the pin copies can take a different value.

3. Accumulation gate enable (93)
================================

``run_q`` is the partition's registered copy of ``run`` (the sequencer's
``busy``), and its only load is the gate enable ``run_q | ~rst_q |
clearing``. The mutant keeps the partition's gated clock running while the
sequencer idles. The original closes the gate after a volume has finished and
after the clear sweep that follows a reset. In both cases every gated
register already holds a value that its own next-state logic keeps, so the
edges that the original blocks would change nothing.

After a volume, the last gated activity is the drain of the last tile. The
following table traces the shortest case, with ``m_axis_tready`` high. Edge E
is the one on which the drain issues the read of voxel 1023.

=======  =================================================================
Edge     Event
=======  =================================================================
E        ``read_valid`` and ``read_ping`` (or ``read_pong``) set, ``active``
         falls, ``voxel`` wraps to 0
E + 1    ``zero_valid`` and ``zero_ping`` set, read registers clear
E + 2    macro takes the zero write, ``vox_word`` holds voxel 1023,
         ``zero_ping`` clears
E + 3    partition output ``vox_valid`` set; ``vox_word`` and ``vox_last``
         are 0. From here every gated register keeps its value.
E + 4    voxel buffer takes the beat
E + 5    ``m_axis_tvalid`` and ``m_axis_tlast`` set
E + 6    transfer, ``tile_sent`` set
E + 7    ``tiles_sent`` reaches ``tiles_written``, so ``finish`` is high
E + 8    ``busy`` falls
E + 9    ``run_q`` falls
E + 10   first edge that the original's gate blocks
=======  =================================================================

The crossbar and bank registers are at zero long before, because a tile's
drain starts only after its last contribution has been written, and no lane
sends another contribution before the next volume (a new volume is taken
only after the previous one has left ``m_axis``). With ``lane_valid`` at 0 the
crossbar loads zeros, the banks read and write nothing, ``tile_mask`` and
``last_valid`` stay 0, and the sum and write-back registers hold 0. The gate
reopens one edge after ``busy`` rises, which happens when the fill takes a
window, and the first contribution of that window reaches the partition at
least 259 window beats and the 38-stage lane pipeline later.

After the clear sweep the original closes the gate with ``vox_word`` holding
the OR of the macros' read registers, because ``zero_ping`` and ``zero_pong``
are all ones for the last clear write. The mutant clears ``vox_word`` one
edge later. The difference reaches the partition's ``vox_i``, ``vox_q``,
``vox_count`` and ``vox_last`` outputs, but the top takes them only with
``vox_valid``, which is 0 in both, and the first drain read of the next tile
overwrites ``vox_word`` in both.

4. Rotator hit flags (102)
==========================

The mutant removes the reset of ``hit`` in lane 3's rotator. Its ``valid``
keeps its reset. ``valid`` and ``hit`` shift on the same gated edges without
an enable, so whenever ``valid[k]`` is 1 it was loaded with ``interp_valid``
k edges earlier, on the edge on which ``hit[1]`` was loaded with that
voxel's ``interp_hit``. A stale ``hit`` can therefore only appear in a stage
whose ``valid`` is 0. There it changes ``rotate_i``, ``rotate_q`` and
``rotate_hit`` of an invalid cycle, and so ``ctb_i``, ``ctb_q`` and
``ctb_hit`` while ``ctb_valid`` is low. The crossbar ANDs each lane's data,
hit and parity with its request, which needs ``lane_valid``, so nothing
behind it changes. This holds whatever the length of a reset.

5. Parameter prefetch origin (110)
==================================

The mutant loads ``fetch_origin`` from ``params_origin`` in every cycle, where
the original loads it only with ``fetch_need``. ``fetch_origin`` is read in
two places: as the table read address while ``fetch_active`` is high, and
into ``params_held_origin`` on the capture of word 3. Both lie between a
``fetch_need`` and the capture that ends that fetch. Outside that span the
table's read port takes the bridge's address or is disabled.

The two versions agree if ``params_origin`` (``taken ? origin + 1 : origin``)
does not change during a fetch. It changes only when ``params_taken`` sets
``taken``, because ``origin`` increments only at ``window_end``, where
``taken`` falls on the same edge. ``params_taken`` follows a ``take``, which
needs ``params_ready``. A fetch starts only while ``params_ready`` is 0, and
``params_ready`` stays 0 until its capture, because ``params_valid`` and
``params_held_origin`` change only at a capture and ``params_origin`` does
not change. Bridge reads that hold the port only lengthen the span. The fill
and the sequencer take ``rst_n`` from the same synchroniser on the same
edge.

6. Bridge access start (111)
============================

Without ``!acknowledge`` the core side of the bridge starts the access again
three cycles after each start, for as long as the synchronised request stays
high. The request stays up about 30 clk cycles after the first start, until
the acknowledge has crossed to ``pclk`` and back, so a write is performed
about ten times and a read returns the register's value from the last
repeat. A repeated write can only show at the ports when hardware changes a
register in between, and the W1C status bits are the registers that hardware
sets.

``test=regs`` now ends with a one-tile volume whose last voxel is held on
``m_axis`` until 8 clk cycles after the setup edge of a write of one to
``STATUS.DONE``. ``STATUS.DONE`` is set three cycles after that transfer,
about ten cycles after the core performed the write, and must read 1 after
the write, with ``irq`` raised. The case also checks that the volume ended
at least 20 cycles before the write completed. It adds about 7 us of
simulated time to the run.

::

    last voxel taken 18 cycles into a 54-cycle STATUS write
    BENCH PASS

The change, kept as ``tests/mutants/bridge_repeat.patch``, was run with
``scripts/mutant tests/mutants/bridge_repeat.patch --run '+test=regs'``, with
the RTL's assertions in. The unchanged copy passed and the mutant failed:

::

    BENCH FAIL: STATUS reads 0x00000001: DONE set during a write that clears it was lost (test regs, 30827000)

The expectation rests on the design's timing. The Pambiche-SC ports and
registers document does not fix when, within its 5 or 6 ``pclk`` cycles, a
bridge write takes effect, so a design that performed this write once, late
in the access, would also clear this DONE. The case guards the timing that
it needs and fails if the write or the volume's end moves.

7. R15 mutants
==============

R15 of the second review (Pambiche-SC architecture review, section 3) is an
origin mismatch in the middle of a volume that leaves the unfinished tile's
partial sums in its macros, where the next volume's tile of the same parity
adds onto them. The design completes the started tile with zero windows
(Pambiche-SC ports and registers, section 2.3), so the tile drains and the
drain writes zero behind each read. Two patches in ``tests/mutants`` each
remove one half of that, as listed below.

=====================  ===================================================================
Patch                  Change
=====================  ===================================================================
r15_no_completion      The fill ends the volume at any mismatch inside it and drops the
                       stream without zero windows, and ``origin`` restarts at 0. The
                       unfinished tile never drains, and the tile sequence number does not
                       advance, so the next volume's first tile uses the same macros.
r15_no_drain_zero      The banks take zero writes from the clear sweep only, so every
                       drained tile stays in its macros.
=====================  ===================================================================

``make mutant-r15`` runs ``scripts/mutant``. It copies ``rtl/`` to
``build/mutants``, applies each patch without fuzz, builds the bench on an
unchanged copy and on each patched copy with Verilator 5.046 (``--binary
--timing --x-initial unique``, three builds side by side, about 4 minutes)
and runs ``+test=err_short`` (case ``err_short``, then ``err_split``) and
``+test=err_notlast`` at seed 1. The target builds without the RTL's
assertions, so that only the bench's own checks count, as on a netlist. It
fails unless both runs pass on the unchanged copy and each mutant fails at
least one run. The script was also run once with the assertions in. The
results follow.

=====================  ===============  ===========================  ===========================
Mutant                 Run              With assertions              Without assertions
=====================  ===============  ===========================  ===========================
r15_no_completion      err_short        lane_ctrl.sv:355 assertion   8 voxel mismatches from
                                        in ``u_lane0`` at 39,311 ns  voxel 2048 (``err_split``)
r15_no_completion      err_notlast      lane_ctrl.sv:355 assertion   8 voxel mismatches from
                                        in ``u_lane2`` at 5,755 ns   voxel 0
r15_no_drain_zero      err_short        8 voxel mismatches from      8 voxel mismatches from
                                        voxel 2048 (``err_short``)   voxel 2048 (``err_short``)
r15_no_drain_zero      err_notlast      8 voxel mismatches from      8 voxel mismatches from
                                        voxel 2048                   voxel 2048
=====================  ===============  ===========================  ===========================

With ``r15_no_completion`` the first volume of ``err_split`` finishes after
its two complete tiles while the lanes still hold the unfinished tile's
windows. ``busy`` falls, the lanes' clock gates close with contributions in
the gated stages, and the ungated tail counter counts a frozen valid flag,
which the lane's check that a drained window's half is busy stops. Without
the assertions the bench's comparison stops it at the voxel where tile 2 of
the first volume is expected. The next volume's first tile arrives there,
with the volume-start flag and the unfinished tile's six contributions on
top of its own sixteen:

::

    mismatch at voxel 2048 (tile 2, v 0): got I 25731 Q -49242 count 22 top 001 last 0, expected I 3014 Q 5324 count 6 top 000 last 0
    BENCH FAIL: 8 voxel mismatches (test err_short, 49525000)

``r15_no_drain_zero`` fails already in the second volume of ``err_short``,
whose tile 0 reuses the first volume's ping macros. In ``err_notlast`` it
fails at tile 1 of the second volume, the next ping tile after the
first volume's single tile, which had a count of 6:

::

    mismatch at voxel 2048 (tile 2, v 0): got I 2032 Q 14834 count 22 top 000 last 0, expected I 5637 Q 13014 count 16 top 000 last 0

The bench needed no new case for R15. Case ``err_split`` compares its second
volume in full, and the same-parity tile shows carried sums in both count
and value.

The script was seen to fail on two bad inputs. A patch that only rewords a
comment in ``accum_drain.sv`` passed both runs and gave ``FAIL  mutant:
survived every run: comment_only``. A patch whose context no longer matched
the RTL gave ``FAIL  mutant: ... does not apply to rtl/``.

8. After
========

The same sign-off command was run once more on commit ``96b82d7``, with the
new case in ``test=regs`` (``--out build/signoff/mut2``). Every bench run
passed, and ``test=regs`` took 31 us of simulated time and 0.23 s (24 us and
0.21 s before). The three runs compare as follows.

=====  ============  =========  ===============  ===============  =================
Run    Commit        Bench      All              Control          Control survivors
=====  ============  =========  ===============  ===============  =================
mut0   ``15d2cc6``   before     30 of 30 (100%)  16 of 20 (80%)   90, 93, 102, 110
mut1   ``83fa7e8``   before     30 of 30 (100%)  16 of 20 (80%)   90, 93, 102, 111
mut2   ``96b82d7``   after      30 of 30 (100%)  17 of 20 (85%)   90, 93, 102
=====  ============  =========  ===============  ===============  =================

In ``mut2`` the check set 110 aside by rule and drew 111, which
``test=regs`` caught. Every other mutant of both draws has the verdict that
it had in ``mut0``. The three survivors left are those of sections 2 to 4,
and a run in which the check does not set 110 aside will list it again,
with 111 not drawn.

9. Not checked
==============

Sections 2 to 5 are arguments from the RTL, and no formal proof of them was
run. The three sign-off runs used the check's default
seed, so other draws (``--seed``) were not seen. The R15 mutants were run on ``err_short`` and ``err_notlast``
at seed 1 only, and the other ten bench runs were not run on them. A volume
abandoned in other ways, for example by a core reset, is covered by the
clear sweep and was not mutated. ``make mutant-r15`` builds for about 4
minutes and is not part of CI.

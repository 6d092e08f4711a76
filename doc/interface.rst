.. ============================================================================
.. interface.rst : Pambiche-SC ports and registers
.. ============================================================================

====================================
Pambiche-SC ports and registers
====================================

1. Ports
========

The top level ``pambiche`` has the following ports.

==================  =====  ======  ======  ==============================================
Port                Dir    Width   Clock   Function
==================  =====  ======  ======  ==============================================
clk                 in     1               core clock
rst_n               in     1               core reset, active low
pclk                in     1               APB clock
presetn             in     1       pclk    APB reset, active low
s_axis_tvalid       in     1       clk     sample stream
s_axis_tready       out    1       clk
s_axis_tdata        in     128     clk     four samples (spec section 4.2)
s_axis_tuser        in     29      clk     window descriptor (section 1.1)
s_axis_tlast        in     1       clk     last beat of a window
m_axis_tvalid       out    1       clk     voxel stream
m_axis_tready       in     1       clk
m_axis_tdata        out    64      clk     one voxel (spec section 3.7)
m_axis_tlast        out    1       clk     last voxel of a tile
psel                in     1       pclk    APB3
penable             in     1       pclk
pwrite              in     1       pclk
paddr               in     12      pclk
pwdata              in     32      pclk
prdata              out    32      pclk
pready              out    1       pclk
pslverr             out    1       pclk
irq                 out    1       pclk    interrupt, active high
scan_en             in     1               scan shift enable
test_mode           in     1               reset synchroniser bypass
scan_in             in     32              scan chain inputs
scan_out            out    32              scan chain outputs
==================  =====  ======  ======  ==============================================

1.1 Sample stream
-----------------

``s_axis_tuser`` is constant over a window.

=======  ==========================================
Bits     Field
=======  ==========================================
9:0      rb, window range base
16:10    ab, window azimuth base
23:17    eb, window elevation base
27:24    origin
28       volume start, set on the first window of a volume
=======  ==========================================

Windows arrive tile by tile, and within a tile for origins 0 to 15. A window
is 256 beats, with ``s_axis_tlast`` on the 256th. A beat is accepted when
``s_axis_tvalid`` and ``s_axis_tready`` are both high. Window boundaries follow
from ``s_axis_tlast`` alone, and ``s_axis_tuser`` is read on a window's first
beat only.

``s_axis_tready`` comes from a two-entry skid buffer, so up to two more beats
can be accepted after the window fill stops taking them.

1.2 Voxel stream
----------------

A beat is transferred when ``m_axis_tvalid`` and ``m_axis_tready`` are both
high. ``m_axis_tvalid`` stays high and ``m_axis_tdata`` stays unchanged until
the beat is taken.

Bit 53 of ``m_axis_tdata`` marks voxel 0 of tile 0 of every volume. A volume
can end early after a malformed window (section 2.3), and a tile can stop
without ``m_axis_tlast`` when ``rst_n`` is asserted. The receiver must
therefore discard any partial tile or volume that it holds when a beat with
the flag arrives, and place that beat at the start of a new volume.

2. Operation
============

2.1 Start-up
------------

After ``rst_n`` is released, the accumulation partition clears its macros for
128 cycles. ``s_axis_tready`` stays low until the clear has finished and
``CTRL.ARM`` is set. The parameter table must be written while the converter
is disarmed.

2.2 Volumes
-----------

While armed, the converter accepts a window with the volume-start flag and
origin 0 as the first window of a volume. A volume covers ``TILES`` tiles.
``STATUS.BUSY`` is set when the window fill takes the first window of a volume,
at most 8 cycles after its first beat is accepted or the previous volume has
ended, whichever is later, and is cleared two cycles after
the last voxel of the last tile has been transferred. ``STATUS.DONE`` is then
set and ``VOL_COUNT`` increments. A new volume is accepted only once the
previous one has left ``m_axis``. Until then its first window waits, with
``s_axis_tready`` low once the skid buffer is full.
Clearing ``CTRL.ARM`` during a volume lets that volume finish, and no further
volume is accepted.

2.3 Malformed windows
---------------------

The window fill handles malformed windows as follows. Each case sets
``STATUS.WIN_ERR``.

======================================  ==============================================
Case                                    Outcome
======================================  ==============================================
tlast before the 256th beat             the window is padded with zero samples
no tlast on the 256th beat              later beats are dropped up to and including
                                        the next tlast
origin not the expected one, or the     the window is dropped; if the current tile has
volume-start flag on a window other     started, it is completed with zero windows and
than the first of a volume              the volume ends after it; beats are then
                                        dropped up to the next window with the
                                        volume-start flag, which starts a new volume
first window of a volume without the    the window is dropped, as are beats up to the
volume-start flag                       next window with the volume-start flag
======================================  ==============================================

A zero window carries the window base (0, 0, 0) and its origin's parameters.
It contributes 0 to every voxel and is counted for the voxels that fall
inside it.

``STATUS.WIN_ERR`` is set by the first malformed window. Windows dropped while
the fill waits for a volume-start window do not set it again. A volume-start
window with an origin other than 0 is a first window in error and sets
``STATUS.WIN_ERR``, also while the fill drops beats. When the
mismatch falls on origin 0 of tile t, the tile has not started and the volume
ends after t tiles. A volume ended by an error finishes once its completed
tiles have left ``m_axis``, and sets ``STATUS.DONE`` like any other.

3. Registers
============

The APB3 slave decodes ``paddr`` 11:0. Registers below 0x400 are in the core
domain, behind the clock-crossing bridge, and their accesses and table reads
take 5 or 6 ``pclk`` cycles (3 or 4 wait states). Table writes and accesses
that end in an error complete without wait states, with two exceptions: a
bridge access or table read that ``rst_n`` cuts ends in PSLVERR after its
wait states, and an access that starts while the APB side is still in its
synchronised reset after ``presetn`` rises is held with PREADY low until
that reset ends, and then ends in PSLVERR. A write to a read-only register
is ignored and completes without an error.

=========  ==========  ======  ============================================
Offset     Name        Access  Reset
=========  ==========  ======  ============================================
0x000      CTRL        RW      0x0000_0000
0x004      STATUS      RO/W1C  0x0000_0000
0x008      TILES       RW      0x0000_0200
0x00C      VOL_CYCLES  RO      0x0000_0000
0x010      LANE_WAIT   RO      0x0000_0000
0x014      VOL_COUNT   RO      0x0000_0000
0x018      ID          RO      0x5053_0001
0x01C      FORWARDS    RO      0x0000_0000
0x020      OVF_COUNT   RO      0x0000_0000
0x400      TABLE       RW      not reset
=========  ==========  ======  ============================================

3.1 CTRL
--------

======  ========  ======  ==========================================
Bits    Name      Access  Function
======  ========  ======  ==========================================
0       ARM       RW      1 arms the converter
1       IRQ_EN    RW      1 drives irq from STATUS.DONE
31:2    reserved  RO      read 0
======  ========  ======  ==========================================

3.2 STATUS
----------

======  ==========  ======  ====================================================
Bits    Name        Access  Function
======  ==========  ======  ====================================================
0       ARMED       RO      ARM is set or a volume is in flight
1       BUSY        RO      a volume is in flight
2       INIT        RO      the accumulation clear is running
3       DONE        W1C     a volume has finished
4       WIN_ERR     W1C     a malformed window was seen
5       OVF         W1C     a voxel sum was limited to 24 bits (stepping B);
                            reads 0 in stepping A
6       COLLISION   W1C     two contributions met one bank in one cycle
31:7    reserved    RO      read 0
======  ==========  ======  ====================================================

A W1C bit that is set by hardware in the same cycle as it is cleared by a
write stays set.

``STATUS.OVF`` is set by every voxel whose I or Q sum is limited on output,
the voxels that ``OVF_COUNT`` counts, and stays set across volumes until a
write of one clears it. When such a voxel and a write of one to OVF meet in
one cycle, OVF stays set. ``rst_n`` clears OVF, and ``presetn`` alone leaves
it unchanged. In stepping A, bit 5 is reserved and reads 0.

3.3 Counters and TILES
----------------------

``TILES`` bits 9:0 give the tiles of a volume. A write whose 32-bit value is
0 or more than 512 completes with PSLVERR and leaves the register unchanged. The sequencer
reads ``TILES`` when the window fill takes the first window of a volume (as
``STATUS.BUSY`` is set).

``VOL_CYCLES`` counts the ``clk`` cycles of the current or last volume in
which ``STATUS.BUSY`` was high, so once a volume has finished it holds that
volume's count. ``LANE_WAIT`` counts the cycles of
the current or last volume in which at least one lane had ``win_wait`` high.
``FORWARDS`` counts the accumulations of the current or last volume that took
their old sum from the forwarding registers instead of the macro, and
``OVF_COUNT`` the voxels whose I or Q sum was limited to 24 bits on
output. ``FORWARDS`` counts cycles, so two banks in one cycle count once.
These four counters
are cleared when a volume starts and stop at their largest value.
``VOL_COUNT`` counts finished volumes and wraps.

3.4 TABLE
---------

Parameter word k of origin o is at 0x400 + 32 o + 8 k (bits 31:0) and
0x404 + 32 o + 8 k (bits 63:32). Table accesses complete with PSLVERR and have
no effect while the synchronised armed level is high, and reads also while the
core is in reset. A table read goes through the bridge and reads the macro's
core-side port.

3.5 Errors and resets
---------------------

========================================  ==============================================
Case                                      Outcome
========================================  ==============================================
unmapped or unaligned offset              PSLVERR, no effect, reads 0
core register access while the core is    PSLVERR, no effect
in reset (synchronised level)
rst_n during a bridge access              PSLVERR, or OKAY if the core had
                                          acknowledged the access before the reset
                                          took effect; a write so answered has taken
                                          effect and is reset with the rest, and a
                                          read returns the value from before the reset
presetn during a table write              the word keeps its old value or takes the
                                          new one
presetn alone                             the APB side drops its request, the core side
                                          finishes or discards it; the volume goes on
rst_n alone                               the volume is abandoned and the converter is
                                          disarmed; s_axis_tready and m_axis_tvalid
                                          stay low; table and pclk registers keep
                                          their contents
========================================  ==============================================

After ``presetn`` alone, the synchronised armed and core-in-reset levels start
at their blocking value (armed, in reset), so no table access and no core
register access is accepted until the true levels have crossed, four or five
``pclk`` cycles later.

Each reset synchroniser's output is retimed by two flip-flops, so a reset
takes effect at the third rising edge of its clock after the reset input
falls. Up to that edge ``s_axis`` and ``m_axis`` can still transfer beats,
which belong to the abandoned volume, and after it ``s_axis_tready`` and
``m_axis_tvalid`` are low.

The interrupt ``irq`` is a ``pclk`` register set from the synchronised level
of ``STATUS.DONE`` and ``CTRL.IRQ_EN``. After a write that clears DONE it
falls by the end of that access or one ``pclk`` cycle later.

The sequencer reads the parameter words of the next expected origin ahead
while the converter is armed. A table read from APB and a read-ahead that
meet on the macro's read port are served APB first.

4. Stepping B
=============

Stepping B has the ports, registers and timing of stepping A, with
``STATUS.OVF`` added. Its lanes also stop the clock of their stepper,
mapper, interpolator and rotator while they wait for a window. That gating
changes nothing at the ports but the power drawn.

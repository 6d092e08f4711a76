.. ============================================================================
.. spec.rst : Pambiche-SC design specification
.. ============================================================================

=====================================
Pambiche-SC design specification
=====================================

1. Design
=========

Pambiche-SC is the coherent compounding volume converter of a 3D ultrafast
ultrasound processor. It builds one Cartesian volume of 64 x 64 x 128 voxels
from 16 polar IQ volumes, one for each diverging-wave transmit. Each voxel is
the sum over the 16 origins of the sample found at the voxel's position in
that origin's polar frame, interpolated trilinearly and rotated by the
demodulation phase of its fractional delay. I and Q are summed separately.

The block is implemented in ASAP7 at 1.0 GHz as a top level (``pambiche``)
holding four identical hardened lanes (``u_lane0`` to ``u_lane3``, module
``lane``) and one hardened accumulation partition (``u_accum``, module
``accum``).

1.1 Clocks, resets and modes
----------------------------

The following table lists the clocks, resets and modes. The names are used
unchanged in the RTL, the SDC, the flow and the sign-off files.

=====================  =========  ==================================================
Item                   Name       Value
=====================  =========  ==================================================
Core clock             clk        1.0 GHz
APB clock              pclk       100 MHz, asynchronous to clk
Core reset             rst_n      active low, asynchronous assert, synchronised release
APB reset              presetn    active low, asynchronous assert, synchronised release
Functional mode        func       both clocks at speed
Scan shift mode        shift      clk and pclk at 100 MHz, scan_en = 1
=====================  =========  ==================================================

The clock uncertainty is 30 ps for setup and 8 ps for hold in every mode.
Timing is signed off at SS 0.63 V 100 C with 5% on-chip variation, and hold
also at FF.

1.2 Sizing parameter
--------------------

``ACCUM_BANKS`` in ``pambiche_pkg`` sets the number of accumulation banks. The
design is built and verified at 8. The partitions take the value from the
package, because a hardened block is instantiated without parameter
overrides.

1.3 RTL freeze
--------------

The RTL is frozen at its state of commit 2c529d2. Every bench run passes on
it at every level, the mutant checks pass, and the bench runs together reach
99.4% of its lines and 98.1% of its branches (90% each is required, and CI
checks it). From the freeze on, a change to ``rtl/`` or ``macros/`` needs a
reason from a report, a review or a failing test, and its commit names that
reason.

2. Geometry and number formats
==============================

2.1 Volume, tiles and windows
-----------------------------

The voxel volume has x and y from 0 to 63 and z (depth) from 0 to 127. It is
processed in tiles of 8 (x) by 8 (y) by 16 (z) voxels, 512 tiles to a full
volume. Tile number t within a volume gives its position as follows.

==========  ================  =============================
Field       Value             Voxel range
==========  ================  =============================
tz          t mod 8           z = 16 tz to 16 tz + 15
tx          (t / 8) mod 8     x = 8 tx to 8 tx + 7
ty          t / 64            y = 8 ty to 8 ty + 7
==========  ================  =============================

Within a tile, voxel (xl, yl, zl) has the index v = (yl * 8 + xl) * 16 + zl,
from 0 to 1023. Its accumulation bank is v mod 8 (that is, zl mod 8) and its
bank address is v / 8. A group is the eight voxels of one bank address.

The register ``TILES`` sets how many tiles make a volume, from 1 to 512. A
volume always starts at tile 0 and covers tiles 0 to TILES - 1 in order.

Each origin's polar volume has 1024 range samples, 128 azimuth samples and 128
elevation samples. A window is the part of one polar volume that one tile
needs: 16 range by 8 azimuth by 8 elevation samples, from a base index
(rb, ab, eb) that the beamformer chooses for each tile and origin. A sample is
32 bits, with I in bits 31:16 and Q in bits 15:0, both signed.

2.2 Window coverage
-------------------

Every voxel of a tile must find its eight neighbours inside the tile's window
for every origin. The beamformer takes each window base as the floor of the
tile's footprint, so the floor can cost up to one sample and interpolation
needs the next sample up. The condition is therefore a footprint span below
14 range samples and below 6 samples in azimuth and elevation.

The range index has a unit gradient, so its span over a tile is at most the
longest tile diagonal, 17.97 times the voxel pitch in range-sample units
(the diagonal of 7 x 7 x 15 steps). The voxel pitch must therefore be below
14 / 17.97 = 0.779 range samples for any tilt. With the two pitches equal, the
15 steps along z alone exceed 14 samples.

The azimuth index 64 + 64 u / w has the gradient 64 (u' - t w') / w, with t the
tangent, so its span is at most (64 / w_min) times the sum over x, y and z of
the tile length in steps (7, 7, 15) times the largest value of
abs(S.u - t S.w). The span is largest for the largest tilt and the nearest
apex. Elevation follows with v in place of u.

The reference scene uses a voxel pitch of 0.75 range samples, the virtual apex
120 range samples behind the array on each origin's axis, and tilts of -15,
-5, 5 and 15 degrees about each lateral axis. ``model/coverage.py`` checks every
tile and origin of the full volume. The worst-case origin is origin 0
(-15, -15 degrees), with spans of 13.47, 4.89 and 5.05 samples against limits of
14, 6 and 6.

A window whose footprint still exceeds this is not an error. Its outlying
voxels contribute zero and are not counted.

2.3 Parameter words
-------------------

Each origin has four 64-bit parameter words. Lengths are in range-sample
units. P0 is the origin-frame position of voxel (0, 0, 0) relative to the
origin's virtual apex, and Sx, Sy and Sz are the frame steps for one voxel in
x, y and z. The third frame coordinate (w) is depth along the origin's axis.

=======  ======  ===================  =============================================
Word     Bits    Field                Format
=======  ======  ===================  =============================================
0        23:0    P0.u                 signed, 12 fraction bits
0        47:24   P0.v                 signed, 12 fraction bits
0        63:48   Sz.w                 signed, 12 fraction bits
1        23:0    P0.w                 signed, 12 fraction bits
1        35:24   range_start          unsigned integer, range of sample 0
1        47:36   gain                 unsigned, 8 fraction bits (apodization)
1        63:48   phase_step           unsigned, turns per range sample, 16 fraction bits
2        15:0    Sx.u                 signed, 12 fraction bits
2        31:16   Sx.v                 signed, 12 fraction bits
2        47:32   Sx.w                 signed, 12 fraction bits
2        63:48   Sy.u                 signed, 12 fraction bits
3        15:0    Sy.v                 signed, 12 fraction bits
3        31:16   Sy.w                 signed, 12 fraction bits
3        47:32   Sz.u                 signed, 12 fraction bits
3        63:48   Sz.v                 signed, 12 fraction bits
=======  ======  ===================  =============================================

The parameter table holds origin o's word k at table address 4 o + k.

3. Function
===========

All arithmetic below is exact integer arithmetic on two's complement values.
``>>>`` is an arithmetic shift right (a floor division by a power of two), and
``/`` on unsigned values is a floor division. The reference model in
``model/pambiche_model.py`` computes exactly these steps.

3.1 Frame position
------------------

For global voxel (x, y, z) and origin o::

    p = P0 + x * Sx + y * Sy + z * Sz          (each of u, v, w; 25-bit signed)
    uq = p.u >>> 4,  vq = p.v >>> 4,  wq = p.w >>> 4      (8 fraction bits)

3.2 Inverse mapping
-------------------

::

    r2     = uq*uq + vq*vq + wq*wq                 (42-bit unsigned)
    range  = isqrt(r2)                             (floor square root, 21 bits)
    w_ok   = wq >= 4096                            (depth of at least 16 samples)
    recip  = 2**34 / wq                            (only used when w_ok; 23 bits)
    r_fx   = range - range_start * 256
    a_fx   = ((uq * recip) >>> 20) + 16384
    e_fx   = ((vq * recip) >>> 20) + 16384

``r_fx``, ``a_fx`` and ``e_fx`` are polar indices with 8 fraction bits. The
tangent pitch is 1/64, so azimuth and elevation index 64 lie on the origin's
axis. Relative to the window base::

    r_rel = r_fx - rb * 256
    a_rel = a_fx - ab * 256
    e_rel = e_fx - eb * 256
    hit   = w_ok and 0 <= r_rel < 3840 and 0 <= a_rel < 1792 and 0 <= e_rel < 1792
    r0 = r_rel >>> 8,  fr = r_rel mod 256        (likewise a0, fa, e0, fe)

A voxel without ``hit`` still takes its cycle, contributes I = Q = 0 and is not
counted.

3.3 Window banks
----------------

Window sample (r, a, e), with r from 0 to 15 and a and e from 0 to 7, is held in
bank (e mod 2) * 4 + (a mod 2) * 2 + (r mod 2) at address
((e / 2) * 4 + a / 2) * 8 + r / 2. Bits 31:0 of a word belong to window half 0
and bits 63:32 to half 1.

3.4 Trilinear interpolation
---------------------------

With s(dr, da, de) the sample at (r0 + dr, a0 + da, e0 + de) and, for I and Q
separately::

    lerp(s0, s1, f) = s0 + (((s1 - s0) * f + 128) >>> 8)
    lr(da, de) = lerp(s(0, da, de), s(1, da, de), fr)
    la(de)     = lerp(lr(0, de), lr(1, de), fa)
    x          = lerp(la(0), la(1), fe)

Every intermediate value fits 16 signed bits.

3.5 Rotation and apodization
----------------------------

The phase, in turns with 16 fraction bits, is ``ph = (fr * phase_step) >>> 8``.
Its bits 15:14 give the quadrant q and bits 13:6 the index k. The quarter-wave
table holds ``T[k] = round(32767 * sin(pi * k / 512))`` for k from 0 to 256.

=========  ==============  ==============
q          cos             sin
=========  ==============  ==============
0          T[256 - k]      T[k]
1          -T[k]           T[256 - k]
2          -T[256 - k]     -T[k]
3          T[k]            -T[256 - k]
=========  ==============  ==============

::

    ir = (xi * cos - xq * sin + 16384) >>> 15
    qr = (xi * sin + xq * cos + 16384) >>> 15
    ci = (ir * gain + 128) >>> 8
    cq = (qr * gain + 128) >>> 8

``ci`` and ``cq`` are the lane's 21-bit signed contribution. For a voxel
without ``hit`` both are 0. The frame position wraps at 25 bits, and the
reciprocal is 0 when ``w_ok`` is false.

3.6 Accumulation
----------------

Each voxel holds a 25-bit signed I sum, a 25-bit signed Q sum and a 5-bit
count. A contribution adds ``ci`` and ``cq`` exactly, because sixteen 21-bit
values cannot leave 25 bits, and adds 1 to the count when it has ``hit``.
Sums start at zero for every tile. The drain limits each sum to -2**23 and
2**23 - 1 on its way out and raises ``ovf`` for one cycle with every voxel
whose I or Q sum was limited. A voxel's result therefore does not depend on
the order in which the origins' contributions arrive.

3.7 Voxel output
----------------

Tiles are output in order, and the voxels of a tile in index order v = 0 to
1023. A beat carries I in bits 23:0, Q in bits 47:24, the count in bits
52:48 and the volume-start flag in bit 53. The flag is set on voxel 0 of
tile 0 of every volume and nowhere else. Bits 63:54 are 0. ``m_axis_tlast``
is set on voxel 1023 of every tile.

4. Architecture
===============

4.1 Data flow
-------------

The sample stream enters the window fill on the west side of the top. The fill
checks each window, prepends a three-beat header and writes it into the free
half of the next lane's window banks over the shared window bus. Window j of a
tile (origin j) goes to lane j mod 4. Each lane maps its voxels, interpolates,
rotates and sends one contribution a cycle to the accumulation partition,
which sums the contributions of a tile's 16 windows and drains the finished
tile to the top's voxel output.

4.2 Window bus
--------------

The window bus is driven from registers in the top and registered at each
lane's pins. ``win_we`` is one bit for each lane, the rest is shared. A window
is written as three header beats (``win_hdr`` = 1, ``win_addr`` = 0, 1, 2)
followed by 256 sample beats (``win_hdr`` = 0, ``win_addr`` = beat number b).
``win_last`` marks sample beat 255. Beats may have gaps.

Sample beat b holds the quad at r = 2 (b mod 8), a = 2 ((b / 8) mod 4) and
e = b / 32. Its samples (r, a), (r + 1, a), (r, a + 1) and (r + 1, a + 1) are in
bits 31:0, 63:32, 95:64 and 127:96. The sample stream uses the same order
and layout.

The header beats carry the following fields.

======  =======  ============================================
Beat    Bits     Field
======  =======  ============================================
0       63:0     parameter word 0
0       127:64   parameter word 1
1       63:0     parameter word 2
1       127:64   parameter word 3
2       9:0      rb
2       16:10    ab
2       23:17    eb
2       26:24    tx
2       29:27    ty
2       32:30    tz
2       33       tile parity (tile sequence number bit 0)
2       34       tile generation (tile sequence number bit 1)
2       35       last window of the tile for this lane (origin 12 to 15)
2       39:36    origin
======  =======  ============================================

Other header bits are 0. The tile sequence number counts tiles from reset,
across volumes.

A lane raises ``win_ready`` while it has a free window half and no window is
being written into it. The top starts a window into lane L only while
``win_ready`` of lane L is high, and at least four cycles after its previous
``win_last`` to that lane. The lane then accepts all of the window's beats.

4.3 Lane
--------

A lane holds two windows, one in each half of its bank words. It starts a
written window when the previous window has issued its last voxel and the
accumulation slot of the window's tile parity is free, which the top
signals on ``win_gen``: a window of parity p and generation g may start only
while ``win_gen[p]`` equals g.

The lane issues the 1,024 voxels of a window in 1,024 consecutive cycles,
group by group (v / 8 = 0 to 127). Each cycle it issues a voxel of bank
(c + 2 L + D) mod 8, where c is its phase counter, L its ``lane_id`` and D its
fixed pipeline depth, so that in the cycle in which a contribution is in
the lane's output register its bank is (c + 2 L) mod 8. All phase counters
run on the ungated clock from the same synchronous reset, so four lanes never
present one bank in the same cycle.

The lane pipeline depth D is 38 cycles from the issue register to the output
register, the same for every lane and every voxel. The stages are listed
below.

============  ======  ==============================================================
Unit          Stages  Work
============  ======  ==============================================================
stepper       3       voxel offset within the tile times the frame steps, added to
                      the tile origin that the control folded in from the header
mapper        17      squares, square root and reciprocal at two bits a stage,
                      tangent products on the reciprocal's registered Booth digits,
                      relative indices, hit
banks         3       address register, macro read, half select
interpolator  9       a difference stage and two product stages for each axis
rotator       5       table, complex product, gain product; the phase product runs
                      beside the interpolator's last stages
output        1       lane output register
============  ======  ==============================================================

The output voxel index and the last flag are not carried through the
pipeline. They are rebuilt from a counter of valid voxels at the rotator
output, which is exact because a window issues its 1,024 voxels in
consecutive cycles and the pipeline never stalls.

``win_wait`` is the register ``window_wait``. It is set once the last
contribution of a window has left the gated stages while no next window has
started, and cleared when a window starts issuing.

4.4 Contribution bus
--------------------

Each lane drives ``ctb_valid``, ``ctb_parity``, ``ctb_index`` (v),
``ctb_i`` and ``ctb_q`` (21 bits signed), ``ctb_hit`` and ``ctb_last`` from
its output registers. ``ctb_last`` marks the last contribution issued for a window
whose header has the last-window flag. That is the 1,024th contribution of
the window, which is not voxel 1023 unless the window started at offset 0. The accumulation partition
takes lane L on ``ctbL_*``.

4.5 Accumulation partition
--------------------------

The cycle budget from a lane's output register to the bank write is shown
below. It meets the limit of 7 cycles with 2 spare.

=====  ============================================================
Cycle  Stage
=====  ============================================================
0      lane output register
1      accumulation input register (at the partition pin)
2      crossbar register
3      macro read
4      sum register (drives the macro write; forwarding source)
5      write-back register (holds the word just written; forwarding source)
=====  ============================================================

The crossbar routes each contribution to bank ``ctb_index`` mod 8 without
arbitration. Two valid contributions to one bank in one cycle raise
``ctb_collision``.

Each bank is a pair of 128 x 64 macros, ping for even tiles and pong for odd
tiles. A read returns the old word when the same address is written in the
same cycle, so the adder compares its address and parity with the sum register
and the write-back register and takes the newest match. A repeated voxel at a
distance of 1 or 2 cycles is forwarded, and one at 3 or more reads the
written word from the macro.

A tile of parity p is complete when every lane's contribution with
``ctb_last`` for parity p has been written. The drain then reads the tile's
voxels in index order, writes zero behind each read and sends them on
``vox_*``. A drain issues a read only in a cycle in which its registered
``vox_ready`` is high. The top holds ``vox_ready`` high while its output
buffer has room for at least 8 more beats.

After every release of ``rst_n`` the partition writes zero to every word of
all its macros in 128 cycles and holds ``ctb_ready`` low until then.

4.6 Top
-------

The window fill, the tile sequencer, the parameter table, the APB slave with
its clock-crossing bridge, the core registers and the voxel output are in the
top. The tile sequencer gives slot p (the ping or pong macros) to the next
tile of parity p once the previous tile of that parity has left the voxel
output, by toggling ``win_gen[p]``.

5. Clocks, resets and crossings
===============================

Every functional register has a synchronous reset. ``rst_n`` and ``presetn``
each pass a three-stage reset synchroniser, which ``test_mode`` bypasses.
The synchroniser's output then passes two more flip-flops without
asynchronous reset, and every synchronous reset and gate enable is driven
from the second. An asynchronous assertion cannot reach a register's data
input in the middle of a cycle, because the assertion and the release both
leave a clocked flip-flop on a timed path. The synchronised core reset is
registered again at each partition pin. ``rst_n`` must
be held low for at least 16 ``clk`` cycles, and ``presetn`` for at least 4
``pclk`` cycles.

Each lane has a clock gate near the root of its stepper, mapper,
interpolator and rotator clock, enabled by ``run`` or the partition's reset.
In stepping B that enable also needs ``window_wait`` low or the next half
ready (section 9.1), so the reset alone no longer opens it. The first edge of
a reset can then be blocked in a waiting lane, which is harmless because the
lane's gated valid flags are already 0 and the gate opens on the next edge.
The accumulation partition's gate is enabled by ``run``, its reset or its
clear sweep, and the top's stream gate by ``run``, its reset or a valid beat
at the stream input register. ``run`` is high from the first accepted beat of
a volume until its last voxel has left the voxel output. Window write ports,
phase counters, pin registers and control stay on the ungated clock. Clock
gates take ``scan_en`` on their test enable.

The top's clock tree starts at the ``clk`` pin, beside which the stream gate
stands, so the gated and ungated trees share their root. The partitions'
clock pins are fed from the net one buffer below the pin instead of being
balanced against their views' insertion delay, because that balance spread
the top's few registers over 333 ps. Each partition's own tree then puts its
registers near the top's register latency, and hold repair pads the
boundary paths for the rest.

The crossings are listed below.

=============================  ==========  ============================================
From                           To          Scheme
=============================  ==========  ============================================
rst_n, presetn                 own domain  reset synchroniser
bridge request                 clk         two-flop synchroniser
bridge acknowledge             pclk        two-flop synchroniser
bridge address, data           other       held, qualified by the synchronised handshake
armed, core-in-reset levels    pclk        two-flop synchroniser, reset to blocking value
interrupt level                pclk        two-flop synchroniser
parameter table                clk         written only while disarmed
=============================  ==========  ============================================

6. Test
=======

Each level stitches its own scan chains after placement, one clock domain to
a chain, each chain at most 1,600 flops. The scan ports are declared in the
RTL with outputs tied low.

=========  ======================  =========================
Level      Chains                  Package parameter
=========  ======================  =========================
lane       6 on clk                LANE_CHAINS
accum      4 on clk                ACCUM_CHAINS
pambiche   3 on clk, 1 on pclk     TOP_CHAINS
=========  ======================  =========================

The top's ``scan_in`` and ``scan_out`` carry 32 chains: top 0 to 3, lane L at
4 + 6 L to 9 + 6 L, and the accumulation partition at 28 to 31. The six
flip-flops of the two reset synchronisers have asynchronous set and reset,
which no scan flip-flop of the kit offers, so they are on no chain. Every
other flip-flop is scanned.

The scan shift check (``make LEVEL-scan-shift``) shifts a random pattern
through every chain at once with ``scan_en`` and ``test_mode`` high, at both
reset levels, and compares each chain's delay and polarity with a trace of
the netlist.

7. Floorplan
============

7.1 Partitions
--------------

Each partition's outline follows from its synthesised standard-cell area and
the specification's starting utilization, which is that area over the core
less the macro footprints. The lane starts at 54% on M2 to M5 and the
accumulation partition at 46% on M2 to M6. The register-file macros stand
upright in facing pairs, one of each pair mirrored, because all their pins
lie on the west edge on M4. Each pair's logic channel takes about 420 signal
pins and room for about 50 um2 of hold buffers. Macros stand flush with a
core edge where short rows beside them would lose their taps.

In the lane, the eight window banks form two rows of two facing pairs along
the south and north core edges. The mapper sits west near ``win_*``, the
gather between the pairs, and the rotator east near ``ctb_*``. The banks
block M1 to M4, so each row stands 16 placement rows (4.32 um) inside its
core edge, and nets between the mapper and rotator sides pass through that
corridor. Soft placement blockages keep the global placer out of the
corridors and of the channels between facing banks, which carry the banks'
pin wires. Legalisation may still place repair and hold buffers there.

7.2 Top level
-------------

The die is as tall as two lane rows with three channels, and 1.5 times as
wide. The lanes form a 2 x 2 array with lanes 0 and 1 in the southern row,
because the accumulation partition takes ``ctb0_*`` and ``ctb1_*`` south of
its macros. The accumulation partition stands east of the array, next to the
voxel pins. The west band holds the window fill and sequencer beside the
sample pins, with the APB logic and the parameter table at its north end
under the APB pins. Every channel between partitions is at most 12 um. The
lanes use M2 to M5, so the top routes over them on M6 and M7.

Where the partitions' widths need more than 1.5 times the height of two lane
rows, the die takes their width and the lane rows spread over the extra
height. The following table gives the sizes of the placement recorded in the
Pambiche-SC run table (top placement 4).

===========================  ================  =====================
Figure                       Plan              Placed
===========================  ================  =====================
Die (um)                     270 x 180         412 x 274.7
Lane outline (um)            88 x 81           135.3 x 125.0
Accumulation outline (um)    56 x 168          106.3 x 84.0
West band (um)               14                10.4
Column channels (um)         6                 6.3
Row channels (um)            6                 8.1 to 8.4
===========================  ================  =====================

The lane is larger than planned because its synthesised netlist is 2.5
times the estimate (section 8). The accumulation partition stands in two rows
of eight macros with its crossbar band between them, because four columns of
four overflowed global routing on the vertical layers. The rows stand 3.24 um
east of the west core edge, so that a strip of logic rows runs beside the
contribution pins, which take half the slots of their 24.6 um region. The
bank channels are as wide as fills their rows like the band's, with halos of
0.54 um, and the partition starts at 46.1% in 99.8 x 81.8 um.

7.3 Power
---------

Power enters through bumps on M9, VDD and VSS alternating on a 20 um grid.
M8 and M9 carry power only, with 2 um straps. The static drop limit of 2% per
rail is shared as 1.4% for the top and 0.6% for each partition. Each macro
counts as 2.5 mW. Power and IR runs read a copy of the macro Liberty without
its internal power, because the kit's view charges a placeholder 1.345 pJ on
every clock edge of both ports.

The top's drop analysis takes a hardened partition's supply current at the
centre of each of its supply pin shapes. The partitions' abstracts therefore
give each supply strap as pieces of at most 5 um that overlap by 1 um (the
same metal), so that a partition draws its current along its straps. With
whole straps, each lane's current entered along its middle row: on the top's
route 2 floorplan, an OpenROAD run outside the flow, which drew 138 mA a
lane (more than the 80 mA of the lane's sign-off power, since that run's
partition power still held the register files' internal power), read 3.09%
of drop with whole straps and 0.54% with the pieces. A partition's own drop, from its rails to these pins, is
its own sign-off's (0.6% at most).

8. Size and throughput
======================

8.1 Cell count
--------------

The plan estimated 22,000 cells for a lane, 19,000 for the accumulation
partition and 11,000 for the top, which is 118,000 placed with four lanes.
The first synthesis of the full-size RTL gave the following counts.

=========  ===========  =====================  ==================
Level      Estimate     Synthesised (logic)    Placed
=========  ===========  =====================  ==================
lane       22,000       55,783                 61,483
accum      19,000       10,439                 12,733
pambiche   11,000       10,230                 11,364
=========  ===========  =====================  ==================

The lane count is after one area reduction of the RTL (from 70,020). The
design therefore places about 270,000 cells with four lanes. ``ACCUM_BANKS``
stays at 8. At 4, the accumulation macros and banks halve, which takes
about 2% off the total and would not bring it near the estimate, while the
volume time would rise towards 3.0 M cycles.

8.2 Throughput
--------------

A tile is 4,096 stream beats (16 windows of 256) and 4,096 lane cycles (four
windows of 1,024 voxels in each lane), so the ideal volume of 512 tiles takes
2,097,152 cycles. The three-beat window header, the pipeline fill and the
last tile's drain add about 1%. The workload run measures the steady tile
period as the spacing of ``m_axis_tlast`` and the first tile's latency, and
projects a full volume as the latency plus 511 periods. The README's table
of targets gives the recorded figure against the limit of 2.6 M.

9. Stepping B
=============

Stepping B is a metal-only respin of stepping A with two changes, built from
spare cells on the routed databases of stepping A. Both steppings are
delivered. The RTL of stepping A stays as it is in ``rtl/``, and its changes
are patches in ``eco/`` that ``make stepb-rtl`` applies to a copy in
``build/stepb``, together with the testbench changes. ``design_b.json`` and
``designs/lane_b.json`` read that copy, and ``signoff/pambiche_b.toml`` and
``signoff/lane_b.toml`` sign it off against the same locked limits.

=====  ====================  ==========  ==================================================
Item   Change                Level       Patch
=====  ====================  ==========  ==================================================
1      Lane wait gating      lane        ``eco/lane_wait_gating.patch``
2      Sticky overflow       pambiche    ``eco/sticky_overflow.patch``
=====  ====================  ==========  ==================================================

9.1 Lane wait gating
--------------------

In stepping A the lane's clock gate (section 5) closes only while ``run`` is
low. In stepping B it also closes while the lane waits for its next window.
The enable is::

    gate_enable = (run_pin | ~reset_n) & (~window_wait | ready[next_half])

``run_pin`` and ``reset_n`` are the lane's pin registers, and ``window_wait``,
``ready[1:0]`` and ``next_half`` are registers of the lane control. A half is
ready from the last beat of its window until the window starts, and
``next_half`` points to the half that starts next. The second term is needed
because the stepper loads the new window's steps on the edge on which the
window starts, while ``window_wait`` is still high in the cycle before that
edge. A lane can start only when its next half is ready, so the gate is open
on every start edge.

The gate latches its enable while ``clk`` is low, so the enable of cycle n
passes or blocks the edge that ends cycle n. The table below follows a lane
whose next window arrives after its drain. Cycle d holds the window's last
contribution in the rotator register, and the next window's last beat
reaches the lane's pin register at edge w.

=============  ===============================================================  ===========
Cycle          Event                                                            Enable
=============  ===============================================================  ===========
d              last contribution in the rotator register, no voxel issuing      1
d + 1          ``window_wait`` set, the rotator's valid flag clear              0
d + 2 to w-1   the lane waits, edges d + 2 to w are blocked                     0
w              ``ready[next_half]`` set; the window starts in this cycle when   1
               its tile slot is free
w + 1          first voxel issued, ``window_wait`` clear                        ``run``
=============  ===============================================================  ===========

The last gated edge before the wait is therefore d + 1, and the gate opens
again for the edge that starts the next window. A window that is written by
edge d + 1 starts exactly one cycle after the drain, and the gate then stays
open throughout. A window that is ready while its tile slot is still draining
keeps the gate open until it starts, which costs power but is harmless,
because every valid flag behind the gate is 0 while the lane waits.

In stepping B the reset no longer forces the gate open. When the lane's
``reset_n`` falls while the lane waits and its next half is not ready, the
enable is 0 in the first cycle of the reset, so the first reset edge does not
reach the gated registers. ``window_wait`` is on the ungated clock and clears on that
edge, so the enable is 1 from the second cycle of the reset on. ``rst_n`` is
held for at least 16 ``clk`` cycles (section 5), so every gated register
still takes its reset value on the later edges. The blocked edge loses
nothing, because every valid flag behind the gate is already 0 while the lane
waits. At power-up ``window_wait`` and the ready flags are unknown until the
first reset edge, so the enable may be unknown in that one cycle. The later
edges of the reset pass in either case.

Steady streaming never raises ``window_wait``, because a window round of
4 x 259 stream cycles leaves each lane's next window ready 12 cycles after
its last issue, well before the 37-cycle drain. Gaps in the stream, the
first window of a volume that follows another and windows held behind a
draining tile do raise it. An assertion in the lane checks that the gate is
open on every edge on which a window starts or a voxel moves through the
gated stages.

The power of the change is therefore measured on a throttled stream. Bench
run ``throttled`` plays the workload case with the sample stream held for 256
cycles ahead of every window, so that each lane waits for about half of
every 2,060-cycle round. ``make idle-power-ab`` takes the lanes' power of
both steppings on that run, beside the idle and full-load power of both,
which the change leaves as they are. The figures are in *Idle power of both
steppings, and the lane wait gating throttled*.

9.2 Sticky overflow
-------------------

``STATUS.OVF`` (bit 5) is set by the registered copy of the accumulation
partition's ``ovf`` pulse, the register that also counts ``OVF_COUNT``, and
is cleared by writing one to it. It lives in the core domain beside the
other status flags and is reset by ``rst_n`` alone::

    overflow_flag <= overflow_seen | (overflow_flag & ~(status_write & write_data[5]))

``status_write`` is the registered write strobe of STATUS, and
``write_data`` the bridge's held write data, as for the other W1C bits, so
the change adds no crossing. A set and a clear in the same cycle leave the
flag set.

In stepping A, bit 5 of every register term is constant 0, so synthesis left
the read data register's bit 5 without a STATUS input. Stepping B inserts the
flag ahead of that register: its next value takes ``status_select &
overflow_flag`` in addition to the terms of the other registers, which are 0
whenever ``status_select`` is high. The flag uses a spare scan flip-flop on
the ungated ``clk`` tree beside the core register block, which is already on
a chain.

9.3 Spare-cell logic
--------------------

Each change is built only from the spare kinds INV, NAND2, NOR2, AOI22 and the
scan flip-flop SDFH, whose only output is QN. Every tapped register is an SDFH
of stepping A, so its inverted output is taken where that saves a gate. The
ECO scripts print the count that they build and stop above 30.

The lane wait gating takes five gates, built as planned. The stepping-A
enable net stays in place and feeds gate 4, and the clock gate's enable pin
moves to gate 5.

=====  ======  =============================================================  ==================
Gate   Kind    Inputs                                                         Output
=====  ======  =============================================================  ==================
1      INV     ``next_half`` QN                                               next_half
2      AOI22   ``ready[1]`` QN, next_half, ``ready[0]`` QN, ``next_half`` QN  ready[next_half]
3      NOR2    ``window_wait`` QN, gate 2                                     wait_closed
4      INV     stepping-A ``gate_enable``                                     gate_enable_n
5      NOR2    gate 4, gate 3                                                 gate enable pin
=====  ======  =============================================================  ==================

The sticky overflow takes eleven cells, the flip-flop included. The
flip-flop holds the flag itself, and its QN net, which already feeds the next
scan input of its chain, carries the inverted flag. The reset is the core
reset after the ``test_mode`` bypass of its synchroniser (``core_rst_n``),
taken from the buffered copy that has a load nearest the flag
(``net2912``). Gates 5 and 6 only delay the ``overflow_seen`` input. The
flag's flip-flop can clock well after ``overflow_seen`` at the fast corner,
so the ECO reads the path's hold slack at FF, with the 8 ps uncertainty, in
the database that it is given, and adds spare inverter pairs on that input
until the path passes, within the 30 gates.

The read data register's bit 5 (``u_core_regs.read_data[5]``) stores the
read value itself. Its D net in stepping A (``_02873_``, driven by the AOI21
``_12976_``) carries the OR of the bit-5 terms while a register is selected
and the register's own value otherwise. That net is cut at the register,
and gates 10 and 11 OR ``status_hit`` into it. No other bit-5 term can be 1
while ``status_select`` is high, because the selects are exclusive.

The table below lists the cells as the ECO built them. Each is a spare of
stepping A that keeps its name and place. The clusters ``spare_core_regs_0``
and ``spare_core_regs_1`` stand beside the core register block, and the
others belong to the spare grid.

=====  ==========================  =======  =================================================  ==================
Gate   Spare instance              Cell     Inputs                                             Output
=====  ==========================  =======  =================================================  ==================
1      ``spare_core_regs_1_nor2``  NOR2x1   ``status_write`` QN, ``write_data[5]`` QN          clear
2      ``spare_core_regs_0_nor2``  NOR2x1   flag QN, gate 1                                    keep
3      ``spare_core_regs_0_inv``   INVx1    gate 2                                             keep_n
4      ``spare_2_13_inv``          INVx1    ``core_rst_n`` (``net2912``)                       reset
5      ``spare_3_13_inv``          INVx1    ``overflow_seen`` QN                               overflow
6      ``spare_2_14_inv``          INVx1    gate 5                                             overflow_n
7      ``spare_2_14_aoi22``        AOI22x1  gate 4, gate 4, gate 6, gate 3                     flip-flop D
8      ``spare_core_regs_1_sdfh``  SDFHx1   D from gate 7, clock and scan pins as stitched     flag QN
9      ``spare_0_14_nor2``         NOR2x1   ``status_select`` QN, flag QN                      status_hit
10     ``spare_2_14_nor2``         NOR2x1   ``_02873_``, gate 9                                read_n
11     ``spare_core_regs_1_inv``   INVx1    gate 10                                            read data bit-5 D
=====  ==========================  =======  =================================================  ==================

Both changes are well within the limit of 30 gates each.

10. Power
=========

10.1 Targets
------------

Power is measured as standard-cell power at the typical corner, in the
workload window of the bench's workload run (full load, every lane valid
in every cycle) and in its idle window (armed, no volume in flight), with
the macros excluded (``make idle-power``). Release 1.0 drew 178.355 mW at
full load. Release 1.1 keeps the frozen RTL and release 1.0's outlines and
must meet the following.

==========================  =====================================
Figure                      Limit
==========================  =====================================
Full load                   at most 160.5 mW (10% below 178.355)
Idle                        at most 15% of release 1.1's full load
Every other target          as release 1.0, both steppings
==========================  =====================================

Leakage at SS and 100 C is reported beside the typical figures, since the
portable system's case has no fan.

10.2 Clock trees
----------------

Every lever that acts on gated or datapath power lowers full load and leaves
idle power as it is, so a 10% cut from those alone would put idle at 15.1%
of the new full load. The ungated trees and pin-register clusters therefore
lose power too. The tree builder clusters sinks by a stated size and
diameter, and the buffer sizes are chosen for each level as listed below.

=========  ======================  =========  ============  ==============
Level      Clusters                Leaves     Trunk         Hold margin
=========  ======================  =========  ============  ==============
lane       30 sinks within 30 um   BUFx8      BUFx8         flow default
accum      30 sinks within 30 um   BUFx8      BUFx12        12 ps
pambiche   as release 1.0          BUFx12     BUFx12        as release 1.0
=========  ======================  =========  ============  ==============

The top's clock crosses a 409 um die to the channels' registers, so it keeps
the repeaters and far-sink buffers that its tree builder places. A tree of
BUFx8 leaves at the top saved 0.44 mW but raised the port registers' skew
estimate from 29.6 to 41.0 ps against the 50 ps limit, so the top keeps
release 1.0's tree. The flow's signal repair leaves clock nets to the tree
builder.

The top's boundary paths were closed against the partitions' latencies, so
each partition's new tree must keep the mean latency of its registers at SS
and FF, and the offset of its pin registers from that mean, within a few ps
of release 1.0's. At the clock tree stage the lane's pin registers clock
1.5 ps ahead of release 1.0's at SS and 3.7 ps at FF, and the accumulation
partition's mean moves by 3.5 ps at SS and 0.8 ps at FF. Flat timing of the
whole hierarchy is run on the new partition views.

10.3 Timing repair
------------------

Power recovery on the lane's global route (downsizing and RVT on paths with
slack, under a 10 ps guard at SS) was tried and not taken, because the slew
repair that it made necessary added more area and power than it removed.

The ECO stages on the routed databases find their targets in the database
that they are given, on its extracted parasitics, with the constraints read
again on the final tree as at sign-off. A target is a signal pin within
20 ps of its slew limit at SS or FF, a clock pin over its limit, or an
endpoint under 8 ps of setup at SS. The setup margin covers the 7.4 ps by
which a partition's last ECO route of release 1.0 read worse than its
repair's estimate. A partition's ECO splits the nets of slew targets,
repairs setup and hold and routes the block again along its guides. Its Vt
stage then gives the SLVT flavour to the drivers and path cells of what the
route left within the guards, which needs no new wire. Each stage stops
when a target is left.

# ============================================================================
# pambiche_model.py : bit-exact reference model of Pambiche-SC
# ============================================================================

import math

# ============================================================================
# Sizes
# ============================================================================

ORIGINS      = 16
PARAM_WORDS  = 4
WIN_BEATS    = 256
TILE_VOXELS  = 1024
MAX_TILES    = 512
SUM_MAX      = (1 << 23) - 1
SUM_MIN      = -(1 << 23)
CTB_MAX      = (1 << 20) - 1
CTB_MIN      = -(1 << 20)
VOLUME_START = 1 << 53
RANGE_LIMIT  = 15 * 256
LATERAL_LIMIT = 7 * 256


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


# ============================================================================
# Parameter words
# ============================================================================

class Origin:
    """Fields of one origin's four parameter words, as plain integers."""

    NAMES = ("p0_u", "p0_v", "p0_w", "sx_u", "sx_v", "sx_w", "sy_u", "sy_v",
             "sy_w", "sz_u", "sz_v", "sz_w", "range_start", "gain", "phase_step")

    def __init__(self, **values):
        for name in self.NAMES:
            setattr(self, name, values.get(name, 0))

    @classmethod
    def from_words(cls, words):
        w0, w1, w2, w3 = words
        return cls(
            p0_u=signed(field(w0, 0, 24), 24),
            p0_v=signed(field(w0, 24, 24), 24),
            sz_w=signed(field(w0, 48, 16), 16),
            p0_w=signed(field(w1, 0, 24), 24),
            range_start=field(w1, 24, 12),
            gain=field(w1, 36, 12),
            phase_step=field(w1, 48, 16),
            sx_u=signed(field(w2, 0, 16), 16),
            sx_v=signed(field(w2, 16, 16), 16),
            sx_w=signed(field(w2, 32, 16), 16),
            sy_u=signed(field(w2, 48, 16), 16),
            sy_v=signed(field(w3, 0, 16), 16),
            sy_w=signed(field(w3, 16, 16), 16),
            sz_u=signed(field(w3, 32, 16), 16),
            sz_v=signed(field(w3, 48, 16), 16),
        )

    def words(self):
        def put(value, low, bits):
            if value < -(1 << (bits - 1)) or value >= (1 << bits):
                raise ValueError(f"{value} does not fit {bits} bits")
            return (value & ((1 << bits) - 1)) << low

        for name in ("range_start", "gain", "phase_step"):
            if getattr(self, name) < 0:
                raise ValueError(f"{name} is unsigned")
        for name in ("p0_u", "p0_v", "p0_w"):
            if not -(1 << 23) <= getattr(self, name) < (1 << 23):
                raise ValueError(f"{name} does not fit 24 signed bits")
        for name in self.NAMES[3:12]:
            if not -(1 << 15) <= getattr(self, name) < (1 << 15):
                raise ValueError(f"{name} does not fit 16 signed bits")
        return [
            put(self.p0_u, 0, 24) | put(self.p0_v, 24, 24) | put(self.sz_w, 48, 16),
            put(self.p0_w, 0, 24) | put(self.range_start, 24, 12)
            | put(self.gain, 36, 12) | put(self.phase_step, 48, 16),
            put(self.sx_u, 0, 16) | put(self.sx_v, 16, 16)
            | put(self.sx_w, 32, 16) | put(self.sy_u, 48, 16),
            put(self.sy_v, 0, 16) | put(self.sy_w, 16, 16)
            | put(self.sz_u, 32, 16) | put(self.sz_v, 48, 16),
        ]


def table_origins(table):
    return [Origin.from_words(table[4 * o:4 * o + 4]) for o in range(ORIGINS)]


# ============================================================================
# Tile geometry
# ============================================================================

def tile_position(tile):
    return (tile // 8) % 8, tile // 64, tile % 8


def voxel_position(tile, index):
    tx, ty, tz = tile_position(tile)
    zl = index % 16
    xl = (index // 16) % 8
    yl = index // 128
    return 8 * tx + xl, 8 * ty + yl, 16 * tz + zl


# ============================================================================
# Frame position and inverse mapping
# ============================================================================

def frame_position(origin, x, y, z):
    u = signed(origin.p0_u + x * origin.sx_u + y * origin.sy_u + z * origin.sz_u, 25)
    v = signed(origin.p0_v + x * origin.sx_v + y * origin.sy_v + z * origin.sz_v, 25)
    w = signed(origin.p0_w + x * origin.sx_w + y * origin.sy_w + z * origin.sz_w, 25)
    return u >> 4, v >> 4, w >> 4


def polar_index(origin, uq, vq, wq):
    """Returns (w_ok, r_fx, a_fx, e_fx), indices with 8 fraction bits."""
    r2 = uq * uq + vq * vq + wq * wq
    sample_range = math.isqrt(r2)
    w_ok = wq >= 4096
    recip = (1 << 34) // wq if w_ok else 0
    r_fx = sample_range - origin.range_start * 256
    a_fx = ((uq * recip) >> 20) + 16384
    e_fx = ((vq * recip) >> 20) + 16384
    return w_ok, r_fx, a_fx, e_fx


def window_coordinates(origin, base, x, y, z):
    """Returns (hit, r0, a0, e0, fr, fa, fe) relative to window base (rb, ab, eb)."""
    rb, ab, eb = base
    w_ok, r_fx, a_fx, e_fx = polar_index(origin, *frame_position(origin, x, y, z))
    r_rel = r_fx - rb * 256
    a_rel = a_fx - ab * 256
    e_rel = e_fx - eb * 256
    hit = (w_ok and 0 <= r_rel < RANGE_LIMIT and 0 <= a_rel < LATERAL_LIMIT
           and 0 <= e_rel < LATERAL_LIMIT)
    return (hit, r_rel >> 8, a_rel >> 8, e_rel >> 8,
            r_rel & 255, a_rel & 255, e_rel & 255)


# ============================================================================
# Window banks
# ============================================================================

def bank_of(r, a, e):
    return (e % 2) * 4 + (a % 2) * 2 + (r % 2)


def bank_address(r, a, e):
    return ((e // 2) * 4 + a // 2) * 8 + r // 2


def beat_quad(beat):
    """Window coordinates (r, a, e) of the four samples of sample beat b."""
    r = 2 * (beat % 8)
    a = 2 * ((beat // 8) % 4)
    e = beat // 32
    return [(r, a, e), (r + 1, a, e), (r, a + 1, e), (r + 1, a + 1, e)]


class WindowBanks:
    """Eight 128 x 64 banks of one lane; each word holds one sample of each half."""

    def __init__(self):
        self.words = [[0] * 128 for _ in range(8)]

    def write_beat(self, half, beat, data):
        for slot, (r, a, e) in enumerate(beat_quad(beat)):
            sample = (data >> (32 * slot)) & 0xFFFFFFFF
            bank = bank_of(r, a, e)
            address = bank_address(r, a, e)
            word = self.words[bank][address]
            word &= ~(0xFFFFFFFF << (32 * half))
            self.words[bank][address] = word | (sample << (32 * half))

    def sample(self, half, r, a, e):
        word = self.words[bank_of(r, a, e)][bank_address(r, a, e)]
        sample = (word >> (32 * half)) & 0xFFFFFFFF
        return signed(sample >> 16, 16), signed(sample, 16)


# ============================================================================
# Trilinear interpolation
# ============================================================================

def lerp(s0, s1, fraction):
    return s0 + (((s1 - s0) * fraction + 128) >> 8)


def interpolate(banks, half, r0, a0, e0, fr, fa, fe):
    result = []
    for part in (0, 1):
        def s(dr, da, de):
            return banks.sample(half, r0 + dr, a0 + da, e0 + de)[part]

        lr = {(da, de): lerp(s(0, da, de), s(1, da, de), fr)
              for da in (0, 1) for de in (0, 1)}
        la = [lerp(lr[(0, de)], lr[(1, de)], fa) for de in (0, 1)]
        result.append(lerp(la[0], la[1], fe))
    return result


# ============================================================================
# Rotation and gain
# ============================================================================

def _quarter_wave():
    table = []
    for k in range(257):
        exact = 32767 * math.sin(math.pi * k / 512)
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise ArithmeticError(f"quarter-wave entry {k} is too close to a tie")
        table.append(math.floor(exact + 0.5))
    return table


QUARTER_WAVE = _quarter_wave()


def cos_sin(phase):
    quadrant = (phase >> 14) & 3
    k = (phase >> 6) & 255
    near = QUARTER_WAVE[k]
    far = QUARTER_WAVE[256 - k]
    return [(far, near), (-near, far), (-far, -near), (near, -far)][quadrant]


def rotate(xi, xq, fr, phase_step):
    cos, sin = cos_sin((fr * phase_step) >> 8)
    ir = (xi * cos - xq * sin + 16384) >> 15
    qr = (xi * sin + xq * cos + 16384) >> 15
    return ir, qr


def apply_gain(value, gain):
    return (value * gain + 128) >> 8


def contribution(origin, base, banks, half, x, y, z):
    """One lane result (hit, ci, cq) for a voxel and the window in bank half."""
    hit, r0, a0, e0, fr, fa, fe = window_coordinates(origin, base, x, y, z)
    if not hit:
        return False, 0, 0
    xi, xq = interpolate(banks, half, r0, a0, e0, fr, fa, fe)
    ir, qr = rotate(xi, xq, fr, origin.phase_step)
    return True, apply_gain(ir, origin.gain), apply_gain(qr, origin.gain)


# ============================================================================
# Accumulation
# ============================================================================

def limit(total):
    return min(max(total, SUM_MIN), SUM_MAX)


class TileSums:
    """Exact I and Q sums and 5-bit counts of one tile, limited to 24 bits on output."""

    def __init__(self):
        self.sum_i = [0] * TILE_VOXELS
        self.sum_q = [0] * TILE_VOXELS
        self.count = [0] * TILE_VOXELS

    def add(self, index, hit, ci, cq):
        # The contribution bus is 21 bits wide, and sixteen such values keep
        # the exact sum within the banks' 25 bits.
        if not (CTB_MIN <= ci <= CTB_MAX and CTB_MIN <= cq <= CTB_MAX):
            raise ArithmeticError(f"contribution {ci} {cq} does not fit 21 bits")
        self.sum_i[index] += ci
        self.sum_q[index] += cq
        if hit:
            self.count[index] = (self.count[index] + 1) & 31

    def limited(self, index):
        return any(not SUM_MIN <= total <= SUM_MAX
                   for total in (self.sum_i[index], self.sum_q[index]))

    def limited_voxels(self):
        return sum(self.limited(index) for index in range(TILE_VOXELS))

    def beats(self, volume_start):
        out = []
        for index in range(TILE_VOXELS):
            data = ((limit(self.sum_i[index]) & 0xFFFFFF)
                    | (limit(self.sum_q[index]) & 0xFFFFFF) << 24
                    | self.count[index] << 48)
            if volume_start and index == 0:
                data |= VOLUME_START
            out.append((data, index == TILE_VOXELS - 1))
        return out


# ============================================================================
# Sample stream
# ============================================================================

def tuser_pack(rb, ab, eb, origin, volume_start):
    return rb | ab << 10 | eb << 17 | origin << 24 | int(volume_start) << 28


def tuser_unpack(tuser):
    return {
        "base": (field(tuser, 0, 10), field(tuser, 10, 7), field(tuser, 17, 7)),
        "origin": field(tuser, 24, 4),
        "volume_start": bool(field(tuser, 28, 1)),
    }


def window_beats(samples):
    """128-bit sample beats of a window given samples[(r, a, e)] = (i, q)."""
    beats = []
    for beat in range(WIN_BEATS):
        data = 0
        for slot, key in enumerate(beat_quad(beat)):
            i, q = samples[key]
            data |= ((i & 0xFFFF) << 16 | (q & 0xFFFF)) << (32 * slot)
        beats.append(data)
    return beats


# ============================================================================
# Lanes and tile computation
# ============================================================================

class Window:
    def __init__(self, origin_number, base, beats):
        self.origin_number = origin_number
        self.base = base
        self.beats = beats


class Lane:
    def __init__(self):
        self.banks = WindowBanks()
        self.half = 1

    def load(self, window):
        self.half ^= 1
        for beat, data in enumerate(window.beats):
            self.banks.write_beat(self.half, beat, data)


def tile_contributions(origins, tile, windows, lanes):
    """Per window, its origin number and the results (hit, ci, cq) of voxels 0 to 1023."""
    results = []
    for window in windows:
        lane = lanes[window.origin_number % 4]
        lane.load(window)
        origin = origins[window.origin_number]
        voxels = []
        for index in range(TILE_VOXELS):
            x, y, z = voxel_position(tile, index)
            voxels.append(contribution(origin, window.base, lane.banks, lane.half, x, y, z))
        results.append((window.origin_number, voxels))
    return results


def compute_tile(results):
    sums = TileSums()
    for _, voxels in results:
        for index, (hit, ci, cq) in enumerate(voxels):
            sums.add(index, hit, ci, cq)
    return sums


# ============================================================================
# Window fill and volumes
# ============================================================================

class Converter:
    """System model from the sample stream to the voxel stream while armed."""

    EXPECT_START = "expect_start"
    SEEK = "seek"
    RUN = "run"

    def __init__(self, table, tiles):
        if not 1 <= tiles <= MAX_TILES:
            raise ValueError("TILES must be 1 to 512")
        self.origins = table_origins(table)
        self.tiles_register = tiles
        self.lanes = [Lane() for _ in range(4)]
        self.state = self.EXPECT_START
        self.win_err = False
        self.limited = 0
        self.output = []
        self.contributions = []
        self.volumes = []
        self.volume_tiles = 0
        self.tile = 0
        self.expected = 0
        self.windows = []
        self.collect = None
        self.drop_to_tlast = False
        self.at_window_start = True

    # stream input
    def run(self, stream):
        for tdata, tuser, tlast in stream:
            self.beat(tdata, tuser, tlast)
        return self

    def beat(self, tdata, tuser, tlast):
        if self.drop_to_tlast:
            if tlast:
                self.drop_to_tlast = False
                self.at_window_start = True
            return

        if self.at_window_start:
            self.at_window_start = False
            if not self.window_start(tuser_unpack(tuser)):
                self.drop_to_tlast = not tlast
                self.at_window_start = tlast
                return

        self.collect.beats.append(tdata)
        filled = len(self.collect.beats)
        if tlast and filled < WIN_BEATS:
            self.win_err = True
            self.collect.beats.extend([0] * (WIN_BEATS - filled))
        elif filled == WIN_BEATS and not tlast:
            self.win_err = True
            self.drop_to_tlast = True
        if len(self.collect.beats) == WIN_BEATS:
            self.window_done()
            self.at_window_start = not self.drop_to_tlast

    # window checks
    def window_start(self, user):
        """Checks a window's first beat; returns False when the window is dropped."""
        if self.state == self.SEEK:
            if not user["volume_start"]:
                return False
        if self.state in (self.SEEK, self.EXPECT_START):
            if not user["volume_start"] or user["origin"] != 0:
                self.win_err = True
                self.state = self.SEEK
                return False
            self.state = self.RUN
            self.volume_tiles = self.tiles_register
            self.tile = 0
            self.expected = 0
            self.volumes.append({"first_output": len(self.output), "tiles": 0, "limited": 0})
        else:
            first = self.tile == 0 and self.expected == 0
            if user["origin"] != self.expected or user["volume_start"] != first:
                self.win_err = True
                self.abandon()
                return False
        self.collect = Window(user["origin"], user["base"], [])
        return True

    def abandon(self):
        if self.expected > 0:
            for origin_number in range(self.expected, ORIGINS):
                self.windows.append(Window(origin_number, (0, 0, 0), [0] * WIN_BEATS))
            self.tile_done()
        self.state = self.SEEK

    # tiles and volumes
    def window_done(self):
        self.windows.append(self.collect)
        self.collect = None
        self.expected += 1
        if self.expected == ORIGINS:
            self.tile_done()
            if self.tile == self.volume_tiles:
                self.state = self.EXPECT_START

    def tile_done(self):
        results = tile_contributions(self.origins, self.tile, self.windows, self.lanes)
        sums = compute_tile(results)
        limited = sums.limited_voxels()
        self.contributions.append(results)
        self.limited += limited
        self.output.extend(sums.beats(volume_start=self.tile == 0))
        self.volumes[-1]["tiles"] += 1
        self.volumes[-1]["limited"] += limited
        self.windows = []
        self.tile += 1
        self.expected = 0

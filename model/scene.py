# ============================================================================
# scene.py : diverging-wave geometry and synthetic echo fields
# ============================================================================

import math

import numpy as np

from pambiche_model import ORIGINS, Origin, beat_quad, WIN_BEATS

# ============================================================================
# Nominal geometry
# ============================================================================

# Lengths are in range samples. Voxel pitch 0.75 keeps the range span of a
# tile below 14 samples for every orientation (see coverage.py).
VOXEL_PITCH    = 0.75
APEX_DISTANCE  = 120.0
TILTS_DEGREES  = (-15.0, -5.0, 5.0, 15.0)
PHASE_TURNS    = 0.18
FIELD_SCALE    = 1 << 12


class Geometry:
    def __init__(self, voxel_pitch=VOXEL_PITCH, apex_distance=APEX_DISTANCE,
                 tilts=TILTS_DEGREES):
        self.voxel_pitch = voxel_pitch
        self.apex_distance = apex_distance
        self.tilts = tilts
        self.frames = [self._frame(o) for o in range(ORIGINS)]

    # origin frames
    def _frame(self, number):
        tilt_x = math.radians(self.tilts[number % 4])
        tilt_y = math.radians(self.tilts[number // 4])
        about_y = np.array([[math.cos(tilt_x), 0.0, math.sin(tilt_x)],
                            [0.0, 1.0, 0.0],
                            [-math.sin(tilt_x), 0.0, math.cos(tilt_x)]])
        about_x = np.array([[1.0, 0.0, 0.0],
                            [0.0, math.cos(tilt_y), math.sin(tilt_y)],
                            [0.0, -math.sin(tilt_y), math.cos(tilt_y)]])
        rotation = about_y @ about_x
        axis = rotation[:, 2]
        return {"rotation": rotation,
                "apex": -self.apex_distance * axis,
                "tilt": (self.tilts[number % 4], self.tilts[number // 4])}

    def world(self, x, y, z):
        """Array-centred position of voxel (x, y, z); the array lies at depth 0."""
        pitch = self.voxel_pitch
        return np.array([pitch * (x - 31.5), pitch * (y - 31.5), pitch * (z + 0.5)])

    def nearest_range(self, number):
        apex = self.frames[number]["apex"]
        low = self.world(0, 0, 0)
        high = self.world(63, 63, 127)
        nearest = np.clip(apex, low, high)
        return float(np.linalg.norm(nearest - apex))

    # parameter words
    def origin(self, number, gain=256, phase_step=None, offset=(0, 0, 0)):
        frame = self.frames[number]
        to_frame = frame["rotation"].T
        steps = [to_frame @ (self.voxel_pitch * axis) for axis in np.eye(3)]
        start = to_frame @ (self.world(*offset) - frame["apex"])

        def fixed(value):
            return int(round(value * FIELD_SCALE))

        if phase_step is None:
            phase_step = round(65536 * (PHASE_TURNS + 0.004 * number))
        return Origin(
            p0_u=fixed(start[0]), p0_v=fixed(start[1]), p0_w=fixed(start[2]),
            sx_u=fixed(steps[0][0]), sx_v=fixed(steps[0][1]), sx_w=fixed(steps[0][2]),
            sy_u=fixed(steps[1][0]), sy_v=fixed(steps[1][1]), sy_w=fixed(steps[1][2]),
            sz_u=fixed(steps[2][0]), sz_v=fixed(steps[2][1]), sz_w=fixed(steps[2][2]),
            range_start=max(0, int(math.floor(self.nearest_range(number))) - 4),
            gain=gain, phase_step=phase_step)

    def apodization(self, number):
        tilt_x, tilt_y = self.frames[number]["tilt"]
        weight = 1.0 - 0.25 * (abs(tilt_x) + abs(tilt_y)) / 30.0
        return int(round(256 * weight))

    def table(self):
        words = []
        for number in range(ORIGINS):
            words += self.origin(number, gain=self.apodization(number)).words()
        return words


# ============================================================================
# Echo field
# ============================================================================

class EchoField:
    """Point scatterers with Gaussian envelopes and a range-dependent carrier."""

    def __init__(self, geometry, seed, scatterers=12, width=3.0, peak=12000.0,
                 noise=48, region=((-2, 10), (-2, 10), (0, 104))):
        generator = np.random.default_rng(seed)
        low = np.array([geometry.world(region[0][0], region[1][0], region[2][0])])
        high = np.array([geometry.world(region[0][1], region[1][1], region[2][1])])
        self.geometry = geometry
        self.positions = low + generator.random((scatterers, 3)) * (high - low)
        self.amplitudes = peak * (0.4 + 0.6 * generator.random(scatterers))
        self.phases = generator.random(scatterers)
        self.width = width
        self.noise = noise
        self.generator = generator

    def _points(self, number, origin, base):
        coordinates = [beat_quad(beat)[slot] for beat in range(WIN_BEATS) for slot in range(4)]
        r, a, e = (np.array(column, dtype=float) for column in zip(*coordinates))
        sample_range = origin.range_start + base[0] + r
        tangent_u = (base[1] + a - 64) / 64
        tangent_v = (base[2] + e - 64) / 64
        norm = np.sqrt(1 + tangent_u ** 2 + tangent_v ** 2)
        direction = np.stack([tangent_u, tangent_v, np.ones_like(r)]) / norm
        frame = self.geometry.frames[number]
        world = frame["apex"][:, None] + frame["rotation"] @ (sample_range * direction)
        return coordinates, sample_range, world.T

    def window(self, number, origin, base):
        """Window samples {(r, a, e): (i, q)} of one origin at base (rb, ab, eb)."""
        coordinates, sample_range, world = self._points(number, origin, base)
        apex = self.geometry.frames[number]["apex"]
        turns = origin.phase_step / 65536
        echo = np.zeros(len(coordinates), dtype=complex)
        for position, amplitude, phase in zip(self.positions, self.amplitudes, self.phases):
            distance2 = np.sum((world - position) ** 2, axis=1)
            delay = sample_range - np.linalg.norm(position - apex)
            carrier = np.exp(-2j * math.pi * (turns * delay + phase))
            echo += amplitude * np.exp(-distance2 / (2 * self.width ** 2)) * carrier
        noise = self.generator.integers(-self.noise, self.noise + 1, (2, len(coordinates)))
        i = np.clip(np.round(echo.real) + noise[0], -32768, 32767).astype(int)
        q = np.clip(np.round(echo.imag) + noise[1], -32768, 32767).astype(int)
        return {key: (int(i[n]), int(q[n])) for n, key in enumerate(coordinates)}


class FullScaleField:
    """Near full-scale samples of one sign pattern for each tile, to saturate sums."""

    def __init__(self, seed, spread=1024):
        self.generator = np.random.default_rng(seed)
        self.spread = spread

    def window(self, negative):
        size = WIN_BEATS * 4
        backoff = self.generator.integers(0, self.spread, (2, size))
        i = 32767 - backoff[0]
        q = -32768 + backoff[1]
        if negative:
            i, q = -1 - i, -1 - q
        coordinates = [beat_quad(beat)[slot] for beat in range(WIN_BEATS) for slot in range(4)]
        return {key: (int(i[n]), int(q[n])) for n, key in enumerate(coordinates)}


# ============================================================================
# Second scene
# ============================================================================

# A nearer apex and uneven tilts give origins unlike the reference scene's,
# and still pass the coverage check over the first nine tiles.
SECOND_PITCH   = 0.72
SECOND_APEX    = 100.0
SECOND_TILTS   = (-13.0, -2.0, 7.0, 16.0)
SPECKLE_SIGMA  = 8000.0


def _mix(key):
    """Splitmix64 finaliser on an array of uint64 keys."""
    key = key ^ (key >> np.uint64(30))
    key = key * np.uint64(0xBF58476D1CE4E5B9)
    key = key ^ (key >> np.uint64(27))
    key = key * np.uint64(0x94D049BB133111EB)
    return key ^ (key >> np.uint64(31))


class SpeckleField:
    """Fully developed speckle, a complex Gaussian sample at every polar index."""

    def __init__(self, seed, sigma=SPECKLE_SIGMA):
        self.seed = seed
        self.sigma = sigma

    def window(self, number, base):
        """Window samples {(r, a, e): (i, q)} of one origin at base (rb, ab, eb)."""
        coordinates = [beat_quad(beat)[slot] for beat in range(WIN_BEATS) for slot in range(4)]
        r, a, e = (np.array(column, dtype=np.uint64) for column in zip(*coordinates))
        rb, ab, eb = (np.uint64(value) for value in base)

        # a polar sample keeps its value in every window that holds it
        index = ((np.uint64(self.seed) << np.uint64(30) | np.uint64(number) << np.uint64(26))
                 | (rb + r) << np.uint64(14) | (ab + a) << np.uint64(7) | (eb + e))
        first = _mix(index << np.uint64(1))
        second = _mix(index << np.uint64(1) | np.uint64(1))
        uniform = ((first >> np.uint64(11)).astype(float) + 1.0) / float(1 << 53)
        angle = 2 * math.pi * (second >> np.uint64(11)).astype(float) / float(1 << 53)
        radius = self.sigma * np.sqrt(-2.0 * np.log(uniform))
        i = np.clip(np.round(radius * np.cos(angle)), -32768, 32767).astype(int)
        q = np.clip(np.round(radius * np.sin(angle)), -32768, 32767).astype(int)
        return {key: (int(i[n]), int(q[n])) for n, key in enumerate(coordinates)}

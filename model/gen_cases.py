#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench cases from the reference model
# ============================================================================

import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pambiche_model as model
import coverage
from scene import (Geometry, EchoField, FullScaleField, SpeckleField, SECOND_PITCH,
                   SECOND_APEX, SECOND_TILTS)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

# ============================================================================
# Stream building
# ============================================================================


def volume_stream(table, tiles, window_source, defect=None, seed=0, bases=None):
    """Beats (tdata, tuser, tlast) of one volume; defect is (kind, tile, origin)."""
    origins = model.table_origins(table)
    if bases is None:
        bases = coverage.window_bases(table, tiles)
    generator = np.random.default_rng(seed)
    stream = []
    for tile in range(tiles):
        for number in range(model.ORIGINS):
            base = bases[number][tile]
            samples = window_source(number, origins[number], base, tile)
            beats = model.window_beats(samples)
            tuser = model.tuser_pack(*base, number, tile == 0 and number == 0)
            last = [False] * (model.WIN_BEATS - 1) + [True]

            kind = defect[0] if defect and defect[1:] == (tile, number) else None
            if kind == "notlast":
                last[-1] = False
            elif kind == "long":
                last[-1] = False
                beats.append(int(generator.integers(0, 1 << 63)) << 64
                             | int(generator.integers(0, 1 << 63)))
                last.append(True)
            elif kind == "short":
                beats = beats[:100]
                last = [False] * 99 + [True]
            elif kind == "split":
                last[99] = True

            stream += [(data, tuser, flag) for data, flag in zip(beats, last)]
    return stream


def echo_source(geometry, seed, frame=None, **options):
    field = EchoField(geometry, seed, **options)

    def source(number, origin, base, tile):
        return field.window(number if frame is None else frame, origin, base)
    return source


# ============================================================================
# Case definitions
# ============================================================================

def nominal_case(tiles, seed):
    geometry = Geometry()
    table = geometry.table()
    return table, tiles, [volume_stream(table, tiles, echo_source(geometry, seed))]


def error_case(defect, seed, tiles=2):
    geometry = Geometry()
    table = geometry.table()
    first = volume_stream(table, tiles, echo_source(geometry, seed), defect, seed)
    second = volume_stream(table, tiles, echo_source(geometry, seed + 1))
    return table, tiles, [first, second]


def saturate_case(seed):
    # Samples near -45 degrees turned by less than a quarter turn keep every
    # I contribution of a tile one sign, so every I sum is limited.
    geometry = Geometry()
    words = []
    for number in range(model.ORIGINS):
        words += geometry.origin(number, gain=4095 - 5 * number, phase_step=15900).words()
    field = FullScaleField(seed)

    def source(number, origin, base, tile):
        return field.window(negative=tile % 2 == 1)
    return words, 2, [volume_stream(words, 2, source)]


# Origins 0 to 12 add close to full scale, origin 13 takes about as much
# away and origins 14 and 15 add little. A contribution reaches 0.71 * 2**20
# only at a rotation of 45 degrees, so twelve pass 2**23 at best, and
# thirteen are used because the rotation differs from voxel to voxel.
ORDER_RISING         = range(0, 13)
ORDER_FALLING        = 13
ORDER_PHASE          = 12000
ORDER_DEPENDENT_MIN  = 1024


def saturate_order_case(seed):
    geometry = Geometry()
    words = []
    for number in range(model.ORIGINS):
        words += geometry.origin(number, gain=4095 - 3 * number,
                                 phase_step=ORDER_PHASE + 40 * number).words()
    generator = np.random.default_rng(seed)
    constants = {}
    for tile in range(2):
        for number in range(model.ORIGINS):
            backoff = int(generator.integers(0, 256))
            if number in ORDER_RISING:
                constants[tile, number] = (32767 - backoff, -32768 + backoff)
            elif number == ORDER_FALLING:
                constants[tile, number] = (-32768 + backoff, 32767 - backoff)
            else:
                constants[tile, number] = tuple(int(value) for value in
                                                generator.integers(-256, 257, 2))

    def source(number, origin, base, tile):
        sample = constants[tile, number]
        return {key: sample for beat in range(model.WIN_BEATS) for key in model.beat_quad(beat)}
    return words, 2, [volume_stream(words, 2, source)]


def saturating_sum(values):
    """Sum with 24-bit saturation on every add, whose result depends on the order."""
    total = 0
    for value in values:
        total = model.limit(total + value)
    return total


def order_dependence(converter):
    """Voxels whose per-add saturating I or Q sum changes when the falling
    origin comes ahead of the last rising one."""
    swapped = list(range(model.ORIGINS))
    swapped[ORDER_FALLING - 1], swapped[ORDER_FALLING] = ORDER_FALLING, ORDER_FALLING - 1
    dependent = 0
    for results in converter.contributions:
        by_origin = dict(results)
        for index in range(model.TILE_VOXELS):
            for part in (1, 2):
                values = [by_origin[number][index][part] for number in range(model.ORIGINS)]
                if saturating_sum(values) != saturating_sum(values[k] for k in swapped):
                    dependent += 1
                    break
    return dependent


def worstcase_case(seed):
    # Every table entry is the worst-case origin, moved so that tile 0 is its
    # tightest tile; apodization and carrier still differ between entries.
    geometry = Geometry()
    passed, worst, _ = coverage.check(geometry.table(), quiet=True)
    if not passed:
        raise SystemExit("nominal geometry fails the coverage check")
    tx, ty, tz = model.tile_position(worst["tile"])
    offset = (8 * tx, 8 * ty, 16 * min(tz, 6))
    frame = worst["origin"]
    words = []
    for number in range(model.ORIGINS):
        words += geometry.origin(frame, gain=geometry.apodization(number), offset=offset,
                                 phase_step=round(65536 * (0.18 + 0.004 * number))).words()
    if not coverage.check(words, tiles=2, quiet=True)[0]:
        raise SystemExit("worst-case tiles fail the coverage check")
    region = ((offset[0] - 2, offset[0] + 10), (offset[1] - 2, offset[1] + 10),
              (offset[2], offset[2] + 32))
    source = echo_source(geometry, seed, frame=frame, region=region)
    return words, 2, [volume_stream(words, 2, source)], frame, offset


# ============================================================================
# Second scene
# ============================================================================

# Nine tiles, so that tile 8 is the first away from x = 0
SECOND_TILES  = 9
GAIN_DIGITS   = range(1, 6)


def booth_digit(value, position):
    """Radix-4 Booth digit of an unsigned value at a digit position."""
    extended = value << 1
    bits = [(extended >> (2 * position + k)) & 1 for k in range(3)]
    return bits[0] + bits[1] - 2 * bits[2]


def second_gain(number):
    # Gain 0x666 has Booth digit +2 at positions 1, 3 and 5, and 0x198 at 2
    # and 4. Each lane gets both, with a few free bits set by origin.
    low = number % 4
    if (number // 4) % 2 == 0:
        return 0x666 | (low & 1) | (low >> 1) << 4 | (number // 8) << 8
    return 0x198 | (low & 1) | (low >> 1) << 1 | (number // 8) << 6


def second_scene_case(seed):
    # Phase steps of 0.03 to 0.93 turns per range sample take the rotation
    # through all four quadrants.
    geometry = Geometry(voxel_pitch=SECOND_PITCH, apex_distance=SECOND_APEX, tilts=SECOND_TILTS)
    tiles = SECOND_TILES
    words = []
    for number in range(model.ORIGINS):
        words += geometry.origin(number, gain=second_gain(number),
                                 phase_step=round(65536 * (0.03 + 0.06 * number))).words()

    for lane in range(4):
        gains = [second_gain(number) for number in range(lane, model.ORIGINS, 4)]
        if not all(any(booth_digit(gain, position) == 2 for gain in gains)
                   for position in GAIN_DIGITS):
            raise SystemExit(f"second scene: lane {lane} gains miss a Booth digit of +2")

    if not coverage.check(words, tiles=tiles, quiet=True)[0]:
        raise SystemExit("second scene fails the coverage check")

    # In odd tiles every window is raised in range until the far end of its
    # footprint lies up to one sample past the last range index, so that the
    # outlying voxels miss.
    bases = coverage.window_bases(words, tiles)
    for number, footprint in enumerate(coverage.tile_footprints(words, tiles)):
        for tile in range(1, tiles, 2):
            raised = (int(footprint["high"][tile][0]) - model.RANGE_LIMIT) >> 8
            bases[number][tile] = (min(max(raised, 0), 1008),) + bases[number][tile][1:]

    field = SpeckleField(seed)

    def source(number, origin, base, tile):
        return field.window(number, base)
    return words, tiles, [volume_stream(words, tiles, source, bases=bases)]


# ============================================================================
# Output
# ============================================================================

def write_case(name, table, tiles, volumes, expect_win_err, expect_limited, counts=None,
               check=None):
    stream = [beat for volume in volumes for beat in volume]
    converter = model.Converter(table, tiles).run(stream)
    output = converter.output

    limited = converter.limited > 0
    if converter.win_err != expect_win_err or limited != expect_limited:
        raise SystemExit(f"{name}: win_err {converter.win_err} limited voxels {converter.limited}")
    if len(converter.volumes) != len(volumes):
        raise SystemExit(f"{name}: {len(converter.volumes)} volumes out of {len(volumes)}")
    if counts is not None:
        seen = sorted({(data >> 48) & 31 for data, _ in output})
        if seen != counts:
            raise SystemExit(f"{name}: voxel counts {seen}, expected {counts}")
    starts = [index for index, (data, _) in enumerate(output) if data & model.VOLUME_START]
    if starts != [volume["first_output"] for volume in converter.volumes]:
        raise SystemExit(f"{name}: volume-start flags at voxels {starts}")
    if check is not None:
        check(name, converter)

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "table.hex"), "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in table)
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        handle.writelines(f"{int(tlast) << 159 | tuser << 128 | tdata:040x}\n"
                          for tdata, tuser, tlast in stream)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.writelines(f"{int(tlast) << 64 | data:017x}\n" for data, tlast in output)
    config = [len(stream), len(output), tiles, len(volumes), int(converter.win_err),
              int(limited), len(stream) - len(volumes[-1]), 0]
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in config)

    tiles_out = [volume["tiles"] for volume in converter.volumes]
    limited_out = [volume["limited"] for volume in converter.volumes]
    print(f"{name:14s} {len(stream):6d} stream beats {len(output):5d} voxel beats "
          f"tiles {tiles_out} win_err {int(converter.win_err)} limited {limited_out}")


def check_order_dependence(name, converter):
    dependent = order_dependence(converter)
    print(f"{name:14s} {dependent} voxels change under per-add saturation with origin "
          f"{ORDER_FALLING} ahead of origin {ORDER_FALLING - 1}")
    if dependent < ORDER_DEPENDENT_MIN:
        raise SystemExit(f"{name}: only {dependent} voxels depend on the arrival order")


def main():
    write_case("workload", *nominal_case(6, seed=11), False, False, counts=[16])
    write_case("basic", *nominal_case(2, seed=12), False, False, counts=[16])
    write_case("err_notlast", *error_case(("notlast", 0, 5), seed=13), True, False,
               counts=[6, 16])
    write_case("err_long", *error_case(("long", 1, 3), seed=15), True, False, counts=[16])
    write_case("err_short", *error_case(("short", 0, 9), seed=17), True, False, counts=[16])
    write_case("err_split", *error_case(("split", 2, 5), seed=25, tiles=4), True, False,
               counts=[6, 16])
    write_case("saturate", *saturate_case(seed=19), False, True, counts=[16])
    write_case("saturate_order", *saturate_order_case(seed=27), False, True, counts=[16],
               check=check_order_dependence)
    table, tiles, volumes, frame, offset = worstcase_case(seed=21)
    print(f"{'worstcase':14s} origin {frame} moved to voxel {offset}")
    write_case("worstcase", table, tiles, volumes, False, False, counts=[16])
    write_case("second_scene", *second_scene_case(seed=23), False, False)
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ===========================================================================
# test_eis_model.py : checks of the Islander-EIS reference model
# ===========================================================================

import math
import random

import pytest

from eis_model import (
    ATAN, TURN, ONE, RollEstimator, Registers, clamp, cordic_rotate, cordic_vector,
    exposure_time, group_tiles, imu_beat, needed_tiles, output_bursts, output_sample, output_writes,
    pack_samples, read_beats, render_plane, row_steps, row_table, source_position, tile_fetches,
    unpack_beat,
)

# Arctangent table as printed in the specification, typed in by hand
TEXT_ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
             652, 326, 163, 81, 41, 20, 10, 5]

# Largest rotation error over all 2^20 angles is 4.2 LSB of Q.16
ROTATE_TOLERANCE = 5

# Vectoring error in units of 2^-20 turn, by least vector magnitude
VECTOR_TOLERANCE = {1 << 16: 16, 1 << 20: 10}

QUARTER = TURN // 4
FULL = 0xFFFF


def wrap_angle(delta):
    return (delta + TURN // 2) % TURN - TURN // 2


# ===========================================================================
# Checkers
# ===========================================================================

def check_atan(table):
    assert len(table) == 16
    for i, value in enumerate(table):
        exact = math.atan(2.0 ** -i) * TURN / (2 * math.pi)
        assert abs(value - exact) <= 0.5, f"ATAN[{i}] = {value}, formula gives {exact:.3f}"
        assert value == TEXT_ATAN[i], f"ATAN[{i}] = {value}, text gives {TEXT_ATAN[i]}"


def check_rotation(theta, result):
    angle = 2 * math.pi * (theta % TURN) / TURN
    cos_q, sin_q = result
    assert abs(cos_q - ONE * math.cos(angle)) <= ROTATE_TOLERANCE, (theta, result)
    assert abs(sin_q - ONE * math.sin(angle)) <= ROTATE_TOLERANCE, (theta, result)


def check_vector(x, y, angle, tolerance):
    exact = math.atan2(y, x) * TURN / (2 * math.pi)
    assert 0 <= angle < TURN
    assert abs(wrap_angle(angle - exact)) <= tolerance, (x, y, angle, exact)


def check_saturated_steps(theta, step_x, step_y):
    assert abs(step_x) <= ONE and abs(step_y) <= ONE, (theta, step_x, step_y)
    major = step_x if (theta + TURN // 8) % (TURN // 2) < QUARTER else step_y
    assert abs(major) == ONE, (theta, step_x, step_y)


def check_strobes(bursts, expected):
    assert [(address, beats, strobes) for address, beats, strobes in bursts] == expected


def check_writes_hold_plane(regs, plane, writes):
    # Rebuild every sample from the written bytes and account for every byte.
    claimed = set()
    for oy in range(regs.dst_height):
        row_base = regs.dst_base + oy * regs.dst_pitch
        for ox in range(regs.dst_width):
            beat_base = row_base + 16 * (ox // 12)
            first_bit = 10 * (ox % 12)
            value = 0
            for bit in range(10):
                address = beat_base + (first_bit + bit) // 8
                assert address in writes, f"sample ({ox}, {oy}) bit {bit} not written"
                value |= ((writes[address] >> ((first_bit + bit) % 8)) & 1) << bit
                claimed.add(address)
            if ox % 12 == 11:
                claimed.add(beat_base + 15)
            assert value == plane[oy][ox], (ox, oy, value, plane[oy][ox])
    assert set(writes) == claimed, sorted(set(writes) - claimed)[:8]


def shutter_residual(regs, estimator, table):
    # Largest gap between a row's roll and the roll at the exposure of the source
    # row that its own centre lands on.
    worst = 0
    for entry in table:
        centre_y = entry.row_y + ((regs.dst_width * entry.step_y) >> 1)
        srow = clamp(centre_y >> 16, 0, regs.src_height - 1)
        truth = (estimator.roll_at(exposure_time(regs, srow)) + regs.roll_offset) % TURN
        worst = max(worst, abs(wrap_angle(entry.theta - truth)))
    return worst


# ===========================================================================
# CORDIC
# ===========================================================================

def test_atan_table_matches_formula_and_text():
    check_atan(ATAN)


def test_rotation_over_full_turn():
    for theta in range(0, TURN, 61):
        check_rotation(theta, cordic_rotate(theta))
    for quadrant in range(4):
        for delta in range(-40, 41):
            theta = (quadrant * QUARTER + delta) % TURN
            check_rotation(theta, cordic_rotate(theta))


def test_rotation_wraps_through_full_turn():
    for theta in range(TURN - 3000, TURN + 3000, 7):
        assert cordic_rotate(theta) == cordic_rotate(theta % TURN)
        check_rotation(theta, cordic_rotate(theta))
    assert cordic_rotate(-5) == cordic_rotate(TURN - 5)


def test_vectoring_all_quadrants():
    generator = random.Random(7)
    for least, tolerance in VECTOR_TOLERANCE.items():
        for _ in range(4000):
            angle = generator.uniform(-math.pi, math.pi)
            magnitude = generator.uniform(least, (1 << 23) - 1)
            x = round(magnitude * math.cos(angle))
            y = round(magnitude * math.sin(angle))
            check_vector(x, y, cordic_vector(x, y), tolerance)
    for x, y in ((1 << 22, 0), (0, 1 << 22), (-(1 << 22), 0), (0, -(1 << 22)),
                 (-(1 << 22), 1), (-(1 << 22), -1)):
        check_vector(x, y, cordic_vector(x, y), VECTOR_TOLERANCE[1 << 20])


# ===========================================================================
# Steps and row table
# ===========================================================================

def test_steps_saturate_at_cardinal_angles():
    regs = Registers(scale=ONE)
    overshoots = 0
    for quadrant in range(4):
        for delta in range(-24, 25):
            theta = (quadrant * QUARTER + delta) % TURN
            cos_q, sin_q, step_x, step_y = row_steps(regs, theta)
            check_saturated_steps(theta, step_x, step_y)
            overshoots += max(abs(cos_q), abs(sin_q)) > ONE
    assert overshoots > 0


def test_steps_never_exceed_one_sample():
    regs = Registers(scale=(1 << 17) - 1)
    for theta in range(0, TURN, 997):
        _, _, step_x, step_y = row_steps(regs, theta)
        assert abs(step_x) <= ONE and abs(step_y) <= ONE


def test_manual_roll_wraps_past_full_turn():
    regs = Registers(src_width=64, src_height=64, dst_width=32, dst_height=40,
                     center_x=32 << 16, center_y=32 << 16, roll_manual_en=1,
                     roll_manual=TURN - 100, roll_offset=QUARTER + 300)
    table = row_table(regs)
    assert len(table) == 40 and len(table.strip_rows) == 64
    assert {entry.theta for entry in table.strip_rows} == {QUARTER + 200}
    assert table[0][1:3] == cordic_rotate(QUARTER + 200)


def test_row_start_maps_centre():
    regs = Registers(src_width=200, src_height=200, dst_width=64, dst_height=64,
                     center_x=100 << 16, center_y=90 << 16, roll_manual_en=1, roll_manual=0)
    table = row_table(regs)
    entry = table[32]

    # the CORDIC sine at zero is -1 LSB, so the step is not exactly level
    assert (entry.step_x, entry.step_y) == (ONE, -1)
    assert entry.row_x + 32 * entry.step_x == regs.center_x
    assert entry.row_y + 32 * entry.step_y == regs.center_y


def test_first_row_uses_centre_row_step():
    # Roll 60 degrees at the centre row plus a 30 degree offset. Row 0 then looks
    # up source row 32, where a level step would give 16 and a step without the
    # offset 24, and the roll moves by 4,000 units a source row.
    regs = Registers(src_width=64, src_height=64, dst_width=32, dst_height=32,
                     center_x=32 << 16, center_y=32 << 16, alpha=FULL, rate_k=FULL,
                     roll_offset=TURN // 12, frame_t0=0, row_time=16384 << 8)
    estimator = RollEstimator(regs)
    estimator.beat(imu_beat(14189, 8192, 0, 0, 0, 1000, 32 * 16384))
    check_vector(8192, 14189, estimator.roll, VECTOR_TOLERANCE[1 << 16])
    table = row_table(regs, estimator)

    centre_theta = (estimator.roll_at(exposure_time(regs, 32)) + regs.roll_offset) % TURN
    step_centre = row_steps(regs, centre_theta)[2]
    srow = clamp((regs.center_y + ((-32 * step_centre) >> 1)) >> 16, 0, 63)
    assert srow in (31, 32)
    assert table[0].theta == (estimator.roll_at(exposure_time(regs, srow)) + regs.roll_offset) % TURN

    for other in (16, 24):
        other_theta = (estimator.roll_at(exposure_time(regs, other)) + regs.roll_offset) % TURN
        assert abs(wrap_angle(table[0].theta - other_theta)) > 20000


# ===========================================================================
# Output samples
# ===========================================================================

def test_outside_source_gives_zero():
    width, height = 24, 16
    src = [[1023] * width for _ in range(height)]
    outside = [(-1, 0), (width << 16, 0), (0, -1), (0, height << 16),
               (-(1 << 31), -(1 << 31)), ((width << 16) + 5, (height - 1) << 16)]
    for sx, sy in outside:
        assert output_sample(src, width, height, sx, sy) == 0
    assert output_sample(src, width, height, 0, 0) == 1023

    # half-sample offset, so the last column blends with a zero neighbour
    regs = Registers(src_width=width, src_height=height, dst_width=48, dst_height=8,
                     center_x=0x8000, center_y=8 << 16, roll_manual_en=1)
    table = row_table(regs)
    plane = render_plane(src, regs, table=table)
    assert all(value == 0 for row in plane for value in row[:24])
    assert all(value == 1023 for row in plane for value in row[24:47])
    for oy, row in enumerate(plane):
        fx = (source_position(table, 47, oy)[0] >> 8) % 256
        assert 120 <= fx <= 136
        assert row[47] == (1023 * (256 - fx) * 256 + 32768) >> 16


def test_bilinear_weights_at_zero_and_255():
    src = [[100, 900, 0], [300, 1023, 0], [0, 0, 0]]

    # zero fractions take p00 alone
    assert output_sample(src, 3, 3, 0, 0) == 100
    assert output_sample(src, 3, 3, (1 << 16) | 0xFF, (1 << 16) | 0xFF) == 1023

    # fx 255, fy 0: (100*1 + 900*255) * 256 + 32768 >> 16
    assert output_sample(src, 3, 3, 0xFF00, 0) == (229600 * 256 + 32768) >> 16 == 897

    # fx 0, fy 255: (100*1 + 300*255) * 256 + 32768 >> 16
    assert output_sample(src, 3, 3, 0, 0xFF00) == 299

    # fx 255, fy 255: 100*1 + 900*255 + 300*255 + 1023*65025 over 65536
    total = 100 + 900 * 255 + 300 * 255 + 1023 * 65025
    assert output_sample(src, 3, 3, 0xFF00, 0xFF00) == (total + 32768) >> 16 == 1020

    # neighbours beyond the plane read as zero
    assert output_sample(src, 2, 2, (1 << 16) | 0xFF00, 0) == 4
    assert output_sample(src, 2, 2, 1 << 16, (1 << 16) | 0xFF00) == 4


# ===========================================================================
# Packing and output writes
# ===========================================================================

def test_pack_unpack_round_trip():
    generator = random.Random(3)
    for _ in range(200):
        samples = [generator.randrange(1024) for _ in range(12)]
        beat = pack_samples(samples)
        assert len(beat) == 16 and beat[15] == 0
        assert unpack_beat(beat) == samples

    beat = pack_samples([0] * 11 + [1023])
    assert beat[13:16] == bytes([0xC0, 0xFF, 0x00])
    assert pack_samples([1023]) == bytes([0xFF, 0x03]) + bytes(14)
    assert len(pack_samples(range(13))) == 32
    with pytest.raises(ValueError):
        pack_samples([1024])


def test_strobes_at_tile_offsets_0_4_8():
    regs = Registers(dst_base=0x1000, dst_pitch=0x200, dst_width=96, dst_height=1)
    check_strobes(output_bursts(regs), [
        (0x1000, 3, [FULL, FULL, 0x03FF]),
        (0x1020, 4, [0xFC00, FULL, FULL, 0x001F]),
        (0x1050, 3, [0xFFE0, FULL, FULL]),
    ])


def test_strobes_at_plane_width_not_multiple_of_12():
    regs = Registers(dst_base=0x40, dst_pitch=0x30, dst_width=35, dst_height=2)
    check_strobes(output_bursts(regs), [
        (0x40, 3, [FULL, FULL, 0x03FF]),
        (0x70, 3, [FULL, FULL, 0x03FF]),
        (0x60, 1, [0x3C00]),
        (0x90, 1, [0x3C00]),
    ])
    plane = [[1023] * 35 for _ in range(2)]
    writes = output_writes(regs, plane)
    assert writes[0x60 + 13] == 0x3F
    assert 0x60 + 14 not in writes and 0x60 + 15 not in writes
    check_writes_hold_plane(regs, plane, writes)

    # sample 5 ends inside byte 7, whose upper half belongs to no written sample
    regs = Registers(dst_base=0x100, dst_pitch=0x30, dst_width=30, dst_height=1)
    check_strobes(output_bursts(regs), [(0x100, 3, [FULL, FULL, 0x00FF])])
    plane = [[1023] * 30]
    writes = output_writes(regs, plane)
    assert writes[0x100 + 32 + 7] == 0x0F
    check_writes_hold_plane(regs, plane, writes)


def test_output_writes_of_a_rendered_pass():
    generator = random.Random(11)
    src = [[generator.randrange(1024) for _ in range(50)] for _ in range(41)]
    regs = Registers(src_width=50, src_height=41, dst_base=0x8000, dst_pitch=0x60,
                     dst_width=70, dst_height=37, scale=0xB000,
                     center_x=25 << 16, center_y=20 << 16, roll_manual_en=1, roll_manual=70000)
    plane = render_plane(src, regs)
    writes = output_writes(regs, plane)
    check_writes_hold_plane(regs, plane, writes)

    bursts = output_bursts(regs)
    assert len(bursts) == 3 * 37
    assert all(1 <= beats <= 4 and len(strobes) == beats for _, beats, strobes in bursts)
    assert [address for address, _, _ in bursts[:3]] == [0x8000, 0x8060, 0x80C0]


# ===========================================================================
# Roll estimator
# ===========================================================================

def test_filter_starts_from_accelerometer():
    regs = Registers()
    estimator = RollEstimator(regs)
    assert estimator.roll == 0 and estimator.roll_at(1234) == 0
    estimator.beat(imu_beat(-300, 4000, 700, 5, 6, 7, 99))
    assert estimator.gravity == (-300 << 8, 4000 << 8, 700 << 8)
    check_vector(4000, -300, estimator.roll, VECTOR_TOLERANCE[1 << 16])


def test_filter_beat_by_hand():
    # Second beat 100,000 ticks after the first, so dt is capped at 65535
    regs = Registers(alpha=0x1000, gyro_k=3000)
    estimator = RollEstimator(regs)
    estimator.beat(imu_beat(1000, 2000, -3000, 0, 0, 0, 10))
    estimator.beat(imu_beat(1100, 1900, -2900, 1200, -700, 300, 100010))

    gx, gy, gz = 256000, 512000, -768000
    dx = 1200 * 65535 * 3000 // 2 ** 24
    dy = -700 * 65535 * 3000 // 2 ** 24
    dz = 300 * 65535 * 3000 // 2 ** 24
    px = gx + (gy * dz - gz * dy) // 2 ** 20
    py = gy + (gz * dx - gx * dz) // 2 ** 20
    pz = gz + (gx * dy - gy * dx) // 2 ** 20
    blended = tuple(p + (a * 256 - p) * 0x1000 // 2 ** 16
                    for p, a in ((px, 1100), (py, 1900), (pz, -2900)))
    assert estimator.gravity == blended
    assert estimator.roll == cordic_vector(blended[1], blended[0])
    assert estimator.history[-1].rate == 0


def test_gravity_saturates_at_24_bits():
    regs = Registers(alpha=0, gyro_k=FULL)
    estimator = RollEstimator(regs)
    estimator.beat(imu_beat(32767, 32767, 32767, 0, 0, 0, 0))
    estimator.beat(imu_beat(0, 0, 0, 32767, -32768, 32767, 65535))
    assert max(estimator.gravity) == (1 << 23) - 1
    assert min(estimator.gravity) == -(1 << 23)


def test_filter_follows_gyro_rotation():
    # With no accelerometer weight the gravity vector turns with the gyro alone,
    # by 59 * 2^-20 radian a beat for gz 1000 over 1000 ticks at GYRO_K 1000.
    regs = Registers(alpha=0, gyro_k=1000)
    estimator = RollEstimator(regs)
    estimator.beat(imu_beat(0, 16384, 0, 0, 0, 1000, 0))
    for step in range(1, 201):
        estimator.beat(imu_beat(0, 0, 0, 0, 0, 1000, 1000 * step))
    turned = 200 * (1000 * 1000 * 1000 >> 24) / (1 << 20)
    expected = turned * TURN / (2 * math.pi)
    assert abs(wrap_angle(estimator.roll - round(expected))) <= 16


def test_history_decimation_and_query():
    regs = Registers(hist_decimation=2, rate_k=1 << 10, alpha=FULL)
    estimator = RollEstimator(regs)
    for beat in range(60):
        estimator.beat(imu_beat(0, 16384, 0, 0, 0, 1 << 8, 100 * beat))
    history = estimator.history
    assert len(history) == 16
    assert [entry.ts for entry in history] == [100 * beat for beat in range(12, 60, 3)]
    assert all(entry.rate == 1 << 18 for entry in history)

    newest = history[-1]
    assert estimator.roll_at(newest.ts + 4096) == (newest.roll + 4) % TURN
    assert estimator.roll_at(history[3].ts + 50) == history[3].roll
    oldest = history[0]
    assert estimator.roll_at(oldest.ts - 4096) == (oldest.roll - 4) % TURN
    far = ((1 << 18) * ((1 << 20) - 1)) >> 28
    assert estimator.roll_at(newest.ts + (1 << 24)) == (newest.roll + far) % TURN

    estimator.restart()
    assert estimator.history == [] and estimator.roll_at(0) == 0
    estimator.beat(imu_beat(16384, 0, 0, 0, 0, 0, 7))
    assert len(estimator.history) == 1


def test_query_wraps_with_timestamps():
    regs = Registers(rate_k=1 << 12, alpha=FULL)
    estimator = RollEstimator(regs)
    estimator.beat(imu_beat(0, 16384, 0, 0, 0, 1 << 8, (1 << 32) - 500))
    estimator.beat(imu_beat(0, 16384, 0, 0, 0, 1 << 8, 500))
    older, newer = estimator.history
    assert estimator.roll_at(100) == (older.roll + ((older.rate * 600) >> 28)) % TURN
    assert estimator.roll_at(700) == (newer.roll + ((newer.rate * 200) >> 28)) % TURN


# ===========================================================================
# Rolling shutter
# ===========================================================================

SHUTTER_ROLLS = {0: (0, 16384, 0), 90: (16384, 0, 0), 180: (0, -16384, 0), 270: (-16384, 0, 0)}


def shutter_pass(degrees, plane=0):
    # One history entry mid-frame and a roll rate of about one degree over the
    # 64 output rows, so the roll moves by 46 units a source row.
    regs = Registers(src_width=128, src_height=128, dst_width=64, dst_height=64,
                     center_x=64 << 16, center_y=64 << 16, alpha=FULL, rate_k=61000,
                     frame_t0=100000, row_time=100 << 8, plane=plane)
    estimator = RollEstimator(regs)
    estimator.beat(imu_beat(*SHUTTER_ROLLS[degrees], 0, 0, 2000, 106400))
    return regs, estimator, row_table(regs, estimator)


def test_rolling_shutter_follows_source_row():
    row_change = -(-(2000 * 61000 * 100) >> 28)
    residual = {}
    for degrees in SHUTTER_ROLLS:
        regs, estimator, table = shutter_pass(degrees)
        residual[degrees] = shutter_residual(regs, estimator, table)
        assert residual[degrees] <= row_change + 1, (degrees, residual[degrees])
    assert residual[180] <= residual[0]

    # at 180 degrees the roll falls down the output as the source row rises
    _, _, table = shutter_pass(180)
    assert wrap_angle(table[0].theta - table[-1].theta) > 60 * row_change
    _, _, table = shutter_pass(0)
    assert wrap_angle(table[-1].theta - table[0].theta) > 60 * row_change


def test_chroma_rows_count_double():
    for plane, factor in ((0, 1), (1, 2), (2, 2)):
        regs = Registers(plane=plane, frame_t0=(1 << 32) - 10, row_time=0x123456)
        assert exposure_time(regs, 77) == ((1 << 32) - 10 + ((0x123456 * 77 * factor) >> 8)) % (1 << 32)

    luma = shutter_pass(180)[2]
    chroma = shutter_pass(180, plane=1)[2]
    luma_swing = wrap_angle(luma[0].theta - luma[-1].theta)
    chroma_swing = wrap_angle(chroma[0].theta - chroma[-1].theta)
    assert abs(chroma_swing - 2 * luma_swing) <= 2 * 46


# ===========================================================================
# Needed tiles and reads
# ===========================================================================

def workload_registers():
    return Registers(src_width=480, src_height=480, src_pitch=640, dst_width=512, dst_height=32,
                     dst_pitch=1024, center_x=240 << 16, center_y=240 << 16,
                     roll_manual_en=1, roll_manual=TURN // 8)


def test_workload_fetches_each_tile_once():
    regs = workload_registers()
    table = row_table(regs)
    tiles = needed_tiles(regs, table)
    fetches = tile_fetches(regs, table)
    assert sorted(fetches) == sorted(tiles)
    assert read_beats(regs, tiles) == 8 * len(tiles)


def test_group_bounding_box():
    # Tile (0, 1) lies in the group's box but under no lane's own neighbours.
    regs = Registers(src_width=48, src_height=32)
    positions = [(int(x * ONE), int(y * ONE)) for x, y in
                 ((11.5, 6.5), (12.2, 7.2), (12.9, 7.9), (13.6, 8.6))]
    assert sorted(group_tiles(regs, positions)) == [(0, 0), (0, 1), (1, 0), (1, 1)]

    # the column beyond the last one never pulls in the next tile
    regs = Registers(src_width=24, src_height=20)
    positions = [((23 << 16) + 0x8000, 3 << 16), (-(1 << 31), -(1 << 31))]
    assert group_tiles(regs, positions) == [(1, 0)]
    assert group_tiles(regs, [(-(1 << 31), -(1 << 31))] * 4) == []
    assert read_beats(regs, {(1, 2)}) == 4


def test_rows_below_plane_still_fetch():
    # One output row, but the tile's other 31 rows are computed and need source
    # rows 8 to 19 as well.
    regs = Registers(src_width=30, src_height=20, dst_width=4, dst_height=1,
                     center_x=(23 << 16) + 0x8000, center_y=(7 << 16) + 0x8000,
                     roll_manual_en=1, roll_manual=0)
    table = row_table(regs)
    assert len(table) == 1 and len(table.strip_rows) == 32
    expected = {(tx, ty) for tx in (1, 2) for ty in (0, 1, 2)}
    assert needed_tiles(regs, table, lanes=4) == expected
    assert needed_tiles(regs, table, lanes=3) == expected
    assert read_beats(regs, expected) == 2 * (8 + 8 + 4)
    with pytest.raises(ValueError):
        needed_tiles(regs, list(table))


def test_later_strip_refetches_evicted_tiles():
    regs = Registers(src_width=1200, src_height=100, dst_width=1000, dst_height=64,
                     center_x=600 << 16, center_y=50 << 16, roll_manual_en=1)
    table = row_table(regs)
    tiles = needed_tiles(regs, table)
    fetches = tile_fetches(regs, table)
    assert set(fetches) == tiles and len(fetches) > len(tiles)


# ===========================================================================
# Registers
# ===========================================================================

def test_register_words():
    assert Registers().words()[10] == 0x10000 and Registers().words()[16] == 0x400
    words = Registers(src_width=640, src_height=480, dst_width=320, dst_height=240,
                      roll_manual_en=1, row_time=0xABCDEF).words()
    assert words[5] == (480 << 16) | 640 and words[8] == (240 << 16) | 320
    assert words[13] == 1 and words[21] == 0xABCDEF
    assert sorted(words) == list(range(3, 22))
    for bad in (Registers(src_base=8), Registers(scale=1 << 17), Registers(src_width=6145),
                Registers(center_x=1 << 29), Registers(roll_offset=-1)):
        with pytest.raises(ValueError):
            bad.words()


# ===========================================================================
# Checkers catch corrupted values
# ===========================================================================

def corrupt_atan():
    table = list(ATAN)
    table[9] += 1
    return table


def shutter_output_row_keyed():
    # Exposure keyed by the output row index, as before DR-7
    regs, estimator, table = shutter_pass(180)
    keyed = []
    for oy, entry in enumerate(table):
        srow = clamp((regs.center_y >> 16) + oy - regs.dst_height // 2, 0, regs.src_height - 1)
        keyed.append(entry._replace(theta=estimator.roll_at(exposure_time(regs, srow))))
    residual = shutter_residual(regs, estimator, keyed)
    assert residual <= 47, residual


CORRUPTED = {
    "atan": lambda: check_atan(corrupt_atan()),
    "rotation": lambda: check_rotation(QUARTER // 3, (cordic_rotate(QUARTER // 3)[0] + 6,
                                                      cordic_rotate(QUARTER // 3)[1])),
    "vector": lambda: check_vector(1 << 20, 1 << 20, TURN // 8 + 11, 10),
    "saturation": lambda: check_saturated_steps(0, ONE + 1, 0),
    "unsaturated": lambda: check_saturated_steps(QUARTER, 0, ONE - 1),
    "strobes": lambda: check_strobes(
        output_bursts(Registers(dst_width=96, dst_height=1)),
        [(0, 3, [FULL, FULL, 0x03FF]), (32, 4, [0xFC00, FULL, FULL, 0x003F]),
         (80, 3, [0xFFE0, FULL, FULL])]),
    "writes": lambda: check_writes_hold_plane(
        Registers(dst_width=13, dst_height=1), [[5] * 13],
        {**output_writes(Registers(dst_width=13, dst_height=1), [[5] * 13]), 16: 0x04}),
    "shutter": shutter_output_row_keyed,
}


@pytest.mark.parametrize("name", sorted(CORRUPTED))
def test_checker_rejects_corrupted_value(name):
    with pytest.raises(AssertionError):
        CORRUPTED[name]()


def test_checkers_accept_true_values():
    check_atan(ATAN)
    check_rotation(QUARTER // 3, cordic_rotate(QUARTER // 3))
    check_vector(1 << 20, 1 << 20, cordic_vector(1 << 20, 1 << 20), 10)
    check_saturated_steps(0, ONE, 0)
    check_saturated_steps(QUARTER, 0, ONE)
    plane = [[5] * 13]
    regs = Registers(dst_width=13, dst_height=1)
    check_writes_hold_plane(regs, plane, output_writes(regs, plane))

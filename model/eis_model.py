# ===========================================================================
# eis_model.py : bit-exact reference model of Islander-EIS
# ===========================================================================

import math
from collections import deque
from dataclasses import dataclass, fields
from typing import NamedTuple

TURN = 1 << 20
ONE = 1 << 16
WORD = 1 << 32

SOURCE_TILE_WIDTH = 12
SOURCE_TILE_HEIGHT = 8
OUTPUT_TILE = 32
BEAT_SAMPLES = 12
BEAT_BYTES = 16
SAMPLE_MASK = (1 << 10) - 1
HISTORY_DEPTH = 16
MAX_SOURCE_WIDTH = 6144
MAX_SOURCE_HEIGHT = 4096
UNUSED_LANE = -(1 << 31)


def clamp(value, low, high):
    return max(low, min(high, value))


def sat24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ===========================================================================
# CORDIC
# ===========================================================================

ATAN = [math.floor(math.atan(2.0 ** -i) * TURN / (2 * math.pi) + 0.5) for i in range(16)]
CORDIC_X0 = math.floor((1 << 18) * 0.60725293510314 + 0.5)


def cordic_rotate(theta):
    angle = (theta + (1 << 17)) % TURN
    quadrant = angle >> 18
    z = (angle % (1 << 18)) - (1 << 17)
    x = CORDIC_X0
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]

    c = x >> 2
    s = y >> 2
    return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]


def cordic_vector(x, y):
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return z % TURN


# ===========================================================================
# Programming registers
# ===========================================================================

# name: (index, low bit, width)
REGISTER_FIELDS = {
    "src_base":        (3,  0,  32),
    "src_pitch":       (4,  0,  32),
    "src_width":       (5,  0,  13),
    "src_height":      (5,  16, 13),
    "dst_base":        (6,  0,  32),
    "dst_pitch":       (7,  0,  32),
    "dst_width":       (8,  0,  13),
    "dst_height":      (8,  16, 13),
    "plane":           (9,  0,  2),
    "scale":           (10, 0,  17),
    "center_x":        (11, 0,  29),
    "center_y":        (12, 0,  29),
    "roll_manual_en":  (13, 0,  1),
    "roll_manual":     (14, 0,  20),
    "roll_offset":     (15, 0,  20),
    "alpha":           (16, 0,  16),
    "gyro_k":          (17, 0,  16),
    "rate_k":          (18, 0,  16),
    "hist_decimation": (19, 0,  4),
    "frame_t0":        (20, 0,  32),
    "row_time":        (21, 0,  24),
}

ALIGNED_FIELDS = ("src_base", "src_pitch", "dst_base", "dst_pitch")


@dataclass
class Registers:
    src_base: int = 0
    src_pitch: int = 0
    src_width: int = 0
    src_height: int = 0
    dst_base: int = 0
    dst_pitch: int = 0
    dst_width: int = 0
    dst_height: int = 0
    plane: int = 0
    scale: int = 0x10000
    center_x: int = 0
    center_y: int = 0
    roll_manual_en: int = 0
    roll_manual: int = 0
    roll_offset: int = 0
    alpha: int = 0x0400
    gyro_k: int = 0
    rate_k: int = 0
    hist_decimation: int = 0
    frame_t0: int = 0
    row_time: int = 0

    def check(self):
        # Refuse a value that does not fit its field, because the block would take
        # it truncated and the model would no longer match.
        for item in fields(self):
            value = getattr(self, item.name)
            width = REGISTER_FIELDS[item.name][2]
            if not isinstance(value, int) or not 0 <= value < (1 << width):
                raise ValueError(f"{item.name} = {value!r} does not fit its field")
        for name in ALIGNED_FIELDS:
            if getattr(self, name) % BEAT_BYTES:
                raise ValueError(f"{name} must be a multiple of 16")
        if self.src_width > MAX_SOURCE_WIDTH or self.src_height > MAX_SOURCE_HEIGHT:
            raise ValueError("source plane exceeds 6144 x 4096 samples")

    def words(self):
        self.check()
        words = {}
        for item in fields(self):
            index, low, _ = REGISTER_FIELDS[item.name]
            words[index] = words.get(index, 0) | (getattr(self, item.name) << low)
        return words


# ===========================================================================
# Roll estimator
# ===========================================================================

def imu_beat(ax, ay, az, gx, gy, gz, ts):
    beat = ts % WORD
    for axis in (gz, gy, gx, az, ay, ax):
        if not -(1 << 15) <= axis < (1 << 15):
            raise ValueError(f"IMU axis {axis} is not a signed 16-bit value")
        beat = (beat << 16) | (axis & 0xFFFF)
    return beat


def split_imu_beat(data):
    if isinstance(data, (bytes, bytearray)):
        data = int.from_bytes(data, "little")
    axes = [signed(data >> (16 * j), 16) for j in range(6)]
    return axes[0:3], axes[3:6], (data >> 96) % WORD


class HistoryEntry(NamedTuple):
    ts: int
    roll: int
    rate: int


class RollEstimator:
    # ALPHA, GYRO_K, RATE_K and HIST_DECIMATION are read from regs at every beat,
    # because the filter runs between passes and does not use the pass shadow copy.
    def __init__(self, regs):
        self.regs = regs
        self.reset()

    def reset(self):
        self._roll = 0
        self.restart()

    def restart(self):
        self._started = False
        self._entries = deque(maxlen=HISTORY_DEPTH)
        self._skipped = 0
        self.gravity = (0, 0, 0)
        self._ts_prev = 0

    def beat(self, data):
        accel, gyro, ts = split_imu_beat(data)
        regs = self.regs
        regs.check()

        # start from the accelerometer
        if not self._started:
            gravity = [axis << 8 for axis in accel]
            store = True
            self._started = True

        # propagate with the gyro, then blend
        else:
            dt = min((ts - self._ts_prev) % WORD, 65535)
            dx, dy, dz = [(w * dt * regs.gyro_k) >> 24 for w in gyro]
            gx, gy, gz = self.gravity
            propagated = [
                sat24(gx + ((gy * dz - gz * dy) >> 20)),
                sat24(gy + ((gz * dx - gx * dz) >> 20)),
                sat24(gz + ((gx * dy - gy * dx) >> 20)),
            ]
            gravity = [sat24(p + ((((a << 8) - p) * regs.alpha) >> 16))
                       for p, a in zip(propagated, accel)]
            store = self._skipped >= regs.hist_decimation

        self.gravity = tuple(gravity)
        self._ts_prev = ts
        self._roll = cordic_vector(gravity[1], gravity[0])
        rate = gyro[2] * regs.rate_k

        # decimated history
        if store:
            self._entries.append(HistoryEntry(ts, self._roll, rate))
            self._skipped = 0
        else:
            self._skipped += 1
        return self._roll

    @property
    def roll(self):
        return self._roll

    @property
    def history(self):
        return list(self._entries)

    def roll_at(self, t):
        if not self._entries:
            return 0
        t %= WORD
        chosen = self._entries[0]
        for entry in reversed(self._entries):
            if (t - entry.ts) % WORD < (1 << 31):
                chosen = entry
                break
        dt = clamp(signed(t - chosen.ts, 32), -(1 << 20), (1 << 20) - 1)
        return (chosen.roll + ((chosen.rate * dt) >> 28)) % TURN


# ===========================================================================
# Per-row roll, start and step
# ===========================================================================

class RowEntry(NamedTuple):
    theta: int
    cos_q: int
    sin_q: int
    step_x: int
    step_y: int
    row_x: int
    row_y: int


class RowTable(list):
    # The list holds the OH output rows. strip_rows also holds the rows of the last
    # strip below OH, which the block computes in full and fetches tiles for.
    def __init__(self, output_rows, strip_rows):
        super().__init__(output_rows)
        self.strip_rows = strip_rows


def chroma_factor(regs):
    return 1 if regs.plane == 0 else 2


def strip_count(regs):
    return -(-regs.dst_height // OUTPUT_TILE)


def tiles_per_strip(regs):
    return -(-regs.dst_width // OUTPUT_TILE)


def exposure_row(regs, step_x_prev, oy):
    offset = ((2 * oy - regs.dst_height) * step_x_prev) >> 1
    return clamp((regs.center_y + offset) >> 16, 0, regs.src_height - 1)


def exposure_time(regs, srow):
    return (regs.frame_t0 + ((regs.row_time * srow * chroma_factor(regs)) >> 8)) % WORD


def estimated_theta(regs, estimator, srow):
    return (estimator.roll_at(exposure_time(regs, srow)) + regs.roll_offset) % TURN


def row_steps(regs, theta):
    cos_q, sin_q = cordic_rotate(theta)
    step_x = clamp((regs.scale * cos_q) >> 16, -ONE, ONE)
    step_y = clamp((regs.scale * sin_q) >> 16, -ONE, ONE)
    return cos_q, sin_q, step_x, step_y


def row_table(regs, estimator=None):
    regs.check()
    rows = strip_count(regs) * OUTPUT_TILE
    manual = regs.roll_manual_en == 1
    if not manual and estimator is None:
        raise ValueError("estimated roll needs an estimator")

    # first row uses the step of the centre row
    if manual:
        fixed_theta = (regs.roll_manual + regs.roll_offset) % TURN
    else:
        srow = clamp(regs.center_y >> 16, 0, regs.src_height - 1)
        step_x_prev = row_steps(regs, estimated_theta(regs, estimator, srow))[2]

    entries = []
    for oy in range(rows):
        if manual:
            theta = fixed_theta
        else:
            theta = estimated_theta(regs, estimator, exposure_row(regs, step_x_prev, oy))
        cos_q, sin_q, step_x, step_y = row_steps(regs, theta)

        # row start from the centre
        span = 2 * oy - regs.dst_height
        row_x = regs.center_x - ((regs.dst_width * step_x) >> 1) - ((span * step_y) >> 1)
        row_y = regs.center_y - ((regs.dst_width * step_y) >> 1) + ((span * step_x) >> 1)

        entries.append(RowEntry(theta, cos_q, sin_q, step_x, step_y, row_x, row_y))
        step_x_prev = step_x

    return RowTable(entries[:regs.dst_height], entries)


# ===========================================================================
# Output samples
# ===========================================================================

def source_position(table, ox, oy):
    entry = getattr(table, "strip_rows", table)[oy]
    return entry.row_x + ox * entry.step_x, entry.row_y + ox * entry.step_y


def output_sample(src, width, height, sx, sy):
    ix = sx >> 16
    iy = sy >> 16
    if ix < 0 or ix >= width or iy < 0 or iy >= height:
        return 0
    fx = (sx >> 8) % 256
    fy = (sy >> 8) % 256

    def sample(x, y):
        return src[y][x] if x < width and y < height else 0

    top = sample(ix, iy) * (256 - fx) + sample(ix + 1, iy) * fx
    bottom = sample(ix, iy + 1) * (256 - fx) + sample(ix + 1, iy + 1) * fx
    return (top * (256 - fy) + bottom * fy + 32768) >> 16


def check_plane(plane, width, height, what):
    if len(plane) != height or any(len(row) != width for row in plane):
        raise ValueError(f"{what} plane is not {height} rows of {width} samples")
    if any(not 0 <= value <= SAMPLE_MASK for row in plane for value in row):
        raise ValueError(f"{what} plane holds a value outside 10 bits")


def render_plane(src, regs, estimator=None, table=None):
    regs.check()
    width, height = regs.src_width, regs.src_height
    check_plane(src, width, height, "source")
    if table is None:
        table = row_table(regs, estimator)

    plane = []
    for oy in range(regs.dst_height):
        entry = table[oy]
        plane.append([output_sample(src, width, height,
                                    entry.row_x + ox * entry.step_x,
                                    entry.row_y + ox * entry.step_y)
                      for ox in range(regs.dst_width)])
    return plane


# ===========================================================================
# Beat packing
# ===========================================================================

def pack_samples(samples):
    samples = list(samples)
    if any(not 0 <= value <= SAMPLE_MASK for value in samples):
        raise ValueError("sample outside 10 bits")
    samples += [0] * (-len(samples) % BEAT_SAMPLES)

    packed = bytearray()
    for start in range(0, len(samples), BEAT_SAMPLES):
        beat = 0
        for i, value in enumerate(samples[start:start + BEAT_SAMPLES]):
            beat |= value << (10 * i)
        packed += beat.to_bytes(BEAT_BYTES, "little")
    return bytes(packed)


def unpack_beat(data):
    if len(data) != BEAT_BYTES:
        raise ValueError("a beat is 16 bytes")
    beat = int.from_bytes(data, "little")
    return [(beat >> (10 * i)) & SAMPLE_MASK for i in range(BEAT_SAMPLES)]


def source_image(regs, src):
    regs.check()
    check_plane(src, regs.src_width, regs.src_height, "source")
    image = {}
    for y, row in enumerate(src):
        base = regs.src_base + y * regs.src_pitch
        for k, value in enumerate(pack_samples(row)):
            image[base + k] = value
    return image


# ===========================================================================
# Output bursts
# ===========================================================================

def sample_bytes(position):
    return range((10 * position) // 8, (10 * position + 9) // 8 + 1)


def beat_strobe(first, last):
    # Byte 15 holds no sample bits and goes out with sample 11.
    strobe = 0
    for position in range(first, last + 1):
        for byte in sample_bytes(position):
            strobe |= 1 << byte
    if first <= 11 <= last:
        strobe |= 1 << 15
    return strobe


def tile_row_bursts(regs):
    regs.check()
    for strip in range(strip_count(regs)):
        for tile in range(tiles_per_strip(regs)):
            ox_first = OUTPUT_TILE * tile
            ox_last = min(ox_first + OUTPUT_TILE, regs.dst_width) - 1
            beat_first = ox_first // BEAT_SAMPLES
            beat_last = ox_last // BEAT_SAMPLES
            for row in range(OUTPUT_TILE):
                oy = OUTPUT_TILE * strip + row
                if oy >= regs.dst_height:
                    break
                address = (regs.dst_base + oy * regs.dst_pitch + BEAT_BYTES * beat_first) % WORD
                spans = []
                for beat in range(beat_first, beat_last + 1):
                    low = max(ox_first, BEAT_SAMPLES * beat) - BEAT_SAMPLES * beat
                    high = min(ox_last, BEAT_SAMPLES * beat + BEAT_SAMPLES - 1) - BEAT_SAMPLES * beat
                    spans.append((low, high))
                yield address, oy, BEAT_SAMPLES * beat_first, spans


def output_bursts(regs):
    return [(address, len(spans), [beat_strobe(low, high) for low, high in spans])
            for address, _, _, spans in tile_row_bursts(regs)]


def output_writes(regs, out_plane):
    check_plane(out_plane, regs.dst_width, regs.dst_height, "output")
    writes = {}
    for address, oy, ox_base, spans in tile_row_bursts(regs):
        for k, (low, high) in enumerate(spans):
            beat = 0
            for position in range(low, high + 1):
                beat |= out_plane[oy][ox_base + BEAT_SAMPLES * k + position] << (10 * position)
            strobe = beat_strobe(low, high)
            for byte in range(BEAT_BYTES):
                if strobe >> byte & 1:
                    writes[(address + BEAT_BYTES * k + byte) % WORD] = (beat >> (8 * byte)) & 0xFF
    return writes


# ===========================================================================
# Groups, needed tiles and reads
# ===========================================================================

class Group(NamedTuple):
    sequence: int
    strip: int
    tile: int
    row: int
    index: int
    positions: list
    last: bool


def pass_groups(regs, table, lanes=4):
    rows = getattr(table, "strip_rows", table)
    if len(rows) < strip_count(regs) * OUTPUT_TILE:
        raise ValueError("table lacks the rows of the last strip; use row_table()")
    per_row = -(-OUTPUT_TILE // lanes)
    total = strip_count(regs) * tiles_per_strip(regs) * OUTPUT_TILE * per_row
    sequence = 0
    for strip in range(strip_count(regs)):
        for tile in range(tiles_per_strip(regs)):
            for row in range(OUTPUT_TILE):
                entry = rows[OUTPUT_TILE * strip + row]
                for index in range(per_row):
                    positions = []
                    for lane in range(lanes):
                        column = lanes * index + lane
                        if column >= OUTPUT_TILE:
                            positions.append((UNUSED_LANE, UNUSED_LANE))
                        else:
                            ox = OUTPUT_TILE * tile + column
                            positions.append((entry.row_x + ox * entry.step_x,
                                              entry.row_y + ox * entry.step_y))
                    yield Group(sequence, strip, tile, row, index, positions,
                                sequence == total - 1)
                    sequence += 1


def group_tiles(regs, positions):
    width, height = regs.src_width, regs.src_height
    inside = [(sx >> 16, sy >> 16) for sx, sy in positions
              if 0 <= sx >> 16 < width and 0 <= sy >> 16 < height]
    if not inside:
        return []
    x_low = min(ix for ix, _ in inside)
    x_high = min(max(ix for ix, _ in inside) + 1, width - 1)
    y_low = min(iy for _, iy in inside)
    y_high = min(max(iy for _, iy in inside) + 1, height - 1)
    tiles = [(tx, ty)
             for ty in range(y_low // SOURCE_TILE_HEIGHT, y_high // SOURCE_TILE_HEIGHT + 1)
             for tx in range(x_low // SOURCE_TILE_WIDTH, x_high // SOURCE_TILE_WIDTH + 1)]
    return sorted(tiles, key=tile_quadrant)


def tile_quadrant(tile):
    tx, ty = tile
    return ((ty & 1) << 1) | (tx & 1)


def tile_slot(tile):
    tx, ty = tile
    return (tile_quadrant(tile) << 6) | (((ty >> 1) & 7) << 3) | ((tx >> 1) & 7)


def needed_tiles(regs, table, lanes=4):
    tiles = set()
    for group in pass_groups(regs, table, lanes):
        tiles.update(group_tiles(regs, group.positions))
    return tiles


def tile_fetches(regs, table, lanes=4):
    # Direct-mapped tags, swept at the pass start. Within a group the fetches are
    # listed in quadrant order, which the block is free to change.
    tags = {}
    fetches = []
    for group in pass_groups(regs, table, lanes):
        for tile in group_tiles(regs, group.positions):
            slot = tile_slot(tile)
            if tags.get(slot) != tile:
                tags[slot] = tile
                fetches.append(tile)
    return fetches


def tile_rows(regs, tile):
    _, ty = tile
    first = SOURCE_TILE_HEIGHT * ty
    return range(first, min(first + SOURCE_TILE_HEIGHT, regs.src_height))


def read_beats(regs, tiles):
    return sum(len(tile_rows(regs, tile)) for tile in tiles)


def read_addresses(regs, tiles):
    return [(regs.src_base + y * regs.src_pitch + BEAT_BYTES * tile[0]) % WORD
            for tile in tiles for y in tile_rows(regs, tile)]

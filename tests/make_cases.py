#!/usr/bin/env python3
# ===========================================================================
# make_cases.py : testbench cases from the reference model
# ===========================================================================

import argparse
import collections
import math
import pathlib
import random
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import eis_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
RULE = "// " + "=" * 75 + "\n"
DESCRIPTIONS = {
    "regs.hex":   "register writes",
    "source.hex": "source beats",
    "expect.hex": "expected destination words",
    "reads.hex":  "expected read beats",
    "bursts.hex": "expected write bursts",
    "imu.hex":    "IMU beats and rolls",
    "info.hex":   "figures",
}

# ---------------------------------------------------------------------------
# Bench constants
# ---------------------------------------------------------------------------

DEFAULT_LANES = 3            # the top level's default
LANES = DEFAULT_LANES        # the level's, set by --lanes
OUTPUT_TILE_GROUPS = model.OUTPUT_TILE * -(-model.OUTPUT_TILE // LANES)
MEMORY_BYTES = 1 << 20       # memory model window
PAGE = 4096
DEGREE = model.TURN / 360.0

# IMU scaling: ticks of 1 us, gyro LSB of 1/16 degree per second
TICKS_PER_MS = 1000
GRAVITY_LSB = 8192
GYRO_LSB_DPS = 1.0 / 16.0
GYRO_K = round(GYRO_LSB_DPS * math.pi / 180.0 * 1e-6 * 2 ** 44)
RATE_K = round(GYRO_LSB_DPS / 360.0 * model.TURN * 1e-6 * 2 ** 28)


# ---------------------------------------------------------------------------
# Memory layout
# ---------------------------------------------------------------------------

class Allocator:
    """Memory layout of one run; each run starts with a fresh memory."""

    def __init__(self, start):
        self.start = start
        self.next = start

    def restart(self):
        self.next = self.start

    def take(self, size):
        base = self.next
        self.next = -(-(base + size) // PAGE) * PAGE
        if self.next > MEMORY_BYTES:
            raise ValueError("cases exceed the memory model's window")
        return base


ALLOCATOR = Allocator(0x10000)


def beats_per_row(width):
    return -(-width // model.BEAT_SAMPLES)


def crosses_page(regs):
    return any(address % PAGE + 16 * beats > PAGE
               for address, beats, _ in model.output_bursts(regs))


def place_planes(regs):
    """Gives the source and destination planes their own pages.

    The destination base and pitch are multiples of 128 bytes, which keeps
    every output burst inside a 128-byte block.
    """
    regs.src_pitch = 16 * beats_per_row(regs.src_width)
    regs.src_base = ALLOCATOR.take(regs.src_pitch * regs.src_height)
    regs.dst_pitch = -(-16 * beats_per_row(regs.dst_width) // 128) * 128
    regs.dst_base = ALLOCATOR.take(regs.dst_pitch * regs.dst_height)


# ---------------------------------------------------------------------------
# Source planes
# ---------------------------------------------------------------------------

def textured_plane(width, height, rng):
    """Smooth ramps with noise, spanning all ten bits."""
    plane = []
    phase = rng.uniform(0, 2 * math.pi)
    for y in range(height):
        row = []
        for x in range(width):
            smooth = 512 + 300 * math.sin(0.21 * x + phase) * math.cos(0.17 * y - phase)
            row.append(max(0, min(1023, int(smooth + rng.randint(-200, 200)))))
        plane.append(row)
    for _ in range(max(1, width * height // 200)):
        plane[rng.randrange(height)][rng.randrange(width)] = rng.choice((0, 1023))
    return plane


def level_line_plane(regs, estimator, line_offset, rng):
    """A horizon captured by a rolling shutter while the camera rolls.

    Every source row sees the line at the roll of its own exposure time, so a
    correct per-row correction renders it level at line_offset from the
    output's centre row.
    """
    width, height = regs.src_width, regs.src_height
    cx, cy = regs.center_x / model.ONE, regs.center_y / model.ONE
    plane = []
    for y in range(height):
        theta = model.estimated_theta(regs, estimator, y) * 2 * math.pi / model.TURN
        sin_t, cos_t = math.sin(theta), math.cos(theta)
        row = []
        for x in range(width):
            across = -(x - cx) * sin_t + (y - cy) * cos_t
            value = 900 * max(0.0, 1.0 - abs(across - line_offset) / 2.0)
            row.append(min(1023, int(value) + 60 + rng.randint(0, 8)))
        plane.append(row)
    return plane


# ---------------------------------------------------------------------------
# IMU streams
# ---------------------------------------------------------------------------

def imu_stream(count, first_ts, period_ticks, roll_deg, rate_dps, rng, noise=True):
    """Beats of a camera rolling at a constant rate."""
    beats = []
    for k in range(count):
        ts = first_ts + k * period_ticks
        angle = math.radians(roll_deg + rate_dps * k * period_ticks / (1000 * TICKS_PER_MS))
        jitter = (lambda: rng.randint(-40, 40)) if noise else (lambda: 0)
        ax = int(round(GRAVITY_LSB * math.sin(angle))) + jitter()
        ay = int(round(GRAVITY_LSB * math.cos(angle))) + jitter()
        az = jitter()
        gz = int(round(rate_dps / GYRO_LSB_DPS)) + jitter()
        beats.append(model.imu_beat(ax, ay, az, jitter(), jitter(), gz, ts % model.WORD))
    return beats


def filter_registers(regs, decimation=0):
    regs.alpha = 0x0400
    regs.gyro_k = GYRO_K
    regs.rate_k = RATE_K
    regs.hist_decimation = decimation


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

class Case:
    """One plane pass, with the IMU beats that software sends before it."""

    def __init__(self, name, title, regs, src, rng, beats=(), estimator=None):
        self.name = name
        self.title = title
        self.regs = regs
        self.src = src
        self.rng = rng
        self.beats = list(beats)
        self.estimator = estimator
        self.wraps_columns = False


def header(path, title):
    case = path.parent.name
    command = "tests/make_cases.py" + ("" if LANES == DEFAULT_LANES else f" --lanes {LANES}")
    return (RULE + f"// {path.name} : {DESCRIPTIONS[path.name]} of case {case}\n" + RULE
            + f"// generated by {command} from model/eis_model.py, do not edit\n"
            + f"// {title}\n")


def write_hex(path, title, entries, digits):
    with open(path, "w") as out:
        out.write(header(path, title))
        out.write(f"{len(entries):0{digits}x}\n")
        for entry in entries:
            out.write(f"{entry:0{digits}x}\n")


def source_words(regs, src, addresses, rng):
    """Source beats at the given addresses.

    Samples past the plane's width hold noise, because the lanes must mask
    them and software leaves the rest of the pitch undefined.
    """
    words = {}
    for address in sorted(set(addresses)):
        offset = address - regs.src_base
        y, beat = offset // regs.src_pitch, (offset % regs.src_pitch) // 16
        value = 0
        for i in range(model.BEAT_SAMPLES):
            x = model.BEAT_SAMPLES * beat + i
            sample = src[y][x] if x < regs.src_width else rng.randrange(1024)
            value |= sample << (10 * i)
        words[address >> 4] = value
    return words


def expected_words(writes):
    words = collections.defaultdict(lambda: [0, 0])
    for address, value in writes.items():
        entry = words[address >> 4]
        entry[0] |= 1 << (address % 16)
        entry[1] |= value << (8 * (address % 16))
    return sorted(words.items())


def held_write_beats(regs, table):
    """Read beats issued before a held write channel stops the prefetcher.

    With no buffer released, the lanes stop at the first group of the third
    output tile, and the prefetcher looks up 1024 groups past it. A slot met
    again within those groups could be locked and stop it earlier.
    """
    limit = 2 * OUTPUT_TILE_GROUPS + 1024
    tags = {}
    beats = 0
    for group in model.pass_groups(regs, table, LANES):
        if group.sequence == limit:
            break
        for tile in model.group_tiles(regs, group.positions):
            slot = model.tile_slot(tile)
            if slot in tags and tags[slot] != tile:
                raise ValueError("a slot is met again before the prefetcher stops")
            if slot not in tags:
                tags[slot] = tile
                beats += len(model.tile_rows(regs, tile))
    return beats


def emit(case, require_single_fetch=False, held_writes=False):
    regs = case.regs
    regs.check()
    if regs.dst_base % 128 or regs.dst_pitch % 128 or crosses_page(regs):
        raise ValueError(f"{case.name}: the destination is not on 128-byte blocks")

    # model results
    estimator = case.estimator
    rolls = []
    if case.beats:
        estimator = model.RollEstimator(regs)
        rolls = [estimator.beat(beat) for beat in case.beats]
        case.estimator = estimator
    table = model.row_table(regs, estimator)
    out_plane = model.render_plane(case.src, regs, estimator, table)
    writes = model.output_writes(regs, out_plane)
    fetches = model.tile_fetches(regs, table, LANES)
    addresses = model.read_addresses(regs, fetches)
    if case.wraps_columns:
        addresses = [wrapped_column(regs, address) for address in addresses]
    if require_single_fetch and len(set(fetches)) != len(fetches):
        raise ValueError(f"{case.name}: a tile is fetched twice")

    folder = CASES / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    title = f"{case.name}: {case.title}"

    # register writes, filter registers first
    words = regs.words()
    order = [16, 17, 18, 19] + [i for i in sorted(words) if i not in (16, 17, 18, 19)]
    write_hex(folder / "regs.hex", title, [(i << 32) | words[i] for i in order], 10)

    # source beats, each with its word address
    image = source_words(regs, case.src, addresses, case.rng)
    with open(folder / "source.hex", "w") as out:
        out.write(header(folder / "source.hex", title))
        previous = None
        for index, value in sorted(image.items()):
            if index != previous:
                out.write(f"@{index:x}\n")
            out.write(f"{value:032x}\n")
            previous = index + 1

    # destination words: word index, byte strobes, data
    write_hex(folder / "expect.hex", title,
              [(index << 144) | (strobe << 128) | data
               for index, (strobe, data) in expected_words(writes)], 44)

    # read beats and how often each address is read
    counts = collections.Counter(addresses)
    write_hex(folder / "reads.hex", title,
              [(address << 16) | count for address, count in sorted(counts.items())], 12)

    # write bursts in issue order, strobes of beat 0 lowest
    bursts = []
    for address, beats, strobes in model.output_bursts(regs):
        packed = 0
        for k, strobe in enumerate(strobes):
            packed |= strobe << (16 * k)
        bursts.append((address << 72) | ((beats - 1) << 64) | packed)
    write_hex(folder / "bursts.hex", title, bursts, 26)

    # IMU beats with the roll that each leaves in the ROLL register
    write_hex(folder / "imu.hex", title,
              [(roll << 128) | beat for roll, beat in zip(rolls, case.beats)], 40)

    # samples of the output plane, distinct tiles, final roll
    info = [regs.dst_width * regs.dst_height, len(set(fetches)),
            rolls[-1] if rolls else 0, len(fetches)]
    if held_writes:
        info.append(held_write_beats(regs, table))
    write_hex(folder / "info.hex", title, info, 8)

    print(f"{case.name:14s} {regs.dst_width:4d}x{regs.dst_height:<3d} "
          f"{len(set(fetches)):4d} tiles {len(addresses):5d} reads "
          f"{len(bursts):4d} bursts {len(case.beats):4d} imu beats")
    return out_plane


# ---------------------------------------------------------------------------
# Case definitions
# ---------------------------------------------------------------------------

def q16(value):
    return int(round(value * model.ONE))


def angle(degrees):
    return int(round(degrees * DEGREE)) % model.TURN


def manual_case(name, title, seed, src_size, dst_size, theta, scale=model.ONE,
                center=None, offset=0, plane=0, regs=None):
    rng = random.Random(seed)
    if regs is None:
        regs = model.Registers()
        regs.src_width, regs.src_height = src_size
        regs.dst_width, regs.dst_height = dst_size
        place_planes(regs)
    # off-grid centre, so that every bilinear neighbour carries weight
    cx, cy = center if center else (src_size[0] / 2 + 0.37, src_size[1] / 2 + 0.61)
    regs.center_x, regs.center_y = q16(cx), q16(cy)
    regs.scale = scale
    regs.plane = plane
    regs.roll_manual_en = 1
    regs.roll_manual = theta
    regs.roll_offset = offset
    src = textured_plane(regs.src_width, regs.src_height, rng)
    return Case(name, title, regs, src, rng)


class WideRegisters(model.Registers):
    """Registers of a source plane past the frame limit, which the block takes."""

    def check(self):
        width = self.src_width
        self.src_width = min(width, model.MAX_SOURCE_WIDTH)
        try:
            super().check()
        finally:
            self.src_width = width


def wrapped_column(regs, address):
    """Read address of a beat as the block issues it past the frame limit."""
    offset = address - regs.src_base
    beat = (offset % regs.src_pitch) // 16
    limit = model.MAX_SOURCE_WIDTH // model.BEAT_SAMPLES
    return address - 16 * limit if beat >= limit else address


def beyond_width_case(name, title, seed, src_size, dst_size, theta, center):
    """FR-3: columns at 6,144 and above read the column 6,144 lower.

    The block keeps nine bits of the tile column in the read address and the
    tag, so the source is given its aliased columns and the reads their
    wrapped addresses.
    """
    regs = WideRegisters()
    regs.src_width, regs.src_height = src_size
    regs.dst_width, regs.dst_height = dst_size
    place_planes(regs)
    case = manual_case(name, title, seed, src_size, dst_size, theta, center=center, regs=regs)
    for row in case.src:
        row[model.MAX_SOURCE_WIDTH:] = row[:len(row) - model.MAX_SOURCE_WIDTH]
    case.wraps_columns = True
    return case


def same_geometry(case, name, title, seed):
    """A second frame with the first case's registers and other samples."""
    rng = random.Random(seed)
    regs = model.Registers(**vars(case.regs))
    src = textured_plane(regs.src_width, regs.src_height, rng)
    return Case(name, title, regs, src, rng)


def start_fraction_case(name, theta, seed):
    """Rows start one 2^-16 short of a sample with a step of exactly 1.0."""
    case = manual_case(name, f"DR-10, {theta * 360 // model.TURN} degrees, "
                       "start fraction 1 - 2^-16", seed, (64, 48), (40, 36), theta)
    regs = case.regs
    table = model.row_table(regs)
    regs.center_x += (0xFFFF - table[0].row_x) % model.ONE
    regs.center_y += (0xFFFF - table[0].row_y) % model.ONE
    table = model.row_table(regs)
    assert table[0].row_x % model.ONE == 0xFFFF and table[0].row_y % model.ONE == 0xFFFF
    return case


def workload_cases():
    ALLOCATOR.restart()
    # The strip uses manual roll so that the IMU can stream through the pass.
    case = manual_case("strip45", "512x32 luma strip at 45 degrees", 1,
                       (400, 400), (512, 32), angle(45))
    case.beats = imu_stream(400, 5000, 250, 45.0, 20.0, case.rng)
    filter_registers(case.regs)
    emit(case, require_single_fetch=True)


def angle_cases():
    ALLOCATOR.restart()
    angles = [("rot000", 0), ("rot090", 90), ("rot180", 180), ("rot270", 270)]
    for index, (name, degrees) in enumerate(angles):
        emit(manual_case(name, f"{degrees} degrees", 10 + index, (64, 48), (40, 36),
                         angle(degrees)))
    emit(manual_case("rot_odd", "an odd angle of 0x1234F", 14, (64, 48), (40, 36), 0x1234F))
    emit(manual_case("rot_wrap", "manual 0xF0000 plus offset 0x2A000 wraps past 2^20",
                     15, (64, 48), (40, 36), 0xF0000, offset=0x2A000))
    emit(manual_case("rot_scale", "scale 0.6875 at 0x0C000", 16, (64, 48), (40, 36),
                     0x0C000, scale=0xB000))
    emit(start_fraction_case("dr10_000", 0, 17))
    emit(start_fraction_case("dr10_090", angle(90), 18))

    # the first two groups of a swept cache both need tile (0, 0) alone
    emit(manual_case("first_tile", "two groups on one absent tile", 19, (48, 16), (32, 8), 0,
                     center=(16.37, 4.61)))

    # At 90 degrees and scale 0.4375 both strips cross tile column 1, the
    # plane's only odd column. The first strip leaves (1, 16) in the slot of
    # (1, 0). The second takes the slot back for (1, 0), finds (1, 2) to
    # (1, 14) cached, and then needs (1, 16) while (1, 0) is the quadrant's
    # newest allocation and (1, 16) the one before it.
    emit(manual_case("more/slot_return", "90 degrees, a tile needed again after its slot's "
                     "newest allocation", 20, (36, 136), (288, 64), angle(90), scale=0x7000,
                     center=(12.87, 66.61)))


def estimated_registers(src_size, dst_size, center, frame_t0, row_time, offset=0, plane=0,
                        decimation=0):
    regs = model.Registers()
    regs.src_width, regs.src_height = src_size
    regs.dst_width, regs.dst_height = dst_size
    place_planes(regs)
    regs.center_x, regs.center_y = q16(center[0]), q16(center[1])
    regs.plane = plane
    regs.roll_offset = offset
    regs.frame_t0 = frame_t0 % model.WORD
    regs.row_time = row_time
    filter_registers(regs, decimation)
    return regs


def shutter_cases():
    """DR-7: a level line under 200 degrees per second at four rolls.

    Source rows are 0.6 ms apart, so keying the exposure time by the output
    row would leave several degrees of tilt at 180 degrees.
    """
    ALLOCATOR.restart()
    for index, degrees in enumerate((0, 90, 180, 270)):
        rng = random.Random(30 + index)
        beats = imu_stream(70, 100000, 1000, degrees - 6.0, 200.0, rng)
        regs = estimated_registers((96, 96), (64, 48), (48, 48), 100000 + 4000,
                                   round(600 * 256), decimation=3)
        estimator = model.RollEstimator(regs)
        for beat in beats:
            estimator.beat(beat)
        src = level_line_plane(regs, estimator, -12.0, rng)
        emit(Case(f"rs{degrees:03d}", f"level line, estimated roll near {degrees} "
                  "degrees at 200 degrees per second", regs, src, rng, beats))


def frame_cases():
    """Y, Cb and Cr passes of one small frame with estimated roll."""
    ALLOCATOR.restart()
    rng = random.Random(40)
    beats = imu_stream(40, 7000, 1000, 10.0, 30.0, rng)
    luma = estimated_registers((100, 60), (90, 50), (50, 30), 20000, 150 * 256)
    luma.scale = 0x11999
    y_case = Case("frame_y", "luma 100x60 to 90x50, estimated roll, scale 1.1",
                  luma, textured_plane(100, 60, rng), rng, beats)
    emit(y_case)
    for plane, name in ((1, "frame_cb"), (2, "frame_cr")):
        chroma = estimated_registers((50, 30), (45, 25), (25, 15), 20000, 150 * 256,
                                     plane=plane)
        chroma.scale = 0x11999
        emit(Case(name, f"chroma plane {plane} 50x30 to 45x25 on the luma history",
                  chroma, textured_plane(50, 30, rng), rng, estimator=y_case.estimator))

    # tiles past row 2048 and column 3072 use the top bits of the tag
    emit(manual_case("deep_rows", "rows 2048 and below of a 48x2100 plane", 41, (48, 2100),
                     (40, 40), angle(20), center=(24.3, 2071.6)))
    emit(manual_case("far_columns", "columns 3072 and beyond of a 3120x16 plane", 42,
                     (3120, 16), (48, 16), angle(2), center=(3090.2, 8.4)))

    # the lanes' division by 12 in the upper ranges of x, up to the 6,144-sample limit
    emit(manual_case("more/mid_columns", "columns 2048 and beyond of a 2112x16 plane", 43,
                     (2112, 16), (48, 16), angle(2), center=(2080.2, 8.4)))
    emit(manual_case("more/end_columns", "the last columns of a 6144x16 plane", 44,
                     (6144, 16), (48, 16), angle(2), center=(6118.2, 8.4)))

    # past the frame limit, across column 6,144
    emit(beyond_width_case("more/beyond_width", "columns 6126 to 6174 of a 6216x16 plane, "
                           "past the frame limit", 45, (6216, 16), (48, 16), angle(2),
                           center=(6150.2, 8.4)))


def stress_cases():
    ALLOCATOR.restart()
    # The IMU streams through this pass, faster than the filter takes it at times.
    case = manual_case("stall45", "45 degrees under random stalls", 50, (96, 96), (64, 48),
                       angle(45))
    case.beats = imu_stream(200, 3000, 300, -20.0, 90.0, case.rng)
    filter_registers(case.regs, 1)
    emit(case)

    # At 90 degrees a slot's next tile lies 128 source rows on, about four
    # output tiles, so a prefetch that runs ahead meets slots still locked.
    emit(manual_case("lock090", "90 degrees, prefetch meets locked slots", 53, (132, 272),
                     (256, 128), angle(90)))
    emit(manual_case("errors", "error responses, 30 degrees", 51, (64, 64), (48, 40),
                     angle(30)))
    emit(manual_case("dr2_45", "DR-2, 45 degrees at 16 reads outstanding", 52,
                     (96, 96), (64, 64), angle(45)))

    # 0 degrees over 20 tiles: tile 16 maps onto tile 0's slot while reads wait
    emit(manual_case("dr2_000", "DR-2, 0 degrees across 20 tiles at 16 reads outstanding",
                     54, (240, 24), (224, 16), 0, center=(118.37, 8.61)))

    # Tiles (10, 8 + 16k) share slot 37 of quadrant 0. Each is first needed 932
    # groups after the last group that reads the one before it, so a prefetch
    # that runs ahead of slow writes meets that slot locked.
    emit(manual_case("lock_slot37", "90 degrees, slot 37 of quadrant 0 met locked", 55,
                     (144, 816), (768, 32), angle(90), center=(116.37, 420.61)))

    # A 0 degree strip whose first tile in slot 1 of quadrant 0, (18, 0), is
    # needed by the fourth output tile, past the point where the lanes stop
    # while the write channel is held.
    if LANES == DEFAULT_LANES:
        held = manual_case("held_writes", "0 degree strip read ahead while writes are held",
                           56, (400, 40), (512, 32), 0, center=(366.37, 16.61))
    elif LANES <= 5:
        # At four lanes the prefetcher stops six output tiles in, which at scale 1
        # span 17 tile columns and so meet a slot twice. At scale 0.75 they span
        # 13, and (22, 0), the first tile in slot 3 of quadrant 0, is needed by
        # the fourth output tile. Five lanes stop at 6.6 output tiles, 14 columns.
        held = manual_case("held_writes", "0 degree strip at scale 0.75 read ahead while "
                           "writes are held", 56, (400, 40), (512, 32), 0, scale=0xC000,
                           center=(366.37, 16.61))
    else:
        # Six groups a row take the prefetcher 7.3 output tiles in, 14.7 tile
        # columns at scale 0.75, so a slot is met twice. Scale 0.625 spans 12.2.
        held = manual_case("held_writes", "0 degree strip at scale 0.625 read ahead while "
                           "writes are held", 56, (400, 40), (512, 32), 0, scale=0xA000,
                           center=(366.37, 16.61))
    emit(held, held_writes=True)

    # A 270 degree strip at scale 0.75 that crosses source row 128 in its
    # seventh output tile, which the prefetcher reaches only after held writes
    # have filled its window. Slots come round every 5.3 output tiles, so no
    # lock stops it first.
    emit(manual_case("more/window_row128", "270 degrees at scale 0.75 across source row 128 "
                     "behind a full window", 57, (48, 296), (256, 32), angle(270), scale=0xC000,
                     center=(24.37, 188.61)))

    # At 90 degrees tile (4, 24) takes the slot of (4, 8), last read 678 groups
    # before it at four lanes. Held writes stop the lanes short of that group,
    # so the prefetcher waits on the lock until the writes go on.
    emit(manual_case("more/lock_held", "90 degrees, a slot met locked while writes are held",
                     58, (120, 200), (192, 32), angle(90), center=(52.37, 96.61)))


def abort_cases():
    ALLOCATOR.restart()
    emit(manual_case("abort45", "DR-4, 45 degrees, aborted mid-burst", 60, (96, 96),
                     (96, 64), angle(45)))
    emit(manual_case("abort_next", "DR-4, start at a new base after the abort", 61,
                     (96, 96), (96, 64), angle(45)))
    # Passes aborted after their first reads and started again without reset,
    # once with a new frame and once 192 samples (16 tiles) to the right, where
    # the first tile maps onto the aborted tile's slot.
    first = manual_case("restart", "0 degrees, aborted after the first tile's reads", 62,
                        (288, 40), (64, 32), 0, center=(40.37, 20.61))
    emit(first)
    emit(same_geometry(first, "restart_b", "the same pass again on a new frame", 67))
    far = same_geometry(first, "restart_far", "the pass 192 samples to the right", 68)
    far.regs.center_x += 192 * model.ONE
    emit(far)
    first = manual_case("dr3_a", "DR-3, 24x16 plane, first frame", 63, (24, 16), (24, 16),
                        angle(10))
    emit(first)
    emit(same_geometry(first, "dr3_b", "DR-3, 24x16 plane, second frame", 64))
    first = manual_case("geo_a", "two frames on one geometry, first", 65, (64, 64),
                        (64, 32), angle(45))
    emit(first)
    emit(same_geometry(first, "geo_b", "two frames on one geometry, second", 66))

    # Passes aborted while the first strip's table fills, each followed by a
    # start of the other one. Both use estimated roll, so that an abort can
    # meet a roll query that is still open.
    rng = random.Random(69)
    beats = imu_stream(24, 9000, 1000, 30.0, 40.0, rng)
    regs = estimated_registers((64, 48), (40, 24), (32.37, 24.61), 12000, 300 * 256,
                               decimation=1)
    fill_a = Case("fill_a", "estimated roll, aborted in the first table fill", regs,
                  textured_plane(64, 48, rng), rng, beats)
    emit(fill_a)
    regs = model.Registers(**vars(fill_a.regs))
    place_planes(regs)
    emit(Case("fill_b", "fill_a's geometry at new source and destination bases", regs,
              textured_plane(64, 48, rng), rng, estimator=fill_a.estimator))

    # One short row, whose only write response is raced by an ABORT and which
    # then runs again without a reset
    emit(manual_case("race_last", "12x1 row, ABORT raced with its write response", 59,
                     (32, 16), (12, 1), angle(20)))


def reset_cases():
    ALLOCATOR.restart()
    emit(manual_case("reset_mid", "pass cut by a reset of clk", 70, (96, 96), (64, 64),
                     angle(45)))
    emit(manual_case("reset_next", "pass after the reset", 71, (64, 64), (48, 40),
                     angle(135)))
    emit(manual_case("reset_idle", "start right after a reset with no frame", 72,
                     (64, 48), (40, 36), angle(300)))

    # estimated roll, so that the table fill of every strip queries the history
    rng = random.Random(73)
    beats = imu_stream(24, 30000, 1000, -70.0, -60.0, rng)
    regs = estimated_registers((64, 64), (48, 40), (32.37, 32.61), 33000, 250 * 256,
                               decimation=1)
    emit(Case("query_cut", "estimated roll, cut by a reset of clk with a query open", regs,
              textured_plane(64, 64, rng), rng, beats))
    beats = imu_stream(24, 80000, 1000, 160.0, 25.0, rng)
    regs = estimated_registers((64, 48), (40, 36), (31.37, 23.61), 84000, 300 * 256,
                               plane=1, decimation=1)
    emit(Case("query_next", "estimated roll, chroma, first pass after that reset", regs,
              textured_plane(64, 48, rng), rng, beats))


def register_cases():
    ALLOCATOR.restart()
    emit(manual_case("reg_pass", "pass for the register tests", 80, (48, 32), (48, 32),
                     angle(5)))


def history_cases():
    """Roll history over 64 ms with HIST_DECIMATION 3 and a timestamp wrap.

    80 beats 1 ms apart keep 16 entries 4 ms apart. The passes query the rows
    from 8 ms before the oldest entry to 8 ms after the newest, and far outside
    both ends, where the extrapolation is clamped to 2^20 ticks.
    """
    ALLOCATOR.restart()
    rng = random.Random(90)
    first_ts = model.WORD - 40000
    beats = imu_stream(80, first_ts, 1000, -5.0, 200.0, rng)
    probe = model.Registers()
    filter_registers(probe, 3)
    estimator = model.RollEstimator(probe)
    for beat in beats:
        estimator.beat(beat)
    oldest, newest = estimator.history[0].ts, estimator.history[-1].ts
    span = (newest - oldest) % model.WORD
    row_ticks = (span + 16000) / 64
    passes = [
        ("hist_span", "rows from 8 ms before the oldest entry to 8 ms after the newest",
         oldest - 8000),
        ("hist_before", "rows 2 s before the oldest entry", oldest - 2000000),
        ("hist_after", "rows 1.5 s after the newest entry", newest + 1500000),
    ]
    for index, (name, title, frame_t0) in enumerate(passes):
        regs = estimated_registers((64, 64), (32, 64), (32, 32), frame_t0,
                                   round(row_ticks * 256), decimation=3)
        case = Case(name, title, regs, textured_plane(64, 64, rng), rng,
                    beats if index == 0 else (), estimator)
        emit(case)

    # chroma at 180 degrees: the last output rows need the roll at source row 0,
    # near the oldest entry, and doubled chroma rows reach the newest
    regs = estimated_registers((64, 64), (32, 64), (32, 32), oldest + 2000,
                               round(span / 128 * 256), offset=angle(180), plane=1,
                               decimation=3)
    emit(Case("hist_chroma180", "chroma at 180 degrees across the whole history", regs,
              textured_plane(64, 64, rng), rng, estimator=estimator))

    # A rate of exactly 2^28 leaves no fraction in the backward products, so a
    # wrong low bit of the rate moves roll_at on every row. Rows fall 10 ms to
    # 22 ms before the oldest entry, short of the 2^20 clamp.
    regs = estimated_registers((96, 288), (64, 256), (48.37, 144.61), 0, 40 * 256)
    regs.rate_k = 1 << 15
    beats = imu_stream(8, 500000, 1000, 20.0, (1 << 13) * GYRO_LSB_DPS, rng, noise=False)
    regs.frame_t0 = 500000 - 22000
    emit(Case("hist_rate", "rate of 2^28 per tick, rows before the oldest entry", regs,
              textured_plane(96, 288, rng), rng, beats))


def warm_cases():
    """DR-9: eight 0 degree tiles from a source of 3x2 tiles.

    At scale 1/16 every tile after the first finds its source in the cache, so
    the groups run at LANES samples a cycle.
    """
    ALLOCATOR.restart()
    emit(manual_case("warm0", "warm cache, 0 degrees, scale 1/16", 95, (32, 16), (256, 32), 0,
                     scale=0x1000, center=(16, 8)))


def main():
    global CASES, LANES, OUTPUT_TILE_GROUPS
    parser = argparse.ArgumentParser(description="testbench cases from the reference model")
    parser.add_argument("--lanes", type=int, choices=(3, 4, 5, 6), default=DEFAULT_LANES,
                        help="lane count of the level")
    parser.add_argument("--out", type=pathlib.Path,
                        help="folder of the case folders, tests/cases or tests/cases/lLANES by default")
    arguments = parser.parse_args()
    LANES = arguments.lanes
    OUTPUT_TILE_GROUPS = model.OUTPUT_TILE * -(-model.OUTPUT_TILE // LANES)
    if arguments.out:
        CASES = arguments.out.resolve()
    elif LANES != DEFAULT_LANES:
        CASES = CASES / f"l{LANES}"

    CASES.mkdir(parents=True, exist_ok=True)
    workload_cases()
    angle_cases()
    shutter_cases()
    frame_cases()
    stress_cases()
    abort_cases()
    reset_cases()
    register_cases()
    history_cases()
    warm_cases()


if __name__ == "__main__":
    main()

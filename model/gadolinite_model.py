#!/usr/bin/env python3
# ============================================================================
# gadolinite_model.py
# Reference model and testbench case generator
# ============================================================================

import argparse
import math
import os
import random
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SIZE = 256
TILES = 64
TRANSFERS = 32768
LINE_TRANSFERS = 128
POSITION_MASK = (1 << 36) - 1
IN_RANGE_LIMIT = SIZE << 14
FRAME_SLOTS = 40

MODE_MAX = 0
MODE_BLEND = 1

ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_COMMAND = 0x02
ADDR_STATUS = 0x03
ADDR_BIST_RESULT = 0x04
ADDR_AGE_TICK = 0x05
ADDR_STALE_LIMIT = 0x06
ADDR_EPOCH = 0x07
ADDR_SINE_ADDR = 0x08
ADDR_SINE_DATA = 0x09
ADDR_SITE_BASE = 0x10
ADDR_RESET_CTRL = 0x7F

STALE_BIT = 1 << 16
DC_LOW_BIT = 1 << 17
DC_HIGH_BIT = 1 << 18
DC_STALE_BIT = 1 << 19
DEFAULT_ENTRY = STALE_BIT

AZ_NORTH = 0
AZ_EAST = 1024
AZ_SOUTH = 2048
AZ_WEST = 3072
AZ_SOUTH_EAST = 1536

SCALE_ONE = 16384
SCALE_HALF = 8192
SCALE_EIGHTH = 2048
SCALE_FOUR = 65535

GENERATOR = "model/gadolinite_model.py"


# ----------------------------------------------------------------------------
# Sine table
# ----------------------------------------------------------------------------

def round_half_up(value):
    return math.floor(value + 0.5)


def sine_entry(index):
    angle = 2.0 * math.pi * index / 4096.0
    sine = min(65535, round_half_up(65536.0 * math.sin(angle)))
    cosine = min(65535, round_half_up(65536.0 * math.cos(angle)))
    return (sine << 16) | cosine


def correct_table(indices):
    return {index: sine_entry(index) for index in indices}


# ----------------------------------------------------------------------------
# Site table
# ----------------------------------------------------------------------------

class Site:
    def __init__(self, origin_x, origin_y, scale, north=0, mode=MODE_MAX, weight=0):
        self.origin_x = round(origin_x * 64)
        self.origin_y = round(origin_y * 64)
        self.scale = scale
        self.north = north & 4095
        self.mode = mode
        self.weight = weight & 255
        assert -32768 <= self.origin_x < 32768
        assert -32768 <= self.origin_y < 32768
        assert 0 <= self.scale < 65536

    def registers(self, number):
        base = ADDR_SITE_BASE + 4 * number
        config = self.north | (self.mode << 12) | (self.weight << 16)
        return [(base + 0, self.origin_x & 0xFFFF),
                (base + 1, self.origin_y & 0xFFFF),
                (base + 2, self.scale),
                (base + 3, config)]


def line_site(line, scale=SCALE_ONE, mode=MODE_MAX, weight=0):
    return Site(0.5, line + 0.5, scale, 0, mode, weight)


def column_site(column, scale=SCALE_ONE, mode=MODE_MAX, weight=0):
    return Site(column + 0.5, 0.5, scale, 0, mode, weight)


def bank_of_tile(tile_x, tile_y):
    return ((tile_y & 1) << 2) | (((tile_x & 3) + ((tile_y >> 1) & 3)) & 3)


def word_of_cell(x, y):
    tile_x = x >> 2
    tile_y = y >> 2
    address = ((tile_y >> 1) << 5) | ((tile_x >> 2) << 1) | ((y >> 1) & 1)
    return bank_of_tile(tile_x, tile_y), address


# ----------------------------------------------------------------------------
# Projection and merge
# ----------------------------------------------------------------------------

class Sample:
    __slots__ = ("x", "y", "value", "mode", "weight", "stamp")

    def __init__(self, x, y, value, mode, weight, stamp):
        self.x = x
        self.y = y
        self.value = value
        self.mode = mode
        self.weight = weight
        self.stamp = stamp

    @property
    def cell(self):
        return self.y * SIZE + self.x

    @property
    def tile(self):
        return (self.y >> 2) * TILES + (self.x >> 2)

    @property
    def transfer(self):
        return self.y * LINE_TRANSFERS + (self.x >> 1)


def merge(cell, value, mode, weight):
    if mode == MODE_MAX:
        return max(cell, value)
    product = (value - cell) * weight
    step = abs(product) // 256
    return cell + step if product >= 0 else cell - step


def signed_sine(table, angle):
    quadrant = (angle >> 10) & 3
    index = angle & 1023
    if index not in table:
        raise KeyError("sine entry %d is not loaded" % index)
    entry = table[index]
    sine = entry >> 16
    cosine = entry & 0xFFFF
    return [(sine, cosine), (cosine, -sine), (-sine, -cosine), (-cosine, sine)][quadrant]


class Sweep:
    def __init__(self, site, table, header0, header1):
        number = (header0 >> 12) & 7
        azimuth = header0 & 4095
        start = header1 & 0xFFFF
        parameters = site[number]
        angle = (azimuth + parameters.north) & 4095
        sine, cosine = signed_sine(table, angle)
        self.step_x = (sine * parameters.scale) >> 16
        self.step_y = (-cosine * parameters.scale) >> 16
        self.position_x = (parameters.origin_x * 256 + start * self.step_x) & POSITION_MASK
        self.position_y = (parameters.origin_y * 256 + start * self.step_y) & POSITION_MASK
        self.mode = parameters.mode
        self.weight = parameters.weight
        self.previous_tile = None

    def sample(self, value):
        result = None
        if self.position_x < IN_RANGE_LIMIT and self.position_y < IN_RANGE_LIMIT:
            x = self.position_x >> 14
            y = self.position_y >> 14
            tile = (y >> 2) * TILES + (x >> 2)
            stamp = tile != self.previous_tile
            self.previous_tile = tile
            result = Sample(x, y, value, self.mode, self.weight, stamp)
        self.position_x = (self.position_x + self.step_x) & POSITION_MASK
        self.position_y = (self.position_y + self.step_y) & POSITION_MASK
        return result


class Projection:
    """Header engine with the framing rule of the video port."""

    def __init__(self, sites, table):
        self.sites = sites
        self.table = table
        self.reset()

    def reset(self):
        self.run = []
        self.sweep = None
        self.framing_error = False

    def feed(self, hdr, data):
        samples = []
        if hdr:
            self.run.append(data)
            return samples
        if self.run:
            if len(self.run) == 2:
                self.sweep = Sweep(self.sites, self.table, self.run[0], self.run[1])
            else:
                self.sweep = None
                self.framing_error = True
            self.run = []
        if self.sweep is not None:
            for value in (data & 0xFF, data >> 8):
                sample = self.sweep.sample(value)
                if sample is not None:
                    samples.append(sample)
        return samples


def age_of(stamp, epoch):
    return epoch - stamp if epoch >= stamp else epoch - stamp + 255


class Chip:
    """Mosaic, stamps and epoch as seen through the ports."""

    def __init__(self, sites, table):
        self.projection = Projection(sites, table)
        self.cells = bytearray(SIZE * SIZE)
        self.stamps = [0] * (TILES * TILES)
        self.epoch = 1

    def clear(self):
        self.cells = bytearray(SIZE * SIZE)
        self.stamps = [0] * (TILES * TILES)
        # an open sweep stamps again with its next sample that is not dropped
        if self.projection.sweep is not None:
            self.projection.sweep.previous_tile = None

    def set_epoch(self, epoch):
        while self.epoch != epoch:
            self.epoch = 1 if self.epoch == 255 else self.epoch + 1
            for tile, stamp in enumerate(self.stamps):
                if stamp and age_of(stamp, self.epoch) > 128:
                    self.stamps[tile] = 0

    def project(self, words):
        samples = []
        for hdr, data in words:
            samples.extend(self.projection.feed(hdr, data))
        return samples

    def apply(self, samples):
        for sample in samples:
            cell = sample.cell
            self.cells[cell] = merge(self.cells[cell], sample.value, sample.mode, sample.weight)
            if sample.stamp:
                self.stamps[sample.tile] = self.epoch

    def feed(self, words):
        samples = self.project(words)
        self.apply(samples)
        return samples

    def stale(self, tile, limit):
        stamp = self.stamps[tile]
        return stamp == 0 or age_of(stamp, self.epoch) > limit

    def frame(self, limit, dc_cells=(), dc_tiles=(), dc_all_stamped=False):
        dc_cells = set(dc_cells)
        dc_tiles = set(dc_tiles)
        entries = []
        for transfer in range(TRANSFERS):
            y = transfer >> 7
            x = (transfer & 127) << 1
            cell = y * SIZE + x
            tile = (y >> 2) * TILES + (x >> 2)
            entry = self.cells[cell] | (self.cells[cell + 1] << 8)
            if self.stale(tile, limit):
                entry |= STALE_BIT
            if cell in dc_cells:
                entry |= DC_LOW_BIT
            if cell + 1 in dc_cells:
                entry |= DC_HIGH_BIT
            if tile in dc_tiles or (dc_all_stamped and self.stamps[tile] != 0):
                entry |= DC_STALE_BIT
            entries.append(entry)
        return entries


# ----------------------------------------------------------------------------
# Video words
# ----------------------------------------------------------------------------

def header_words(site, azimuth, start):
    return [(1, ((site & 7) << 12) | (azimuth & 4095)), (1, start & 0xFFFF)]


def data_words(samples):
    assert len(samples) % 2 == 0
    return [(0, (samples[i] & 0xFF) | ((samples[i + 1] & 0xFF) << 8))
            for i in range(0, len(samples), 2)]


def sweep_words(site, azimuth, start, samples):
    return header_words(site, azimuth, start) + data_words(samples)


def radar_samples(rng, count):
    values = []
    targets = [(rng.randrange(count), rng.randint(2, 6), rng.randint(120, 255))
               for _ in range(rng.randint(0, 3))]
    for k in range(count):
        clutter = max(0, 90 - k) // 3
        value = rng.randint(0, 24) + clutter
        for position, width, level in targets:
            if position <= k < position + width:
                value = max(value, level - rng.randint(0, 20))
        values.append(min(255, value))
    return values


def nonzero_samples(rng, count, low=1, high=255):
    return [rng.randint(low, high) for _ in range(count)]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

OP_WORD = 0x1
OP_IDLE = 0x2
OP_HOLD = 0x3
OP_MARKER = 0x4
OP_MEASURE_ON = 0x5
OP_MEASURE_OFF = 0x6
OP_SEGMENT = 0xE
OP_END = 0xF

SPI_WRITE = 0x1
SPI_READ = 0x2


class Case:
    def __init__(self, name, sites, table):
        self.name = name
        self.sites = sites
        self.table = table
        self.chip = Chip(sites, table)
        self.video = []
        self.spi = []
        self.frames = {}
        self.lists = {}
        self.notes = []
        self.used_cells = set()
        self.used_tiles = set()

    # SPI blocks

    def block(self, number, writes, reads=()):
        self.spi.append("%012x" % ((OP_SEGMENT << 44) | number))
        for address, data in writes:
            self.spi.append("%012x" % ((SPI_WRITE << 44) | (address << 32) | (data & 0xFFFFFFFF)))
        for address, data in reads:
            self.spi.append("%012x" % ((SPI_READ << 44) | (address << 32) | (data & 0xFFFFFFFF)))

    def raw_block(self, number, operations):
        self.spi.append("%012x" % ((OP_SEGMENT << 44) | number))
        for operation, address, data in operations:
            self.spi.append("%012x" % ((operation << 44) | (address << 32) | (data & 0xFFFFFFFF)))

    def sine_block(self, number, table=None):
        table = self.table if table is None else table
        writes = []
        expected = None
        for index in sorted(table):
            if index != expected:
                writes.append((ADDR_SINE_ADDR, index))
            writes.append((ADDR_SINE_DATA, table[index]))
            expected = index + 1
        self.block(number, writes)

    def site_block(self, number, numbers=None):
        numbers = range(len(self.sites)) if numbers is None else numbers
        writes = []
        for number_of_site in numbers:
            writes.extend(self.sites[number_of_site].registers(number_of_site))
        self.block(number, writes)

    # Video stream

    def segment(self, number):
        self.video.append("%06x" % ((OP_SEGMENT << 20) | number))

    def words(self, words):
        for hdr, data in words:
            self.video.append("%06x" % ((OP_WORD << 20) | (hdr << 16) | data))

    def gapped_words(self, words, gap):
        for hdr, data in words:
            self.video.append("%06x" % ((OP_WORD << 20) | (hdr << 16) | data))
            if gap:
                self.idle(gap)

    def idle(self, cycles):
        self.video.append("%06x" % ((OP_IDLE << 20) | cycles))

    def hold(self):
        self.video.append("%06x" % (OP_HOLD << 20))

    def marker(self):
        self.video.append("%06x" % (OP_MARKER << 20))

    def measure(self, enable):
        self.video.append("%06x" % ((OP_MEASURE_ON if enable else OP_MEASURE_OFF) << 20))

    # Expected results

    def frame(self, number, entries):
        assert number < FRAME_SLOTS and number not in self.frames
        self.frames[number] = entries

    def order_list(self, number, samples):
        entries = []
        seen = set()
        for sample in samples:
            value = merge(0, sample.value, sample.mode, sample.weight)
            assert value != 0, "list sample merges to zero"
            assert sample.cell not in seen, "list cell repeated"
            assert sample.cell not in self.used_cells, "list cell already used"
            seen.add(sample.cell)
            entries.append((sample.stamp, sample.transfer, sample.x & 1, value, sample.tile))
        tiles = {entry[4] for entry in entries}
        assert not tiles & self.used_tiles, "list tile already used"
        self.used_cells |= seen
        self.used_tiles |= tiles
        self.lists[number] = entries
        return seen, tiles

    def reserve(self, samples):
        cells = {sample.cell for sample in samples}
        tiles = {sample.tile for sample in samples}
        assert not cells & self.used_cells, "cell already used"
        assert not tiles & self.used_tiles, "tile already used"
        self.used_cells |= cells
        self.used_tiles |= tiles

    # Files

    def write(self, folder, command):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        banner = "// Generated by %s (%s)\n" % (GENERATOR, command)

        with open(os.path.join(path, "video.hex"), "w") as handle:
            handle.write(banner)
            handle.write("\n".join(self.video + ["%06x" % (OP_END << 20)]) + "\n")

        with open(os.path.join(path, "spi.hex"), "w") as handle:
            handle.write(banner)
            handle.write("\n".join(self.spi + ["%012x" % (OP_END << 44)]) + "\n")

        with open(os.path.join(path, "frames.hex"), "w") as handle:
            handle.write(banner)
            for number in sorted(self.frames):
                handle.write("// frame %d\n" % number)
                base = number * TRANSFERS
                for transfer, entry in enumerate(self.frames[number]):
                    if entry != DEFAULT_ENTRY:
                        handle.write("@%05x %05x\n" % (base + transfer, entry))

        with open(os.path.join(path, "lists.hex"), "w") as handle:
            handle.write(banner)
            for number in sorted(self.lists):
                handle.write("%08x\n" % ((OP_SEGMENT << 28) | number))
                for stamp, transfer, high, value, _ in self.lists[number]:
                    handle.write("%08x\n" % ((OP_WORD << 28) | (stamp << 24) | (transfer << 9)
                                             | (high << 8) | value))
            handle.write("%08x\n" % (OP_END << 28))


# ----------------------------------------------------------------------------
# Helpers for scenarios
# ----------------------------------------------------------------------------

def touched(samples):
    return {sample.cell for sample in samples}, {sample.tile for sample in samples}


def during_frame(chip, limit, samples, all_stamped=False):
    cells, tiles = touched(samples)
    return chip.frame(limit, cells, tiles, all_stamped)


def ray_cells(case, words):
    """Cells of a sweep, projected without touching the mosaic."""
    projection = Projection(case.sites, case.table)
    samples = []
    for hdr, data in words:
        samples.extend(projection.feed(hdr, data))
    return samples


# A sweep of 2,000 data words from a site of scale 0, so every sample falls
# in one cell of the first tile row, with a marker after 100 words where the
# bench starts a clear or BIST. The first half holds samples up to 200 and
# the second half a pair of 255, so the cell reads 255 wherever the clear
# cuts the first half.
OPEN_SWEEP_WORDS = 2000
OPEN_SWEEP_MARKER = 100
OPEN_SWEEP_SITE = Site(100.5, 2.5, 0)


def open_sweep(case, block, segment, seed):
    rng = random.Random(seed)
    sites = [OPEN_SWEEP_SITE] + case.sites[1:]
    case.block(block, OPEN_SWEEP_SITE.registers(0))
    half = OPEN_SWEEP_WORDS // 2
    samples = nonzero_samples(rng, 2 * half, 1, 200) + nonzero_samples(rng, 2 * half, 1, 254)
    samples[2 * (half + half // 2)] = 255
    samples[2 * (half + half // 2) + 1] = 255
    words = sweep_words(0, AZ_NORTH, 0, samples)
    case.segment(segment)
    case.words(words[:2 + OPEN_SWEEP_MARKER])
    case.marker()
    case.words(words[2 + OPEN_SWEEP_MARKER:])

    frames = []
    for cut in (OPEN_SWEEP_MARKER, half):
        chip = Chip(sites, case.table)
        chip.feed(words[:2 + cut])
        chip.clear()
        chip.feed(words[2 + cut:])
        frames.append(chip.frame(64))
    assert frames[0] == frames[1], "open sweep depends on the point of the clear"
    return frames[0]


class LineAllocator:
    """Hands out tile-aligned runs of fresh cells on the lines of line sites."""

    def __init__(self, case, numbers):
        self.case = case
        self.numbers = list(numbers)
        self.position = {number: 0 for number in self.numbers}

    def take(self, rng, count, number=None):
        candidates = [n for n in self.numbers if self.position[n] + count <= SIZE]
        if number is None:
            number = rng.choice(candidates)
        assert number in candidates, "line of site %d is full" % number
        start = self.position[number]
        self.position[number] = (start + count + 3) & ~3
        return number, start


# ----------------------------------------------------------------------------
# Run: workload
# ----------------------------------------------------------------------------

WORKLOAD_SITES = [
    Site(30.25, 40.5, round(0.75 * SCALE_ONE), 0, MODE_MAX),
    Site(220.5, 30.75, round(0.60 * SCALE_ONE), 100, MODE_BLEND, 96),
    Site(128.0, 128.0, round(1.00 * SCALE_ONE), 3000, MODE_MAX),
    Site(20.5, 230.25, round(0.80 * SCALE_ONE), 2048, MODE_BLEND, 160),
    Site(235.75, 215.5, round(0.70 * SCALE_ONE), 50, MODE_MAX),
    Site(100.5, 250.5, round(0.90 * SCALE_ONE), 1000, MODE_BLEND, 200),
    Site(250.0, 110.0, round(1.10 * SCALE_ONE), 4000, MODE_MAX),
    Site(60.5, 140.5, round(0.50 * SCALE_ONE), 500, MODE_BLEND, 64),
]
WORKLOAD_QUADRANTS = [[1], [2], [0, 1, 2, 3], [0], [3], [0], [2, 3], [0, 1]]
WORKLOAD_INDICES = list(range(0, 32)) + list(range(480, 512))


def workload_sweeps(rng, count, data_words=40, first=0):
    sweeps = []
    for j in range(first, first + count):
        site = j % 8
        turn = j // 8
        quadrants = WORKLOAD_QUADRANTS[site]
        quadrant = quadrants[(turn // len(WORKLOAD_INDICES)) % len(quadrants)]
        index = WORKLOAD_INDICES[(turn * 5 + site * 11) % len(WORKLOAD_INDICES)]
        angle = quadrant * 1024 + index
        azimuth = (angle - WORKLOAD_SITES[site].north) & 4095
        start = rng.randint(0, 110)
        sweeps.append(sweep_words(site, azimuth, start, radar_samples(rng, 2 * data_words)))
    return sweeps


def case_workload():
    rng = random.Random(101)
    case = Case("workload", WORKLOAD_SITES, correct_table(WORKLOAD_INDICES))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)

    # full-rate traffic
    case.segment(0)
    case.measure(True)
    samples = []
    for words in workload_sweeps(rng, 560):
        case.words(words)
        samples.extend(chip.feed(words))
    case.measure(False)

    case.frame(0, during_frame(chip, 64, samples))
    case.frame(1, chip.frame(64))
    return case


# ----------------------------------------------------------------------------
# Run: readout_ready
# ----------------------------------------------------------------------------

def same_word_runs(rng, case_sites_offset):
    """Sweeps at 1/8 cell a sample inside one word of every bank."""
    sweeps = []
    for bank in range(8):
        tile_y = 8 + (bank >> 2)
        tile_x = 8 + ((bank - ((tile_y >> 1) & 3)) & 3)
        assert bank_of_tile(tile_x, tile_y) == bank
        for repeat in range(4):
            line = tile_y * 4 + (repeat & 1) * 2
            site = case_sites_offset + (bank >> 2) * 2 + (repeat & 1)
            start = tile_x * 4 * 8
            sweeps.append((site, line, start, nonzero_samples(rng, 32)))
    return sweeps


def case_readout_ready():
    rng = random.Random(202)
    sites = list(WORKLOAD_SITES[:4]) + [
        Site(0.5, 32.5, SCALE_EIGHTH, 0, MODE_MAX),
        Site(0.5, 34.5, SCALE_EIGHTH, 0, MODE_BLEND, 150),
        Site(0.5, 36.5, SCALE_EIGHTH, 0, MODE_BLEND, 90),
        Site(0.5, 38.5, SCALE_EIGHTH, 0, MODE_MAX),
    ]
    table = correct_table(sorted(set(WORKLOAD_INDICES) | {0}))
    case = Case("readout_ready", sites, table)
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)

    # static mosaic
    case.segment(0)
    for words in workload_sweeps(rng, 400):
        if (words[0][1] >> 12) >= 4:
            continue
        case.words(words)
        chip.feed(words)
    case.frame(0, chip.frame(64))

    # same-word runs into every bank with readout running
    case.segment(1)
    samples = []
    for repeat in range(3):
        for site, line, start, values in same_word_runs(rng, 4):
            words = sweep_words(site, AZ_EAST, start, values)
            case.words(words)
            samples.extend(chip.feed(words))
    case.frame(1, during_frame(chip, 64, samples))
    case.frame(2, chip.frame(64))
    return case


# ----------------------------------------------------------------------------
# Run: resets
# ----------------------------------------------------------------------------

RESET_LINES = [0, 4, 8, 12, 16, 20, 24, 28]


def reset_sites():
    sites = []
    for number, line in enumerate(RESET_LINES):
        mode = MODE_BLEND if number & 1 else MODE_MAX
        sites.append(line_site(line, SCALE_ONE, mode, 128 if mode else 0))
    return sites


def scratch_sweeps(rng, count, lengths=(40,), sites=(0, 1, 3, 4, 5, 6, 7)):
    sweeps = []
    for _ in range(count):
        length = rng.choice(lengths)
        site = rng.choice(list(sites))
        start = rng.randint(0, SIZE - 2 * length) & ~3
        sweeps.append(sweep_words(site, AZ_EAST, start, nonzero_samples(rng, 2 * length)))
    return sweeps


def general_sweeps(rng, count, data_words=40):
    """Sweeps along the lines of the line sites, leaving the line of site 2 alone."""
    return scratch_sweeps(rng, count, (data_words,))


def case_resets():
    rng = random.Random(303)
    sites = reset_sites()
    case = Case("resets", sites, correct_table([0, 1]))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)

    # phase A: rst_n_i in mid-traffic
    case.segment(0)
    before = general_sweeps(rng, 6)
    for words in before:
        case.words(words)
    interrupted = sweep_words(0, AZ_EAST, 0, nonzero_samples(rng, 296))
    case.words(interrupted[:12])
    case.marker()
    case.gapped_words(interrupted[12:], 4)
    after = general_sweeps(rng, 8)
    for words in after:
        case.words(words)
    chip.clear()
    chip.projection.reset()
    for words in after:
        chip.feed(words)
    phase_a = sum((ray_cells(case, words) for words in before + [interrupted] + after), [])
    case.frame(0, during_frame(chip, 64, phase_a))
    case.frame(1, chip.frame(64))

    # phase B: core soft reset in mid-traffic
    case.segment(1)
    before = general_sweeps(rng, 6)
    for words in before:
        case.words(words)
    interrupted = sweep_words(1, AZ_EAST, 0, nonzero_samples(rng, 296))
    case.words(interrupted[:12])
    case.marker()
    case.gapped_words(interrupted[12:], 4)
    after = general_sweeps(rng, 8)
    for words in after:
        case.words(words)
    phase_b = sum((ray_cells(case, words) for words in before + [interrupted] + after), [])
    chip.clear()
    chip.projection.reset()
    for words in after:
        chip.feed(words)
    case.frame(2, during_frame(chip, 64, phase_a + phase_b))
    case.frame(3, chip.frame(64))

    # phase C: video soft reset in mid-traffic
    case.segment(2)
    samples = []
    before = [sweep_words(0, AZ_EAST, 0, nonzero_samples(rng, 80)),
              sweep_words(1, AZ_EAST, 160, nonzero_samples(rng, 80))]
    for words in before:
        case.words(words)
        samples.extend(chip.feed(words))
    interrupted = sweep_words(2, AZ_EAST, 0, nonzero_samples(rng, 200, 2))
    interrupted_samples = ray_cells(case, interrupted)
    case.words(interrupted[:12])
    case.marker()
    case.gapped_words(interrupted[12:], 4)
    after = [sweep_words(4, AZ_EAST, 0, nonzero_samples(rng, 80)),
             sweep_words(5, AZ_EAST, 80, nonzero_samples(rng, 80)),
             sweep_words(6, AZ_EAST, 0, nonzero_samples(rng, 80))]
    for words in after:
        case.words(words)
    chip.projection.reset()
    for words in after:
        samples.extend(chip.feed(words))
    list_cells, list_tiles = case.order_list(0, interrupted_samples)
    case.frame(4, during_frame(chip, 64, phase_b + samples + interrupted_samples))
    case.frame(5, chip.frame(64, list_cells, list_tiles))

    # phase D: aborted SPI frames during traffic
    case.segment(3)
    case.measure(True)
    samples = []
    for words in general_sweeps(rng, 56):
        case.words(words)
        samples.extend(chip.feed(words))
    case.measure(False)
    cells, tiles = touched(samples)
    case.frame(6, chip.frame(64, list_cells | cells, list_tiles | tiles))
    case.frame(7, chip.frame(64, list_cells, list_tiles))

    # phase E: sine table written across a core soft reset
    markers = [0x5A000000 | (index << 8) | index for index in range(10)]
    values = [0x3C000000 | (rng.randrange(1 << 20) << 4) | index for index in range(8)]
    case.raw_block(2, [(SPI_WRITE, ADDR_SINE_ADDR, 200)]
                   + [(SPI_WRITE, ADDR_SINE_DATA, marker) for marker in markers]
                   + [(SPI_READ, ADDR_SINE_ADDR, 210), (SPI_WRITE, ADDR_SINE_ADDR, 200)]
                   + [(SPI_WRITE, ADDR_SINE_DATA, value) for value in values[:4]])
    case.raw_block(3, [(SPI_READ, ADDR_SINE_ADDR, 0), (SPI_WRITE, ADDR_SINE_ADDR, 204)]
                   + [(SPI_WRITE, ADDR_SINE_DATA, value) for value in values[4:]]
                   + [(SPI_READ, ADDR_SINE_ADDR, 208), (SPI_WRITE, ADDR_SINE_ADDR, 0),
                      (SPI_READ, ADDR_SINE_DATA, sine_entry(0)),
                      (SPI_READ, ADDR_SINE_DATA, sine_entry(1)),
                      (SPI_WRITE, ADDR_SINE_ADDR, 200)]
                   + [(SPI_READ, ADDR_SINE_DATA, value) for value in values]
                   + [(SPI_READ, ADDR_SINE_DATA, markers[8]), (SPI_READ, ADDR_SINE_DATA, markers[9]),
                      (SPI_READ, ADDR_SINE_ADDR, 210)])
    chip.clear()
    case.frame(8, chip.frame(64))
    return case


# ----------------------------------------------------------------------------
# Run: reset_min
# ----------------------------------------------------------------------------

RESET_MIN_CLEARING = ("rst", "rst", "rst", "core", "core", "core", "both", "both", "rst_in_soft")
RESET_MIN_VIDEO = 3
RESET_MIN_VIDEO_SWEEP = 16
RESET_MIN_RST_SWEEP = 12
RESET_MIN_CORE_SWEEP = 12


def case_reset_min():
    rng = random.Random(404)
    sites = reset_sites()
    case = Case("reset_min", sites, correct_table([0]))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)
    case.site_block(2, [0, 1])
    counters = {"segment": 0, "frame": 0, "list": 0}

    def next_segment():
        case.segment(counters["segment"])
        counters["segment"] += 1

    def next_frame(entries):
        case.frame(counters["frame"], entries)
        counters["frame"] += 1

    # phase C: video soft reset at random points, the merged part is a prefix
    allocator = LineAllocator(case, range(2, 8))
    prefix_cells = set()
    prefix_tiles = set()
    for _ in range(RESET_MIN_VIDEO):
        next_segment()
        case.hold()
        stream = []
        while len(stream) < 200:
            length = rng.choice((1, 2, 3, 5, 8, 13, 20))
            number, start = allocator.take(rng, 2 * length)
            words = sweep_words(number, AZ_EAST, start, nonzero_samples(rng, 2 * length, 2))
            if rng.random() < 0.3:
                case.idle(rng.randint(1, 12))
            case.words(words)
            stream.extend(ray_cells(case, words))
        cells, tiles = case.order_list(counters["list"], stream)
        counters["list"] += 1
        prefix_cells |= cells
        prefix_tiles |= tiles

        next_segment()
        case.words([(0, rng.randrange(1, 1 << 16)) for _ in range(3)])
        for _ in range(2):
            number, start = allocator.take(rng, 8)
            words = sweep_words(number, AZ_EAST, start, nonzero_samples(rng, 8))
            case.words(words)
            case.reserve(chip.feed(words))

    # phase F: video soft reset swept over the crossing of one video word
    for _ in range(RESET_MIN_VIDEO_SWEEP):
        next_segment()
        case.hold()
        number, start = allocator.take(rng, 2)
        words = sweep_words(number, AZ_EAST, start, nonzero_samples(rng, 2, 2, 255))
        case.words(words)
        cells, tiles = case.order_list(counters["list"], ray_cells(case, words))
        counters["list"] += 1
        prefix_cells |= cells
        prefix_tiles |= tiles

        next_segment()
        number, start = allocator.take(rng, 4)
        words = sweep_words(number, AZ_EAST, start, nonzero_samples(rng, 4, 2, 255))
        case.words(words)
        case.reserve(chip.feed(words))
    next_frame(chip.frame(64, prefix_cells, prefix_tiles))

    # phases A, B and D: clearing resets at random points of random traffic
    for kind in RESET_MIN_CLEARING:
        next_segment()
        if kind != "rst":
            case.hold()
        sweeps = scratch_sweeps(rng, rng.randint(8, 14), (1, 2, 3, 5, 8, 13, 20, 40), (0, 1))
        for index, words in enumerate(sweeps):
            if index == 3 and kind == "rst":
                case.marker()
            if rng.random() < 0.3:
                case.idle(rng.randint(1, 12))
            case.words(words)

        next_segment()
        words = [(0, rng.randrange(1, 1 << 16)) for _ in range(3)]
        words += sweep_words(0, AZ_EAST, 4 * rng.randint(0, 40), nonzero_samples(rng, 8))
        words += sweep_words(1, AZ_EAST, 4 * rng.randint(0, 40), nonzero_samples(rng, 8))
        case.words(words)
        chip.clear()
        chip.projection.reset()
        chip.feed(words)
        next_frame(chip.frame(64))

    # phases E and G: rst_n_i and core soft reset swept over the crossing of one video word
    for _ in range(RESET_MIN_RST_SWEEP + RESET_MIN_CORE_SWEEP):
        next_segment()
        case.hold()
        case.words(sweep_words(1, AZ_EAST, 4 * rng.randint(0, 60), nonzero_samples(rng, 2)))
        next_segment()
        words = sweep_words(0, AZ_EAST, 4 * rng.randint(0, 60), nonzero_samples(rng, 4))
        case.words(words)
        chip.clear()
        chip.projection.reset()
        chip.feed(words)
        next_frame(chip.frame(64))
    return case


# ----------------------------------------------------------------------------
# Run: registers
# ----------------------------------------------------------------------------

def case_registers():
    rng = random.Random(505)
    sites = [line_site(0), line_site(4, SCALE_ONE, MODE_BLEND, 200), Site(64.25, 8.5, 20000, 7, MODE_MAX)]
    table = correct_table([0])
    table[300] = (0x9000 << 16) | 0x5000
    case = Case("registers", sites, table)
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)

    # custom sine entry and site fields in use
    case.segment(0)
    sweeps = [sweep_words(0, AZ_EAST, 8, nonzero_samples(rng, 40)),
              sweep_words(1, AZ_EAST, 20, nonzero_samples(rng, 40)),
              sweep_words(2, 1024 + 300 - 7, 3, nonzero_samples(rng, 40)),
              sweep_words(2, 2048 + 300 - 7, 5, nonzero_samples(rng, 40))]
    for words in sweeps:
        case.words(words)
        chip.feed(words)
    case.frame(0, chip.frame(64))

    # words offered against the pause are dropped
    case.segment(1)
    case.words(sweep_words(0, AZ_EAST, 100, nonzero_samples(rng, 20)))
    case.segment(2)
    words = sweep_words(1, AZ_EAST, 100, nonzero_samples(rng, 20))
    case.words(words)
    chip.feed(words)
    case.frame(1, chip.frame(64))

    # header run of three
    case.segment(3)
    words = header_words(0, AZ_EAST, 140) + [(1, 150)] + data_words(nonzero_samples(rng, 8))
    words += sweep_words(0, AZ_EAST, 160, nonzero_samples(rng, 8))
    case.words(words)
    chip.feed(words)
    case.frame(2, chip.frame(64))

    # table contents for read-back
    values = [rng.randrange(1 << 32) for _ in range(6)]
    case.raw_block(2, [(SPI_WRITE, ADDR_SINE_ADDR, 1000)]
                   + [(SPI_WRITE, ADDR_SINE_DATA, value) for value in values]
                   + [(SPI_READ, ADDR_SINE_ADDR, 1006), (SPI_WRITE, ADDR_SINE_ADDR, 1000)]
                   + [(SPI_READ, ADDR_SINE_DATA, value) for value in values]
                   + [(SPI_READ, ADDR_SINE_ADDR, 1006), (SPI_WRITE, ADDR_SINE_ADDR, 1023),
                      (SPI_WRITE, ADDR_SINE_DATA, 0x12345678), (SPI_READ, ADDR_SINE_ADDR, 0),
                      (SPI_WRITE, ADDR_SINE_ADDR, 1023), (SPI_READ, ADDR_SINE_DATA, 0x12345678),
                      (SPI_WRITE, ADDR_SINE_ADDR, 300), (SPI_READ, ADDR_SINE_DATA, table[300])])

    # Walking address bits: entry 0 and entry 1023 sit at the ends of every
    # line of the walk, so a stuck bit on the table access path overwrites
    # one of them or reads another entry.
    walk = [1 << bit for bit in range(10)] + [1023 ^ (1 << bit) for bit in range(10)]
    walk_values = {address: 0xA5000000 | (address << 8) | rng.randrange(256) for address in walk}
    operations = []
    for address in walk:
        operations += [(SPI_WRITE, ADDR_SINE_ADDR, address), (SPI_WRITE, ADDR_SINE_DATA, walk_values[address])]
    operations += [(SPI_WRITE, ADDR_SINE_ADDR, 0), (SPI_READ, ADDR_SINE_DATA, table[0]),
                   (SPI_WRITE, ADDR_SINE_ADDR, 1023), (SPI_READ, ADDR_SINE_DATA, 0x12345678)]
    for address in walk:
        operations += [(SPI_WRITE, ADDR_SINE_ADDR, address), (SPI_READ, ADDR_SINE_DATA, walk_values[address])]
    case.raw_block(3, operations)
    return case


# ----------------------------------------------------------------------------
# Run: bist
# ----------------------------------------------------------------------------

# The idle sweep starts at range 1024, east of the mosaic, so every sample is
# dropped and no update is queued while its words stream. STATUS is read
# between two markers, 100 words after its start and 300 before its end.
IDLE_SWEEP_START = 1024
IDLE_SWEEP_WORDS = 4000
IDLE_READ_FIRST = 100
IDLE_READ_MARGIN = 300


def case_bist():
    rng = random.Random(606)
    sites = reset_sites()
    case = Case("bist", sites, correct_table([0, 1]))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)

    case.segment(0)
    for words in general_sweeps(rng, 20):
        case.words(words)
        chip.feed(words)
    chip.clear()
    case.frame(0, chip.frame(64))

    case.segment(1)
    for words in general_sweeps(rng, 12):
        case.words(words)
        chip.feed(words)
    case.frame(1, chip.frame(64))
    chip.clear()
    case.frame(2, chip.frame(64))

    # sweep of dropped samples, with markers for the STATUS.idle reads
    case.segment(2)
    words = sweep_words(0, AZ_EAST, IDLE_SWEEP_START, nonzero_samples(rng, 2 * IDLE_SWEEP_WORDS))
    assert not chip.feed(words), "a sample of the idle sweep lies inside the mosaic"
    case.words(words[:IDLE_READ_FIRST])
    case.marker()
    case.words(words[IDLE_READ_FIRST:-IDLE_READ_MARGIN])
    case.marker()
    case.words(words[-IDLE_READ_MARGIN:])

    # traffic before and after a second BIST
    case.segment(3)
    for words in general_sweeps(rng, 12):
        case.words(words)
        chip.feed(words)
    chip.clear()

    case.segment(4)
    for words in general_sweeps(rng, 12):
        case.words(words)
        chip.feed(words)
    case.frame(3, chip.frame(64))

    # sweep open across BIST
    case.frame(4, open_sweep(case, 2, 5, 607))
    return case


# ----------------------------------------------------------------------------
# Run: forwarding
# ----------------------------------------------------------------------------

def case_forwarding():
    rng = random.Random(707)
    sites = [
        line_site(64, SCALE_FOUR, MODE_MAX),
        line_site(65, SCALE_FOUR, MODE_BLEND, 100),
        line_site(66, SCALE_FOUR, MODE_MAX),
        line_site(64, SCALE_FOUR, MODE_BLEND, 180),
        Site(200.5, 200.5, SCALE_ONE, 0, MODE_MAX),
        Site(200.5, 200.5, SCALE_HALF, 0, MODE_BLEND, 140),
        Site(200.5, 200.5, SCALE_ONE, 0, MODE_BLEND, 60),
        Site(200.5, 200.5, SCALE_HALF, 0, MODE_MAX),
    ]
    case = Case("forwarding", sites, correct_table([0, 512]))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)
    all_samples = []

    def emit(words):
        case.words(words)
        all_samples.extend(chip.feed(words))

    # same-word pairs at distances 1 to 5 samples, isolated and back to back
    case.segment(0)
    pairs = [(0, 2), (0, 3), (1, 3), (3, 1), (2, 0), (1, 1), (3, 3), (0, 0)]
    for distance in range(1, 6):
        for first, second in pairs:
            tile = rng.randint(6, 40)
            length = 2 * ((distance + 1) // 2 + rng.randint(0, 2))
            start = tile - (length - distance)
            emit(sweep_words(first, AZ_EAST, start, nonzero_samples(rng, length)))
            emit(sweep_words(second, AZ_EAST, tile, nonzero_samples(rng, 4)))
            case.idle(40)
    for distance in range(1, 6):
        for first, second in pairs:
            tile = rng.randint(6, 40)
            length = 2 * ((distance + 1) // 2 + rng.randint(0, 2))
            emit(sweep_words(first, AZ_EAST, tile - (length - distance), nonzero_samples(rng, length)))
            emit(sweep_words(second, AZ_EAST, tile, nonzero_samples(rng, 4)))

    # words X, A, B, C, D of one bank, then another site's sweep from A, B, C or D
    case.segment(1)
    for first, second in pairs:
        for offset in range(1, 5):
            emit(sweep_words(first, AZ_EAST, 4, nonzero_samples(rng, 20)))
            emit(sweep_words(second, AZ_EAST, 4 + 4 * offset, nonzero_samples(rng, 12)))
        case.idle(30)

    # dense short sweeps around one point in both modes
    case.segment(2)
    directions = [0, 512, 1024, 1536, 2048, 2560, 3072, 3584]
    for _ in range(400):
        site = rng.randint(4, 7)
        azimuth = rng.choice(directions)
        start = rng.randint(0, 10)
        length = rng.choice((1, 1, 2, 2, 3, 4))
        emit(sweep_words(site, azimuth, start, nonzero_samples(rng, 2 * length)))

    case.frame(0, during_frame(chip, 64, all_samples))
    case.frame(1, chip.frame(64))
    return case


# ----------------------------------------------------------------------------
# Run: rate
# ----------------------------------------------------------------------------

def case_rate():
    rng = random.Random(808)
    sites = [
        Site(0.5, 10.5, SCALE_EIGHTH, 0, MODE_MAX),
        Site(170.5, 0.5, SCALE_EIGHTH, 0, MODE_BLEND, 120),
        Site(40.5, 20.5, SCALE_EIGHTH, 0, MODE_MAX),
        Site(0.5, 150.5, SCALE_HALF, 0, MODE_BLEND, 200),
        Site(234.5, 0.5, SCALE_HALF, 0, MODE_MAX),
        Site(100.5, 100.5, SCALE_HALF, 0, MODE_BLEND, 40),
        Site(8.5, 240.5, SCALE_EIGHTH, 0, MODE_MAX),
        Site(250.5, 6.5, SCALE_HALF, 0, MODE_MAX),
    ]
    case = Case("rate", sites, correct_table([0, 512]))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)
    groups = [
        (0, AZ_EAST, 24, 0, 80),
        (1, AZ_SOUTH, 24, 0, 80),
        (2, AZ_SOUTH_EAST, 24, 0, 80),
        (3, AZ_EAST, 6, 0, 80),
        (4, AZ_SOUTH, 6, 0, 80),
        (5, AZ_SOUTH_EAST, 3, 0, 80),
        (6, AZ_NORTH, 24, 0, 80),
        (7, AZ_WEST, 6, 0, 80),
    ]
    samples = []
    for number, (site, azimuth, count, start, length) in enumerate(groups):
        case.segment(number)
        case.measure(True)
        for j in range(count):
            words = sweep_words(site, azimuth, start + j * length, radar_samples(rng, length))
            case.words(words)
            samples.extend(chip.feed(words))
        case.measure(False)
    case.frame(0, during_frame(chip, 64, samples))
    case.frame(1, chip.frame(64))
    return case


# ----------------------------------------------------------------------------
# Run: framing
# ----------------------------------------------------------------------------

def case_framing():
    rng = random.Random(909)
    sites = reset_sites()
    case = Case("framing", sites, correct_table([0]))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)

    def emit(words, merged=True):
        case.words(words)
        if merged:
            chip.feed(words)
        else:
            chip.project(words)

    # 8-word sweeps back to back
    case.segment(0)
    case.measure(True)
    for j in range(120):
        site = j % 8
        start = (j // 8) * 16
        emit(sweep_words(site, AZ_EAST, start, radar_samples(rng, 16)))
    case.measure(False)

    # one-word sweeps, sent while the bench slows the core clock
    case.segment(5)
    slow_rng = random.Random(919)
    for j in range(120):
        emit(sweep_words(j % 8, AZ_EAST, (j // 8) * 2, radar_samples(slow_rng, 2)))

    # header runs of other lengths
    case.segment(1)
    for run in (3, 1, 4, 5, 3):
        site = rng.randint(0, 7)
        headers = header_words(site, AZ_EAST, 8 * rng.randint(0, 25))
        extra = [(1, rng.randrange(1 << 12)) for _ in range(max(0, run - 2))]
        emit((headers + extra)[:run] if run < 2 else headers + extra)
        emit(data_words(nonzero_samples(rng, 10)))
        emit(sweep_words(rng.randint(0, 7), AZ_EAST, 8 * rng.randint(0, 25), nonzero_samples(rng, 12)))
        emit(header_words(site, AZ_EAST, 5) + header_words(site, AZ_EAST, 9) + data_words(nonzero_samples(rng, 6)))
        emit(sweep_words(rng.randint(0, 7), AZ_EAST, 8 * rng.randint(0, 25), nonzero_samples(rng, 12)))
    case.frame(0, chip.frame(64))

    # header word 1 first after a reset
    for number, kind in ((2, "video"), (3, "core"), (4, "rst")):
        case.segment(number)
        emit(sweep_words(rng.randint(0, 7), AZ_EAST, 8 * rng.randint(0, 25), nonzero_samples(rng, 12)))
        lost = sweep_words(rng.randint(0, 7), AZ_EAST, 8 * rng.randint(0, 25), nonzero_samples(rng, 12))
        case.words(lost[:1])
        case.hold()
        if kind != "video":
            chip.clear()
        chip.projection.reset()
        emit(lost[1:])
        emit(sweep_words(rng.randint(0, 7), AZ_EAST, 8 * rng.randint(0, 25), nonzero_samples(rng, 12)))
        case.frame(number - 1, chip.frame(64))
    return case


# ----------------------------------------------------------------------------
# Run: age
# ----------------------------------------------------------------------------

AGE_EPOCHS = {0: 2, 1: 8, 2: 136, 3: 137, 4: 138,
              5: 248, 6: 249, 7: 250, 8: 251, 9: 252}


def case_age():
    rng = random.Random(1010)
    sites = [line_site(0, SCALE_FOUR), line_site(4, SCALE_FOUR), line_site(8), line_site(12),
             line_site(9), Site(-7.5, 10.5, SCALE_ONE)]
    case = Case("age", sites, correct_table([0]))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1, [1])
    case.site_block(2)
    all_samples = []

    def emit(number, sweeps):
        case.segment(number)
        chip.set_epoch(AGE_EPOCHS[number])
        for words in sweeps:
            case.words(words)
            all_samples.extend(chip.feed(words))

    fast_ray = lambda site: sweep_words(site, AZ_EAST, 0, nonzero_samples(rng, 64, 1, 200))
    emit(0, [fast_ray(1)])
    emit(1, [fast_ray(0), sweep_words(3, AZ_EAST, 0, nonzero_samples(rng, 80))])
    chip.set_epoch(9)
    case.frame(1, chip.frame(64))
    for number in (2, 3, 4):
        emit(number, [fast_ray(0) for _ in range(30)])
    chip.set_epoch(140)
    case.frame(2, chip.frame(64))
    # Tile (0, 2) is stamped at 248 by the last sweep of that epoch. At 249 a
    # sweep whose first eight samples lie west of the mosaic enters the same
    # tile first, and must stamp it again although the previous sweep ended there.
    for m in range(5):
        sweeps = [sweep_words(2, AZ_EAST, 32 * m + 4, nonzero_samples(rng, 2))]
        if m == 0:
            sweeps.append(sweep_words(4, AZ_EAST, 0, nonzero_samples(rng, 4)))
        if m == 1:
            sweeps.insert(0, sweep_words(5, AZ_EAST, 0, nonzero_samples(rng, 12)))
        if m == 4:
            sweeps.append(fast_ray(0))
        emit(5 + m, sweeps)
    chip.set_epoch(4)
    case.frame(3, chip.frame(9))
    case.frame(4, chip.frame(8))
    case.frame(6, chip.frame(10))
    case.frame(5, chip.frame(9))
    case.frame(0, during_frame(chip, 64, all_samples, True))
    return case


# ----------------------------------------------------------------------------
# Run: clear
# ----------------------------------------------------------------------------

def case_clear():
    rng = random.Random(1111)
    sites = [line_site(0, SCALE_EIGHTH, MODE_MAX), line_site(1, SCALE_ONE, MODE_MAX),
             line_site(4, SCALE_EIGHTH, MODE_BLEND, 170), line_site(5, SCALE_ONE, MODE_BLEND, 70),
             line_site(8), line_site(9, SCALE_ONE, MODE_BLEND, 200),
             column_site(248), column_site(249, SCALE_ONE, MODE_BLEND, 120)]
    case = Case("clear", sites, correct_table([0]))
    chip = case.chip
    case.sine_block(0)
    case.site_block(1)

    # forwarding history holding old words at the clear
    case.segment(0)
    for bank in range(8):
        tile_y = bank >> 2
        tile_x = (bank - ((tile_y >> 1) & 3)) & 3
        assert bank_of_tile(tile_x, tile_y) == bank
        words = sweep_words(2 * tile_y, AZ_EAST, 8 * 4 * tile_x, nonzero_samples(rng, 16))
        case.words(words)
        chip.feed(words)
    chip.clear()
    case.segment(1)
    for bank in range(8):
        tile_y = bank >> 2
        tile_x = (bank - ((tile_y >> 1) & 3)) & 3
        words = sweep_words(2 * tile_y + 1, AZ_EAST, 4 * tile_x + 2, nonzero_samples(rng, 2))
        case.words(words)
        chip.feed(words)
    case.frame(0, chip.frame(64))

    # Clear in traffic, twice. The second clear meets rays along y, which
    # change word inside one bank every two samples.
    for number, first, azimuth in ((2, 4, AZ_EAST), (3, 6, AZ_SOUTH)):
        case.segment(number)
        case.marker()
        stream = []
        for start in (0, 80, 160):
            for site in (first, first + 1):
                words = sweep_words(site, azimuth, start, nonzero_samples(rng, 80, 4))
                case.gapped_words(words, 1)
                stream.extend(ray_cells(case, words))
        chip.clear()
        cells, tiles = case.order_list(number - 2, stream)
        case.frame(number - 1, chip.frame(64, cells, tiles))

    # sweep open across a clear
    case.frame(3, open_sweep(case, 2, 4, 1112))
    return case


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

CASES = {
    "workload": case_workload,
    "resets": case_resets,
    "reset_min": case_reset_min,
    "readout_ready": case_readout_ready,
    "registers": case_registers,
    "bist": case_bist,
    "forwarding": case_forwarding,
    "rate": case_rate,
    "framing": case_framing,
    "age": case_age,
    "clear": case_clear,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of Gadolinite-RSC.")
    parser.add_argument("--out", default="tests/cases", help="folder of the case files")
    parser.add_argument("--run", action="append", choices=sorted(CASES), help="runs to write (default all)")
    arguments = parser.parse_args()
    command = "python3 %s --out %s" % (GENERATOR, arguments.out)
    for name in arguments.run or sorted(CASES):
        case = CASES[name]()
        case.write(arguments.out, command)
        print("%-14s video %6d  spi %5d  frames %2d  lists %2d"
              % (name, len(case.video), len(case.spi), len(case.frames), len(case.lists)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

LANES = 4
SWATH_PIXELS = 1024
HALO_PIXELS = 2
LANE_PIXELS = SWATH_PIXELS + 2 * HALO_PIXELS
WORDS_PER_ROW = 128
PIXELS_PER_WORD = 8
SUBPIXELS_PER_PIXEL = 8
BUFFER_ROWS = 16
BUFFER_SRAMS = 8
GRAY_LEVELS = 64

X_UNITS_PER_SUBPIXEL = 16
EDGE_UNITS_PER_SUBPIXEL = 256
EDGE_UNITS_PER_PIXEL = EDGE_UNITS_PER_SUBPIXEL * SUBPIXELS_PER_PIXEL
X_UNITS_PER_SWATH = SWATH_PIXELS * SUBPIXELS_PER_PIXEL * X_UNITS_PER_SUBPIXEL

KIND_TRAPEZOID = 0
KIND_END_OF_BAND = 1
KIND_END_OF_FRAME = 2
KIND_RESERVED = 3

RING_READ = 0
RING_WRITE = 1
RING_COMMIT = 2
RING_NOP = 3

TOP_NODE = 0

LANE_PROFILE = 0x000
LANE_NORM = 0x020
LANE_SPLIT = 0x021
LANE_COMMITS_APPLIED = 0x100
LANE_BANDS_DECIDED = 0x101
LANE_DECIDER_WAITS = 0x102

TOP_TABLE = 0x000
TOP_LANE_ENABLE = 0x040
TOP_WORDS_ACCEPTED = 0x100
TOP_WORDS_DROPPED = 0x101
TOP_COMMITS_APPLIED = 0x102

# Both budgets come from simulation of the RTL (make render-probe), because the walk also waits
# for SRAMs that the slot count of the window and the clear leaves out.
RENDER_BUDGET_WORDS = 720
RENDER_BUDGET_WORDS_FOUR_ROWS = 700


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def check_rows_per_band(rows_per_band):
    if rows_per_band not in (2, 3, 4):
        raise ValueError("rows per band must be 2, 3 or 4")


# configuration

def default_table():
    return tuple(4 * q + (q >> 4) for q in range(GRAY_LEVELS))


def default_profile():
    profile = [0] * 25
    profile[12] = 4
    return tuple(profile)


@dataclass(frozen=True)
class Config:
    profile: tuple = default_profile()
    norm: int = 0
    split: int = 1
    table: tuple = default_table()
    lane_enable: int = 0xF

    def __post_init__(self):
        object.__setattr__(self, "profile", tuple(int(k) for k in self.profile))
        object.__setattr__(self, "table", tuple(int(t) for t in self.table))
        if len(self.profile) != 25 or any(not 0 <= k <= 255 for k in self.profile):
            raise ValueError("profile needs 25 coefficients of 0 to 255")
        if len(self.table) != GRAY_LEVELS or any(not 0 <= t <= 255 for t in self.table):
            raise ValueError("table needs 64 codes of 0 to 255")
        if not 0 <= self.norm <= 15:
            raise ValueError("norm is 0 to 15")
        if not 0 <= self.split <= 7:
            raise ValueError("split is 0 to 7")
        if not 0 <= self.lane_enable <= 15:
            raise ValueError("lane enables are 4 bits")


DEFAULT_CONFIG = Config()


def config_lookup(configs):
    if configs is None:
        return lambda lane, band: DEFAULT_CONFIG
    if isinstance(configs, Config):
        return lambda lane, band: configs
    if callable(configs):
        return configs
    if isinstance(configs, dict):
        return lambda lane, band: configs.get((lane, band), DEFAULT_CONFIG)
    return lambda lane, band: configs[lane][band] if band < len(configs[lane]) else configs[lane][-1]


# trapezoid words

class Trapezoid(NamedTuple):
    kind: int
    y_top: int
    y_end: int
    x_left: int
    x_right: int
    slope_left: int
    slope_right: int


def encode_trapezoid_word(kind=KIND_TRAPEZOID, y_top=0, y_end=0, x_left=0, x_right=0,
                          slope_left=0, slope_right=0, reserved=0):
    if not 0 <= kind <= 3 or not 0 <= y_top <= 63 or not 0 <= y_end <= 63:
        raise ValueError("kind, y_top or y_end out of range")
    if not 0 <= reserved < 1 << 34:
        raise ValueError("reserved field out of range")
    word = kind
    word |= y_top << 2
    word |= y_end << 8
    word |= to_unsigned(x_left, 20) << 14
    word |= to_unsigned(x_right, 20) << 34
    word |= to_unsigned(slope_left, 20) << 54
    word |= to_unsigned(slope_right, 20) << 74
    word |= reserved << 94
    return word


def end_of_band_word():
    return encode_trapezoid_word(kind=KIND_END_OF_BAND)


def end_of_frame_word():
    return encode_trapezoid_word(kind=KIND_END_OF_FRAME)


def decode_trapezoid_word(word):
    return Trapezoid(
        kind=word & 0x3,
        y_top=(word >> 2) & 0x3F,
        y_end=(word >> 8) & 0x3F,
        x_left=to_signed(word >> 14, 20),
        x_right=to_signed(word >> 34, 20),
        slope_left=to_signed(word >> 54, 20),
        slope_right=to_signed(word >> 74, 20),
    )


def is_dropped(trapezoid, rows_per_band):
    if trapezoid.kind == KIND_RESERVED:
        return True
    if trapezoid.kind != KIND_TRAPEZOID:
        return False
    return trapezoid.y_end <= trapezoid.y_top or trapezoid.y_end > 8 * rows_per_band


def encode_lane_word(trapezoid, lane):
    if trapezoid.kind != KIND_TRAPEZOID:
        return trapezoid.kind
    shift = lane * X_UNITS_PER_SWATH
    word = trapezoid.kind
    word |= trapezoid.y_top << 2
    word |= trapezoid.y_end << 8
    word |= to_unsigned(trapezoid.x_left - shift, 21) << 14
    word |= to_unsigned(trapezoid.x_right - shift, 21) << 35
    word |= to_unsigned(trapezoid.slope_left, 20) << 56
    word |= to_unsigned(trapezoid.slope_right, 20) << 76
    return word


def decode_lane_word(word):
    return Trapezoid(
        kind=word & 0x3,
        y_top=(word >> 2) & 0x3F,
        y_end=(word >> 8) & 0x3F,
        x_left=to_signed(word >> 14, 21),
        x_right=to_signed(word >> 35, 21),
        slope_left=to_signed(word >> 56, 20),
        slope_right=to_signed(word >> 76, 20),
    )


# edges, clip and render cost

def edge_positions(trapezoid, subpixel_row):
    step = subpixel_row - trapezoid.y_top
    left = X_UNITS_PER_SUBPIXEL * trapezoid.x_left + trapezoid.slope_left * step
    right = X_UNITS_PER_SUBPIXEL * trapezoid.x_right + trapezoid.slope_right * step
    return left, right


def x_extent(trapezoid):
    left_top, right_top = edge_positions(trapezoid, trapezoid.y_top)
    left_bottom, right_bottom = edge_positions(trapezoid, trapezoid.y_end - 1)
    return min(left_top, left_bottom), max(right_top, right_bottom)


def clip_keeps(trapezoid, lane):
    left, right = x_extent(trapezoid)
    first_pixel = SWATH_PIXELS * lane - HALO_PIXELS
    end_pixel = SWATH_PIXELS * lane + SWATH_PIXELS + HALO_PIXELS
    return left < EDGE_UNITS_PER_PIXEL * end_pixel and right > EDGE_UNITS_PER_PIXEL * first_pixel


def word_column(pixel):
    if pixel < 0:
        return -1
    if pixel >= SWATH_PIXELS:
        return WORDS_PER_ROW
    return pixel // PIXELS_PER_WORD


def render_cost(trapezoid, lane):
    left, right = x_extent(trapezoid)
    offset = EDGE_UNITS_PER_PIXEL * SWATH_PIXELS * lane
    first_pixel = max(-HALO_PIXELS, (left - offset) // EDGE_UNITS_PER_PIXEL)
    last_pixel = min(SWATH_PIXELS + HALO_PIXELS - 1, (right - 1 - offset) // EDGE_UNITS_PER_PIXEL)
    if first_pixel > last_pixel:
        return 1
    pixel_rows = (trapezoid.y_end - 1) // 8 - trapezoid.y_top // 8 + 1
    columns = word_column(last_pixel) - word_column(first_pixel) + 1
    return pixel_rows * columns


# bands at the input

class InputBand(NamedTuple):
    trapezoids: list
    first: bool
    last: bool


def split_bands(words, rows_per_band):
    check_rows_per_band(rows_per_band)
    bands = []
    current = []
    first = True
    accepted = 0
    dropped = 0
    for word in words:
        accepted += 1
        trapezoid = decode_trapezoid_word(word)
        if is_dropped(trapezoid, rows_per_band):
            dropped += 1
            continue
        if trapezoid.kind == KIND_TRAPEZOID:
            current.append(trapezoid)
            continue
        last = trapezoid.kind == KIND_END_OF_FRAME
        bands.append(InputBand(current, first, last))
        current = []
        first = last
    return bands, accepted, dropped


def count_input_words(words, rows_per_band):
    _, accepted, dropped = split_bands(words, rows_per_band)
    return accepted, dropped


# coverage

def coverage_rows(trapezoids, lane, rows_per_band):
    row_span = SUBPIXELS_PER_PIXEL * LANE_PIXELS + 1
    lane_first_subpixel = SUBPIXELS_PER_PIXEL * (SWATH_PIXELS * lane - HALO_PIXELS)
    starts = []
    ends = []
    pixel_rows = []
    for trapezoid in trapezoids:
        rows = np.arange(trapezoid.y_top, trapezoid.y_end, dtype=np.int64)
        step = rows - trapezoid.y_top
        left = X_UNITS_PER_SUBPIXEL * trapezoid.x_left + trapezoid.slope_left * step
        right = X_UNITS_PER_SUBPIXEL * trapezoid.x_right + trapezoid.slope_right * step
        starts.append(-((128 - left) // EDGE_UNITS_PER_SUBPIXEL))
        ends.append(-((128 - right) // EDGE_UNITS_PER_SUBPIXEL))
        pixel_rows.append(rows // SUBPIXELS_PER_PIXEL)
    total = np.zeros((rows_per_band, LANE_PIXELS), dtype=np.int64)
    if not trapezoids:
        return total
    start = np.concatenate(starts) - lane_first_subpixel
    end = np.concatenate(ends) - lane_first_subpixel
    pixel_row = np.concatenate(pixel_rows)
    limit = SUBPIXELS_PER_PIXEL * LANE_PIXELS
    start = np.clip(start, 0, limit)
    end = np.clip(end, 0, limit)
    inside = end > start
    start = start[inside] + pixel_row[inside] * row_span
    end = end[inside] + pixel_row[inside] * row_span
    steps = np.zeros(rows_per_band * row_span, dtype=np.int64)
    np.add.at(steps, start, 1)
    np.add.at(steps, end, -1)
    samples = np.cumsum(steps.reshape(rows_per_band, row_span), axis=1)[:, :limit]
    return samples.reshape(rows_per_band, LANE_PIXELS, SUBPIXELS_PER_PIXEL).sum(axis=2)


def coverage(trapezoid, lane, rows_per_band):
    return coverage_rows([trapezoid], lane, rows_per_band)


def render_band(trapezoids, lane, rows_per_band):
    # every addend is non-negative, so saturating once equals saturating after each add
    return np.minimum(coverage_rows(trapezoids, lane, rows_per_band), 255).astype(np.uint8)


class Band(NamedTuple):
    pixels: np.ndarray
    first: bool
    last: bool
    render_words: int


def render_lane_bands(words, lane, rows_per_band, enabled=None):
    bands, _, _ = split_bands(words, rows_per_band)
    if enabled is None:
        enabled = lambda band: True
    result = []
    for index, band in enumerate(bands):
        if enabled(index):
            kept = [t for t in band.trapezoids if clip_keeps(t, lane)]
        else:
            kept = []
        pixels = render_band(kept, lane, rows_per_band)
        cost = sum(render_cost(t, lane) for t in kept) + 1
        result.append(Band(pixels, band.first, band.last, cost))
    return result


def render_budget(rows_per_band):
    check_rows_per_band(rows_per_band)
    if rows_per_band == 4:
        return RENDER_BUDGET_WORDS_FOUR_ROWS
    return RENDER_BUDGET_WORDS


def render_budget_counts(words, rows_per_band, lane_enable=0xF):
    bands, _, _ = split_bands(words, rows_per_band)
    counts = []
    for band in bands:
        per_lane = []
        for lane in range(LANES):
            kept = [t for t in band.trapezoids if clip_keeps(t, lane)] if lane_enable >> lane & 1 else []
            per_lane.append(sum(render_cost(t, lane) for t in kept) + 1)
        counts.append(per_lane)
    return counts


def decided_band_count(bands):
    count = len(bands)
    if count and not bands[-1].last:
        count -= 1
    return count


# window and convolution

def window_rows(bands, index, rows_per_band):
    band = bands[index]
    above = np.zeros((2, LANE_PIXELS), dtype=np.int64)
    below = np.zeros((2, LANE_PIXELS), dtype=np.int64)
    if not band.first and index > 0:
        above = bands[index - 1].pixels[rows_per_band - 2:].astype(np.int64)
    if not band.last and index + 1 < len(bands):
        below = bands[index + 1].pixels[:2].astype(np.int64)
    return np.concatenate([above, band.pixels.astype(np.int64), below])


def convolve(window, profile, norm, rows_per_band):
    kernel = np.asarray(profile, dtype=np.int64).reshape(5, 5)
    total = np.zeros((rows_per_band, SWATH_PIXELS), dtype=np.int64)
    for dy in range(5):
        for dx in range(5):
            if kernel[dy, dx]:
                total += kernel[dy, dx] * window[dy:dy + rows_per_band, dx:dx + SWATH_PIXELS]
    return np.minimum(total >> norm, 255)


# quantizer

def sat8(value):
    return -128 if value < -128 else 127 if value > 127 else value


def quantize_band(dose, error_above, split):
    rows = len(dose)
    levels = [[0] * SWATH_PIXELS for _ in range(rows)]
    above = [int(e) for e in error_above]
    for row in range(rows):
        dose_row = [int(d) for d in dose[row]]
        level_row = levels[row]
        down = [0] * SWATH_PIXELS
        carry = 0
        for column in range(SWATH_PIXELS):
            x = dose_row[column] + carry + above[column]
            level = (x + 2) >> 2
            if level < 0:
                level = 0
            elif level > 63:
                level = 63
            error = x - 4 * level
            if error < -128:
                error = -128
            elif error > 127:
                error = 127
            carry = error >> split
            down[column] = error - carry
            level_row[column] = level
        above = down
    return np.array(levels, dtype=np.uint8), np.array(above, dtype=np.int8)


# decision and codes

def decide(bands, configs, rows_per_band):
    check_rows_per_band(rows_per_band)
    levels = []
    error_store = np.zeros(SWATH_PIXELS, dtype=np.int8)
    for index in range(decided_band_count(bands)):
        band = bands[index]
        config = configs[index]
        window = window_rows(bands, index, rows_per_band)
        dose = convolve(window, config.profile, config.norm, rows_per_band)
        error_above = np.zeros(SWATH_PIXELS, dtype=np.int8) if band.first else error_store
        band_levels, error_store = quantize_band(dose, error_above, config.split)
        levels.append(band_levels)
    return levels


def codes(levels, tables):
    return [np.asarray(table, dtype=np.uint8)[band_levels] for band_levels, table in zip(levels, tables)]


class LaneBand(NamedTuple):
    codes: np.ndarray
    first: bool
    last: bool
    levels: np.ndarray
    render_words: int


def simulate(words, configs, rows_per_band):
    check_rows_per_band(rows_per_band)
    lookup = config_lookup(configs)
    result = {}
    for lane in range(LANES):
        enabled = lambda band, lane=lane: bool(lookup(lane, band).lane_enable >> lane & 1)
        bands = render_lane_bands(words, lane, rows_per_band, enabled)
        count = decided_band_count(bands)
        band_configs = [lookup(lane, band) for band in range(count)]
        band_levels = decide(bands, band_configs, rows_per_band)
        band_codes = codes(band_levels, [config.table for config in band_configs])
        result[lane] = [
            LaneBand(band_codes[k], bands[k].first, bands[k].last, band_levels[k], bands[k].render_words)
            for k in range(count)
        ]
    return result


def lane_code_slice(band_codes, column):
    value = 0
    for row in range(len(band_codes)):
        value |= int(band_codes[row][column]) << (8 * row)
    return value


def lane_code_stream(lane_bands):
    stream = []
    for band in lane_bands:
        for column in range(SWATH_PIXELS):
            stream.append((column == 0, lane_code_slice(band.codes, column)))
    return stream


# values in cycles without a valid flag

def lane_code_outputs(valid, lane_bands):
    # a lane's dc_code slice in each cycle from a core reset, with valid giving dc_valid per cycle
    stream = lane_code_stream(lane_bands)
    values = []
    last = 0
    taken = 0
    for flag in valid:
        if flag:
            last = stream[taken][1]
            taken += 1
        values.append(last)
    return values


def ring_out_data_outputs(returned):
    # ring_out_data in each ring cycle from a ring reset, with returned giving the word that returns in
    # each cycle or None; None in the result marks a free value
    values = []
    last = None
    for word in returned:
        if word is not None:
            last = word
        values.append(last)
    return values


def lane_level_slice(band_levels, column):
    value = 0
    for row in range(len(band_levels)):
        value |= int(band_levels[row][column]) << (6 * row)
    return value


# row buffer placement

def buffer_row(band, row, rows_per_band):
    return (band * rows_per_band + row) % BUFFER_ROWS


def buffer_sram(row, word):
    return (row + word) % BUFFER_SRAMS


def buffer_address(row, word):
    return WORDS_PER_ROW * (row // BUFFER_SRAMS) + word


# configuration ring

def encode_ring_word(op, hop=0, addr=0, data=0):
    if not 0 <= op <= 3 or not 0 <= hop <= 7 or not 0 <= addr <= 0x7FF or not 0 <= data <= 0xFFFF:
        raise ValueError("ring word field out of range")
    return op << 30 | hop << 27 | addr << 16 | data


class RingWord(NamedTuple):
    op: int
    hop: int
    addr: int
    data: int


def decode_ring_word(word):
    return RingWord(word >> 30 & 0x3, word >> 27 & 0x7, word >> 16 & 0x7FF, word & 0xFFFF)


def node_hop(node):
    return node + 1


def lane_node(lane):
    return lane + 1


def ring_write(node, addr, data):
    return encode_ring_word(RING_WRITE, node_hop(node), addr, data)


def ring_read(node, addr):
    return encode_ring_word(RING_READ, node_hop(node), addr, 0)


def ring_commit():
    return encode_ring_word(RING_COMMIT)


def ring_return(word, value=None):
    fields = decode_ring_word(word)
    if fields.op == RING_COMMIT or fields.hop == 0:
        return word
    nodes = LANES + 1
    if fields.hop > nodes:
        return encode_ring_word(fields.op, fields.hop - nodes, fields.addr, fields.data)
    data = fields.data if fields.op != RING_READ else (value or 0)
    return encode_ring_word(fields.op, 0, fields.addr, data)


def lane_register_writes(lane, config):
    node = lane_node(lane)
    words = [ring_write(node, LANE_PROFILE + j, config.profile[j]) for j in range(25)]
    words.append(ring_write(node, LANE_NORM, config.norm))
    words.append(ring_write(node, LANE_SPLIT, config.split))
    return words


def top_register_writes(config):
    words = [ring_write(TOP_NODE, TOP_TABLE + q, config.table[q]) for q in range(GRAY_LEVELS)]
    words.append(ring_write(TOP_NODE, TOP_LANE_ENABLE, config.lane_enable))
    return words


def configuration_words(top_config, lane_configs=None, commit=True):
    if lane_configs is None:
        lane_configs = [top_config] * LANES
    words = top_register_writes(top_config)
    for lane in range(LANES):
        words += lane_register_writes(lane, lane_configs[lane])
    if commit:
        words.append(ring_commit())
    return words


def staged_value(node, addr, config):
    if node == TOP_NODE:
        if TOP_TABLE <= addr < TOP_TABLE + GRAY_LEVELS:
            return config.table[addr - TOP_TABLE]
        if addr == TOP_LANE_ENABLE:
            return config.lane_enable
        return 0
    if LANE_PROFILE <= addr < LANE_PROFILE + 25:
        return config.profile[addr - LANE_PROFILE]
    if addr == LANE_NORM:
        return config.norm
    if addr == LANE_SPLIT:
        return config.split
    return 0


def register_width(node, addr):
    if node == TOP_NODE:
        if TOP_TABLE <= addr < TOP_TABLE + GRAY_LEVELS:
            return 8
        if addr == TOP_LANE_ENABLE:
            return 4
        if addr in (TOP_WORDS_ACCEPTED, TOP_WORDS_DROPPED, TOP_COMMITS_APPLIED):
            return 16
        return 0
    if LANE_PROFILE <= addr < LANE_PROFILE + 25:
        return 8
    if addr == LANE_NORM:
        return 4
    if addr == LANE_SPLIT:
        return 3
    if addr in (LANE_COMMITS_APPLIED, LANE_BANDS_DECIDED, LANE_DECIDER_WAITS):
        return 16
    return 0


def is_writable(node, addr):
    return register_width(node, addr) > 0 and addr < 0x100

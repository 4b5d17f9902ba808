#!/usr/bin/env python3
import argparse
import itertools
import random
import re
import sys
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lorcha_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
FIRST_LINE = "// made by tests/gen_cases.py, rerun with: python3 tests/gen_cases.py"

EXPECT_MAGIC = 0x4C524331
SAMPLES = 8
BLOCKS = 8
MAX_CANDIDATES = 64
TRAP_DEPTH = 1 << 15
SCRIPT_DEPTH = 1 << 13
EXPECT_DEPTH = 1 << 19

# minimum reset lengths in ring_clk periods
CORE_RESET_MIN = 32
RING_RESET_MIN = 16

# nominal clock periods in ps, used only for offsets and the watchdog
CLK_PS = 714
RING_PS = 10000

PIXEL = 128
NEVER = 0xFFFF
ROW_SLOPE = 256

OP_END = 0x00
OP_SEND = 0x01
OP_SEND_WAIT = 0x02
OP_WAIT_CLK = 0x03
OP_WAIT_OUT = 0x04
OP_RING_WORD = 0x05
OP_RING_READ = 0x06
OP_RING_WAIT = 0x07
OP_SEGMENT = 0x08
OP_DONE = 0x09
OP_CORE_RESET_ON = 0x0A
OP_CORE_RESET_OFF = 0x0B
OP_RING_RESET_ON = 0x0C
OP_RING_RESET_OFF = 0x0D
OP_WAIT_RING = 0x0E
OP_WAIT_PS = 0x0F
OP_FLUSH = 0x10
OP_SEEK = 0x11
OP_WAIT_RING_READY = 0x12
OP_WAIT_RING_TAKEN = 0x13
OP_FIGURE = 0x14
OP_WAIT_TRAP_READY = 0x15
OP_WAIT_RING_PERIODS = 0x16
OP_MARK = 0x17
OP_HEADER = 0xFF


def rows_per_band():
    text = (ROOT / "rtl" / "rast_pkg.sv").read_text()
    match = re.search(r"ROWS_PER_BAND\s*=\s*(\d+)", text)
    return int(match.group(1))


R = rows_per_band()
SUBROWS = 8 * R


# trapezoid words

def trapezoid(y_top, y_end, x_left, x_right, slope_left=0, slope_right=0, kind=model.KIND_TRAPEZOID, reserved=0):
    return model.encode_trapezoid_word(kind, y_top, y_end, x_left, x_right, slope_left, slope_right, reserved)


def rectangle(y_top, y_end, first_pixel, end_pixel):
    return trapezoid(y_top, y_end, PIXEL * first_pixel, PIXEL * end_pixel)


END_OF_BAND = model.end_of_band_word()
END_OF_FRAME = model.end_of_frame_word()


def lane_cost(word, lane):
    shape = model.decode_trapezoid_word(word)
    if shape.kind != model.KIND_TRAPEZOID or model.is_dropped(shape, R) or not model.clip_keeps(shape, lane):
        return 0
    return model.render_cost(shape, lane)


def random_shape(rng, lane, max_width=24):
    y_top = rng.randrange(0, SUBROWS - 1)
    y_end = rng.randrange(y_top + 1, min(SUBROWS, y_top + 12) + 1)
    centre = PIXEL * (1024 * lane + rng.randrange(-3, 1027)) + rng.randrange(PIXEL)
    left = centre - rng.randrange(0, PIXEL * max_width // 2)
    right = centre + rng.randrange(-PIXEL // 2, PIXEL * max_width // 2)
    left = max(-(1 << 19), min((1 << 19) - 1, left))
    right = max(-(1 << 19), min((1 << 19) - 1, right))
    return trapezoid(y_top, y_end, left, right, rng.randrange(-600, 600), rng.randrange(-600, 600))


def random_band(rng, target_cost, max_words, max_width=24, lanes=range(model.LANES)):
    words = []
    cost = [1] * model.LANES
    attempts = 0
    while len(words) < max_words and attempts < 20 * max_words:
        attempts += 1
        lane = rng.choice(list(lanes))
        word = random_shape(rng, lane, max_width)
        costs = [lane_cost(word, k) for k in range(model.LANES)]
        if any(cost[k] + costs[k] > target_cost for k in range(model.LANES)):
            if cost[lane] > target_cost - 8:
                break
            continue
        words.append(word)
        cost = [cost[k] + costs[k] for k in range(model.LANES)]
    return words


# configurations

def spread_profile():
    return [1, 2, 3, 2, 1,
            2, 6, 9, 6, 2,
            3, 9, 16, 9, 3,
            2, 6, 9, 6, 2,
            1, 2, 3, 2, 1]


def random_config(rng, lane_enable=0xF):
    profile = [rng.randrange(0, 40) if rng.random() < 0.7 else 0 for _ in range(25)]
    profile[12] = rng.randrange(20, 256)
    total = sum(profile)
    norm = 0
    while (total * 64) >> norm > 320:
        norm += 1
    norm = min(15, norm)
    table = sorted(rng.randrange(256) for _ in range(model.GRAY_LEVELS))
    if rng.random() < 0.5:
        table = [rng.randrange(256) for _ in range(model.GRAY_LEVELS)]
    return model.Config(profile=profile, norm=norm, split=rng.randrange(8), table=table, lane_enable=lane_enable)


def spread_config(norm=4, split=1, table=None, lane_enable=0xF):
    if table is None:
        table = model.default_table()
    return model.Config(profile=spread_profile(), norm=norm, split=split, table=table, lane_enable=lane_enable)


def calibration_table():
    return [min(255, int(round(255 * (q / 63) ** 0.8))) for q in range(model.GRAY_LEVELS)]


# expected codes

def crc(codes):
    return zlib.crc32(np.ascontiguousarray(codes.T).tobytes()) & 0xFFFFFFFF


def block_crcs(codes):
    width = codes.shape[1] // BLOCKS
    return [crc(codes[:, width * block:width * (block + 1)]) for block in range(BLOCKS)]


def samples(codes, rng):
    flat = np.ascontiguousarray(codes.T).reshape(-1)
    values, counts = np.unique(flat, return_counts=True)
    background = values[np.argmax(counts)]
    places = np.nonzero(flat != background)[0]
    chosen = list(places[:5])
    if len(places) > 7:
        chosen += sorted(rng.sample(list(places[5:-1]), 2))
    if len(places) > 5:
        chosen.append(places[-1])
    extra = 0
    while len(chosen) < SAMPLES:
        chosen.append(extra * 1021 % flat.size)
        extra += 1
    result = []
    for place in chosen[:SAMPLES]:
        column, row = divmod(int(place), R)
        result.append(1 << 31 | row << 28 | column << 16 | int(codes[row, column]))
    return result


class Commit:
    def __init__(self, options, low, high, ordinal, after=False, may_skip=False, enables=None):
        self.options = options
        self.low = low
        self.high = high
        self.ordinal = ordinal
        self.after = after
        self.may_skip = may_skip
        self.enables = enables


class Segment:
    def __init__(self, initial):
        self.initial = list(initial)
        self.words = []
        self.commits = []
        self.commit_count = 0
        self.cut = False

    def closed_bands(self):
        bands, _, _ = model.split_bands(self.words, R)
        return bands

    def band_count(self):
        return len(self.closed_bands())

    def decided_count(self):
        bands = self.closed_bands()
        return model.decided_band_count([model.Band(None, b.first, b.last, 0) for b in bands])

    def choices(self, decided):
        # a switch at band `decided` means not within this segment, and an enable band of NEVER means
        # that the commit leaves the lane enables as they were
        result = []
        for commit in self.commits:
            if commit.enables is None:
                enables = [NEVER]
            else:
                enables = range(commit.enables[0], min(decided, commit.enables[1]) + 1)
            choice = []
            for band in range(max(0, commit.low), min(decided, commit.high) + 1):
                options = range(len(commit.options)) if band < decided else range(1)
                choice += [(band, option, enable) for option in options for enable in enables]
            if commit.may_skip:
                choice.append((NEVER, 0, NEVER))
            result.append(choice)
        return result

    def ordered(self, switch, decided):
        previous = None
        for j, band in enumerate(switch):
            if band == NEVER:
                continue
            if previous is not None:
                if band < previous or (self.commits[j].after and band <= previous and band < decided):
                    return False
            previous = band
        return True

    def expected(self, rng):
        decided = self.decided_count()
        lanes = [dict() for _ in range(model.LANES)]
        for choice in itertools.product(*self.choices(decided)):
            switch = [band for band, _, _ in choice]
            if not self.ordered(switch, decided):
                continue

            def lookup(lane, band, choice=choice):
                config = self.initial[lane]
                enable = self.initial[lane].lane_enable
                for j, commit in enumerate(self.commits):
                    if choice[j][0] <= band:
                        config = commit.options[choice[j][1]][lane]
                    if choice[j][2] <= band:
                        enable = commit.options[choice[j][1]][lane].lane_enable
                return model.Config(config.profile, config.norm, config.split, config.table, enable)

            result = model.simulate(self.words, lookup, R)
            for lane in range(model.LANES):
                bands = result[lane]
                key = tuple(crc(band.codes) for band in bands)
                if key not in lanes[lane]:
                    lanes[lane][key] = ([band.codes for band in bands], set())
                lanes[lane][key][1].add(tuple((enable & 0xFFFF) << 16 | band for band, _, enable in choice))
        records = []
        for lane in range(model.LANES):
            candidates = list(lanes[lane].items())
            if len(candidates) > MAX_CANDIDATES:
                raise ValueError(f"lane {lane}: {len(candidates)} candidates")
            header = [decided, len(candidates), SAMPLES, len(self.commits)]
            header += [commit.ordinal for commit in self.commits]
            blocks = []
            for key, (codes, switches) in candidates:
                block = [len(switches)]
                for switch in sorted(switches):
                    block += list(switch)
                for band, band_codes in enumerate(codes):
                    block.append(key[band])
                    block += block_crcs(band_codes)
                    block += samples(band_codes, rng)
                blocks.append(block)
            records.append((header, blocks))
        return records, [len(lanes[lane]) for lane in range(model.LANES)]


# cases

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.script = []
        self.segments = []
        self.staged = [model.DEFAULT_CONFIG] * model.LANES
        self.active = [model.DEFAULT_CONFIG] * model.LANES
        self.estimate = 0
        self.committed_enable = model.DEFAULT_CONFIG.lane_enable
        self.commits_since_reset = 0
        self.top_commits_since_reset = 0
        self.words_since_reset = 0
        self.dropped_since_reset = 0
        self.bands_since_reset = 0
        self.bands_base = 0
        self.segment = None
        self.new_segment()

    def op(self, code, a=0, b=0, cycles=0):
        self.script.append((code, a, b))
        self.estimate += cycles

    # segments and traffic

    def new_segment(self):
        self.segment = Segment(self.active)
        self.segments.append(self.segment)
        self.op(OP_SEGMENT, len(self.segments) - 1)

    # Frames are independent, so a new part with its own candidates may start between frames once every
    # band is out. Band numbers restart in the part.
    def new_part(self):
        self.bands_base += self.segment.decided_count()
        self.new_segment()

    def send(self, words, gap_chance=0, gap_max=0):
        self.words += words
        self.segment.words += words
        accepted, dropped = model.count_input_words(words, R)
        self.words_since_reset += accepted
        self.dropped_since_reset += dropped
        self.op(OP_SEND, len(words), gap_max << 8 | gap_chance, len(words) * (1 + gap_chance * gap_max // 256))

    def send_wait(self):
        self.op(OP_SEND_WAIT)

    def done(self, measure=False):
        self.send_wait()
        self.bands_since_reset = self.bands_base + self.segment.decided_count()
        self.op(OP_DONE, 1 if measure else 0, self.segment.decided_count(), 1024 * 3)
        for commit in self.segment.commits:
            self.active = list(commit.options[0])

    def wait_out(self, band, column, lane=0):
        self.op(OP_WAIT_OUT, lane, band * 1024 + column)

    def wait_clk(self, cycles):
        self.op(OP_WAIT_CLK, 0, cycles, cycles)

    def wait_ring(self, cycles):
        self.op(OP_WAIT_RING, 0, cycles, cycles * RING_PS // CLK_PS)

    def wait_ps(self, ps):
        self.op(OP_WAIT_PS, 0, ps, ps // CLK_PS)

    def mark(self, step):
        self.op(OP_MARK, step)

    # ring

    def ring_word(self, word):
        self.op(OP_RING_WORD, 0, word, 3 * RING_PS // CLK_PS)

    def ring_read(self, node, addr, low, high=None, slot=None):
        if high is None:
            high = low
        capture = 0 if slot is None else 1 << 16 | slot << 17
        self.op(OP_RING_READ, capture | (node + 1) << 11 | addr, (high & 0xFFFF) << 16 | (low & 0xFFFF),
                3 * RING_PS // CLK_PS)

    def ring_wait(self):
        self.op(OP_RING_WAIT, 0, 0, 40 * RING_PS // CLK_PS)

    def write_lane(self, lane, config, only_profile=False):
        old = self.staged[lane]
        node = model.lane_node(lane)
        norm = old.norm if only_profile else config.norm
        split = old.split if only_profile else config.split
        for j in range(25):
            if config.profile[j] != old.profile[j]:
                self.ring_word(model.ring_write(node, model.LANE_PROFILE + j, config.profile[j]))
        if norm != old.norm:
            self.ring_word(model.ring_write(node, model.LANE_NORM, norm))
        if split != old.split:
            self.ring_word(model.ring_write(node, model.LANE_SPLIT, split))
        self.staged[lane] = model.Config(config.profile, norm, split, old.table, old.lane_enable)

    def write_top(self, config):
        old = self.staged[0]
        for q in range(model.GRAY_LEVELS):
            if config.table[q] != old.table[q]:
                self.ring_word(model.ring_write(model.TOP_NODE, model.TOP_TABLE + q, config.table[q]))
        if config.lane_enable != old.lane_enable:
            self.ring_word(model.ring_write(model.TOP_NODE, model.TOP_LANE_ENABLE, config.lane_enable))
        self.staged = [model.Config(s.profile, s.norm, s.split, config.table, config.lane_enable)
                       for s in self.staged]

    def write_config(self, configs):
        if isinstance(configs, model.Config):
            configs = [configs] * model.LANES
        self.write_top(configs[0])
        for lane in range(model.LANES):
            self.write_lane(lane, configs[lane])

    def push_commit(self):
        self.ring_word(model.ring_commit())
        self.segment.commit_count += 1
        return self.segment.commit_count - 1

    def commit(self, low=None, high=None, after=False, wait=True, options=None, may_skip=False, enables=None):
        ordinal = self.push_commit()
        idle = low is None
        if idle:
            low = high = self.segment.band_count()
        if options is None:
            options = [list(self.staged)]
        if options[0][0].lane_enable != self.committed_enable:
            if idle:
                enables = (low, low)
            elif enables is None:
                raise ValueError("a commit in traffic that changes the lane enables needs their window")
            self.committed_enable = options[0][0].lane_enable
        else:
            enables = None
        self.segment.commits.append(Commit(options, low, high, ordinal, after, may_skip, enables))
        self.commits_since_reset += 1
        self.top_commits_since_reset += 1
        if wait:
            self.ring_wait()

    def read_status(self, exact=True):
        mask = 0xFFFF
        self.wait_ring(20)
        if exact:
            self.ring_read(model.TOP_NODE, model.TOP_WORDS_ACCEPTED, self.words_since_reset & mask)
            self.ring_read(model.TOP_NODE, model.TOP_WORDS_DROPPED, self.dropped_since_reset & mask)
            self.ring_read(model.TOP_NODE, model.TOP_COMMITS_APPLIED, self.top_commits_since_reset & mask)
            for lane in range(model.LANES):
                node = model.lane_node(lane)
                self.ring_read(node, model.LANE_COMMITS_APPLIED, self.commits_since_reset & mask)
                self.ring_read(node, model.LANE_BANDS_DECIDED, self.bands_since_reset & mask)
        self.ring_wait()

    def read_staged(self):
        for lane in range(model.LANES):
            node = model.lane_node(lane)
            config = self.staged[lane]
            for addr in (model.LANE_PROFILE + self.rng.randrange(25), model.LANE_NORM, model.LANE_SPLIT):
                self.ring_read(node, addr, model.staged_value(node, addr, config))
        for addr in (model.TOP_TABLE + self.rng.randrange(64), model.TOP_LANE_ENABLE):
            self.ring_read(model.TOP_NODE, addr, model.staged_value(model.TOP_NODE, addr, self.staged[0]))
        self.ring_wait()

    # resets

    def core_reset_on(self, offset_ps=0):
        self.op(OP_CORE_RESET_ON, 0, offset_ps, offset_ps // CLK_PS)
        self.segment.cut = True
        self.committed_enable = model.DEFAULT_CONFIG.lane_enable
        self.active = [model.DEFAULT_CONFIG] * model.LANES
        self.commits_since_reset = 0
        self.top_commits_since_reset = 0
        self.words_since_reset = 0
        self.dropped_since_reset = 0
        self.bands_since_reset = 0
        self.bands_base = 0

    def core_reset_off(self):
        self.op(OP_CORE_RESET_OFF, 0, 0, 400)

    def ring_reset_on(self, offset_ps=0):
        self.op(OP_RING_RESET_ON, 0, offset_ps, offset_ps // CLK_PS)
        self.staged = [model.DEFAULT_CONFIG] * model.LANES

    def ring_reset_off(self):
        self.op(OP_RING_RESET_OFF, 0, 0, 100)

    def wait_ring_periods(self, count):
        self.op(OP_WAIT_RING_PERIODS, 0, count, count * RING_PS // CLK_PS)

    def restart_traffic(self):
        self.op(OP_FLUSH)
        self.op(OP_SEEK, len(self.words))

    def finish(self):
        self.op(OP_END)

    # output

    def write(self):
        CASES.mkdir(parents=True, exist_ok=True)
        if len(self.words) > TRAP_DEPTH or len(self.script) + 1 > SCRIPT_DEPTH:
            raise ValueError(f"{self.name}: too many words or script entries")
        watchdog = 2 * self.estimate + 30000
        lines = [FIRST_LINE, f"{OP_HEADER:02x}{0:06x}{watchdog:08x}"]
        lines += [f"{code:02x}{a:06x}{b & 0xFFFFFFFF:08x}" for code, a, b in self.script]
        (CASES / f"{self.name}.script.hex").write_text("\n".join(lines) + "\n")
        lines = [FIRST_LINE] + [f"{word:x}" for word in self.words]
        if not self.words:
            lines.append("0")
        (CASES / f"{self.name}.trap.hex").write_text("\n".join(lines) + "\n")

        expect = [EXPECT_MAGIC, len(self.segments), R] + [0] * len(self.segments)
        summary = []
        for index, segment in enumerate(self.segments):
            expect[3 + index] = len(expect)
            header = len(expect)
            expect += [1 if segment.cut else 0] + [0] * model.LANES
            records, counts = segment.expected(self.rng)
            for lane, (record, blocks) in enumerate(records):
                expect[header + 1 + lane] = len(expect)
                table = len(expect) + len(record)
                expect += record + [0] * len(blocks)
                for index, block in enumerate(blocks):
                    expect[table + index] = len(expect)
                    expect += block
            summary.append(f"{segment.decided_count()}b/{'/'.join(map(str, counts))}c")
        if len(expect) > EXPECT_DEPTH:
            raise ValueError(f"{self.name}: expected data too large")
        lines = [FIRST_LINE] + [f"{word:x}" for word in expect]
        (CASES / f"{self.name}.expect.hex").write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {len(self.words)} words, {len(self.script)} steps, segments {' '.join(summary)}, "
              f"about {self.estimate} cycles")


def frame(bands):
    words = []
    for index, band in enumerate(bands):
        words += band
        words.append(END_OF_FRAME if index == len(bands) - 1 else END_OF_BAND)
    return words


def build_smoke():
    case = Case("smoke", 1)
    case.ring_read(model.TOP_NODE, model.TOP_TABLE + 5, model.default_table()[5])
    case.ring_read(model.lane_node(2), model.LANE_PROFILE + 12, 4)
    case.ring_word(model.ring_write(model.lane_node(1), model.LANE_NORM, 0xFFF3))
    case.ring_read(model.lane_node(1), model.LANE_NORM, 3)
    case.ring_word(model.ring_write(model.lane_node(1), model.LANE_NORM, 0))
    case.ring_read(model.lane_node(1), model.LANE_NORM, 0)
    case.ring_word(model.ring_write(model.TOP_NODE, model.TOP_WORDS_ACCEPTED, 0x1234))
    case.ring_read(model.TOP_NODE, model.TOP_WORDS_ACCEPTED, 0)
    case.ring_read(model.lane_node(0), 0x050, 0)
    case.ring_word(model.encode_ring_word(model.RING_READ, 6, 0x00C, 0x5A5A))
    case.ring_word(model.encode_ring_word(model.RING_WRITE, 7, 0x020, 0x0007))
    case.ring_word(model.encode_ring_word(model.RING_NOP, 3, 0x021, 0xBEEF))
    case.ring_word(model.encode_ring_word(model.RING_NOP, 0, 0x7FF, 0x1111))
    case.ring_wait()
    bands = []
    bands.append([rectangle(0, SUBROWS, 1024 * lane + 100, 1024 * lane + 140) for lane in range(4)])
    bands.append([trapezoid(3, SUBROWS - 2, PIXEL * (1024 * lane + 500), PIXEL * (1024 * lane + 520), 300, -200)
                  for lane in range(4)] + [rectangle(9, 20, 1020, 1030)])
    bands.append([rectangle(4, 12, 2000, 2100)])
    case.send(frame(bands))
    case.done()
    case.read_status()
    case.finish()
    return case


def build_random():
    case = Case("random", 2)
    rng = case.rng
    configs = [random_config(rng) for _ in range(model.LANES)]
    case.write_config(configs)
    case.commit()
    case.read_staged()
    for frame_bands, gap_chance in ((5, 40), (3, 0)):
        bands = []
        for _ in range(frame_bands):
            band = random_band(rng, rng.randrange(200, 700), 700, max_width=rng.choice((8, 24, 80)))
            for _ in range(12):
                spot = rng.randrange(len(band) + 1)
                choice = rng.randrange(4)
                if choice == 0:
                    word = trapezoid(0, 0, 0, 0, kind=model.KIND_RESERVED)
                elif choice == 1:
                    y_top = rng.randrange(1, SUBROWS)
                    word = trapezoid(y_top, rng.randrange(0, y_top + 1), PIXEL * 10, PIXEL * 900)
                elif choice == 2:
                    word = trapezoid(rng.randrange(0, SUBROWS), rng.randrange(SUBROWS + 1, 64), PIXEL * 5,
                                     PIXEL * 3000)
                else:
                    word = trapezoid(rng.randrange(0, 8), rng.randrange(9, SUBROWS),
                                     PIXEL * rng.randrange(0, 4000), PIXEL * rng.randrange(0, 4000),
                                     reserved=rng.randrange(1, 1 << 34))
                band.insert(spot, word)
            bands.append(band)
        case.send(frame(bands), gap_chance, 6)
    case.done()
    case.read_status()
    case.finish()
    return case


def build_edges():
    case = Case("edges", 3)
    rng = case.rng
    case.write_config(spread_config(norm=5))
    case.commit()
    bands = []

    # shared edges on sample points, across and along the slopes
    band = []
    for lane in range(4):
        base = 1024 * lane + 40
        for pair in range(6):
            x0 = PIXEL * (base + 30 * pair)
            x1 = 16 * (8 * (base + 30 * pair + 7) + pair) + 8
            x2 = PIXEL * (base + 30 * pair + 20)
            slope = (pair - 3) * ROW_SLOPE
            band.append(trapezoid(0, SUBROWS, x0, x1, 0, slope))
            band.append(trapezoid(0, SUBROWS, x1, x2, slope, 0))
        split_row = rng.randrange(1, SUBROWS)
        band.append(trapezoid(0, split_row, PIXEL * (base + 300), PIXEL * (base + 320) + 8, 32, -48))
        x_left = 16 * PIXEL * (base + 300) + 32 * split_row
        x_right = 16 * (PIXEL * (base + 320) + 8) - 48 * split_row
        band.append(trapezoid(split_row, SUBROWS, x_left // 16, x_right // 16, 32, -48))
        band.append(trapezoid(0, SUBROWS, PIXEL * (base + 400) + 8, PIXEL * (base + 410) + 8))
        band.append(trapezoid(0, SUBROWS, PIXEL * (base + 410) + 8, PIXEL * (base + 420) + 8))
    bands.append(band)

    # saturation
    band = []
    for lane in range(4):
        base = 1024 * lane + 200
        for layers, start in ((3, 0), (4, 40), (5, 80), (8, 120)):
            band += [rectangle(0, SUBROWS, base + start, base + start + 20)] * layers
        band += [trapezoid(2, SUBROWS - 3, PIXEL * (base + 200), PIXEL * (base + 230), 90, -70)] * 6
    bands.append(band)

    # swath edges and the halo
    band = []
    for lane in range(4):
        edge = 1024 * lane
        band.append(rectangle(0, 8, edge - 3, edge + 2))
        band.append(rectangle(8, 16, edge - 2, edge))
        band.append(rectangle(16, 24, edge - 1, edge + 1))
        if lane < 3:
            band.append(rectangle(24, SUBROWS, edge + 1022, edge + 1026))
        band.append(trapezoid(0, SUBROWS, PIXEL * (edge - 6), PIXEL * (edge - 2)))
        band.append(trapezoid(1, SUBROWS - 1, PIXEL * (edge - 5), PIXEL * (edge - 2) + 5))
    band.append(trapezoid(0, SUBROWS, (1 << 19) - PIXEL * 3, (1 << 19) - 1, 0, 300))
    band.append(trapezoid(0, SUBROWS, (1 << 19) - 1, (1 << 19) - 1, 0, 4 * ROW_SLOPE))
    bands.append(band)

    # beyond the field
    band = []
    band.append(rectangle(0, SUBROWS, -3000, -2000))
    band.append(rectangle(0, 16, -900, 3))
    band.append(trapezoid(0, SUBROWS, -PIXEL * 40, -PIXEL * 30, 3 * ROW_SLOPE, 4 * ROW_SLOPE))
    band.append(trapezoid(0, SUBROWS, PIXEL * 4080, (1 << 19) - 1, 200 * ROW_SLOPE, 600 * ROW_SLOPE))
    band.append(trapezoid(4, 20, -(1 << 19), (1 << 19) - 1))
    band.append(trapezoid(0, SUBROWS, PIXEL * 4000, PIXEL * 4010, 2047 * ROW_SLOPE // 256, -2048 * ROW_SLOPE // 256))
    band.append(trapezoid(0, SUBROWS, PIXEL * 3000, PIXEL * 3100, (1 << 19) - 1, -(1 << 19)))
    bands.append(band)
    case.send(frame(bands))
    case.done()
    case.read_status()
    case.finish()
    return case


def build_frames():
    case = Case("frames", 4)
    rng = case.rng
    case.write_config(spread_config(norm=5, split=2))
    case.commit()

    def edge_band(top, bottom):
        band = random_band(rng, 300, 250)
        for lane in range(4):
            if top:
                band.append(rectangle(0, 5, 1024 * lane + 100, 1024 * lane + 900))
            if bottom:
                band.append(rectangle(SUBROWS - 5, SUBROWS, 1024 * lane + 50, 1024 * lane + 950))
        return band

    # one job, every band decided and out
    case.send(frame([edge_band(True, False), edge_band(False, False), edge_band(True, True),
                     edge_band(False, True)]))
    case.done()

    # frames back to back, coverage at both edges of each
    case.send(frame([edge_band(True, True), edge_band(True, True), edge_band(True, True)]) +
              frame([edge_band(True, True), edge_band(True, True)]) +
              frame([edge_band(True, True)]) +
              frame([[]]) +
              frame([edge_band(True, True), []]))
    case.done()
    case.read_status()
    case.finish()
    return case


def unique_slivers(lane, count, start=0):
    words = []
    for j in range(start, start + count):
        row = j % R
        pixel = (j // R * 7 + row * 3) % 1024
        height = 1 + j % 7
        top = 8 * row + (j // 7) % (8 - height + 1)
        words.append(rectangle(top, top + height, 1024 * lane + pixel, 1024 * lane + pixel + 1))
    return words


def build_queue():
    case = Case("queue", 5)
    rng = case.rng
    lane = 2
    bands = []

    # one word a cycle, one render word each, far more than the lane can decide in a band time
    for index in range(4):
        bands.append(unique_slivers(lane, 700, 700 * index))

    # pairs on one buffer word, back to back
    band = []
    for j in range(200):
        pixel = 8 * (j % 128) + j // 128
        row = j % R
        band.append(rectangle(8 * row + 1, 8 * row + 4, 1024 * lane + pixel, 1024 * lane + pixel + 1))
        band.append(rectangle(8 * row + 2, 8 * row + 7, 1024 * lane + pixel, 1024 * lane + pixel + 1))
    bands.append(band)

    # wide words that take several render cycles each
    band = []
    for j in range(300):
        row = j % R
        pixel = (j * 13) % 1000
        band.append(trapezoid(8 * row + j % 3, 8 * row + 5, PIXEL * (1024 * lane + pixel),
                              PIXEL * (1024 * lane + pixel + 17) + j % 100))
    bands.append(band)
    case.send(frame(bands))

    # the same run with gaps at the input
    bands = [unique_slivers(lane, 600, 3000 + 600 * index) for index in range(3)]
    case.send(frame(bands), 60, 9)
    case.done()
    case.read_status()
    case.finish()
    return case


def build_commit():
    case = Case("commit", 6)
    rng = case.rng
    configs_a = [random_config(rng) for _ in range(model.LANES)]
    case.write_config(configs_a)
    case.commit()
    case.read_staged()

    # commits in mid band, two back to back, new profile written right after
    bands = [random_band(rng, 500, 600, max_width=40) for _ in range(10)]
    case.send(frame(bands))
    configs_b = [random_config(rng) for _ in range(model.LANES)]
    case.write_config(configs_b)
    case.wait_out(2, 150)
    case.commit(2, 5, wait=False)

    # few writes, so the next commit meets each lane's pending bank still busy
    configs_c = [model.Config(b.profile, (b.norm + 1 + lane) % 16, (b.split + 3) % 8, b.table)
                 for lane, b in enumerate(configs_b)]
    case.write_config(configs_c)
    case.commit(3, 7, after=True, wait=False)
    configs_d = [model.Config(random_config(rng).profile, c.norm, c.split, c.table) for c in configs_c]
    for lane in range(model.LANES):
        case.write_lane(lane, configs_d[lane], only_profile=True)
    case.ring_read(model.lane_node(3), model.LANE_COMMITS_APPLIED, 1, 3)
    case.ring_read(model.TOP_NODE, model.TOP_COMMITS_APPLIED, 1, 3)
    case.ring_wait()
    case.read_staged()
    case.wait_out(6, 600)
    case.ring_read(model.lane_node(0), model.LANE_BANDS_DECIDED, 5, 11)
    case.commit(6, 9, after=True, wait=False)
    case.ring_wait()
    case.done()
    case.read_status()

    # table only, and lane 1 disabled, while the input is inside the third band of a frame
    case.new_part()
    bands = [random_band(rng, 500, 500) for _ in range(5)]
    words = frame(bands)
    split = len(bands[0]) + len(bands[1]) + len(bands[2]) // 2 + 2
    first = case.segment.band_count()
    case.send(words[:split])
    config = model.Config(configs_d[0].profile, configs_d[0].norm, configs_d[0].split, calibration_table(), 0xD)
    case.write_top(config)
    case.send_wait()
    case.commit(first, first + 4, wait=False, enables=(first + 2, first + 5))
    case.send(words[split:])
    case.ring_wait()
    case.done()

    # lanes enabled again, norm and split of every lane changed
    case.new_part()
    case.write_top(model.Config(table=calibration_table(), lane_enable=0xF))
    for lane in range(model.LANES):
        staged = case.staged[lane]
        case.write_lane(lane, model.Config(staged.profile, (staged.norm + 1) % 16, (staged.split + 3) % 8))
    case.commit()
    case.read_status()
    case.read_staged()
    bands = [random_band(rng, 500, 500) for _ in range(2)]
    case.send(frame(bands))
    case.done()
    case.read_status()

    # Back to back in mid band. The second commit enters right after the first returns, while every
    # lane still decides the band in which it copied the first, and it changes the profiles and the
    # table again. The top must hold it until every drive map has loaded the first table.
    case.new_part()
    configs_e = [random_config(rng) for _ in range(model.LANES)]
    case.write_config(configs_e)
    bands = [random_band(rng, 500, 500) for _ in range(6)]
    case.send(frame(bands))
    case.wait_out(1, 8)
    case.commit(1, 3, wait=False)
    table = list(case.staged[0].table)
    for q in range(2, model.GRAY_LEVELS, 4):
        table[q] = (table[q] + 97) % 256
    case.write_top(model.Config(table=table, lane_enable=0xF))
    for lane in range(model.LANES):
        staged = case.staged[lane]
        profile = list(staged.profile)
        profile[12] = (profile[12] + 60) % 256
        profile[7] = (profile[7] + 25) % 256
        case.write_lane(lane, model.Config(profile, staged.norm, staged.split))
    case.commit(2, 5, after=True, wait=False)
    case.ring_wait()
    case.done()
    case.read_status()
    case.finish()
    return case


def build_reset_core():
    case = Case("reset_core", 7)
    rng = case.rng
    configs = [random_config(rng) for _ in range(model.LANES)]
    case.write_config(configs)
    case.commit()

    # reset in mid traffic
    bands = [random_band(rng, 500, 600) for _ in range(4)]
    case.send(frame(bands))
    case.wait_out(2, 333)
    case.wait_ps(rng.randrange(CLK_PS))
    case.core_reset_on()
    case.wait_clk(16)
    case.new_segment()
    case.restart_traffic()

    # held at the input, so the first word goes in the first cycle trap_ready rises
    bands = [random_band(rng, 500, 600) for _ in range(3)]
    case.send(frame(bands))
    case.wait_ring_periods(CORE_RESET_MIN)
    case.core_reset_off()
    case.done()
    case.read_status()
    case.read_staged()

    # reset while a commit goes round the ring
    for offset in (3, 9):
        case.push_commit()
        case.op(OP_WAIT_RING_TAKEN)
        case.wait_ring(offset)
        case.wait_ps(rng.randrange(RING_PS))
        case.core_reset_on()
        case.wait_clk(16)
        case.new_segment()
        case.wait_ring_periods(CORE_RESET_MIN)
        case.core_reset_off()
        case.ring_wait()
        case.op(OP_WAIT_TRAP_READY)
        bands = [random_band(rng, 400, 400) for _ in range(2)]
        case.send(frame(bands))
        case.done()
        case.read_status()

    # staging survived both resets
    case.commit()
    bands = [random_band(rng, 400, 400) for _ in range(2)]
    case.send(frame(bands))
    case.done()
    case.read_status()
    case.finish()
    return case


def build_reset_ring():
    case = Case("reset_ring", 8)
    rng = case.rng
    configs_a = [random_config(rng) for _ in range(model.LANES)]
    case.write_config(configs_a)
    case.commit()
    bands = [random_band(rng, 500, 600) for _ in range(10)]
    case.send(frame(bands))

    # staged only, then lost to the ring reset
    case.write_config([random_config(rng) for _ in range(model.LANES)])
    case.wait_out(2, 200)
    case.ring_read(model.lane_node(1), model.LANE_BANDS_DECIDED, 1, 4)
    case.wait_ps(rng.randrange(RING_PS))
    case.ring_reset_on()
    case.wait_ring(8)

    # held at the ring input, so it goes in the first cycle ring_in_ready rises
    case.ring_read(model.lane_node(2), model.LANE_PROFILE + 12, 4)
    case.wait_ring_periods(RING_RESET_MIN)
    case.ring_reset_off()
    case.ring_wait()
    case.read_staged()

    # ring reset while a commit goes round
    configs_c = [random_config(rng) for _ in range(model.LANES)]
    case.write_config(configs_c)
    case.wait_out(5, 100)
    # each node keeps its pending bank, or takes the commit's staged values or the defaults
    defaults = [model.Config(table=case.staged[0].table, lane_enable=case.staged[0].lane_enable)] * model.LANES
    case.commit(5, 10, wait=False, options=[list(case.staged), defaults], may_skip=True)
    case.op(OP_WAIT_RING_TAKEN)
    case.wait_ring(7)
    case.ring_reset_on(rng.randrange(RING_PS))
    case.wait_ring_periods(RING_RESET_MIN)
    case.ring_reset_off()
    case.op(OP_WAIT_RING_READY)
    case.wait_ring(20)
    case.ring_read(model.lane_node(0), model.LANE_COMMITS_APPLIED, 1, 2)
    case.ring_read(model.lane_node(3), model.LANE_COMMITS_APPLIED, 1, 2)
    case.ring_wait()
    case.done()

    # a full configuration committed afterwards takes effect exactly
    case.new_part()
    configs_d = [random_config(rng) for _ in range(model.LANES)]
    case.staged = [model.DEFAULT_CONFIG] * model.LANES
    case.write_config(configs_d)
    case.commit()
    case.read_staged()
    bands = [random_band(rng, 500, 600) for _ in range(2)]
    case.send(frame(bands))
    case.done()
    case.ring_read(model.TOP_NODE, model.TOP_WORDS_ACCEPTED, case.words_since_reset & 0xFFFF)
    case.ring_read(model.lane_node(2), model.LANE_BANDS_DECIDED, case.bands_since_reset)
    case.ring_wait()

    # Lane 0's switch to C falls in the core cycle after the first one in which the top could take N,
    # the second cycle of the pending table's two-cycle path to the drive maps. N writes C's table and
    # N + 1 changes profiles only, so that a table loaded too early cannot end the run here, before the
    # next part checks the tables.
    cut_commit_part(case, rng, CUT_TIMED_COLUMN, same_table=True)

    # every lane's switch to C more than 200 core cycles after the top could first take N
    cut_commit_part(case, rng, CUT_EARLY_COLUMN, same_table=False)
    case.finish()
    return case


# A ring reset cuts commit C after every node has copied it. The stream keeps every lane busy, so each
# lane still holds C in its pending bank when the reset ends. N enters in the first ring cycle that
# ring_in_ready allows, with the lane staging at its defaults, and N + 1 right after N returns. Every
# lane must switch to C at band CUT_BAND with C's table, and to N and then N + 1 in later bands, each
# with its own table. The columns at which C is committed were set in simulation for the ring clock
# that the testbench derives for this run.
CUT_BAND = 13
CUT_BANDS = 18
CUT_RESET_AFTER = 22
CUT_EARLY_COLUMN = 60
CUT_TIMED_COLUMN = 302


def cut_commit_part(case, rng, column, same_table):
    case.new_part()
    case.write_config([random_config(rng) for _ in range(model.LANES)])
    case.commit()
    bands = [random_band(rng, 500, 600) for _ in range(CUT_BANDS)]
    case.send(frame(bands))

    # N's two table entries, on the defaults that the ring reset leaves
    table_n = list(model.default_table())
    for q in rng.sample(range(6, model.GRAY_LEVELS), 2):
        table_n[q] = (table_n[q] + rng.randrange(40, 200)) % 256
    configs_c = [random_config(rng) for _ in range(model.LANES)]
    if same_table:
        configs_c = [model.Config(c.profile, c.norm, c.split, table_n) for c in configs_c]
    case.write_config(configs_c)
    case.ring_wait()

    case.wait_out(CUT_BAND - 1, column)
    case.commit(CUT_BAND - 1, CUT_BAND + 1, wait=False)
    # the wait for the entry ends one ring cycle after it
    case.op(OP_WAIT_RING_TAKEN)
    case.wait_ring(CUT_RESET_AFTER - 1)
    case.ring_reset_on(rng.randrange(2000, RING_PS - 2000))
    case.wait_ring_periods(RING_RESET_MIN)
    case.ring_reset_off()

    # held at the ring input until ring_in_ready rises
    case.write_top(model.Config(table=table_n))
    case.commit(CUT_BAND, CUT_BAND + 2, after=True)

    if same_table:
        for lane in range(model.LANES):
            profile = list(model.default_profile())
            profile[12] = 5 + lane
            if lane < 2:
                profile[7] = 1
            case.write_lane(lane, model.Config(profile=profile))
    else:
        table = list(table_n)
        for q in range(6):
            table[q] = (table[q] + 1 + rng.randrange(255)) % 256
        case.write_top(model.Config(table=table))
    case.commit(CUT_BAND + 1, CUT_BAND + 3, after=True, wait=False)
    case.ring_wait()
    case.done()
    case.read_staged()

    # The first part's cut commit may have been applied or not in each lane, and every later one was.
    for lane in range(model.LANES):
        case.ring_read(model.lane_node(lane), model.LANE_COMMITS_APPLIED, case.commits_since_reset - 1,
                       case.commits_since_reset)
    case.ring_wait()


def build_reset_both():
    case = Case("reset_both", 9)
    rng = case.rng

    # from a random state, traffic and a commit in flight
    case.write_config([random_config(rng) for _ in range(model.LANES)])
    case.commit()
    bands = [random_band(rng, 500, 400) for _ in range(3)]
    case.send(frame(bands), 30, 5)
    case.write_config([random_config(rng) for _ in range(model.LANES)])
    case.wait_out(1, rng.randrange(1024))
    case.push_commit()

    offsets = [rng.randrange(2 * RING_PS)]
    offsets += [CLK_PS * k + 37 for k in range(0, 3 * RING_PS // CLK_PS + 1)]
    offsets += [RING_PS * k + 113 * k for k in range(3, 40, 3)]
    for index, offset in enumerate(offsets):
        if index > 0:
            case.write_lane(index % 4, model.Config(norm=1 + index % 3))
            case.push_commit()
            case.op(OP_WAIT_RING_TAKEN)
        case.wait_ps(offset)
        case.core_reset_on()
        case.ring_reset_on()
        case.wait_clk(16)
        case.new_segment()
        case.restart_traffic()

        # some iterations hold a frame and a ring read at the ports for the first ready cycles
        held = index % 6 == 0
        if held:
            case.send(frame([random_band(rng, 400, 300)]))
            case.wait_ring(4)
            case.ring_read(model.lane_node(index % 4), model.LANE_NORM, 0)
        case.wait_ring_periods(RING_RESET_MIN)
        case.ring_reset_off()
        case.wait_ring_periods(CORE_RESET_MIN - RING_RESET_MIN)
        case.core_reset_off()
        case.op(OP_WAIT_RING_READY)

        # the commit handshake starts clean in every node
        if held:
            case.commit(0, 1)
            case.done()
        else:
            case.commit()
        case.read_status()
    case.finish()
    return case


def build_dense():
    case = Case("dense", 10)
    rng = case.rng
    case.write_config(spread_config(norm=6, split=2, table=calibration_table()))
    case.commit()
    bands = []

    # every buffer word written in every band
    for index in range(5):
        band = [trapezoid(index % 3, SUBROWS - index % 2, -PIXEL * 2 - index, (1 << 19) - 1)]
        band += random_band(rng, 140, 200, max_width=12)
        bands.append(band)

    # one-row trapezoids, every pixel row of every lane
    for index in range(3):
        band = []
        for lane in range(4):
            for row in range(R):
                for piece in range(8):
                    first = 1024 * lane + 128 * piece - (2 if piece == 0 else 0)
                    band.append(trapezoid(8 * row + (piece + index) % 3, 8 * row + 8 - (piece + row) % 2,
                                          PIXEL * first, min((1 << 19) - 1, PIXEL * (1024 * lane + 128 * piece + 128) + index)))
        bands.append(band)

    # more than the render budget, so the decider waits
    band = [trapezoid(0, SUBROWS, 0, (1 << 19) - 1)] * 2
    band += [trapezoid(1, SUBROWS - 1, PIXEL * 3, (1 << 19) - PIXEL * 3, 10, -10)]
    bands.append(band)
    case.send(frame(bands))
    case.done()
    case.read_status()
    # the band above the render budget makes every decider wait
    for lane in range(model.LANES):
        case.ring_read(model.lane_node(lane), model.LANE_DECIDER_WAITS, 1, 0xFFFE, slot=lane)
    case.ring_wait()
    case.op(OP_FIGURE, 0)

    # waits of every length from 1 to about 17 cycles between two bands, so that the error store's
    # reads of one band meet the last writes of the band before
    case.new_part()
    columns = [GAP_FIRST_COLUMN + GAP_STEPS + 6] + [GAP_FIRST_COLUMN + k for k in range(GAP_STEPS)]
    bands = [gap_band(rng, index) for index in range(len(columns) + 2)]
    case.send(bands[0] + [END_OF_BAND] + bands[1] + [END_OF_BAND])
    for index, column in enumerate(columns):
        case.send(bands[index + 2])
        case.send_wait()
        case.wait_out(index, column)
        case.send([END_OF_FRAME if index == len(columns) - 1 else END_OF_BAND])
    case.done()
    case.read_status()
    case.finish()
    return case


def stripe_band(rng, extra=20):
    band = [rectangle(0, SUBROWS, 128 * k + rng.randrange(8), 128 * k + 64 + rng.randrange(32)) for k in range(32)]
    return band + random_band(rng, 600, extra, max_width=12)


def split_config(split):
    return model.Config(split=split, table=calibration_table())


def build_reset_sweep():
    case = Case("reset_sweep", 12)
    rng = case.rng

    # Stripes of full coverage with the default profile give the largest dose. Split 0 keeps every
    # error in its row, where the carry grows to 127 and then shows in the gap after the stripe, and
    # split 7 sends it down, where the row below then adds 255 and 127. The splits change between
    # bands in traffic and between frames while the lanes are idle.
    case.write_config(split_config(0))
    case.commit()
    bands = [stripe_band(rng) for _ in range(6)]
    case.send(frame(bands))
    case.write_config(split_config(7))
    case.wait_out(1, 300)
    case.commit(1, 4, wait=False)
    case.ring_wait()
    case.done()
    case.write_config(split_config(0))
    case.commit()
    case.send(frame([stripe_band(rng) for _ in range(2)]))
    case.done()
    case.write_config(split_config(7))
    case.commit()
    case.send(frame([stripe_band(rng) for _ in range(2)]))
    case.done()
    case.read_status()

    # A core reset of exactly its minimum length in each ring cycle of a commit's trip. The pending
    # banks already hold a table and profiles other than the defaults, and the commit brings others.
    case.write_config([random_config(rng) for _ in range(model.LANES)])
    for offset in range(30):
        case.push_commit()
        case.op(OP_WAIT_RING_TAKEN)
        case.wait_ring(offset)
        case.wait_ps(rng.randrange(RING_PS))
        case.core_reset_on()
        case.wait_ring_periods(CORE_RESET_MIN)
        case.core_reset_off()
        case.wait_clk(16)
        case.new_segment()
        case.ring_wait()
        case.op(OP_WAIT_TRAP_READY)
        case.send(frame([stripe_band(rng, 4)]))
        case.done()
        if offset % 10 == 9:
            case.read_status()

    # A core reset in each core cycle around an error store write, then two bands, so that the second
    # reads every word that the first wrote.
    for step in range(10):
        case.send(frame([stripe_band(rng, 4) for _ in range(3)]))
        case.wait_out(1, 8 * (16 + 5 * step) + 7)
        case.wait_ps(CLK_PS * step + rng.randrange(CLK_PS))
        case.core_reset_on()
        case.wait_clk(16)
        case.new_segment()
        case.restart_traffic()
        case.wait_ring_periods(CORE_RESET_MIN)
        case.core_reset_off()
        case.op(OP_WAIT_TRAP_READY)
        case.send(frame([stripe_band(rng, 4) for _ in range(2)]))
        case.done()
    case.read_status()
    case.read_staged()
    case.finish()
    return case


# The closing word of band n + 1 is held until band n - 1 reaches an output column. A long first
# wait lines the four lanes up. The column then moves on by one for each band, so the wait before
# the next band grows by one cycle a band, after a few bands with no wait at all.
GAP_FIRST_COLUMN = 939
GAP_STEPS = 24


def gap_band(rng, index):
    band = random_band(rng, 200, 120, max_width=16)
    for lane in range(model.LANES):
        right = 1024 * lane + 1024
        band.append(trapezoid(8 * (R - 1) + index % 5, SUBROWS, PIXEL * (right - 40 + index % 7),
                              min((1 << 19) - 1, PIXEL * right - 3 * index), 37 * (index % 9 - 4), -23 * (index % 5)))
        band.append(rectangle(8 * (R - 2) + index % 3, 8 * (R - 1) + 3, right - 30 + index, right - 4))
    return band


def build_workload(band_count):
    case = Case("workload", 11)
    rng = case.rng
    profile = spread_profile()
    configs = [model.Config(profile=profile, norm=6, split=1 + lane % 3, table=calibration_table())
               for lane in range(model.LANES)]
    case.write_config(configs)
    case.commit()
    budget = model.render_budget(R)
    bands = [random_band(rng, budget - 60, 900, max_width=rng.choice((10, 30))) for _ in range(band_count)]
    counts = model.render_budget_counts(frame(bands), R)
    if max(max(c) for c in counts) > budget:
        raise ValueError("workload exceeds the render budget")
    case.send(frame(bands))
    case.done(measure=True)
    case.read_status()

    # within the budget the deciders wait only for the frame's first bands
    for lane in range(model.LANES):
        case.ring_read(model.lane_node(lane), model.LANE_DECIDER_WAITS, 0, 2 * 1024)
    case.ring_wait()
    case.finish()
    return case


BUILDERS = {
    "smoke": build_smoke,
    "random": build_random,
    "edges": build_edges,
    "frames": build_frames,
    "queue": build_queue,
    "commit": build_commit,
    "reset_core": build_reset_core,
    "reset_ring": build_reset_ring,
    "reset_both": build_reset_both,
    "dense": build_dense,
    "workload": lambda: build_workload(12),
    "reset_sweep": build_reset_sweep,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()
    for name in arguments.tests:
        BUILDERS[name]().write()


if __name__ == "__main__":
    main()

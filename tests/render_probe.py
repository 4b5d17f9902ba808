#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases as cases  # noqa: E402
from gen_cases import model  # noqa: E402

PIXEL = cases.PIXEL
BANDS = 32
SEEDS = 4
LONGEST = 24

# A probe is one frame of 32 bands, each with the same load in one lane (and
# nothing in the others, not even in their halo) or in every lane. A load is a
# shape, the input words and the render count of a band in a lane, the closing
# word counted in both, on random rows and words:
#   word   trapezoids of one pixel in one word
#   pair   trapezoids one pixel row high and two words long
#   long   trapezoids 1 to R pixel rows high and 2 to 24 words long, and as
#          many one-word trapezoids as the input words allow (None for none)
#   block  one trapezoid R pixel rows high and up to 126 words long, the rest
#          as in long
SETS = {
    "queue": dict(rows=4, loads=[("word", w, w) for w in (350, 436, 440, 460, 700)]),
    "budget4": dict(rows=4, loads=[
        ("pair", 351, 700), ("pair", 361, 720),
        ("long", None, 700), ("long", None, 740),
        ("block", 100, 600), ("block", 200, 500), ("block", 300, 400), ("block", 100, 700)]),
    "budget3": dict(rows=3, loads=[
        ("pair", 361, 720), ("pair", 366, 730), ("pair", 371, 740),
        ("long", None, 720), ("long", None, 760),
        ("block", 100, 620), ("block", 200, 520), ("block", 300, 420)]),
    "budget2": dict(rows=2, loads=[
        ("pair", 361, 720), ("pair", 371, 740), ("pair", 381, 760),
        ("long", None, 720), ("long", None, 760),
        ("block", 100, 620), ("block", 200, 520), ("block", 300, 420)]),
    "lanes4": dict(rows=4, every=True, loads=[
        ("long", None, 700), ("word", 200, 200), ("block", 150, 550), ("block", 200, 500)]),
}


def trapezoid(rng, lane, rows_per_band, rows, words):
    row = rng.randrange(rows_per_band - rows + 1)
    word = rng.randrange(model.WORDS_PER_ROW - words + 1)
    first = 1024 * lane + max(2, 8 * word + rng.randrange(8))
    last = 1024 * lane + min(1021, 8 * (word + words - 1) + rng.randrange(8))
    y_top = 8 * row + rng.randrange(8)
    if rows == 1:
        y_end = rng.randrange(y_top + 1, 8 * row + 9)
    else:
        y_end = 8 * (row + rows - 1) + rng.randrange(8) + 1
    return cases.trapezoid(y_top, y_end, PIXEL * first, min((1 << 19) - 1, PIXEL * (last + 1)))


def shapes(rng, rows_per_band, shape, words, count):
    # With a count of input words, each trapezoid of more than one word takes the place of a one-word
    # trapezoid and adds its cost less one.
    replaced = 0 if words is None else 1
    extra = count - 1 if words is None else count - words
    result = []
    if shape == "pair":
        result = [(1, 2)] * extra
        extra = 0
    if shape == "block" and extra:
        length = min(model.WORDS_PER_ROW - 2, (extra + replaced) // rows_per_band)
        result.append((rows_per_band, length))
        extra -= rows_per_band * length - replaced
    while extra > 0:
        rows = rng.randrange(1, rows_per_band + 1)
        length = rng.randrange(2, LONGEST + 1)
        if rows * length - replaced > extra:
            rows, length = 1, min(extra + replaced, LONGEST)
        result.append((rows, length))
        extra -= rows * length - replaced
    if words is not None:
        if len(result) > words - 1:
            raise ValueError(f"a render count of {count} needs more than {words} input words")
        result += [(1, 1)] * (words - 1 - len(result))
    return result


def lane_words(rng, rows_per_band, lane, shape, words, count):
    band = [trapezoid(rng, lane, rows_per_band, rows, length)
            for rows, length in shapes(rng, rows_per_band, shape, words, count)]
    cost = 1
    for word in band:
        trapezoid_shape = model.decode_trapezoid_word(word)
        kept = [other for other in range(model.LANES) if model.clip_keeps(trapezoid_shape, other)]
        assert kept == [lane]
        cost += model.render_cost(trapezoid_shape, lane)
    assert cost == count
    return band


def probe_band(rng, rows_per_band, lanes, shape, words, count):
    band = []
    for lane in lanes:
        band += lane_words(rng, rows_per_band, lane, shape, words, count)
    rng.shuffle(band)
    return band


def one_word_count(words, lane, rows_per_band):
    bands, _, _ = model.split_bands(words, rows_per_band)
    return max(sum(1 for shape in band.trapezoids
                   if model.clip_keeps(shape, lane) and model.render_cost(shape, lane) == 1) for band in bands)


def build(name, rows_per_band, lanes, shape, words, count, seed):
    case = cases.Case(name, seed)
    rng = case.rng
    stream = cases.frame([probe_band(rng, rows_per_band, lanes, shape, words, count) for _ in range(BANDS)])
    case.send(stream)
    case.done()
    for slot, lane in enumerate(lanes):
        case.ring_read(model.lane_node(lane), model.LANE_DECIDER_WAITS, 0, 0xFFFF, slot=slot)
    case.ring_wait()
    case.op(cases.OP_FIGURE, 0)
    case.finish()

    lane = lanes[0]
    bands, _, _ = model.split_bands(stream, rows_per_band)
    input_words = max(1 + sum(1 for shape in band.trapezoids if model.clip_keeps(shape, lane)) for band in bands)
    one_word = one_word_count(stream, lane, rows_per_band)
    return case, input_words, one_word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sets", nargs="+", choices=sorted(SETS))
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "probes")
    arguments = parser.parse_args()

    for set_name in arguments.sets:
        settings = SETS[set_name]
        rows_per_band = settings["rows"]
        folder = arguments.out / set_name
        cases.CASES = folder / "tests" / "cases"
        cases.FIRST_LINE = f"// made by tests/render_probe.py, rerun with: python3 tests/render_probe.py {set_name}"
        cases.R = rows_per_band
        cases.SUBROWS = 8 * rows_per_band
        folder.mkdir(parents=True, exist_ok=True)

        # the design and the testbench at this sizing parameter
        package = (ROOT / "rtl" / "rast_pkg.sv").read_text()
        package = re.sub(r"(ROWS_PER_BAND\s*=\s*)\d+", rf"\g<1>{rows_per_band}", package)
        (folder / "rast_pkg.sv").write_text(package)

        lines = []
        for shape, words, count in settings["loads"]:
            for seed in range(SEEDS):
                lanes = list(range(model.LANES)) if settings.get("every") else [seed % model.LANES]
                name = f"{shape}_w{words or 0}_c{count}_s{seed}"
                case, input_words, one_word = build(name, rows_per_band, lanes, shape, words, count, 100 + seed)
                case.write()
                lines.append(f"{name} {rows_per_band} {len(lanes)} {input_words} {count} {count + one_word}")
        (folder / "probes.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

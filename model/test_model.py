import random

import numpy as np
import pytest

import lorcha_model as model

R = 4
PIXEL = 128
FIELD_END = (1 << 19) - 1


def rectangle(y_top, y_end, first_pixel, end_pixel):
    return model.encode_trapezoid_word(model.KIND_TRAPEZOID, y_top, y_end, PIXEL * first_pixel, PIXEL * end_pixel)


def random_trapezoid(rng, rows_per_band, lane):
    y_top = rng.randrange(0, 8 * rows_per_band - 1)
    y_end = rng.randrange(y_top + 1, 8 * rows_per_band + 1)
    centre = PIXEL * (1024 * lane + rng.randrange(-4, 1028))
    x_left = centre - rng.randrange(0, 2000)
    x_right = centre + rng.randrange(-300, 2000)
    return model.decode_trapezoid_word(model.encode_trapezoid_word(
        0, y_top, y_end, x_left, x_right, rng.randrange(-4000, 4000), rng.randrange(-4000, 4000)))


def sample_count(trapezoid, lane, rows_per_band):
    counts = np.zeros((rows_per_band, model.LANE_PIXELS), dtype=np.int64)
    for sy in range(trapezoid.y_top, trapezoid.y_end):
        left, right = model.edge_positions(trapezoid, sy)
        for pixel in range(-2, 1026):
            for k in range(8):
                sx = 8 * (1024 * lane + pixel) + k
                if left <= 256 * sx + 128 < right:
                    counts[sy // 8, pixel + 2] += 1
    return counts


def test_word_fields_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        fields = dict(kind=rng.randrange(4), y_top=rng.randrange(64), y_end=rng.randrange(64),
                      x_left=rng.randrange(-(1 << 19), 1 << 19), x_right=rng.randrange(-(1 << 19), 1 << 19),
                      slope_left=rng.randrange(-(1 << 19), 1 << 19), slope_right=rng.randrange(-(1 << 19), 1 << 19))
        word = model.encode_trapezoid_word(**fields)
        assert word >> 128 == 0
        assert model.decode_trapezoid_word(word) == model.Trapezoid(**fields)


def test_field_positions():
    word = model.encode_trapezoid_word(model.KIND_END_OF_FRAME, 5, 9, -1, 2, 3, -4)
    assert word & 0x3 == 2
    assert (word >> 2) & 0x3F == 5
    assert (word >> 8) & 0x3F == 9
    assert (word >> 14) & 0xFFFFF == 0xFFFFF
    assert (word >> 34) & 0xFFFFF == 2
    assert (word >> 54) & 0xFFFFF == 3
    assert (word >> 74) & 0xFFFFF == 0xFFFFC
    assert word >> 94 == 0


def test_lane_word_translation():
    trapezoid = model.decode_trapezoid_word(model.encode_trapezoid_word(0, 0, 8, 300000, 400000, -7, 9))
    for lane in range(4):
        lane_word = model.encode_lane_word(trapezoid, lane)
        assert lane_word >> 96 == 0
        decoded = model.decode_lane_word(lane_word)
        assert decoded.x_left == 300000 - lane * (1 << 17)
        assert decoded.x_right == 400000 - lane * (1 << 17)
        assert decoded.slope_left == -7 and decoded.slope_right == 9


def test_drop_rule():
    words = [
        model.encode_trapezoid_word(0, 4, 4, 0, PIXEL),
        model.encode_trapezoid_word(0, 4, 33, 0, PIXEL),
        model.encode_trapezoid_word(3, 0, 8, 0, PIXEL),
        model.encode_trapezoid_word(0, 31, 32, 0, PIXEL),
        model.encode_trapezoid_word(0, 0, 8, 0, PIXEL, reserved=5),
        model.end_of_frame_word(),
    ]
    bands, accepted, dropped = model.split_bands(words, R)
    assert (accepted, dropped) == (6, 3)
    assert len(bands[0].trapezoids) == 2
    _, _, dropped_r2 = model.split_bands(words, 2)
    assert dropped_r2 == 4


def test_coverage_counts_samples():
    rng = random.Random(11)
    for rows_per_band in (2, 3, 4):
        for _ in range(6):
            lane = rng.randrange(4)
            trapezoid = random_trapezoid(rng, rows_per_band, lane)
            expected = sample_count(trapezoid, lane, rows_per_band)
            assert np.array_equal(model.coverage(trapezoid, lane, rows_per_band), expected)


def test_abutting_trapezoids_cover_once():
    # the shared edge sits exactly on a sample point of column 8 * 100 + 3
    edge = 16 * (8 * 100 + 3) + 8
    left = model.decode_trapezoid_word(model.encode_trapezoid_word(0, 0, 8, PIXEL * 98, edge, 0, 0))
    right = model.decode_trapezoid_word(model.encode_trapezoid_word(0, 0, 8, edge, PIXEL * 103, 0, 0))
    both = model.render_band([left, right], 0, R)
    assert np.all(both[0, 98 + 2:103 + 2] == 64)
    assert model.coverage(left, 0, R)[0, 100 + 2] == 24
    assert model.coverage(right, 0, R)[0, 100 + 2] == 40


def test_saturating_add():
    full = model.decode_trapezoid_word(rectangle(0, 8, 10, 11))
    for count, value in ((3, 192), (4, 255), (5, 255)):
        assert model.render_band([full] * count, 0, R)[0, 12] == value


def test_clip_keeps_halo_and_nothing_beyond():
    lane = 1
    assert model.clip_keeps(model.decode_trapezoid_word(rectangle(0, 8, 1022, 1023)), lane)
    assert not model.clip_keeps(model.decode_trapezoid_word(rectangle(0, 8, 1020, 1022)), lane)
    assert model.clip_keeps(model.decode_trapezoid_word(rectangle(0, 8, 2049, 2050)), lane)
    assert not model.clip_keeps(model.decode_trapezoid_word(rectangle(0, 8, 2050, 2051)), lane)


def test_halo_pixels_reach_both_lanes():
    words = [rectangle(0, 8, 1024, 1025), model.end_of_frame_word()]
    lane0 = model.render_lane_bands(words, 0, R)[0].pixels
    lane1 = model.render_lane_bands(words, 1, R)[0].pixels
    assert lane0[0, 1024 + 2] == 64 and lane0.sum() == 64
    assert lane1[0, 0 + 2] == 64 and lane1.sum() == 64


def test_default_configuration():
    config = model.DEFAULT_CONFIG
    assert config.table[0] == 0 and config.table[16] == 65 and config.table[63] == 255
    assert config.profile[12] == 4 and sum(config.profile) == 4
    assert (config.norm, config.split, config.lane_enable) == (0, 1, 15)


def test_default_profile_passes_coverage_as_level():
    words = [model.encode_trapezoid_word(0, 8, 13, -2 * PIXEL, FIELD_END), model.end_of_frame_word()]
    result = model.simulate(words, model.DEFAULT_CONFIG, R)
    for lane in range(4):
        band = result[lane][0]
        assert np.all(band.levels[1] == 40)
        assert np.all(band.levels[[0, 2, 3]] == 0)
        assert np.all(band.codes[1] == 162)


def test_rounding_and_carry():
    dose = np.full((1, 1024), 2)
    levels, down = model.quantize_band(dose, np.zeros(1024, dtype=np.int8), 1)
    assert list(levels[0, :6]) == [1, 0, 1, 0, 1, 0]
    assert list(down[:4]) == [-1, 1, -1, 1]


def test_clamp_and_saturation():
    dose = np.full((1, 1024), 255)
    levels, down = model.quantize_band(dose, np.full(1024, 127, dtype=np.int8), 0)
    assert levels[0, 0] == 63 and levels[0, 1] == 63
    assert down[0] == 0
    levels, down = model.quantize_band(np.zeros((1, 1024)), np.full(1024, -128, dtype=np.int8), 1)
    assert levels[0, 0] == 0
    assert down[0] == -64
    assert down[1] == -64


def test_split_is_arithmetic_shift():
    above = np.zeros(1024, dtype=np.int8)
    above[0] = -4
    dose = np.zeros((1, 1024))
    dose[0, 0] = 1
    levels, down = model.quantize_band(dose, above, 1)
    assert down[0] == -1
    assert down[1] == -1
    assert levels[0, 1] == 0


def test_convolution_matches_direct_sum():
    rng = np.random.default_rng(5)
    window = rng.integers(0, 256, (R + 4, model.LANE_PIXELS))
    profile = rng.integers(0, 256, 25)
    for norm in (0, 6, 15):
        dose = model.convolve(window, profile, norm, R)
        for row, column in ((0, 0), (3, 1023), (2, 517)):
            total = sum(int(window[row + dy, column + dx]) * int(profile[5 * dy + dx])
                        for dy in range(5) for dx in range(5))
            assert dose[row, column] == min(255, total >> norm)


def test_error_store_carries_within_frame_only():
    words = [rectangle(0, 32, 0, 4095), model.end_of_band_word(),
             rectangle(0, 32, 0, 4095), model.end_of_frame_word(),
             rectangle(0, 32, 0, 4095), model.end_of_frame_word()]
    config = model.Config(profile=[0] * 12 + [3] + [0] * 12, norm=5, split=2)
    result = model.simulate(words, config, R)[0]
    dose = np.full((R, 1024), 6)
    first, store = model.quantize_band(dose, np.zeros(1024, dtype=np.int8), 2)
    second, _ = model.quantize_band(dose, store, 2)
    assert np.any(store != 0)
    assert np.array_equal(result[0].levels, first)
    assert np.array_equal(result[1].levels, second)
    assert np.array_equal(result[2].levels, first)
    assert [(b.first, b.last) for b in result] == [(True, False), (False, True), (True, True)]


def test_frame_edges_read_zero():
    profile = [1] * 25
    words = [rectangle(0, 32, 0, 4095), model.end_of_frame_word(),
             model.end_of_frame_word(),
             rectangle(0, 32, 0, 4095), model.end_of_frame_word()]
    result = model.simulate(words, model.Config(profile=profile, norm=3), R)[0]
    assert np.all(result[1].levels == 0)
    inside = model.simulate([rectangle(0, 32, 0, 4095), model.end_of_band_word(),
                             model.end_of_frame_word()], model.Config(profile=profile, norm=3), R)[0]
    assert np.any(inside[1].levels != 0)


def test_last_band_waits_for_next_band():
    words = [rectangle(0, 8, 0, 8), model.end_of_band_word(), model.end_of_band_word()]
    assert len(model.simulate(words, None, R)[0]) == 1
    assert len(model.simulate(words + [model.end_of_frame_word()], None, R)[0]) == 3


def test_lane_enable_and_per_band_switch():
    words = []
    for _ in range(4):
        words += [rectangle(0, 32, 0, 4095), model.end_of_band_word()]
    words.append(model.end_of_frame_word())
    table = [63 - q for q in range(64)]
    new = model.Config(table=table, lane_enable=0xD)
    configs = lambda lane, band: new if band >= 2 else model.DEFAULT_CONFIG
    result = model.simulate(words, configs, R)
    assert np.all(result[0][1].codes[:, 2:-2] == 255)
    assert np.all(result[0][2].codes[:, 2:-2] == 0)
    assert np.all(result[1][1].codes[:, 2:-2] == 255)
    assert np.all(result[1][2].levels[1:] == 0) and np.all(result[1][2].codes[1:] == 63)
    assert np.any(result[1][2].levels[0] != 0)


def test_outputs_without_valid():
    levels = np.zeros((R, model.SWATH_PIXELS), dtype=np.int64)
    band_codes = np.zeros((R, model.SWATH_PIXELS), dtype=np.int64)
    band_codes[:, 0] = 7
    band_codes[:, 1] = 9
    band = model.LaneBand(band_codes, True, True, levels, 0)
    valid = [False, False, True, False, True, False]
    expected = [0, 0, 0x07070707, 0x07070707, 0x09090909, 0x09090909]
    assert model.lane_code_outputs(valid, [band]) == expected
    assert model.ring_out_data_outputs([None, 5, None, None, 6]) == [None, 5, 5, 5, 6]


def test_render_cost():
    full = model.decode_trapezoid_word(rectangle(0, 8 * R, -2, 4095))
    assert model.render_cost(full, 1) == R * 130
    assert model.render_cost(full, 0) == R * 130
    assert model.render_cost(full, 3) == R * 129
    one_row = model.decode_trapezoid_word(rectangle(3, 6, 17, 40))
    assert model.render_cost(one_row, 0) == 3
    outside = model.decode_trapezoid_word(rectangle(0, 8, 3000, 3001))
    assert model.render_cost(outside, 0) == 1
    words = [rectangle(0, 8 * R, -2, 4095), model.end_of_band_word()]
    assert model.render_budget_counts(words, R) == [[R * 130 + 1] * 3 + [R * 129 + 1]]
    assert model.RENDER_BUDGET_WORDS == 720
    assert model.render_budget(2) == 720
    assert model.render_budget(3) == 720
    assert model.render_budget(4) == 700


def test_buffer_placement():
    for word in range(128):
        for top in range(16):
            rows = [(top + k) % 16 for k in range(8)]
            assert len({model.buffer_sram(row, word) for row in rows}) == 8
        assert len({model.buffer_sram(5, (word + k) % 128) for k in range(8)}) == 8
    assert model.buffer_address(9, 7) == 135
    assert model.buffer_row(4, 3, R) == 3


def test_ring_words():
    word = model.ring_write(model.lane_node(2), model.LANE_SPLIT, 5)
    assert word == (1 << 30) | (4 << 27) | (0x021 << 16) | 5
    assert model.decode_ring_word(word) == model.RingWord(1, 4, 0x21, 5)
    assert model.ring_commit() >> 30 == 2
    assert model.decode_ring_word(model.ring_return(model.ring_read(0, 0x040), 0xD)) == model.RingWord(0, 0, 0x40, 0xD)
    assert model.decode_ring_word(model.ring_return(model.encode_ring_word(1, 7, 3, 9))).hop == 2
    words = model.configuration_words(model.DEFAULT_CONFIG)
    assert len(words) == 65 + 4 * 27 + 1


@pytest.mark.parametrize("rows_per_band", [2, 3])
def test_smaller_bands(rows_per_band):
    words = [model.encode_trapezoid_word(0, 0, 8 * rows_per_band, 0, FIELD_END),
             model.encode_trapezoid_word(0, 0, 8 * rows_per_band + 1, 0, FIELD_END),
             model.end_of_band_word(), model.end_of_frame_word()]
    result = model.simulate(words, None, rows_per_band)
    assert model.count_input_words(words, rows_per_band) == (4, 1)
    band = result[2][0]
    assert band.codes.shape == (rows_per_band, 1024)
    assert np.all(band.levels == 63)
    stream = model.lane_code_stream(result[2])
    assert len(stream) == 2 * 1024 and stream[0][0] and not stream[1][0]
    assert stream[5][1] == int("FF" * rows_per_band, 16)


def test_rows_per_band_range():
    with pytest.raises(ValueError):
        model.simulate([model.end_of_frame_word()], None, 5)

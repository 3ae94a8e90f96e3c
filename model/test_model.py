#!/usr/bin/env python3
"""Self-tests of the reference model. Run with python3 model/test_model.py."""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gen  # noqa: E402
import scl_model as scl  # noqa: E402

ERASURE_WORD = 0x2222222222222222


def loaded_model(grid_x, grid_y, seed=1, hist_base=8192, hist_shift=15):
    rng = random.Random(seed)
    model = scl.SiteClassifier()
    weights = gen.make_weights(rng)
    table = gen.make_site_table(rng, weights, gen.WORKLOAD_OPTICS, gen.DARK, gen.SHIFT)
    for index, word in enumerate(weights):
        assert model.ahb_write(scl.WEIGHT_BASE + 4 * index, word)
    for site, word in enumerate(table):
        assert model.ahb_write(scl.SITE_TABLE_BASE + 4 * site, word | (1 << 31))
    for address, value in gen.registers(grid_x, grid_y, gen.DARK, gen.SHIFT,
                                        hist_base, hist_shift, 8).items():
        assert model.ahb_write(address, value)
    return model


def picture(seed, height, width, grid_x, grid_y, occupancy=None, optics=gen.WORKLOAD_OPTICS):
    rng = random.Random(seed)
    occupancy = occupancy or gen.first_occupancy(rng)
    return gen.render(rng, optics, height, width, grid_x, grid_y,
                      gen.amplitudes_for(rng, optics, occupancy))


def words_of(words, number):
    return [w.data for w in words if w.number == number]


def nibble(data, c):
    return (data >> (4 * c)) & 0xF


# Pixel path and scores

def test_pixel_conditioning():
    assert scl.condition_pixel(1000, 800, 4) == 12
    assert scl.condition_pixel(700, 800, 4) == 0
    assert scl.condition_pixel(0xFFFF, 0, 0) == 255
    assert scl.condition_pixel(0xFFFF, 0, 8) == 255
    assert scl.condition_pixel(0x7FFF, 0, 8) == 127
    assert scl.unpack_beat(scl.pack_beat([1, 2, 3, 0xFFFF])) == [1, 2, 3, 0xFFFF]
    assert scl.pack_beat([0xABCD, 0, 0, 0]) & 0xFFFF == 0xABCD


def test_weight_column_order():
    weights = list(range(1, 26))
    for i in range(5):
        for j in range(5):
            grid = [[0] * scl.GRID for _ in range(scl.GRID)]
            grid[4 * 3 + i][4 * 7 + j] = 200
            assert scl.raw_score(grid, weights, 3, 7) == 200 * weights[5 * j + i]


def test_weight_word_layout():
    words = [0] * (8 * scl.SITES)
    data = list(range(100, 132))
    for k in range(8):
        words[8 * 5 + k] = sum(data[4 * k + b] << (8 * b) for b in range(4))
    weights, leak = scl.site_weights(words, 5)
    assert weights == data[:25]
    assert leak == data[25:29]


def test_leak_correction():
    raw = [[0] * 16 for _ in range(16)]
    raw[4][4] = 100000
    raw[3][4] = 40000
    raw[4][5] = 20000
    raw[5][4] = 8000
    raw[4][3] = 4000
    leak = (16, 32, 64, 128)
    expected = 100000 - ((16 * 40000 + 32 * 20000 + 64 * 8000 + 128 * 4000) >> 8)
    assert scl.corrected_score(raw, leak, 4, 4) == expected
    assert scl.corrected_score(raw, (255, 255, 255, 255), 4, 4) == 100000 - (
        (255 * 72000) >> 8)
    raw[0][0] = 1000
    raw[1][0] = 1000
    raw[0][1] = 1000
    assert scl.corrected_score(raw, (255, 255, 255, 255), 0, 0) == 0
    assert scl.corrected_score(raw, (255, 0, 0, 255), 0, 0) == 1000


def test_flag_bands():
    word = scl.site_word(100000, 10, 1)
    assert scl.occupied_erasure(100000, word) == (1, 1)
    assert scl.occupied_erasure(99999, word) == (0, 1)
    assert scl.occupied_erasure(100000 - 5120, word) == (0, 1)
    assert scl.occupied_erasure(100000 - 5121, word) == (0, 0)
    assert scl.occupied_erasure(100000 + 5119, word) == (1, 1)
    assert scl.occupied_erasure(100000 + 5120, word) == (1, 0)
    assert scl.occupied_erasure(100000, scl.site_word(100000, 0, 1)) == (1, 0)


# Valley search

def worked_example_bins():
    bins = [0] * 16
    bins[2] = 90
    bins[6] = 30
    bins[7] = 120
    bins[8] = 115
    bins[9] = 30
    return bins


def test_valley_worked_example():
    bins = worked_example_bins()
    assert scl.hist_bin(131072, 0, 15) == 4
    assert scl.valley_threshold(bins, 131072, 0, 15, 32) == 98304
    assert scl.valley_threshold(bins, 98304, 0, 15, 32) == 98304
    assert scl.fixed_halves_threshold(bins, 131072, 0, 15, 32) is None


def test_valley_rules():
    bins = worked_example_bins()
    assert scl.valley_threshold(bins, 20000, 0, 15, 32) is None
    assert scl.valley_threshold(bins, 131072, 0, 15, 91) is None
    assert scl.valley_threshold(bins, 131072, 200000, 15, 32) is None

    adjacent = [0] * 16
    adjacent[3] = 50
    adjacent[4] = 50
    assert scl.valley_threshold(adjacent, 4 << 15, 0, 15, 1) is None

    ties = [5] * 16
    ties[1] = ties[3] = 40
    ties[9] = ties[12] = 40
    ties[5] = ties[6] = 2
    assert scl.valley_threshold(ties, 8 << 12, 0, 12, 10) == 5 << 12
    ties[4] = 2
    assert scl.valley_threshold(ties, 8 << 12, 0, 12, 10) == 4 << 12
    ties[4] = 3
    assert scl.valley_threshold(ties, 8 << 12, 0, 12, 10) == 5 << 12

    # The largest reachable result stays below the 24-bit clamp
    wide = [5] * 16
    wide[1] = 10
    wide[15] = 10
    wide[14] = 1
    assert scl.valley_threshold(wide, 0xFFFFFF, 0x1FFFFF, 16, 1) == 0x2DFFFF

    empty = [0] * 16
    assert scl.valley_threshold(empty, 8 << 15, 0, 15, 0) == 1 << 15
    assert scl.valley_threshold(empty, 8 << 15, 0, 15, 1) is None


def test_valley_low_upper_peak():
    # U is the highest bin from t up even when it lies below bin 8
    bins = [0, 1, 1, 1, 1, 2] + [0] * 10
    assert scl.valley_threshold(bins, 81920, 0, 15, 1) == 2 << 15
    assert scl.valley_threshold(bins, 2 << 15, 0, 15, 1) == 2 << 15
    assert scl.fixed_halves_threshold(bins, 81920, 0, 15, 1) is None


def test_valley_peaks_levels():
    weights = gen.make_weights(random.Random(3))
    rows = gen.peak_pattern_rows(weights, [3 * 32768] * scl.SITES, gen.DARK, gen.SHIFT)
    model = scl.SiteClassifier()
    model.weights = weights
    assert model.ahb_write(scl.REG_PIXEL, gen.DARK | (gen.SHIFT << 16))
    model.run(scl.image_beats(rows, 0))
    scores = model.results[0].scores
    assert all(abs(scores[s // 16][s % 16] - 3 * 32768) < 4096 for s in range(scl.SITES))


def test_valley_pass_keeps_byte3():
    model = scl.SiteClassifier()
    model.hist_shift = 15
    model.valley_min = 32
    model.hist[37] = worked_example_bins()
    model.site_table[37] = scl.site_word(131072, 0x55, 1)
    model.site_table[38] = scl.site_word(131072, 0x2A, 0)
    assert model.valley_pass() == [37]
    assert model.site_table[37] == (0xD5 << 24) | 98304
    assert model.site_table[38] == scl.site_word(131072, 0x2A, 0)
    assert model.valley_settle() == 0


# Histograms

def test_histogram_bins():
    assert scl.hist_bin(5000, 8192, 15) == 0
    assert scl.hist_bin(8192, 8192, 15) == 0
    assert scl.hist_bin(8192 + 3 * 32768, 8192, 15) == 3
    assert scl.hist_bin(0x1FFFFF, 0, 15) == 15


def test_histogram_saturation_and_halving():
    model = scl.SiteClassifier()
    model.hist_shift = 4
    for _ in range(255):
        model.hist_update(9, 3 * 16)
    model.hist_update(9, 7 * 16)
    assert model.hist[9][3] == 255 and model.hist[9][7] == 1
    model.hist_update(9, 3 * 16)
    assert model.hist[9][3] == 255 and model.halve_pending[9]
    model.hist_update(9, 7 * 16)
    assert model.hist[9][3] == 127 and model.hist[9][7] == 1
    assert not model.halve_pending[9]
    assert model.hist_word(9, 0) == 127 << 24
    assert model.hist_word(9, 1) == 1 << 24


def test_clear_and_counters():
    model = scl.SiteClassifier()
    model.hist[3][4] = 9
    assert model.ahb_write(scl.REG_HIST_SHIFT, 5)
    assert model.hist[3][4] == 0
    model.hist[3][4] = 9
    assert model.ahb_write(scl.REG_HIST_BASE, 100)
    assert model.hist[3][4] == 0
    model.hist[3][4] = 9
    assert model.ahb_write(scl.REG_HIST_CLEAR, 0)
    assert model.hist[3][4] == 0
    for _ in range(0x10005):
        model.count(scl.REG_CLOSED_COUNT)
    assert model.ahb_read(scl.REG_CLOSED_COUNT) == (True, 0xFFFF)
    assert model.ahb_write(scl.REG_CLOSED_COUNT, 0x1234)
    assert model.ahb_read(scl.REG_CLOSED_COUNT) == (True, 0)


def test_ahb_errors():
    model = scl.SiteClassifier()
    assert model.ahb_write(scl.REG_GRID, 0x1F1C)
    for value in (0x1D, 0x1E, 0x1F, 0x06):
        assert not model.ahb_write(scl.REG_GRID, value)
    assert model.ahb_read(scl.REG_GRID) == (True, 0x1F1C)
    assert not model.ahb_write(scl.REG_PIXEL, 9 << 16)
    assert not model.ahb_write(scl.REG_HIST_SHIFT, 17)
    assert not model.ahb_write(scl.REG_ID, 0)
    assert not model.ahb_write(scl.REG_STATUS, 0)
    assert model.ahb_read(scl.REG_HIST_CLEAR) == (False, 0)
    assert not model.ahb_write(scl.HIST_BASE_ADDR, 0)
    assert model.ahb_read(0x0034) == (False, 0)
    assert model.ahb_read(0x4002) == (False, 0)
    assert model.ahb_read(scl.REG_ID) == (True, 0x53434C01)


# Images

def test_first_then_second():
    model = loaded_model(28, 31)
    first = [s % 3 != 0 for s in range(256)]
    second = [first[s] and s % 7 != 0 for s in range(256)]
    bright = gen.Optics(dim_fraction=0.0)
    beats = (scl.image_beats(picture(5, 96, 96, 28, 31, first, bright), 0)
             + scl.image_beats(picture(6, 96, 96, 28, 31, second, bright), 1))
    words = model.run(beats)
    assert [(w.image, w.row) for w in words] == [(0, r) for r in range(16)] + [(1, r) for r in range(16)]
    for r in range(16):
        for c in range(16):
            a = nibble(words[r].data, c)
            b = nibble(words[16 + r].data, c)
            assert a >> 2 == 0
            assert a & 1 == int(first[16 * r + c])
            assert (b >> 3) & 1 == a & 1
            assert (b >> 2) & 1 == (a & 1) & (b & 1)
    assert model.first_valid
    assert model.counters[scl.REG_IMAGE_COUNT] == 2


def test_second_without_first():
    model = loaded_model(0, 0)
    rows = picture(7, 65, 68, 0, 0)
    reference = loaded_model(0, 0)
    plain = reference.run(scl.image_beats(rows, 0))
    words = model.run(scl.image_beats(rows, 1))
    for got, first in zip(words, plain):
        for c in range(16):
            assert nibble(got.data, c) == (nibble(first.data, c) & 1) | 0b0010
    assert model.counters[scl.REG_NOFIRST_COUNT] == 1


def test_camera_reset_inside_first():
    model = loaded_model(0, 0)
    model.run(scl.image_beats(picture(8, 65, 68, 0, 0), 0))
    assert model.first_valid
    model.camera_reset()
    words = model.run(scl.image_beats(picture(9, 65, 68, 0, 0), 1))
    assert all((w.data >> (4 * c)) & 0b1110 == 0b0010 for w in words for c in range(16))
    assert model.counters[scl.REG_NOFIRST_COUNT] == 1


def test_short_image():
    rows = picture(10, 65, 96, 28, 0)
    full = loaded_model(28, 0).run(scl.image_beats(rows, 0))
    model = loaded_model(28, 0)
    words = model.run(scl.image_beats(rows[:56], 0) + scl.image_beats(rows, 0))
    short = words_of(words, 0)
    assert short[:12] == [w.data for w in full[:12]]
    assert short[12:] == [ERASURE_WORD] * 4
    assert model.results[0].closed and model.results[0].decided == 192
    assert model.counters[scl.REG_CLOSED_COUNT] == 1
    assert model.counters[scl.REG_IMAGE_COUNT] == 1
    assert sum(map(sum, model.hist)) == 192 + 256


def test_narrow_image():
    model = loaded_model(28, 0)
    words = model.run(scl.image_beats(picture(11, 65, 80, 28, 0), 0)
                      + scl.image_beats(picture(12, 65, 96, 28, 0), 1))
    assert words_of(words, 0) == [ERASURE_WORD] * 16
    assert model.results[0].closed and model.results[0].decided == 0
    assert model.results[1].nofirst
    assert model.counters[scl.REG_CLOSED_COUNT] == 1
    assert sum(map(sum, model.hist)) == 256


def test_closed_second_counts_nofirst():
    model = loaded_model(0, 0)
    narrow = picture(16, 1, 64, 0, 0)
    cut = picture(17, 7, 68, 0, 0)
    words = model.run(scl.image_beats(narrow, 0) + scl.image_beats(narrow, 1)
                      + scl.image_beats(cut, 1) + scl.image_beats(picture(18, 65, 68, 0, 0), 0))
    assert [r.nofirst for r in model.results] == [False, True, True, False]
    assert [r.decided for r in model.results[:3]] == [0, 0, 0]
    assert words_of(words, 2) == [ERASURE_WORD] * 16
    assert model.counters[scl.REG_NOFIRST_COUNT] == 2
    assert model.counters[scl.REG_CLOSED_COUNT] == 3


def test_mid_row_close():
    model = loaded_model(0, 0)
    beats = scl.image_beats(picture(13, 65, 68, 0, 0), 0)[:36 * 17 + 5]
    model.run(beats + scl.image_beats(picture(14, 65, 68, 0, 0), 0))
    result = model.results[0]
    decided = [(r, c) for r in range(16) for c in range(16) if result.scores[r][c] is not None]
    assert decided == [(r, c) for r in range(7) for c in range(16)] + [(7, c) for c in range(4)]
    assert [result.raw_available[8][c] for c in range(6)] == [True] * 4 + [False] * 2


def test_rows_after_grid_ignored():
    rows = picture(15, 96, 96, 28, 31)
    model = loaded_model(28, 0)
    extra = loaded_model(28, 0)
    assert model.run(scl.image_beats(rows[:65], 0)) == extra.run(scl.image_beats(rows, 0))
    assert extra.counters[scl.REG_IMAGE_COUNT] == 1


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# ----------------------------------------------------------------------
# test_model.py  unit tests of the reference model and vectors
# ----------------------------------------------------------------------

import random

import pytest

import chroma_sampler as cs
import make_vectors as mv
from chroma_sampler import (
    IGNORED_BITS, LANES, LEVELS, ROW_PAIRS, TARGET_CLIP, TARGET_HORIZONTAL, TARGET_OFFSETS, TARGET_VERTICAL,
    ChromaSampler, UnknownState, VectorError, clip_packet, enable_bit, field, fill_address,
    horizontal_phase_low, ignored_bits, luma_low, matrix_packet, offsets_packet, packet, pixel_request,
    replay, siting_packet, span, table_packet, texel_word, vertical_phase_low,
)

PASS      = (0, 64, 0, 0)
LANE_MASK = 0xFFFFFFFF
FLAG_BITS = sum(1 << (32 * index + 31) for index in range(LANES))


# -- Helpers --------------------------------------------------------------

def select(j):
    return tuple(64 if i == j else 0 for i in range(4))


def lane(result, index):
    word = result >> (32 * index) & LANE_MASK
    return field(word, 0, 10), field(word, 10, 10), field(word, 20, 10), field(word, 30, 1)


def lanes(result, count=LANES):
    return [lane(result, index) for index in range(count)]


def flags(result, count=LANES):
    return [field(result, 32 * index + 31, 1) for index in range(count)]


def flag_bits(count):
    return sum(1 << (32 * index + 31) for index in range(count))


def send_line(model, line_address, word_at, order=range(8)):
    for bank in order:
        row = (line_address >> 4) * 4 + (bank >> 1)
        word = (line_address & 15) * 2 + (bank & 1)
        model.fill(fill_address(row, word), word_at(row, word))


def fill_store(model, texel_at):
    for line_address in range(256):
        send_line(model, line_address,
                  lambda row, word: texel_word([texel_at(row, 4 * word + t) for t in range(4)]))
    model.wait(cs.LANDING_CYCLES)


def position(row, column):
    return row << 4 | (column & 15), column


def load(model, target, kernel_set, phase, taps):
    model.request(table_packet(target, kernel_set, phase, taps))


def probe(texel_at=position, vertical=PASS, horizontal=PASS, lanes=LANES):
    """Model whose matrix puts Cb on R, Cr on G and luma on B unchanged."""
    model = ChromaSampler(lanes)
    fill_store(model, texel_at)
    for kernel_set in range(4):
        for phase in range(64):
            load(model, TARGET_VERTICAL, kernel_set, phase, vertical)
            load(model, TARGET_HORIZONTAL, kernel_set, phase, horizontal)
    for row, coefficients in enumerate([(0, 2048, 0), (0, 0, 2048), (2048, 0, 0)]):
        model.request(matrix_packet(row, coefficients, 0))
    model.request(offsets_packet(0, 0, 0, 1023))
    return model


def pixel(model, row=0, column=0, vertical=None, horizontal=None, lumas=None, enables=None):
    vertical = vertical or (0,) * model.row_pairs
    horizontal = horizontal or (0,) * model.lanes
    lumas = lumas or (0,) * model.lanes
    return model.request(pixel_request(row, column, vertical, horizontal, lumas, enables))


def enables_of(pattern, count=LANES):
    return tuple(pattern >> index & 1 for index in range(count))


def lane_mask(enables):
    return sum(LANE_MASK << (32 * index) for index, enable in enumerate(enables) if enable)


# -- Filters ----------------------------------------------------------------

def test_phase_zero_passes_constant_chroma():
    model = probe(lambda row, column: (512, 512))
    for row, coefficients in enumerate(cs.BT2020_MATRIX):
        model.request(matrix_packet(row, coefficients, 0))
    model.request(offsets_packet(64, 512, 0, 1023))

    # 2392 * 876 = 2095392 gives 1023, 2392 * 438 = 1047696 gives 512
    assert pixel(model, 7, 9, lumas=(940, 502, 502, 940)) == 0x7FFFFFFF_60080200_60080200_7FFFFFFF


def test_constant_chroma_unchanged_at_every_phase():
    model = probe(lambda row, column: (301, 777))
    sets = mv.standard_sets()
    for phase in range(64):
        load(model, TARGET_VERTICAL, 0, phase, sets[0][phase])
        load(model, TARGET_HORIZONTAL, 0, phase, sets[1][phase])
    for phase in range(64):
        result = pixel(model, 30, 60, (phase, 63 - phase), (63 - phase, phase, (phase + 17) % 64, 0))
        assert lanes(result) == [(301, 777, 0, 1)] * LANES


def test_phase_zero_picks_texel_one_one():
    model = probe()
    assert lanes(pixel(model, 10, 20)) == [(11 << 4 | 5, 21, 0, 1)] * LANES


@pytest.mark.parametrize("row, column, j, k, texel_row, texel_column", [
    (0,   0,   0, 0, 0,  0),
    (5,   33,  2, 3, 7,  36),
    (62,  126, 3, 3, 1,  1),
    (63,  10,  1, 0, 0,  10),
    (20,  127, 0, 1, 20, 0),
    (61,  125, 2, 2, 63, 127),
    (63,  127, 3, 3, 2,  2),
])
def test_window_wraps_rows_and_columns(row, column, j, k, texel_row, texel_column):
    model = probe(vertical=select(j), horizontal=select(k))
    for red, green, _, valid in lanes(pixel(model, row, column)):
        assert (red >> 4, red & 15, green, valid) == (texel_row, texel_column & 15, texel_column, 1)


def test_polyphase_rounding_and_clamp():
    assert cs.polyphase((1, 0, 0, 0), (31, 0, 0, 0)) == 0
    assert cs.polyphase((1, 0, 0, 0), (32, 0, 0, 0)) == 1
    assert cs.polyphase((1, 0, 0, 0), (95, 0, 0, 0)) == 1
    assert cs.polyphase((1, 0, 0, 0), (96, 0, 0, 0)) == 2
    assert cs.polyphase((-4, 36, 36, -4), (100, 200, 300, 400)) == 250
    assert cs.polyphase((0, 127, 0, 0), (0, 1023, 0, 0)) == 1023
    assert cs.polyphase((0, -128, 0, 0), (0, 1023, 0, 0)) == 0
    assert cs.polyphase((-1, 0, 0, 0), (32, 0, 0, 0)) == 0


def test_vertical_pass_clamps_before_horizontal():
    # 127 * 1023 clamps to 1023, then 32 * 1023 + 32 = 32768 gives 512 (1015 if unclamped)
    model = probe(lambda row, column: (1023, 0), vertical=(0, 127, 0, 0), horizontal=(0, 32, 0, 0))
    assert lanes(pixel(model)) == [(512, 0, 0, 1)] * LANES


def test_vertical_phase_per_row_pair():
    model = probe()
    load(model, TARGET_VERTICAL, 0, 9, select(3))
    load(model, TARGET_VERTICAL, 0, 40, select(0))

    # Pair 0 reads window row 1 (row 13), pair 1 row 3 (row 15)
    result = pixel(model, 12, 50, (0, 9))
    assert lanes(result) == [(13 << 4 | 3, 51, 0, 1)] * 2 + [(15 << 4 | 3, 51, 0, 1)] * 2

    # Swapped: pair 0 reads row 0 (row 12), pair 1 row 1 (row 13)
    result = pixel(model, 12, 50, (40, 0))
    assert lanes(result) == [(12 << 4 | 3, 51, 0, 1)] * 2 + [(13 << 4 | 3, 51, 0, 1)] * 2


def test_horizontal_phase_per_lane():
    model = probe()
    load(model, TARGET_HORIZONTAL, 0, 5, select(3))
    load(model, TARGET_HORIZONTAL, 0, 6, select(0))
    load(model, TARGET_HORIZONTAL, 0, 7, select(2))

    # Lanes 0 to 3 read window columns 2, 3, 0 and 1 (columns 42, 43, 40 and 41)
    result = pixel(model, 0, 40, (0, 0), (7, 5, 6, 0))
    assert lanes(result) == [(1 << 4 | 10, 42, 0, 1), (1 << 4 | 11, 43, 0, 1),
                             (1 << 4 | 8, 40, 0, 1), (1 << 4 | 9, 41, 0, 1)]


def test_row_pairs_and_lanes_combine_phases():
    model = probe()
    load(model, TARGET_VERTICAL, 0, 33, select(2))
    load(model, TARGET_HORIZONTAL, 0, 17, select(3))

    # Lane 3 takes row 2 from pair 1 and column 3 of its own, lane 0 neither
    result = pixel(model, 30, 100, (0, 33), (0, 17, 0, 17), (1, 2, 3, 4))
    assert lanes(result) == [(31 << 4 | 5, 101, 1, 1), (31 << 4 | 7, 103, 2, 1),
                             (32 << 4 | 5, 101, 3, 1), (32 << 4 | 7, 103, 4, 1)]


def test_cosited_quad_convention():
    # Cb = 8 x column and Cr = 8 x row, bilinear in both passes
    model = probe(lambda row, column: (8 * column, 8 * row))
    for phase in range(64):
        load(model, TARGET_VERTICAL, 0, phase, mv.bilinear_taps(phase))
        load(model, TARGET_HORIZONTAL, 0, phase, mv.bilinear_taps(phase))
    vectors = mv.VectorFile(0)
    vectors.model = model

    vectors.cosited_quad(40, 20, (5, 6, 7, 8))
    request, result = (int(line[2:], 16) for line in vectors.records[-2:])
    assert (field(request, 24, 6), field(request, 30, 7)) == (9, 19)
    assert lanes(result) == [(160, 80, 5, 1), (164, 80, 6, 1), (160, 84, 7, 1), (164, 84, 8, 1)]

    # Luma (0, 0) wraps the window to row 63, column 127
    vectors.cosited_quad(0, 0, (1, 1, 1, 1))
    request, result = (int(line[2:], 16) for line in vectors.records[-2:])
    assert (field(request, 24, 6), field(request, 30, 7)) == (63, 127)
    assert lanes(result) == [(0, 0, 1, 1), (4, 0, 1, 1), (0, 4, 1, 1), (4, 4, 1, 1)]


# -- Matrix, offsets and clamp -------------------------------------------

def test_bt2020_hand_values():
    model = probe(lambda row, column: (600, 400))
    for row, coefficients in enumerate(cs.BT2020_MATRIX):
        model.request(matrix_packet(row, coefficients, 0))
    model.request(offsets_packet(64, 512, 0, 1023))

    # Y' 438, Cb' 88, Cr' -112: R 662544, G 1164472, B 1435832 after the 1024 bias
    assert lanes(pixel(model, lumas=(502,) * LANES)) == [(323, 568, 701, 1)] * LANES


@pytest.mark.parametrize("coefficient, luma, expected", [
    (1025, 0, 99),
    (1024, 0, 100),
    (1023, 2, 100),
    (1024, 2, 101),
    (-8192, 1023, 0),
    (8191, 0, 96),
])
def test_matrix_rounds_by_arithmetic_shift(coefficient, luma, expected):
    model = probe()
    model.request(offsets_packet(1, 0, 0, 1023))
    model.request(matrix_packet(0, (coefficient, 0, 0), 100))
    assert [red for red, _, _, _ in lanes(pixel(model, lumas=(luma,) * LANES))] == [expected] * LANES


def test_channel_offset_is_signed():
    model = probe(lambda row, column: (700, 0))
    model.request(matrix_packet(0, (0, 2048, 0), -1024))
    model.request(matrix_packet(1, (0, 2048, 0), 1023))
    assert lane(pixel(model), 0)[:2] == (0, 1023)
    model.request(matrix_packet(0, (0, 2048, 0), -200))
    assert lane(pixel(model), 3)[0] == 500


@pytest.mark.parametrize("low, high, chroma, expected", [
    (64,  940, 10,   64),
    (64,  940, 1000, 940),
    (64,  940, 500,  500),
    (500, 500, 10,   500),
    (500, 500, 1000, 500),
    (800, 200, 100,  800),
    (800, 200, 500,  800),
    (800, 200, 900,  200),
])
def test_clamp_window(low, high, chroma, expected):
    model = probe(lambda row, column: (chroma, chroma))
    model.request(offsets_packet(0, 0, low, high))
    assert [red for red, _, _, _ in lanes(pixel(model))] == [expected] * LANES


def test_luma_and_chroma_offsets_per_lane():
    model = probe(lambda row, column: (600, 300))
    model.request(offsets_packet(100, 250, 0, 1023))
    assert lanes(pixel(model, lumas=(400, 0, 700, 123))) == [
        (350, 50, 300, 1), (350, 50, 0, 1), (350, 50, 600, 1), (350, 50, 23, 1)]


# -- Clip flag ----------------------------------------------------------------

@pytest.mark.parametrize("channel", range(3))
@pytest.mark.parametrize("value, expected", [(99, 1), (100, 0), (900, 0), (901, 1)])
def test_clip_flag_at_the_bounds(channel, value, expected):
    inputs = [500, 500, 500]
    inputs[channel] = value
    model = probe(lambda row, column: (inputs[0], inputs[1]))
    model.request(offsets_packet(0, 0, 100, 900))
    result = pixel(model, lumas=(inputs[2],) * LANES)
    assert flags(result) == [expected] * LANES
    assert [lane(result, index)[channel] for index in range(LANES)] == [min(max(value, 100), 900)] * LANES


def test_clip_flag_with_the_reset_configuration():
    # With chroma 512 every channel is (2392 * (luma - 64) + 1024) >> 11: -1 at luma 63, 1024 at 941
    model = probe(lambda row, column: (512, 512))
    model.reset()
    result = pixel(model, lumas=(63, 64, 940, 941))
    assert flags(result) == [1, 0, 0, 1]
    assert lanes(result) == [(0, 0, 0, 1), (0, 0, 0, 1), (1023, 1023, 1023, 1), (1023, 1023, 1023, 1)]


@pytest.mark.parametrize("low, high", [(1023, 0), (501, 500), (800, 200)])
def test_inverted_clamp_flags_every_enabled_lane(low, high):
    model = probe()
    model.request(offsets_packet(0, 0, low, high))
    for pattern in range(1 << LANES):
        enables = enables_of(pattern)
        assert flags(pixel(model, 5, 9, lumas=(0, 300, 700, 1023), enables=enables)) == list(enables)


def test_disabled_lanes_read_zero_with_limited_inputs():
    model = probe(lambda row, column: (1000, 20))
    model.request(offsets_packet(0, 0, 100, 900))
    full = pixel(model, lumas=(1023, 0, 50, 950))
    assert flags(full) == [1] * LANES
    for pattern in range(1 << LANES):
        enables = enables_of(pattern)
        assert pixel(model, lumas=(1023, 0, 50, 950), enables=enables) == full & lane_mask(enables)


def test_clip_flag_takes_the_bounds_of_the_packet_before_it():
    model = probe(lambda row, column: (300, 600))
    before = pixel(model, lumas=(200,) * LANES)
    model.request(offsets_packet(0, 0, 301, 1023))
    after = pixel(model, lumas=(200,) * LANES)
    assert flags(before) == [0] * LANES and flags(after) == [1] * LANES
    assert lanes(after) == [(301, 600, 301, 1)] * LANES
    model.request(offsets_packet(0, 0, 200, 600))
    assert flags(pixel(model, lumas=(200,) * LANES)) == [0] * LANES


def test_core_reset_restores_the_bounds_of_the_flag():
    model = probe(lambda row, column: (512, 512))
    model.request(offsets_packet(64, 512, 1023, 0))
    assert flags(pixel(model, lumas=(500,) * LANES)) == [1] * LANES
    model.reset()
    assert flags(pixel(model, lumas=(500, 63, 941, 64))) == [0, 1, 1, 0]


# -- Clip flag mask -----------------------------------------------------------

def test_clip_mask_is_zero_after_reset():
    model = ChromaSampler()
    assert model.clip_mask == 0
    model.request(clip_packet(1))
    assert model.clip_mask == 1
    model.reset()
    assert model.clip_mask == 0


def test_clip_mask_clears_bit_31_alone():
    model = probe(lambda row, column: (1000, 20))
    model.request(offsets_packet(0, 0, 100, 900))
    full = pixel(model, lumas=(1023, 0, 50, 950))
    assert flags(full) == [1] * LANES
    assert model.request(clip_packet(1)) is None
    assert pixel(model, lumas=(1023, 0, 50, 950)) == full & ~FLAG_BITS
    model.request(clip_packet(1))
    assert pixel(model, lumas=(1023, 0, 50, 950)) == full & ~FLAG_BITS
    model.request(clip_packet(0))
    assert pixel(model, lumas=(1023, 0, 50, 950)) == full


def test_clip_mask_takes_the_packet_before_the_pixel():
    model = probe(lambda row, column: (300, 600))
    model.request(clip_packet(1))
    model.request(offsets_packet(0, 0, 301, 1023))
    masked = pixel(model, lumas=(200,) * LANES)
    model.request(offsets_packet(0, 0, 302, 1023))
    model.request(clip_packet(0))
    shown = pixel(model, lumas=(200,) * LANES)
    assert lanes(masked) == [(301, 600, 301, 1)] * LANES and flags(masked) == [0] * LANES
    assert lanes(shown) == [(302, 600, 302, 1)] * LANES and flags(shown) == [1] * LANES


@pytest.mark.parametrize("low, high", [(1023, 0), (501, 500), (800, 200)])
def test_clip_mask_with_an_inverted_clamp(low, high):
    model = probe()
    model.request(offsets_packet(0, 0, low, high))
    for pattern in range(1 << LANES):
        enables = enables_of(pattern)
        shown = pixel(model, 5, 9, lumas=(0, 300, 700, 1023), enables=enables)
        model.request(clip_packet(1))
        masked = pixel(model, 5, 9, lumas=(0, 300, 700, 1023), enables=enables)
        model.request(clip_packet(0))
        assert flags(shown) == list(enables)
        assert masked == shown & ~FLAG_BITS
        assert masked & ~lane_mask(enables) == 0


@pytest.mark.parametrize("mask", [0, 1])
def test_clip_packet_ignores_bits_6_to_191(mask):
    model = probe(lambda row, column: (1000, 20))
    before = configuration(model)
    model.request(packet(TARGET_CLIP, IGNORED_BITS["clip"] | mask << 5))
    assert configuration(model) == before[:-1] + (mask,)
    model.request(packet(TARGET_CLIP, IGNORED_BITS["clip"] & int("5" * 48, 16) | (1 - mask) << 5))
    assert configuration(model) == before[:-1] + (1 - mask,)


@pytest.mark.parametrize("word", [
    siting_packet(1, 2),
    table_packet(TARGET_VERTICAL, 0, 1, PASS),
    table_packet(TARGET_HORIZONTAL, 2, 33, PASS),
    matrix_packet(1, (2048, 0, 0), 0),
    matrix_packet(3, (8191, 8191, 8191), 1023),
    offsets_packet(65, 512, 0, 1023),
])
def test_bit_5_of_targets_0_to_4_leaves_the_mask(word):
    model = ChromaSampler()
    assert field(word, 5, 1) == 1 and field(word, 2, 3) < TARGET_CLIP
    model.request(word)
    assert model.clip_mask == 0
    model.request(clip_packet(1))
    model.request(word & ~(1 << 5))
    assert model.clip_mask == 1


def test_target_5_bits_of_other_kinds_and_row_pair_one_leave_the_mask():
    model = probe()
    for kind in (0, 1, 3):
        model.request(clip_packet(1) & ~3 | kind)
    model.request(siting_packet(0, 0) | clip_packet(1) << 96)
    assert model.clip_mask == 0


def test_core_reset_clears_the_mask():
    model = probe(lambda row, column: (512, 512))
    model.request(clip_packet(1))
    model.request(offsets_packet(64, 512, 1023, 0))
    assert flags(pixel(model, lumas=(500,) * LANES)) == [0] * LANES
    model.reset()
    assert flags(pixel(model, lumas=(500, 63, 941, 64))) == [0, 1, 1, 0]


# -- Requests and packets ---------------------------------------------------

def test_request_field_positions():
    word = pixel_request(33, 99, (11, 22), (41, 42, 43, 44), (1001, 1002, 1003, 1004), (1, 0, 0, 1))
    assert [field(word, 2 + 96 * (i // 2) + i % 2, 1) for i in range(LANES)] == [1, 0, 0, 1]
    assert (field(word, 100, 10), field(word, 110, 10)) == (1003, 1004)
    assert (field(word, 133, 6), field(word, 139, 6), field(word, 145, 6)) == (22, 43, 44)
    assert [field(word, luma_low(i), 10) for i in range(LANES)] == [1001, 1002, 1003, 1004]
    assert [field(word, horizontal_phase_low(i), 6) for i in range(LANES)] == [41, 42, 43, 44]
    assert [field(word, vertical_phase_low(p), 6) for p in range(ROW_PAIRS)] == [11, 22]
    assert word & IGNORED_BITS["pixel"] == 0 and word >> 151 == 0


@pytest.mark.parametrize("pattern", range(1 << LANES))
def test_split_quads(pattern):
    model = probe()
    enables = enables_of(pattern)
    full = pixel(model, 3, 4, (0, 0), (0, 0, 0, 0), (11, 22, 33, 44))
    assert pixel(model, 3, 4, (0, 0), (0, 0, 0, 0), (11, 22, 33, 44), enables) == full & lane_mask(enables)
    assert [luma for _, _, luma, _ in lanes(full)] == [11, 22, 33, 44]


def test_disabled_pair_needs_no_vertical_entry():
    model = probe()
    model.vertical_tables[1][1] = None
    model.horizontal_tables[3][2] = None

    assert lane(pixel(model, 4, 4, (0, 1), (0, 0, 0, 2), enables=(1, 1, 0, 0)), 1)[3] == 1
    with pytest.raises(UnknownState):
        pixel(model, 4, 4, (0, 1), enables=(0, 0, 1, 0))
    assert lane(pixel(model, 4, 4, (0, 0), (0, 0, 0, 2), enables=(1, 1, 1, 0)), 2)[3] == 1
    with pytest.raises(UnknownState):
        pixel(model, 4, 4, (0, 0), (0, 0, 0, 2), enables=(0, 0, 0, 1))


@pytest.mark.parametrize("high, low", [(95, 55), (97, 96), (132, 120), (191, 151)])
def test_ignored_pixel_bits(high, low):
    model = probe()
    word = pixel_request(9, 70, (0, 0), (0, 0, 0, 0), (5, 6, 7, 8))
    reference = model.request(word)
    assert model.request(word | span(high, low)) == reference
    assert model.request(word | span(high, low) & int("5" * 48, 16)) == reference


def test_row_pair_one_kind_row_and_column_ignored():
    model = probe()
    word = pixel_request(9, 70, (0, 0), (0, 0, 0, 0), (5, 6, 7, 8))
    reference = model.request(word)
    for upper in (2 << 96, 3 << 96, 63 << 120, 127 << 126, 17 << 120 | 88 << 126):
        assert model.request(word | upper) == reference
    assert model.request(word & ~3 | 1 << 96) is None


def test_packet_ignores_row_pair_one():
    model = probe()
    reference = pixel(model, 4, 4)
    word = siting_packet(1, 2) | IGNORED_BITS["siting"]
    model.request(word)
    assert (model.vertical_set, model.horizontal_set) == (1, 2)
    model.request(siting_packet(0, 0) | table_packet(TARGET_VERTICAL, 0, 0, select(3)) << 96)
    model.request(siting_packet(0, 0) | matrix_packet(0, (8191, 0, 0), 1023) << 96)
    assert pixel(model, 4, 4) == reference


def test_packets_change_later_requests_only():
    model = probe()
    load(model, TARGET_VERTICAL, 2, 0, select(3))
    before = pixel(model, 8, 8)
    assert model.request(siting_packet(2, 0)) is None
    after = pixel(model, 8, 8)
    assert [red >> 4 for red, _, _, _ in lanes(before)] == [9] * LANES
    assert [red >> 4 for red, _, _, _ in lanes(after)] == [11] * LANES


def test_table_packet_writes_every_copy():
    model = ChromaSampler()
    word = table_packet(TARGET_VERTICAL, 3, 17, (-128, 127, -1, 64))
    assert field(word, 5, 8) == 3 << 6 | 17
    assert field(word, 13, 8) == 0x80 and field(word, 21, 8) == 0x7F and field(word, 29, 8) == 0xFF
    model.request(word)
    model.request(table_packet(TARGET_HORIZONTAL, 1, 63, (1, 2, 3, 4)))
    assert len(model.vertical_tables) == ROW_PAIRS and len(model.horizontal_tables) == LANES
    assert all(table[3 << 6 | 17] == (-128, 127, -1, 64) for table in model.vertical_tables)
    assert all(table[1 << 6 | 63] == (1, 2, 3, 4) for table in model.horizontal_tables)
    assert all(table[1 << 6 | 63] is None for table in model.vertical_tables)
    assert all(table[3 << 6 | 17] is None for table in model.horizontal_tables)


@pytest.mark.parametrize("kind", [0, 3])
def test_reserved_kinds_are_bubbles(kind):
    model = probe()
    reference = pixel(model, 4, 4)
    for word in (table_packet(TARGET_VERTICAL, 0, 0, select(3)), siting_packet(3, 3),
                 matrix_packet(0, (8191, 8191, 8191), 1023), offsets_packet(1023, 0, 1023, 0),
                 pixel_request(4, 4, (0, 0), (0, 0, 0, 0), (1, 1, 1, 1))):
        assert model.request(word & ~3 | kind) is None
    assert pixel(model, 4, 4) == reference


def configuration(model):
    return ([list(table) for table in model.vertical_tables], [list(table) for table in model.horizontal_tables],
            [list(row) for row in model.matrix], list(model.channel_offsets), model.vertical_set,
            model.horizontal_set, model.luma_offset, model.chroma_offset, model.clamp_low, model.clamp_high,
            model.clip_mask)


@pytest.mark.parametrize("target", [6, 7])
def test_reserved_targets_have_no_effect(target):
    model = probe()
    reference = pixel(model, 4, 4)
    before = configuration(model)
    assert model.request(packet(target, (1 << cs.REQUEST_BITS) - 1 >> 5 << 5)) is None
    assert configuration(model) == before
    assert pixel(model, 4, 4) == reference
    model.request(clip_packet(1))
    before = configuration(model)
    assert model.request(packet(target, (1 << cs.REQUEST_BITS) - 1 >> 6 << 6)) is None
    assert configuration(model) == before


def test_matrix_row_three_has_no_effect():
    model = ChromaSampler()
    model.request(matrix_packet(3, (8191, -8192, 1), -1024))
    assert model.matrix == [list(row) for row in cs.BT2020_MATRIX]
    assert model.channel_offsets == [0, 0, 0]


def test_reset_restores_configuration_and_keeps_tables():
    model = probe()
    model.request(siting_packet(3, 2))
    model.reset()
    assert (model.vertical_set, model.horizontal_set) == (0, 0)
    assert model.matrix == [list(row) for row in cs.BT2020_MATRIX]
    assert (model.luma_offset, model.chroma_offset, model.clamp_low, model.clamp_high) == (64, 512, 0, 1023)
    assert model.clip_mask == 0
    assert model.vertical_tables[1][3 << 6] == PASS and model.horizontal_tables[3][3 << 6] == PASS
    assert model.store[0][0] is not None


# -- Store and fills ----------------------------------------------------------

def test_p010_layout_ignores_low_container_bits():
    model = ChromaSampler()
    texels = [(1023, 0), (0, 1023), (0x2AA, 0x155), (1, 1022)]
    word = texel_word(texels, (1 << 128) - 1)
    assert word & 0x3F == 0x3F and field(word, 32 + 22, 10) == 1023
    send_line(model, 0, lambda row, column: word)
    model.wait(64)
    assert [model.texel(0, t) for t in range(4)] == texels
    send_line(model, 0, lambda row, column: int("003f" * 8, 16))
    model.wait(64)
    assert model.texel(0, 5) == (0, 0)


def test_line_lands_after_wait_in_any_beat_order():
    model = probe()
    order = [5, 2, 7, 0, 3, 6, 1, 4]
    send_line(model, 0x5A, lambda row, word: texel_word([(row, word)] * 4), order)
    with pytest.raises(UnknownState):
        pixel(model, 20, 80)
    model.wait(63)
    assert model.lines
    model.wait(64)
    assert model.texel(20, 80) == (20, 20) and model.texel(23, 87) == (23, 21)
    assert model.texel(24, 80) == position(24, 80)


def test_broken_line_rule():
    model = ChromaSampler()
    send_line(model, 0, lambda row, word: texel_word([(100 + row * 2 + word, 0)] * 4))
    model.wait(64)
    model.fill(fill_address(1, 1), texel_word([(1, 1)] * 4))
    model.fill(fill_address(1, 1), texel_word([(2, 2)] * 4))
    for row, word in [(0, 0), (0, 1), (1, 0), (2, 0), (2, 1), (3, 16)]:
        model.fill(fill_address(row, word), texel_word([(9, 9)] * 4))
    model.wait(64)

    # Bank 3 got two words, bank 7 none, line address from the 8th beat (row 3, word 16)
    assert model.texel(1, 68) == (2, 2)
    assert model.store[0][0] == texel_word([(100, 0)] * 4)
    assert model.store[3][17] == texel_word([(100 + 3 * 2 + 1, 0)] * 4)
    assert model.store[3][16] == texel_word([(9, 9)] * 4)
    assert model.store[0][16] == texel_word([(9, 9)] * 4)


def test_unknown_state_is_never_guessed():
    model = ChromaSampler()
    assert pixel(model, enables=(0, 0, 0, 0)) == 0
    with pytest.raises(UnknownState):
        pixel(model)
    fill_store(model, position)
    with pytest.raises(UnknownState):
        pixel(model)
    load(model, TARGET_VERTICAL, 0, 0, PASS)
    load(model, TARGET_HORIZONTAL, 0, 0, PASS)
    assert lane(pixel(model, enables=(1, 0, 0, 0)), 0)[3] == 1
    with pytest.raises(UnknownState):
        pixel(model, horizontal=(0, 0, 0, 1))
    with pytest.raises(UnknownState):
        pixel(model, vertical=(0, 1), enables=(0, 0, 0, 1))


def test_encoders_reject_values_out_of_range():
    with pytest.raises(ValueError):
        pixel_request(64, 0, (0, 0), (0, 0, 0, 0), (0, 0, 0, 0))
    with pytest.raises(ValueError):
        pixel_request(0, 0, (0, 0), (0, 0, 0, 64), (0, 0, 0, 0))
    with pytest.raises(ValueError):
        pixel_request(0, 0, (0, 0), (0, 0), (0, 0), (1, 1))
    with pytest.raises(TypeError):
        pixel_request(0, 0, 0, (0, 0), (0, 0))
    with pytest.raises(ValueError):
        table_packet(TARGET_VERTICAL, 0, 0, (128, 0, 0, 0))
    with pytest.raises(ValueError):
        matrix_packet(0, (-8193, 0, 0), 0)
    with pytest.raises(ValueError):
        matrix_packet(0, (0, 0, 0), 1024)


# -- Kernel tables --------------------------------------------------------------

def test_catmull_rom_taps():
    cosited, centered, spline, bilinear = mv.standard_sets()
    assert cosited[0] == PASS and centered[16] == PASS and bilinear[0] == PASS
    assert cosited[32] == (-4, 36, 36, -4)
    assert cosited[16] == (-5, 56, 15, -2)
    assert cosited[48] == (-2, 15, 56, -5)

    # Weights 14.5, 55.5, -4.5 and 0 round to a sum of 66, so the largest tap loses 2
    assert centered[0] == (15, 54, -5, 0)

    assert spline[0] == (11, 42, 11, 0)
    for table in (cosited, centered, spline, bilinear):
        for taps in table:
            assert sum(taps) == 64 and all(-128 <= tap <= 127 for tap in taps)


# -- Vector files -------------------------------------------------------------------

FILES = {name: (build, seed) for name, build, seed in mv.FILES}
HEADER_OPTIONS = {4: "", 2: " --lanes 2"}


def records(name, lanes=LANES):
    return (mv.FOLDERS[lanes] / name).read_text().splitlines()


@pytest.mark.parametrize("lanes", LEVELS)
@pytest.mark.parametrize("name", FILES)
def test_vector_file_is_current(name, lanes):
    build, seed = FILES[name]
    assert (mv.FOLDERS[lanes] / name).read_text() == build(seed, lanes).text()


@pytest.mark.parametrize("lanes", LEVELS)
@pytest.mark.parametrize("name", FILES)
def test_vector_file_replays(name, lanes):
    lines = records(name, lanes)
    assert lines[0] == f"# generated by model/make_vectors.py{HEADER_OPTIONS[lanes]}, seed {FILES[name][1]}"
    assert (mv.FOLDERS[lanes] / name).stat().st_size < 200_000
    checked, failures = replay(lines, lanes=lanes)
    assert failures == []
    assert checked == sum(line.startswith("E ") for line in lines) >= 150
    assert all(len(line) == 2 + 12 * lanes for line in lines if line.startswith("R "))
    assert all(len(line) == 2 + 8 * lanes for line in lines if line.startswith("E "))


@pytest.mark.parametrize("lanes", LEVELS)
@pytest.mark.parametrize("name", FILES)
def test_fills_are_whole_lines_with_landing_wait(name, lanes):
    lines = [line for line in records(name, lanes) if not line.startswith("#")]
    for index, line in enumerate(lines):
        if line.startswith("F") and not lines[index - 1].startswith("F"):
            group = lines[index:index + 8]
            addresses = [int(beat.split()[1], 16) for beat in group]
            banks = {(a >> 5 & 3) << 1 | (a & 1) for a in addresses}
            in_bank = {(a >> 7) << 4 | (a & 31) >> 1 for a in addresses}
            assert all(beat.startswith("F") for beat in group)
            assert len(banks) == 8 and len(in_bank) == 1
            assert lines[index + 8] == "W 64"


def test_replay_fails_on_bad_files():
    lines = records("basic.vec")
    first = next(i for i, line in enumerate(lines) if line.startswith("E "))
    changed = list(lines)
    changed[first] = "E " + format(int(lines[first][2:], 16) ^ 1 << 100, "032x")
    assert len(replay(changed)[1]) == 1
    assert any("no expected result" in text for text in replay(lines[:first] + lines[first + 1:])[1])
    assert "no pixel request" in replay(lines[:first + 1] + [lines[first]] + lines[first + 1:])[1][0]
    with pytest.raises(VectorError):
        replay(lines[:5] + ["R 12345"])
    with pytest.raises(VectorError):
        replay(lines[:5] + ["R " + "0" * 23 + "1"])
    with pytest.raises(VectorError):
        replay(lines[:first] + ["E " + lines[first][-16:]])
    with pytest.raises(UnknownState):
        replay(lines[:first - 1] + ["F 000 " + "0" * 32] * 8 + ["W 10", lines[first - 1]])


def requests(name, lanes=LANES):
    return [int(line[2:], 16) for line in records(name, lanes) if line.startswith("R ")]


def fills(name, lanes=LANES):
    return [int(line.split()[2], 16) for line in records(name, lanes) if line.startswith("F ")]


def test_vector_contents():
    basic = requests("basic.vec")
    pixels = [w for w in basic if field(w, 0, 2) == 1]
    sitings = {(field(w, 5, 2), field(w, 7, 2)) for w in basic if field(w, 0, 5) == 2}
    assert len(sitings) == 16
    assert any(field(w, 24, 6) >= 61 and field(w, 30, 7) >= 125 for w in pixels)
    assert len(fills("basic.vec")) > 2048
    cosited = [w for w in pixels if [field(w, vertical_phase_low(p), 6) for p in range(ROW_PAIRS)] == [0, 32]
               and [field(w, horizontal_phase_low(i), 6) for i in range(LANES)] == [0, 32, 0, 32]]
    assert len(cosited) >= 64 and any(field(w, 30, 7) == 127 for w in cosited)

    config = requests("config.vec")
    packets = [w for w in config if field(w, 0, 2) == 2]
    quads = [w for w in config if field(w, 0, 2) == 1]
    assert {field(w, 0, 2) for w in config} == {0, 1, 2, 3}
    assert {field(w, 2, 3) for w in packets} == set(range(8))
    assert any(field(w, 2, 3) == 3 and field(w, 5, 2) == 3 for w in packets)
    assert any(field(w, 2, 3) == 4 and field(w, 25, 10) > field(w, 35, 10) for w in packets)
    assert any(field(w, 96, 2) == 2 for w in packets)
    clips = [w for w in packets if field(w, 2, 3) == TARGET_CLIP]
    assert {field(w, 5, 1) for w in clips} == {0, 1}
    assert all(w & IGNORED_BITS["clip"] for w in clips)
    for high, low in [(95, 55), (97, 96), (132, 120), (191, 151)]:
        assert any(w & span(high, low) == span(high, low) for w in quads)
        assert sum(w & span(high, low) != 0 for w in quads) > len(quads) // 2

    extremes = requests("extremes.vec")
    taps = {cs.signed(field(w, 13 + 8 * j, 8), 8) for w in extremes if field(w, 0, 5) in (6, 10) for j in range(4)}
    coefficients = {cs.signed(field(w, 7 + 14 * i, 14), 14) for w in extremes if field(w, 0, 5) == 14 for i in range(3)}
    assert {-128, 127} <= taps and {-8192, 8191} <= coefficients
    containers = [word >> 16 * i & 0xFFFF for word in fills("extremes.vec") for i in range(8)]
    assert 0x003F in containers and 0xFFC0 in containers
    assert any(c >> 6 == 0 and c & 0x3F for c in containers)
    assert any(c >> 6 == 1023 and c & 0x3F for c in containers)


@pytest.mark.parametrize("lanes", LEVELS)
@pytest.mark.parametrize("name", FILES)
def test_vector_coverage_of_lanes(name, lanes):
    counts = mv.coverage((mv.FOLDERS[lanes] / name).read_text(), lanes)
    assert counts["patterns"] == 1 << lanes
    assert min(counts["lanes"]) >= 100
    assert counts["split"] >= 10 * lanes
    assert counts["vertical_split"] >= counts["quads"] // 2
    assert counts["horizontal_four"] >= 40


# -- Clip vectors -----------------------------------------------------------------

class ValueRecorder(ChromaSampler):
    """Keeps the clamp, the values before it of every enabled lane, the result and the mask of every quad."""

    def __init__(self, lanes=LANES):
        super().__init__(lanes)
        self.quads = []

    def pixel(self, word):
        self.values = []
        result = super().pixel(word)
        enabled = [index for index in range(self.lanes) if field(word, enable_bit(index), 1)]
        self.quads.append((self.clamp_low, self.clamp_high, dict(zip(enabled, self.values)), result, self.clip_mask))
        return result

    def convert(self, luma, cb, cr):
        self.values.append(self.matrix_values(luma, cb, cr))
        return super().convert(luma, cb, cr)


def recorded_quads(name, lanes=LANES):
    recorder = ValueRecorder(lanes)
    assert replay(records(name, lanes), recorder)[1] == []
    return recorder.quads


@pytest.mark.parametrize("lanes", LEVELS)
def test_clip_vectors_put_every_channel_on_and_next_to_each_bound(lanes):
    found = set()
    for low, high, values, _, _ in recorded_quads("clip.vec", lanes):
        for index, lane_values in values.items():
            for channel, value in enumerate(lane_values):
                others = lane_values[:channel] + lane_values[channel + 1:]
                if all(low <= other <= high for other in others):
                    found.add((low, high, index, channel, value))
    for *_, low, high in mv.CLIP_CONFIGURATIONS:
        for index in range(lanes):
            for channel in range(3):
                for value in (low - 1, low, high, high + 1):
                    assert (low, high, index, channel, value) in found


def results(name, lanes=LANES):
    entries = []
    for line in records(name, lanes):
        if line.startswith("R "):
            entries.append([int(line[2:], 16), None])
        elif line.startswith("E "):
            entries[-1][1] = int(line[2:], 16)
    return entries


@pytest.mark.parametrize("lanes", LEVELS)
def test_clip_vectors_move_the_bounds_in_the_slot_before_a_pixel(lanes):
    entries = results("clip.vec", lanes)
    ignored = ignored_bits(lanes)["pixel"]
    offsets_kind = TARGET_OFFSETS << 2 | cs.KIND_PACKET
    changed = set()
    for (before, old), (word, _), (after, new) in zip(entries, entries[1:], entries[2:]):
        if field(word, 0, 5) != offsets_kind or old is None or new is None:
            continue
        if before & ~ignored != after & ~ignored:
            continue
        for index in range(lanes):
            if flags(old, lanes)[index] != flags(new, lanes)[index] and lane(old, index)[:3] != lane(new, index)[:3]:
                changed.add(index)
    assert changed == set(range(lanes))


@pytest.mark.parametrize("lanes", LEVELS)
def test_clip_vectors_flag_every_enabled_lane_of_inverted_windows(lanes):
    inverted = [(low, high, values, result) for low, high, values, result, mask in recorded_quads("clip.vec", lanes)
                if low > high and not mask]
    assert {(low, high) for low, high, _, _ in inverted} == set(mv.INVERTED_WINDOWS)
    assert sum(len(values) for _, _, values, _ in inverted) >= 10 * lanes
    for _, _, values, result in inverted:
        assert flags(result, lanes) == [int(index in values) for index in range(lanes)]


@pytest.mark.parametrize("lanes", LEVELS)
def test_clip_vectors_mask_clipped_lanes(lanes):
    quads = [quad for quad in recorded_quads("clip.vec", lanes) if quad[4]]
    inverted = {(low, high) for low, high, _, _, _ in quads if low > high}
    clipped = [outside(lane_values, low, high) for low, high, values, _, _ in quads for lane_values in values.values()]
    patterns = {tuple(int(index in values) for index in range(lanes)) for _, _, values, _, _ in quads}
    assert inverted == set(mv.INVERTED_WINDOWS)
    assert sum(clipped) >= 25 * lanes and len(patterns) == 1 << lanes
    assert all(flags(result, lanes) == [0] * lanes for *_, result, _ in quads)


@pytest.mark.parametrize("lanes", LEVELS)
def test_clip_vectors_set_and_clear_the_mask_in_the_slot_before_a_pixel(lanes):
    entries = results("clip.vec", lanes)
    ignored = ignored_bits(lanes)["pixel"]
    clip_kind = TARGET_CLIP << 2 | cs.KIND_PACKET
    changed = set()
    for (before, old), (word, _), (after, new) in zip(entries, entries[1:], entries[2:]):
        if field(word, 0, 5) != clip_kind or old is None or new is None:
            continue
        if before & ~ignored != after & ~ignored or old & ~flag_bits(lanes) != new & ~flag_bits(lanes):
            continue
        for index in range(lanes):
            if flags(old, lanes)[index] != flags(new, lanes)[index]:
                changed.add((field(word, 5, 1), index))
    assert changed == {(mask, index) for mask in (0, 1) for index in range(lanes)}


@pytest.mark.parametrize("lanes", LEVELS)
def test_clip_vectors_send_clip_and_offsets_packets_back_to_back(lanes):
    kinds = [field(word, 0, 5) if field(word, 0, 2) == cs.KIND_PACKET else field(word, 0, 2)
             for word in requests("clip.vec", lanes)]
    clip_kind = TARGET_CLIP << 2 | cs.KIND_PACKET
    offsets_kind = TARGET_OFFSETS << 2 | cs.KIND_PACKET
    orders = {(first, second) for first, second, third in zip(kinds, kinds[1:], kinds[2:])
              if {first, second} == {clip_kind, offsets_kind} and third == cs.KIND_PIXEL}
    assert len(orders) == 2


@pytest.mark.parametrize("lanes", LEVELS)
def test_clip_vectors_follow_another_file(lanes):
    model = ChromaSampler(lanes)
    assert replay(records("config.vec", lanes), model)[1] == []
    assert replay(records("clip.vec", lanes), model)[1] == []


# -- Lane vectors -----------------------------------------------------------------

def table_write(word):
    return field(word, 0, 2) == cs.KIND_PACKET and field(word, 2, 3) in (TARGET_VERTICAL, TARGET_HORIZONTAL)


@pytest.mark.parametrize("lanes", LEVELS)
def test_lane_vectors_read_every_copy_alone_after_a_rewrite(lanes):
    alone = mv.alone_after_rewrite((mv.FOLDERS[lanes] / "lanes.vec").read_text(), lanes)
    assert min(alone[TARGET_VERTICAL]) >= 8 and min(alone[TARGET_HORIZONTAL]) >= 8


@pytest.mark.parametrize("lanes", LEVELS)
def test_lane_vectors_show_every_rewrite_in_every_enabled_lane(lanes):
    """A pixel read again after one or two table writes changes in every enabled lane."""
    entries = results("lanes.vec", lanes)
    seen = set()
    for start, (word, result) in enumerate(entries):
        if result is None:
            continue
        writes = 0
        while start + 1 + writes < len(entries) and table_write(entries[start + 1 + writes][0]):
            writes += 1
        if writes not in (1, 2) or start + 1 + writes >= len(entries):
            continue
        again, later = entries[start + 1 + writes]
        if again != word:
            continue
        written = entries[start + 1][0]
        if field(written, 5, 8) != field(entries[start + writes][0], 5, 8):
            continue
        enabled = [index for index in range(lanes) if field(word, enable_bit(index), 1)]
        target = field(written, 2, 3)
        changed = [result >> 32 * index & LANE_MASK != later >> 32 * index & LANE_MASK for index in enabled]
        if not enabled or not all(changed):
            continue
        seen.add((target, writes, tuple(enabled)))
    patterns = {tuple(index for index in range(lanes) if pattern >> index & 1) for pattern in range(1, 1 << lanes)}
    for target in (TARGET_VERTICAL, TARGET_HORIZONTAL):
        for writes in (1, 2):
            assert {enabled for kind, count, enabled in seen if (kind, count) == (target, writes)} == patterns


# -- Two lanes -----------------------------------------------------------------------

PAIR_WORD   = (1 << 96) - 1
PAIR_RESULT = (1 << 64) - 1


def test_levels_and_port_widths():
    for lanes, request_bits, result_bits in ((2, 96, 64), (4, 192, 128)):
        model = ChromaSampler(lanes)
        assert (model.row_pairs, model.request_bits, model.result_bits) == (lanes // 2, request_bits, result_bits)
        assert (len(model.vertical_tables), len(model.horizontal_tables)) == (lanes // 2, lanes)
    with pytest.raises(ValueError):
        ChromaSampler(3)
    with pytest.raises(ValueError):
        ChromaSampler(2).request(siting_packet(0, 0) | 1 << 96)


def test_two_lane_request_is_row_pair_0_of_a_quad():
    word = pixel_request(33, 99, (11,), (41, 42), (1001, 1002), (1, 0))
    quad = pixel_request(33, 99, (11, 22), (41, 42, 43, 44), (1001, 1002, 1003, 1004), (1, 0, 1, 1))
    assert word == quad & PAIR_WORD and word >> 55 == 0
    assert (field(word, 2, 1), field(word, 3, 1), field(word, 37, 6)) == (1, 0, 11)
    assert [field(word, luma_low(i), 10) for i in range(2)] == [1001, 1002]
    assert [field(word, horizontal_phase_low(i), 6) for i in range(2)] == [41, 42]
    assert pixel_request(0, 0, (0,), (0, 0), (0, 0)) == pixel_request(0, 0, (0,), (0, 0), (0, 0), (1, 1))
    with pytest.raises(ValueError):
        pixel_request(0, 0, (0, 0), (0, 0), (0, 0))
    with pytest.raises(ValueError):
        pixel_request(0, 0, (0,), (0, 0, 0), (0, 0, 0))


def test_two_lane_ignored_bits_are_those_of_row_pair_0():
    assert ignored_bits(2)["pixel"] == span(95, 55)
    for used, bits in ignored_bits(2).items():
        assert bits == IGNORED_BITS[used] & PAIR_WORD
    model = probe(lanes=2)
    word = pixel_request(9, 70, (0,), (0, 0), (5, 6))
    reference = model.request(word)
    assert model.request(word | span(95, 55)) == reference
    model.request(siting_packet(1, 2) | ignored_bits(2)["siting"])
    assert (model.vertical_set, model.horizontal_set) == (1, 2)
    model.request(siting_packet(0, 0) | ignored_bits(2)["siting"])
    assert model.request(word) == reference


def test_two_lane_table_packet_writes_its_copies():
    model = ChromaSampler(2)
    model.request(table_packet(TARGET_VERTICAL, 3, 17, (-128, 127, -1, 64)))
    model.request(table_packet(TARGET_HORIZONTAL, 1, 63, (1, 2, 3, 4)))
    assert [table[3 << 6 | 17] for table in model.vertical_tables] == [(-128, 127, -1, 64)]
    assert [table[1 << 6 | 63] for table in model.horizontal_tables] == [(1, 2, 3, 4)] * 2
    assert model.vertical_tables[0][1 << 6 | 63] is None


@pytest.mark.parametrize("pattern", range(4))
def test_two_lane_split_pairs(pattern):
    model = probe(lanes=2)
    enables = enables_of(pattern, 2)
    full = pixel(model, 3, 4, lumas=(11, 22))
    assert pixel(model, 3, 4, lumas=(11, 22), enables=enables) == full & lane_mask(enables)
    assert [luma for _, _, luma, _ in lanes(full, 2)] == [11, 22]


def test_two_lane_clip_mask_clears_both_flags():
    model = probe(lambda row, column: (1000, 20), lanes=2)
    model.request(offsets_packet(0, 0, 100, 900))
    full = pixel(model, lumas=(1023, 0))
    assert flags(full, 2) == [1, 1]
    model.request(clip_packet(1) | ignored_bits(2)["clip"])
    assert pixel(model, lumas=(1023, 0)) == full & ~flag_bits(2)
    model.request(clip_packet(0))
    assert pixel(model, lumas=(1023, 0)) == full


def test_two_lane_cosited_quad_is_two_requests():
    files = {}
    for lanes in LEVELS:
        model = probe(lambda row, column: (8 * column, 8 * row), lanes=lanes)
        for phase in range(64):
            load(model, TARGET_VERTICAL, 0, phase, mv.bilinear_taps(phase))
            load(model, TARGET_HORIZONTAL, 0, phase, mv.bilinear_taps(phase))
        files[lanes] = mv.VectorFile(0, lanes=lanes)
        files[lanes].model = model

    # The second request takes its kind and window from the quad's row pair 0
    shared = span(1, 0) | span(36, 24)
    for x, y in ((40, 20), (0, 0), (254, 126)):
        for vectors in files.values():
            vectors.cosited_quad(x, y, (5, 6, 7, 8), (1, 1, 0, 1))
        quad, quad_result = (int(line[2:], 16) for line in files[4].records[-2:])
        first, first_result, second, second_result = (int(line[2:], 16) for line in files[2].records[-4:])
        assert (field(first, 37, 6), field(second, 37, 6)) == (0, 32)
        assert first == quad & PAIR_WORD
        assert second == quad >> 96 | quad & shared
        assert (first_result, second_result) == (quad_result & PAIR_RESULT, quad_result >> 64)


@pytest.mark.parametrize("name", FILES)
def test_four_lane_vectors_cut_to_row_pair_0_hold_at_two_lanes(name):
    cut = []
    for line in records(name):
        if line.startswith("R "):
            line = f"R {int(line[2:], 16) & PAIR_WORD:024x}"
        elif line.startswith("E "):
            line = f"E {int(line[2:], 16) & PAIR_RESULT:016x}"
        cut.append(line)
    checked, failures = replay(cut, lanes=2)
    assert failures == []
    assert checked == sum(line.startswith("E ") for line in cut)


@pytest.mark.parametrize("name", FILES)
def test_two_lane_results_are_lanes_0_and_1_of_four_lanes(name):
    """Each two-lane request gives lanes 0 and 1 of the four-lane result, whatever row pair 1 holds."""
    rng = random.Random(name)
    pair, quad = ChromaSampler(2), ChromaSampler(4)
    compared = upper = 0
    for line in records(name, 2):
        tag, *values = line.split()
        if tag == "F":
            for model in (pair, quad):
                model.fill(int(values[0], 16), int(values[1], 16))
        elif tag == "W":
            for model in (pair, quad):
                model.wait(int(values[0]))
        elif tag == "R":
            word = int(values[0], 16)
            result = pair.request(word)
            quad_result = quad.request(word | rng.getrandbits(96) << 96)
            assert (result is None) == (quad_result is None)
            if result is not None:
                assert result == quad_result & PAIR_RESULT
                compared += 1
                upper += quad_result >> 64 != 0
    assert compared >= 150 and upper >= compared // 2


def test_two_lane_replay_takes_two_lane_records_only():
    lines = records("basic.vec", 2)
    first = next(i for i, line in enumerate(lines) if line.startswith("E "))
    changed = list(lines)
    changed[first] = "E " + format(int(lines[first][2:], 16) ^ 1 << 40, "016x")
    assert len(replay(changed, lanes=2)[1]) == 1
    with pytest.raises(VectorError):
        replay(lines[:first] + ["E " + "0" * 32], lanes=2)
    with pytest.raises(VectorError):
        replay(records("basic.vec")[:5], lanes=2)
    with pytest.raises(VectorError):
        replay(lines[:5], lanes=4)


def test_two_lane_vector_contents():
    basic = requests("basic.vec", 2)
    pixels = [w for w in basic if field(w, 0, 2) == 1]
    sitings = {(field(w, 5, 2), field(w, 7, 2)) for w in basic if field(w, 0, 5) == 2}
    assert len(sitings) == 16
    assert any(field(w, 24, 6) >= 61 and field(w, 30, 7) >= 125 for w in pixels)
    assert len(fills("basic.vec", 2)) > 2048

    # Cosited quads arrive as row y at vertical phase 0, then row y + 1 at phase 32, on one window
    window = span(36, 24)
    quads = [(first, second) for first, second in zip(pixels, pixels[1:])
             if first & window == second & window and (field(first, 37, 6), field(second, 37, 6)) == (0, 32)
             and all(field(w, 43, 6) == 0 and field(w, 49, 6) == 32 for w in (first, second))]
    assert len(quads) >= 64 and any(field(first, 30, 7) == 127 for first, _ in quads)

    config = requests("config.vec", 2)
    packets = [w for w in config if field(w, 0, 2) == 2]
    pairs = [w for w in config if field(w, 0, 2) == 1]
    assert {field(w, 0, 2) for w in config} == {0, 1, 2, 3}
    assert {field(w, 2, 3) for w in packets} == set(range(8))
    assert any(field(w, 2, 3) == 3 and field(w, 5, 2) == 3 for w in packets)
    assert any(field(w, 2, 3) == 4 and field(w, 25, 10) > field(w, 35, 10) for w in packets)
    clips = [w for w in packets if field(w, 2, 3) == TARGET_CLIP]
    assert {field(w, 5, 1) for w in clips} == {0, 1}
    assert all(w & ignored_bits(2)["clip"] for w in clips)
    formats = {0: "siting", 1: "table", 2: "table", 3: "matrix", 4: "offsets", 5: "clip"}
    for target, used in formats.items():
        bits = ignored_bits(2)[used]
        assert any(field(w, 2, 3) == target and w & bits == bits for w in packets)
    assert any(w & span(95, 55) == span(95, 55) for w in pairs)
    assert sum(w & span(95, 55) != 0 for w in pairs) > len(pairs) // 2

    extremes = requests("extremes.vec", 2)
    taps = {cs.signed(field(w, 13 + 8 * j, 8), 8) for w in extremes if field(w, 0, 5) in (6, 10) for j in range(4)}
    coefficients = {cs.signed(field(w, 7 + 14 * i, 14), 14) for w in extremes if field(w, 0, 5) == 14 for i in range(3)}
    assert {-128, 127} <= taps and {-8192, 8191} <= coefficients
    assert fills("extremes.vec", 2) == fills("extremes.vec")


# -- Sensitivity of the vector files ---------------------------------------------

def matrix_sums(model, luma, cb, cr, bias):
    inputs = (luma - model.luma_offset, cb - model.chroma_offset, cr - model.chroma_offset)
    return [((sum(c * x for c, x in zip(row, inputs)) + bias) >> 11) + offset
            for row, offset in zip(model.matrix, model.channel_offsets)]


class ReservedKindThree(ChromaSampler):
    def request(self, word):
        return super().request(word & ~3 | 2 if field(word, 0, 2) == 3 else word)


class TwoBitTarget(ChromaSampler):
    def configure(self, word):
        super().configure(word & ~(1 << 4))


class LowContainerBits(ChromaSampler):
    def texel(self, row, column):
        word = self.store[row % 64][(column % 128) >> 2]
        t = column & 3
        return field(word, 32 * t, 10), field(word, 32 * t + 16, 10)


class VerticalTapsNotRotated(ChromaSampler):
    def pixel(self, word):
        self.window_row = field(word, 24, 6)
        return super().pixel(word)

    def taps(self, table, kernel_set, phase):
        taps = super().taps(table, kernel_set, phase)
        rotation = self.window_row & 3
        vertical = any(table is copy for copy in self.vertical_tables)
        return taps[rotation:] + taps[:rotation] if vertical else taps


def copy_field(word, source, target, width):
    return word & ~(((1 << width) - 1) << target) | field(word, source, width) << target


class SharedVerticalPhase(ChromaSampler):
    def pixel(self, word):
        return super().pixel(copy_field(word, vertical_phase_low(0), vertical_phase_low(1), 6))


class SharedHorizontalPhase(ChromaSampler):
    def pixel(self, word):
        word = copy_field(word, horizontal_phase_low(0), horizontal_phase_low(1), 6)
        return super().pixel(copy_field(word, horizontal_phase_low(2), horizontal_phase_low(3), 6))


class PairOneLumaFromPairZero(ChromaSampler):
    def pixel(self, word):
        word = copy_field(word, luma_low(0), luma_low(2), 10)
        return super().pixel(copy_field(word, luma_low(1), luma_low(3), 10))


class PairOneWindowFromUpperBits(ChromaSampler):
    def pixel(self, word):
        lower = word & ~span(99, 98)
        upper = word & ~span(3, 2) & ~span(36, 24) | field(word, 120, 13) << 24
        return super().pixel(lower) | super().pixel(upper)


class UpperPacketDecoded(ChromaSampler):
    def configure(self, word):
        super().configure(word)
        if field(word, 96, 2) == cs.KIND_PACKET:
            super().configure(word >> 96)


class RewriteMissesCopies(ChromaSampler):
    def configure(self, word):
        address = field(word, 5, 8)
        target = field(word, 2, 3)
        kept = {TARGET_VERTICAL: self.vertical_tables, TARGET_HORIZONTAL: self.horizontal_tables}.get(target)
        old = [table[address] for table in kept[1:]] if kept else []
        super().configure(word)
        if old and old[0] is not None:
            for table, entry in zip(kept[1:], old):
                table[address] = entry


class MatrixTruncates(ChromaSampler):
    def convert(self, luma, cb, cr):
        return ([self.clamp_low if v < self.clamp_low else min(v, self.clamp_high)
                 for v in matrix_sums(self, luma, cb, cr, 0)], super().convert(luma, cb, cr)[1])


def booth_product(coefficient, x, faulty_digit=None):
    """Coefficient times x as the matrix forms it, from radix-4 Booth digits.

    The faulty digit, when it reads 110, selects x | 2x in place of x.
    """
    bits = (coefficient & 0x3FFF) << 1
    total = 0
    for k in range(mv.MATRIX_DIGITS):
        digit = bits >> 2 * k & 7
        one = (digit ^ digit >> 1) & 1
        two = digit in (3, 4) or (k == faulty_digit and digit == 6)
        selected = (x if one else 0) | (2 * x if two else 0)
        total += (-selected if digit >> 2 else selected) << 2 * k
    return total


def booth_fault(row, term, digit):
    class BoothDigitFault(ChromaSampler):
        def matrix_values(self, luma, cb, cr):
            values = super().matrix_values(luma, cb, cr)
            inputs = (luma - self.luma_offset, cb - self.chroma_offset, cr - self.chroma_offset)
            total = sum(booth_product(c, x, digit if i == term else None)
                        for i, (c, x) in enumerate(zip(self.matrix[row], inputs)))
            values[row] = ((total + 1024) >> 11) + self.channel_offsets[row]
            return values
    return BoothDigitFault


class ClampHighWins(ChromaSampler):
    def convert(self, luma, cb, cr):
        return ([min(max(v, self.clamp_low), self.clamp_high) for v in matrix_sums(self, luma, cb, cr, 1024)],
                super().convert(luma, cb, cr)[1])


def outside(values, low, high):
    return int(any(value < low or value > high for value in values))


class FlagAtBounds(ChromaSampler):
    def convert(self, luma, cb, cr):
        values = self.matrix_values(luma, cb, cr)
        return (super().convert(luma, cb, cr)[0],
                int(any(value <= self.clamp_low or value >= self.clamp_high for value in values)))


class FlagBelowOnly(ChromaSampler):
    def convert(self, luma, cb, cr):
        values = self.matrix_values(luma, cb, cr)
        return super().convert(luma, cb, cr)[0], int(any(value < self.clamp_low for value in values))


class FlagAboveOnly(ChromaSampler):
    def convert(self, luma, cb, cr):
        values = self.matrix_values(luma, cb, cr)
        return super().convert(luma, cb, cr)[0], int(any(value > self.clamp_high for value in values))


def flag_without(channel):
    class FlagWithoutChannel(ChromaSampler):
        def convert(self, luma, cb, cr):
            values = self.matrix_values(luma, cb, cr)
            del values[channel]
            return super().convert(luma, cb, cr)[0], outside(values, self.clamp_low, self.clamp_high)
    return FlagWithoutChannel


class FlagFromClampedChannels(ChromaSampler):
    def convert(self, luma, cb, cr):
        channels, _ = super().convert(luma, cb, cr)
        return channels, int(any(value in (self.clamp_low, self.clamp_high) for value in channels))


class FlagClearedWhenInverted(ChromaSampler):
    def convert(self, luma, cb, cr):
        channels, clipped = super().convert(luma, cb, cr)
        return channels, clipped if self.clamp_low <= self.clamp_high else 0


class FlagLagsPacket(ChromaSampler):
    def __init__(self, lanes=LANES):
        super().__init__(lanes)
        self.previous = (self.clamp_low, self.clamp_high)

    def configure(self, word):
        if field(word, 2, 3) == TARGET_OFFSETS:
            self.previous = (self.clamp_low, self.clamp_high)
        super().configure(word)

    def convert(self, luma, cb, cr):
        return super().convert(luma, cb, cr)[0], outside(self.matrix_values(luma, cb, cr), *self.previous)


class FlagOnDisabledLanes(ChromaSampler):
    def pixel(self, word):
        result = super().pixel(word)
        enables = sum(1 << enable_bit(index) for index in range(self.lanes))
        return result | super().pixel(word | enables) & flag_bits(self.lanes)


class MaskIgnored(ChromaSampler):
    def configure(self, word):
        super().configure(word)
        self.clip_mask = 0


class MaskSetOnly(ChromaSampler):
    def configure(self, word):
        mask = self.clip_mask
        super().configure(word)
        self.clip_mask |= mask


class MaskFromBitSix(ChromaSampler):
    def configure(self, word):
        super().configure(word)
        if field(word, 2, 3) == TARGET_CLIP:
            self.clip_mask = field(word, 6, 1)


def mask_from_target(target):
    class MaskFromTarget(ChromaSampler):
        def configure(self, word):
            super().configure(word)
            if field(word, 2, 3) == target:
                self.clip_mask = field(word, 5, 1)
    return MaskFromTarget


class MaskLagsPacket(ChromaSampler):
    def __init__(self, lanes=LANES):
        super().__init__(lanes)
        self.previous = 0

    def configure(self, word):
        self.previous = self.clip_mask
        super().configure(word)

    def pixel(self, word):
        mask = self.clip_mask
        self.clip_mask = self.previous
        result = super().pixel(word)
        self.clip_mask = mask
        return result


class MaskClearsValid(ChromaSampler):
    def pixel(self, word):
        result = super().pixel(word)
        return result & ~(flag_bits(self.lanes) >> 1) if self.clip_mask else result


class MaskSparesInvertedWindows(ChromaSampler):
    def pixel(self, word):
        mask = self.clip_mask
        self.clip_mask &= self.clamp_low <= self.clamp_high
        result = super().pixel(word)
        self.clip_mask = mask
        return result


class MaskRowPairZeroOnly(ChromaSampler):
    def pixel(self, word):
        mask = self.clip_mask
        self.clip_mask = 0
        result = super().pixel(word)
        self.clip_mask = mask
        return result & ~(FLAG_BITS & 0xFFFFFFFF_FFFFFFFF) if mask else result


class FlagSwapsLanesOfPair(ChromaSampler):
    def pixel(self, word):
        result = super().pixel(word)
        for low in (0, 64):
            swapped = (result >> (low + 31) ^ result >> (low + 63)) & 1
            result ^= swapped << (low + 31) | swapped << (low + 63)
        return result


@pytest.mark.parametrize("mutant, name", [
    (ReservedKindThree,          "config.vec"),
    (TwoBitTarget,               "config.vec"),
    (LowContainerBits,           "basic.vec"),
    (LowContainerBits,           "extremes.vec"),
    (VerticalTapsNotRotated,     "basic.vec"),
    (SharedVerticalPhase,        "basic.vec"),
    (SharedVerticalPhase,        "extremes.vec"),
    (SharedHorizontalPhase,      "basic.vec"),
    (PairOneLumaFromPairZero,    "basic.vec"),
    (PairOneWindowFromUpperBits, "config.vec"),
    (UpperPacketDecoded,         "config.vec"),
    (RewriteMissesCopies,        "config.vec"),
    (MatrixTruncates,            "basic.vec"),
    (ClampHighWins,              "config.vec"),
    (FlagAtBounds,               "clip.vec"),
    (FlagBelowOnly,              "clip.vec"),
    (FlagAboveOnly,              "clip.vec"),
    (flag_without(0),            "clip.vec"),
    (flag_without(1),            "clip.vec"),
    (flag_without(2),            "clip.vec"),
    (FlagFromClampedChannels,    "clip.vec"),
    (FlagClearedWhenInverted,    "clip.vec"),
    (FlagLagsPacket,             "clip.vec"),
    (FlagOnDisabledLanes,        "clip.vec"),
    (FlagSwapsLanesOfPair,       "clip.vec"),
    (MaskIgnored,                "clip.vec"),
    (MaskIgnored,                "config.vec"),
    (MaskSetOnly,                "clip.vec"),
    (MaskFromBitSix,             "clip.vec"),
    (MaskFromBitSix,             "config.vec"),
    (mask_from_target(0),        "clip.vec"),
    (mask_from_target(1),        "clip.vec"),
    (mask_from_target(2),        "clip.vec"),
    (mask_from_target(3),        "clip.vec"),
    (mask_from_target(4),        "clip.vec"),
    (mask_from_target(6),        "config.vec"),
    (mask_from_target(7),        "config.vec"),
    (MaskLagsPacket,             "clip.vec"),
    (MaskClearsValid,            "clip.vec"),
    (MaskSparesInvertedWindows,  "clip.vec"),
    (MaskRowPairZeroOnly,        "clip.vec"),
])
def test_vector_files_catch_model_faults(mutant, name):
    assert replay(records(name), mutant())[1]


class LaneOneLumaFromLaneZero(ChromaSampler):
    def pixel(self, word):
        return super().pixel(copy_field(word, luma_low(0), luma_low(1), 10))


class MaskLaneZeroOnly(ChromaSampler):
    def pixel(self, word):
        mask = self.clip_mask
        self.clip_mask = 0
        result = super().pixel(word)
        self.clip_mask = mask
        return result & ~(1 << 31) if mask else result


class MaskFromIgnoredBit(ChromaSampler):
    def configure(self, word):
        super().configure(word)
        if field(word, 2, 3) == TARGET_CLIP:
            self.clip_mask |= field(word, self.request_bits - 1, 1)


@pytest.mark.parametrize("mutant, name", [
    (ReservedKindThree,          "config.vec"),
    (TwoBitTarget,               "config.vec"),
    (LowContainerBits,           "basic.vec"),
    (LowContainerBits,           "extremes.vec"),
    (VerticalTapsNotRotated,     "basic.vec"),
    (SharedHorizontalPhase,      "basic.vec"),
    (SharedHorizontalPhase,      "extremes.vec"),
    (LaneOneLumaFromLaneZero,    "basic.vec"),
    (RewriteMissesCopies,        "config.vec"),
    (MatrixTruncates,            "basic.vec"),
    (ClampHighWins,              "config.vec"),
    (FlagAtBounds,               "clip.vec"),
    (FlagBelowOnly,              "clip.vec"),
    (FlagAboveOnly,              "clip.vec"),
    (flag_without(0),            "clip.vec"),
    (flag_without(1),            "clip.vec"),
    (flag_without(2),            "clip.vec"),
    (FlagFromClampedChannels,    "clip.vec"),
    (FlagClearedWhenInverted,    "clip.vec"),
    (FlagLagsPacket,             "clip.vec"),
    (FlagOnDisabledLanes,        "clip.vec"),
    (FlagSwapsLanesOfPair,       "clip.vec"),
    (MaskIgnored,                "clip.vec"),
    (MaskIgnored,                "config.vec"),
    (MaskSetOnly,                "clip.vec"),
    (MaskFromBitSix,             "clip.vec"),
    (MaskFromBitSix,             "config.vec"),
    (MaskFromIgnoredBit,         "clip.vec"),
    (MaskFromIgnoredBit,         "config.vec"),
    (mask_from_target(0),        "clip.vec"),
    (mask_from_target(1),        "clip.vec"),
    (mask_from_target(2),        "clip.vec"),
    (mask_from_target(3),        "clip.vec"),
    (mask_from_target(4),        "clip.vec"),
    (mask_from_target(6),        "config.vec"),
    (mask_from_target(7),        "config.vec"),
    (MaskLagsPacket,             "clip.vec"),
    (MaskClearsValid,            "clip.vec"),
    (MaskSparesInvertedWindows,  "clip.vec"),
    (MaskLaneZeroOnly,           "clip.vec"),
])
def test_two_lane_vector_files_catch_model_faults(mutant, name):
    assert replay(records(name, 2), mutant(2))[1]


def test_booth_product_is_exact():
    for coefficient in (-8192, -4097, -1336, -1, 0, 1, 6, 2392, 4399, 8191):
        for x in (-1023, -342, -1, 0, 1, 341, 1023):
            assert booth_product(coefficient, x) == coefficient * x


def test_digit_coefficients_cover_every_pattern():
    for digit in range(mv.MATRIX_DIGITS):
        patterns = {field((mv.digit_coefficient(digit, pattern) & 0x3FFF) << 1, 2 * digit, 3)
                    for pattern in mv.digit_patterns(digit)}
        assert patterns == {pattern for pattern in range(1, 8) if digit or pattern % 2 == 0}


@pytest.mark.parametrize("lanes", LEVELS)
@pytest.mark.parametrize("row", range(3))
@pytest.mark.parametrize("term", range(3))
@pytest.mark.parametrize("digit", range(1, mv.MATRIX_DIGITS))
def test_clip_vectors_catch_a_digit_that_selects_x_and_2x(row, term, digit, lanes):
    assert replay(records("clip.vec", lanes), booth_fault(row, term, digit)(lanes))[1]


@pytest.mark.parametrize("lanes", LEVELS)
def test_clamp_priority_matters_only_for_inverted_windows(lanes):
    assert replay(records("basic.vec", lanes), ClampHighWins(lanes))[1] == []

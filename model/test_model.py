# ----------------------------------------------------------------------
# test_model.py  unit tests of the reference model and vectors
# ----------------------------------------------------------------------

from pathlib import Path

import pytest

import chroma_sampler as cs
import make_vectors as mv
from chroma_sampler import (
    TARGET_HORIZONTAL, TARGET_VERTICAL, ChromaSampler, UnknownState, VectorError, field,
    fill_address, matrix_packet, offsets_packet, packet, pixel_request, replay, siting_packet,
    table_packet, texel_word,
)

PASS = (0, 64, 0, 0)


# -- Helpers --------------------------------------------------------------

def select(j):
    return tuple(64 if i == j else 0 for i in range(4))


def lane(result, index):
    word = result >> (32 * index) & 0xFFFFFFFF
    return field(word, 0, 10), field(word, 10, 10), field(word, 20, 10), field(word, 30, 1)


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


def probe(texel_at=position, vertical=PASS, horizontal=PASS):
    """Model whose matrix puts Cb on R, Cr on G and luma on B unchanged."""
    model = ChromaSampler()
    fill_store(model, texel_at)
    for kernel_set in range(4):
        for phase in range(64):
            load(model, TARGET_VERTICAL, kernel_set, phase, vertical)
            load(model, TARGET_HORIZONTAL, kernel_set, phase, horizontal)
    for row, coefficients in enumerate([(0, 2048, 0), (0, 0, 2048), (2048, 0, 0)]):
        model.request(matrix_packet(row, coefficients, 0))
    model.request(offsets_packet(0, 0, 0, 1023))
    return model


def pixel(model, row=0, column=0, phases=(0, 0, 0), lumas=(0, 0), enables=(1, 1)):
    return model.request(pixel_request(row, column, phases[0], phases[1:], lumas, enables))


# -- Filters ----------------------------------------------------------------

def test_phase_zero_passes_constant_chroma():
    model = probe(lambda row, column: (512, 512))
    for row, coefficients in enumerate(cs.BT2020_MATRIX):
        model.request(matrix_packet(row, coefficients, 0))
    model.request(offsets_packet(64, 512, 0, 1023))

    # 2392 * 876 = 2095392 gives 1023, 2392 * 438 = 1047696 gives 512
    assert pixel(model, 7, 9, lumas=(940, 502)) == 0x60080200_7FFFFFFF


def test_constant_chroma_unchanged_at_every_phase():
    model = probe(lambda row, column: (301, 777))
    sets = mv.standard_sets()
    for phase in range(64):
        load(model, TARGET_VERTICAL, 0, phase, sets[0][phase])
        load(model, TARGET_HORIZONTAL, 0, phase, sets[1][phase])
    for phase in range(64):
        assert lane(pixel(model, 30, 60, (phase, phase, 63 - phase)), 1) == (301, 777, 0, 1)


def test_phase_zero_picks_texel_one_one():
    model = probe()
    assert lane(pixel(model, 10, 20), 0) == (11 << 4 | 5, 21, 0, 1)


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
    red, green, _, valid = lane(pixel(model, row, column), 0)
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
    assert lane(pixel(model), 0) == (512, 0, 0, 1)


def test_horizontal_phase_per_lane():
    model = probe()
    load(model, TARGET_HORIZONTAL, 0, 5, select(3))
    result = pixel(model, 0, 40, (0, 0, 5))
    assert lane(result, 0) == (1 << 4 | 9, 41, 0, 1)
    assert lane(result, 1) == (1 << 4 | 11, 43, 0, 1)


# -- Matrix, offsets and clamp -------------------------------------------

def test_bt2020_hand_values():
    model = probe(lambda row, column: (600, 400))
    for row, coefficients in enumerate(cs.BT2020_MATRIX):
        model.request(matrix_packet(row, coefficients, 0))
    model.request(offsets_packet(64, 512, 0, 1023))

    # Y' 438, Cb' 88, Cr' -112: R 662544, G 1164472, B 1435832 after the 1024 bias
    assert lane(pixel(model, lumas=(502, 502)), 0) == (323, 568, 701, 1)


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
    assert lane(pixel(model, lumas=(luma, luma)), 0)[0] == expected


def test_channel_offset_is_signed():
    model = probe(lambda row, column: (700, 0))
    model.request(matrix_packet(0, (0, 2048, 0), -1024))
    model.request(matrix_packet(1, (0, 2048, 0), 1023))
    assert lane(pixel(model), 0)[:2] == (0, 1023)
    model.request(matrix_packet(0, (0, 2048, 0), -200))
    assert lane(pixel(model), 0)[0] == 500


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
    assert lane(pixel(model), 0)[0] == expected


def test_luma_and_chroma_offsets():
    model = probe(lambda row, column: (600, 300))
    model.request(offsets_packet(100, 250, 0, 1023))
    assert lane(pixel(model, lumas=(400, 0)), 0) == (350, 50, 300, 1)


# -- Requests and packets ---------------------------------------------------

def test_split_pairs_and_no_lane():
    model = probe()
    both = pixel(model, 3, 4, (0, 0, 0), (11, 22))
    assert pixel(model, 3, 4, (0, 0, 0), (11, 22), (1, 0)) == both & 0xFFFFFFFF
    assert pixel(model, 3, 4, (0, 0, 0), (11, 22), (0, 1)) == both & 0xFFFFFFFF_00000000
    assert pixel(model, 3, 4, (0, 0, 0), (11, 22), (0, 0)) == 0
    assert lane(both, 0)[2:] == (11, 1) and lane(both, 1)[2:] == (22, 1)


def test_unused_request_bits_ignored():
    model = probe()
    word = pixel_request(9, 70, 0, (0, 0), (5, 6))
    assert model.request(word | ((1 << 96) - 1) >> 55 << 55) == model.request(word)
    model.request(siting_packet(1, 2) | ((1 << 96) - 1) >> 9 << 9)
    assert (model.vertical_set, model.horizontal_set) == (1, 2)


def test_packets_change_later_requests_only():
    model = probe()
    load(model, TARGET_VERTICAL, 2, 0, select(3))
    before = pixel(model, 8, 8)
    assert model.request(siting_packet(2, 0)) is None
    after = pixel(model, 8, 8)
    assert lane(before, 0)[0] >> 4 == 9 and lane(after, 0)[0] >> 4 == 11


def test_table_address_and_tap_layout():
    model = ChromaSampler()
    word = table_packet(TARGET_VERTICAL, 3, 17, (-128, 127, -1, 64))
    assert field(word, 5, 8) == 3 << 6 | 17
    assert field(word, 13, 8) == 0x80 and field(word, 21, 8) == 0x7F and field(word, 29, 8) == 0xFF
    model.request(word)
    model.request(table_packet(TARGET_HORIZONTAL, 1, 63, (1, 2, 3, 4)))
    assert model.vertical_table[3 << 6 | 17] == (-128, 127, -1, 64)
    assert model.horizontal_table[1 << 6 | 63] == (1, 2, 3, 4)
    assert model.vertical_table[1 << 6 | 63] is None


@pytest.mark.parametrize("kind", [0, 3])
def test_reserved_kinds_are_bubbles(kind):
    model = probe()
    reference = pixel(model, 4, 4)
    for word in (table_packet(TARGET_VERTICAL, 0, 0, select(3)), siting_packet(3, 3),
                 matrix_packet(0, (8191, 8191, 8191), 1023), offsets_packet(1023, 0, 1023, 0),
                 pixel_request(4, 4, 0, (0, 0), (1, 1))):
        assert model.request(word & ~3 | kind) is None
    assert pixel(model, 4, 4) == reference


@pytest.mark.parametrize("target", [5, 6, 7])
def test_reserved_targets_have_no_effect(target):
    model = probe()
    reference = pixel(model, 4, 4)
    def state():
        return (list(model.vertical_table), list(model.horizontal_table), [list(row) for row in model.matrix],
                list(model.channel_offsets), model.vertical_set, model.horizontal_set,
                model.luma_offset, model.chroma_offset, model.clamp_low, model.clamp_high)

    before = state()
    assert model.request(packet(target, (1 << 96) - 1 >> 5 << 5)) is None
    assert state() == before
    assert pixel(model, 4, 4) == reference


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
    assert model.vertical_table[3 << 6] == PASS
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
    assert pixel(model, enables=(0, 0)) == 0
    with pytest.raises(UnknownState):
        pixel(model)
    fill_store(model, position)
    with pytest.raises(UnknownState):
        pixel(model)
    load(model, TARGET_VERTICAL, 0, 0, PASS)
    load(model, TARGET_HORIZONTAL, 0, 0, PASS)
    assert lane(pixel(model, enables=(1, 0)), 0)[3] == 1
    with pytest.raises(UnknownState):
        pixel(model, phases=(0, 0, 1))


def test_encoders_reject_values_out_of_range():
    with pytest.raises(ValueError):
        pixel_request(64, 0, 0, (0, 0), (0, 0))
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

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FILES = {name: (build, seed) for name, build, seed in mv.FILES}


def records(name):
    return (CASES / name).read_text().splitlines()


@pytest.mark.parametrize("name", FILES)
def test_vector_file_is_current(name):
    build, seed = FILES[name]
    assert (CASES / name).read_text() == build(seed).text()


@pytest.mark.parametrize("name", FILES)
def test_vector_file_replays(name):
    lines = records(name)
    assert lines[0] == f"# generated by model/make_vectors.py, seed {FILES[name][1]}"
    assert (CASES / name).stat().st_size < 200_000
    checked, failures = replay(lines)
    assert failures == []
    assert checked == sum(line.startswith("E ") for line in lines) >= 150


@pytest.mark.parametrize("name", FILES)
def test_fills_are_whole_lines_with_landing_wait(name):
    lines = [line for line in records(name) if not line.startswith("#")]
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
    changed[first] = "E " + format(int(lines[first][2:], 16) ^ 1 << 40, "016x")
    assert len(replay(changed)[1]) == 1
    assert any("no expected result" in text for text in replay(lines[:first] + lines[first + 1:])[1])
    assert "no pixel request" in replay(lines[:first + 1] + [lines[first]] + lines[first + 1:])[1][0]
    with pytest.raises(VectorError):
        replay(lines[:5] + ["R 12345"])
    with pytest.raises(UnknownState):
        replay(lines[:first - 1] + ["F 000 " + "0" * 32] * 8 + ["W 10", lines[first - 1]])


def requests(name):
    return [int(line[2:], 16) for line in records(name) if line.startswith("R ")]


def fills(name):
    return [int(line.split()[2], 16) for line in records(name) if line.startswith("F ")]


def test_vector_contents():
    basic = requests("basic.vec")
    pixels = [w for w in basic if field(w, 0, 2) == 1]
    sitings = {(field(w, 5, 2), field(w, 7, 2)) for w in basic if field(w, 0, 5) == 2}
    assert len(sitings) == 16
    assert {field(w, 2, 2) for w in pixels} == {0, 1, 2, 3}
    assert any(field(w, 24, 6) >= 61 and field(w, 30, 7) >= 125 for w in pixels)
    assert len(fills("basic.vec")) > 2048

    config = requests("config.vec")
    packets = [w for w in config if field(w, 0, 2) == 2]
    assert {field(w, 0, 2) for w in config} == {0, 1, 2, 3}
    assert {field(w, 2, 3) for w in packets} == set(range(8))
    assert any(field(w, 2, 3) == 3 and field(w, 5, 2) == 3 for w in packets)
    assert any(field(w, 2, 3) == 4 and field(w, 25, 10) > field(w, 35, 10) for w in packets)

    extremes = requests("extremes.vec")
    taps = {cs.signed(field(w, 13 + 8 * j, 8), 8) for w in extremes if field(w, 0, 5) in (6, 10) for j in range(4)}
    coefficients = {cs.signed(field(w, 7 + 14 * i, 14), 14) for w in extremes if field(w, 0, 5) == 14 for i in range(3)}
    assert {-128, 127} <= taps and {-8192, 8191} <= coefficients
    containers = [word >> 16 * i & 0xFFFF for word in fills("extremes.vec") for i in range(8)]
    assert 0x003F in containers and 0xFFC0 in containers
    assert any(c >> 6 == 0 and c & 0x3F for c in containers)
    assert any(c >> 6 == 1023 and c & 0x3F for c in containers)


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
        return taps[rotation:] + taps[:rotation] if table is self.vertical_table else taps


class SharedPhase(ChromaSampler):
    def pixel(self, word):
        return super().pixel(word & ~(63 << 49) | field(word, 43, 6) << 49)


class MatrixTruncates(ChromaSampler):
    def convert(self, luma, cb, cr):
        return [self.clamp_low if v < self.clamp_low else min(v, self.clamp_high)
                for v in matrix_sums(self, luma, cb, cr, 0)]


class ClampHighWins(ChromaSampler):
    def convert(self, luma, cb, cr):
        return [min(max(v, self.clamp_low), self.clamp_high) for v in matrix_sums(self, luma, cb, cr, 1024)]


@pytest.mark.parametrize("mutant, name", [
    (ReservedKindThree,      "config.vec"),
    (TwoBitTarget,           "config.vec"),
    (LowContainerBits,       "basic.vec"),
    (LowContainerBits,       "extremes.vec"),
    (VerticalTapsNotRotated, "basic.vec"),
    (SharedPhase,            "basic.vec"),
    (MatrixTruncates,        "basic.vec"),
    (ClampHighWins,          "config.vec"),
])
def test_vector_files_catch_model_faults(mutant, name):
    assert replay(records(name), mutant())[1]


def test_clamp_priority_matters_only_for_inverted_windows():
    assert replay(records("basic.vec"), ClampHighWins())[1] == []

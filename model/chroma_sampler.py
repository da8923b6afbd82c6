# ----------------------------------------------------------------------
# chroma_sampler.py  bit-exact reference model of the chroma sampler
# ----------------------------------------------------------------------

import re
from collections import deque

LANES          = 4
ROW_PAIRS      = LANES // 2
PAIR_BITS      = 96
REQUEST_BITS   = PAIR_BITS * ROW_PAIRS
RESULT_BITS    = 32 * LANES
ROWS           = 64
COLUMNS        = 128
WORDS_PER_ROW  = 32
LANDING_CYCLES = 64

KIND_PIXEL  = 1
KIND_PACKET = 2

TARGET_SITING     = 0
TARGET_VERTICAL   = 1
TARGET_HORIZONTAL = 2
TARGET_MATRIX     = 3
TARGET_OFFSETS    = 4
TARGET_CLIP       = 5

BT2020_MATRIX = (
    (2392,    0,  3448),
    (2392, -385, -1336),
    (2392, 4399,     0),
)


def span(high, low):
    return ((1 << (high - low + 1)) - 1) << low


# Request bits that every format ignores
IGNORED_BITS = {
    "pixel":   span(95, 55) | span(97, 96) | span(132, 120) | span(191, 151),
    "siting":  span(191, 9),
    "table":   span(191, 45),
    "matrix":  span(191, 60),
    "offsets": span(191, 45),
    "clip":    span(191, 6),
}


class UnknownState(Exception):
    """A result depends on a store word, table entry or fill line not known yet."""


class VectorError(Exception):
    """A vector file record that cannot be parsed."""


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def put(value, low, width, is_signed=False):
    lowest, highest = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if is_signed else (0, (1 << width) - 1)
    if not lowest <= value <= highest:
        raise ValueError(f"{value} does not fit a {width}-bit field")
    return (value & ((1 << width) - 1)) << low


def polyphase(taps, samples):
    """Four-tap sum with taps of 6 fraction bits, rounded half up and clamped to 10 bits."""
    total = sum(tap * sample for tap, sample in zip(taps, samples))
    return min(max((total + 32) >> 6, 0), 1023)


# -- Pixel request fields ---------------------------------------------------

def pair_of(lane):
    return lane // 2


def enable_bit(lane):
    return PAIR_BITS * pair_of(lane) + 2 + lane % 2


def luma_low(lane):
    return PAIR_BITS * pair_of(lane) + 4 + 10 * (lane % 2)


def horizontal_phase_low(lane):
    return PAIR_BITS * pair_of(lane) + 43 + 6 * (lane % 2)


def vertical_phase_low(pair):
    return PAIR_BITS * pair + 37


# -- Request encoders ---------------------------------------------------

def pixel_request(row, column, vertical_phases, horizontal_phases, lumas, enables=(1,) * LANES):
    """Pixel quad; per-pair and per-lane fields are given in pair and lane order."""
    if len(vertical_phases) != ROW_PAIRS or not len(horizontal_phases) == len(lumas) == len(enables) == LANES:
        raise ValueError(f"a pixel request takes {ROW_PAIRS} vertical phases and {LANES} of every lane field")
    word = KIND_PIXEL | put(row, 24, 6) | put(column, 30, 7)
    for pair in range(ROW_PAIRS):
        word |= put(vertical_phases[pair], vertical_phase_low(pair), 6)
    for lane in range(LANES):
        word |= (put(enables[lane], enable_bit(lane), 1)
                 | put(lumas[lane], luma_low(lane), 10)
                 | put(horizontal_phases[lane], horizontal_phase_low(lane), 6))
    return word


def packet(target, payload=0):
    return KIND_PACKET | put(target, 2, 3) | payload


def siting_packet(vertical_set, horizontal_set):
    return packet(TARGET_SITING, put(vertical_set, 5, 2) | put(horizontal_set, 7, 2))


def table_packet(target, kernel_set, phase, taps):
    payload = put(kernel_set, 11, 2) | put(phase, 5, 6)
    for j, tap in enumerate(taps):
        payload |= put(tap, 13 + 8 * j, 8, is_signed=True)
    return packet(target, payload)


def matrix_packet(row, coefficients, offset):
    payload = put(row, 5, 2) | put(offset, 49, 11, is_signed=True)
    for i, coefficient in enumerate(coefficients):
        payload |= put(coefficient, 7 + 14 * i, 14, is_signed=True)
    return packet(TARGET_MATRIX, payload)


def offsets_packet(luma_offset, chroma_offset, clamp_low, clamp_high):
    return packet(TARGET_OFFSETS, put(luma_offset, 5, 10) | put(chroma_offset, 15, 10)
                  | put(clamp_low, 25, 10) | put(clamp_high, 35, 10))


def clip_packet(mask):
    return packet(TARGET_CLIP, put(mask, 5, 1))


def fill_address(row, word):
    return put(row, 5, 6) | put(word, 0, 5)


def texel_word(texels, junk=0):
    """128-bit P010 word of four (Cb, Cr) texels; junk fills the low 6 bits of every container."""
    word = 0
    for t, (cb, cr) in enumerate(texels):
        word |= put(cb, 32 * t + 6, 10) | put(cr, 32 * t + 22, 10)
    return word | (junk & int("003f" * 8, 16))


# -- Block model ----------------------------------------------------------

class ChromaSampler:
    """Port-level model: requests and fill beats in, results in request order.

    Store words and table entries start unknown (None) and a result that
    depends on one raises UnknownState. A completed fill line lands in the
    store at the next wait of LANDING_CYCLES or more. Every row pair has a
    vertical table and every lane a horizontal table of its own, and a
    table packet writes all copies of its kind.
    """

    def __init__(self):
        self.store = [[None] * WORDS_PER_ROW for _ in range(ROWS)]
        self.vertical_tables = [[None] * 256 for _ in range(ROW_PAIRS)]
        self.horizontal_tables = [[None] * 256 for _ in range(LANES)]
        self.staging = [None] * 8
        self.beats = 0
        self.lines = []
        self.reset()

    def reset(self):
        """Core reset: configuration registers only; tables and store hold."""
        self.vertical_set = 0
        self.horizontal_set = 0
        self.matrix = [list(row) for row in BT2020_MATRIX]
        self.channel_offsets = [0, 0, 0]
        self.luma_offset = 64
        self.chroma_offset = 512
        self.clamp_low = 0
        self.clamp_high = 1023
        self.clip_mask = 0

    # Fill path

    def fill(self, address, data):
        row, word = field(address, 5, 6), field(address, 0, 5)
        bank = (row & 3) << 1 | (word & 1)
        self.staging[bank] = data
        self.beats += 1
        if self.beats == 8:
            self.beats = 0
            self.lines.append(((row >> 2) << 4 | word >> 1, list(self.staging)))

    def wait(self, cycles):
        if cycles < LANDING_CYCLES:
            return
        for line_address, words in self.lines:
            for bank, data in enumerate(words):
                row = (line_address >> 4) * 4 + (bank >> 1)
                word = (line_address & 15) * 2 + (bank & 1)
                self.store[row][word] = data
        self.lines.clear()

    # Request path

    def request(self, word):
        """Return res_data of a pixel quad, or None for a packet or reserved kind."""
        kind = field(word, 0, 2)
        if kind == KIND_PACKET:
            self.configure(word)
            return None
        if kind != KIND_PIXEL:
            return None
        if self.lines:
            raise UnknownState("pixel request while a fill line may not have landed")
        return self.pixel(word)

    def configure(self, word):
        target = field(word, 2, 3)

        if target == TARGET_SITING:
            self.vertical_set = field(word, 5, 2)
            self.horizontal_set = field(word, 7, 2)

        elif target in (TARGET_VERTICAL, TARGET_HORIZONTAL):
            taps = tuple(signed(field(word, 13 + 8 * j, 8), 8) for j in range(4))
            tables = self.vertical_tables if target == TARGET_VERTICAL else self.horizontal_tables
            for table in tables:
                table[field(word, 5, 8)] = taps

        elif target == TARGET_MATRIX:
            row = field(word, 5, 2)
            if row < 3:
                self.matrix[row] = [signed(field(word, 7 + 14 * i, 14), 14) for i in range(3)]
                self.channel_offsets[row] = signed(field(word, 49, 11), 11)

        elif target == TARGET_OFFSETS:
            self.luma_offset = field(word, 5, 10)
            self.chroma_offset = field(word, 15, 10)
            self.clamp_low = field(word, 25, 10)
            self.clamp_high = field(word, 35, 10)

        elif target == TARGET_CLIP:
            self.clip_mask = field(word, 5, 1)

    def texel(self, row, column):
        word = self.store[row % ROWS][(column % COLUMNS) >> 2]
        if word is None:
            raise UnknownState(f"texel at row {row % ROWS}, column {column % COLUMNS} never filled")
        t = column & 3
        return field(word, 32 * t + 6, 10), field(word, 32 * t + 22, 10)

    def taps(self, table, kernel_set, phase):
        entry = table[kernel_set << 6 | phase]
        if entry is None:
            raise UnknownState(f"table entry set {kernel_set}, phase {phase} never written")
        return entry

    def pixel(self, word):
        enables = [field(word, enable_bit(lane), 1) for lane in range(LANES)]
        if not any(enables):
            return 0
        row, column = field(word, 24, 6), field(word, 30, 7)
        window = [[self.texel(row + j, column + k) for k in range(4)] for j in range(4)]

        # Vertical pass per row pair
        columns = [None] * ROW_PAIRS
        for pair in range(ROW_PAIRS):
            if not enables[2 * pair] and not enables[2 * pair + 1]:
                continue
            vertical_phase = field(word, vertical_phase_low(pair), 6)
            vertical_taps = self.taps(self.vertical_tables[pair], self.vertical_set, vertical_phase)
            columns[pair] = [[polyphase(vertical_taps, [window[j][k][component] for j in range(4)])
                              for component in (0, 1)] for k in range(4)]

        # Horizontal pass and matrix per lane
        result = 0
        for lane in range(LANES):
            if not enables[lane]:
                continue
            horizontal_phase = field(word, horizontal_phase_low(lane), 6)
            horizontal_taps = self.taps(self.horizontal_tables[lane], self.horizontal_set, horizontal_phase)
            cb, cr = (polyphase(horizontal_taps, [columns[pair_of(lane)][k][component] for k in range(4)])
                      for component in (0, 1))
            (red, green, blue), clipped = self.convert(field(word, luma_low(lane), 10), cb, cr)
            flag = 0 if self.clip_mask else clipped
            result |= (red | green << 10 | blue << 20 | 1 << 30 | flag << 31) << (32 * lane)
        return result

    def matrix_values(self, luma, cb, cr):
        """Values of R, G and B before the clamp."""
        inputs = (luma - self.luma_offset, cb - self.chroma_offset, cr - self.chroma_offset)
        return [((sum(c * x for c, x in zip(coefficients, inputs)) + 1024) >> 11) + offset
                for coefficients, offset in zip(self.matrix, self.channel_offsets)]

    def convert(self, luma, cb, cr):
        """Clamped R, G and B, and 1 if the clamp limited any of them.

        A value exactly on a bound is not limited. With clamp low above
        clamp high every value is limited by one bound or the other.
        """
        channels = []
        clipped = 0
        for value in self.matrix_values(luma, cb, cr):
            if value < self.clamp_low:
                value = self.clamp_low
                clipped = 1
            elif value > self.clamp_high:
                value = self.clamp_high
                clipped = 1
            channels.append(value)
        return channels, clipped


# -- Vector file replay ---------------------------------------------------

REQUEST_DIGITS = REQUEST_BITS // 4
RESULT_DIGITS  = RESULT_BITS // 4

RECORD = re.compile(rf"(?:F ([0-7][0-9a-f]{{2}}) ([0-9a-f]{{32}})|W (\d+)"
                    rf"|R ([0-9a-f]{{{REQUEST_DIGITS}}})|E ([0-9a-f]{{{RESULT_DIGITS}}}))",
                    re.IGNORECASE)


def replay(lines, model=None):
    """Run vector records through a model; return (results checked, failure messages)."""
    model = model or ChromaSampler()
    pending = deque()
    failures = []
    checked = 0
    for number, text in enumerate(lines, 1):
        record = text.split("#", 1)[0].strip()
        if not record:
            continue
        match = RECORD.fullmatch(record)
        if not match:
            raise VectorError(f"line {number}: cannot parse '{text.rstrip()}'")
        address, data, cycles, request, expected = match.groups()

        if address is not None:
            model.fill(int(address, 16), int(data, 16))
        elif cycles is not None:
            model.wait(int(cycles))
        elif request is not None:
            result = model.request(int(request, 16))
            if result is not None:
                pending.append((number, result))
        elif not pending:
            failures.append(f"line {number}: expected result with no pixel request before it")
        else:
            request_line, result = pending.popleft()
            checked += 1
            if result != int(expected, 16):
                failures.append(f"line {number}: request at line {request_line} gives "
                                f"{result:0{RESULT_DIGITS}x}, file expects {expected.lower()}")

    for request_line, _ in pending:
        failures.append(f"line {request_line}: pixel request has no expected result")
    return checked, failures

# ----------------------------------------------------------------------
# chroma_sampler.py  bit-exact reference model of the chroma sampler
# ----------------------------------------------------------------------

import re
from collections import deque

LEVELS         = (2, 4)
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


def check_lanes(lanes):
    if lanes not in LEVELS:
        raise ValueError(f"LANES must be 2 or 4, not {lanes}")
    return lanes


def ignored_bits(lanes=LANES):
    """Request bits that every format ignores, by format.

    Packets are decoded from row pair 0, so at four lanes the whole of
    row pair 1 is ignored in a packet.
    """
    top = PAIR_BITS * check_lanes(lanes) // 2 - 1
    pair_one = span(97, 96) | span(132, 120) | span(191, 151) if lanes == 4 else 0
    return {
        "pixel":   span(95, 55) | pair_one,
        "siting":  span(top, 9),
        "table":   span(top, 45),
        "matrix":  span(top, 60),
        "offsets": span(top, 45),
        "clip":    span(top, 6),
    }


IGNORED_BITS = ignored_bits()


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

def pixel_request(row, column, vertical_phases, horizontal_phases, lumas, enables=None):
    """Pixel request of 2 or 4 lanes; per-pair and per-lane fields are given in pair and lane order.

    The lane count is the number of horizontal phases.
    """
    lanes = len(horizontal_phases)
    enables = (1,) * lanes if enables is None else enables
    if lanes not in LEVELS or len(vertical_phases) != lanes // 2 or not len(lumas) == len(enables) == lanes:
        raise ValueError("a pixel request takes one vertical phase per row pair and 2 or 4 of every lane field")
    word = KIND_PIXEL | put(row, 24, 6) | put(column, 30, 7)
    for pair in range(lanes // 2):
        word |= put(vertical_phases[pair], vertical_phase_low(pair), 6)
    for lane in range(lanes):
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
    """Port-level model of one level: requests and fill beats in, results in request order.

    Store words and table entries start unknown (None) and a result that
    depends on one raises UnknownState. A completed fill line lands in the
    store at the next wait of LANDING_CYCLES or more. Every row pair has a
    vertical table and every lane a horizontal table of its own, and a
    table packet writes all copies of its kind.
    """

    def __init__(self, lanes=LANES):
        self.lanes = check_lanes(lanes)
        self.row_pairs = lanes // 2
        self.request_bits = PAIR_BITS * self.row_pairs
        self.result_bits = 32 * lanes
        self.store = [[None] * WORDS_PER_ROW for _ in range(ROWS)]
        self.vertical_tables = [[None] * 256 for _ in range(self.row_pairs)]
        self.horizontal_tables = [[None] * 256 for _ in range(lanes)]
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
        """Return res_data of a pixel request, or None for a packet or reserved kind."""
        if not 0 <= word < 1 << self.request_bits:
            raise ValueError(f"request word {word:x} does not fit the {self.request_bits}-bit port")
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
        enables = [field(word, enable_bit(lane), 1) for lane in range(self.lanes)]
        if not any(enables):
            return 0
        row, column = field(word, 24, 6), field(word, 30, 7)
        window = [[self.texel(row + j, column + k) for k in range(4)] for j in range(4)]

        # Vertical pass per row pair
        columns = [None] * self.row_pairs
        for pair in range(self.row_pairs):
            if not enables[2 * pair] and not enables[2 * pair + 1]:
                continue
            vertical_phase = field(word, vertical_phase_low(pair), 6)
            vertical_taps = self.taps(self.vertical_tables[pair], self.vertical_set, vertical_phase)
            columns[pair] = [[polyphase(vertical_taps, [window[j][k][component] for j in range(4)])
                              for component in (0, 1)] for k in range(4)]

        # Horizontal pass and matrix per lane
        result = 0
        for lane in range(self.lanes):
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

def record_pattern(lanes=LANES):
    request_digits = PAIR_BITS * check_lanes(lanes) // 8
    result_digits = 8 * lanes
    return re.compile(rf"(?:F ([0-7][0-9a-f]{{2}}) ([0-9a-f]{{32}})|W (\d+)"
                      rf"|R ([0-9a-f]{{{request_digits}}})|E ([0-9a-f]{{{result_digits}}}))",
                      re.IGNORECASE)


def replay(lines, model=None, lanes=LANES):
    """Run vector records through a model; return (results checked, failure messages).

    Without a model, a new one of the given lane count is used. The record
    widths are those of the model's level.
    """
    model = model or ChromaSampler(lanes)
    pattern = record_pattern(model.lanes)
    result_digits = model.result_bits // 4
    pending = deque()
    failures = []
    checked = 0
    for number, text in enumerate(lines, 1):
        record = text.split("#", 1)[0].strip()
        if not record:
            continue
        match = pattern.fullmatch(record)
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
                                f"{result:0{result_digits}x}, file expects {expected.lower()}")

    for request_line, _ in pending:
        failures.append(f"line {request_line}: pixel request has no expected result")
    return checked, failures

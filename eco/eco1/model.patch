--- a/model/chroma_sampler.py
+++ b/model/chroma_sampler.py
@@ -282,22 +282,33 @@
             horizontal_taps = self.taps(self.horizontal_tables[lane], self.horizontal_set, horizontal_phase)
             cb, cr = (polyphase(horizontal_taps, [columns[pair_of(lane)][k][component] for k in range(4)])
                       for component in (0, 1))
-            red, green, blue = self.convert(field(word, luma_low(lane), 10), cb, cr)
-            result |= (red | green << 10 | blue << 20 | 1 << 30) << (32 * lane)
+            (red, green, blue), clipped = self.convert(field(word, luma_low(lane), 10), cb, cr)
+            result |= (red | green << 10 | blue << 20 | 1 << 30 | clipped << 31) << (32 * lane)
         return result
 
-    def convert(self, luma, cb, cr):
+    def matrix_values(self, luma, cb, cr):
+        """Values of R, G and B before the clamp."""
         inputs = (luma - self.luma_offset, cb - self.chroma_offset, cr - self.chroma_offset)
+        return [((sum(c * x for c, x in zip(coefficients, inputs)) + 1024) >> 11) + offset
+                for coefficients, offset in zip(self.matrix, self.channel_offsets)]
+
+    def convert(self, luma, cb, cr):
+        """Clamped R, G and B, and 1 if the clamp limited any of them.
+
+        A value exactly on a bound is not limited. With clamp low above
+        clamp high every value is limited by one bound or the other.
+        """
         channels = []
-        for coefficients, offset in zip(self.matrix, self.channel_offsets):
-            total = sum(c * x for c, x in zip(coefficients, inputs))
-            value = ((total + 1024) >> 11) + offset
+        clipped = 0
+        for value in self.matrix_values(luma, cb, cr):
             if value < self.clamp_low:
                 value = self.clamp_low
+                clipped = 1
             elif value > self.clamp_high:
                 value = self.clamp_high
+                clipped = 1
             channels.append(value)
-        return channels
+        return channels, clipped
 
 
 # -- Vector file replay ---------------------------------------------------
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -482,6 +482,177 @@
     return vectors
 
 
+# -- clip.vec -------------------------------------------------------------
+
+# Matrix rows, channel offsets, luma offset, chroma offset, clamp low and
+# clamp high. The luma coefficient of every row is positive, so each
+# channel rises with luma.
+CLIP_CONFIGURATIONS = [
+    (BT2020_MATRIX, (0, 0, 0), 64, 512, 0, 1023),
+    (BT2020_MATRIX, (0, 0, 0), 64, 512, 64, 940),
+    (BT709_MATRIX, (6, -9, 3), 64, 512, 150, 800),
+    (((2392, 410, 3100), (2100, -700, -1500), (2600, 4000, -350)), (-40, 25, 70), 30, 480, 301, 722),
+]
+
+INVERTED_WINDOWS = [(1023, 0), (501, 500), (700, 300)]
+
+
+def selector_taps(phase):
+    """Phase p weighs window texel p mod 4 alone, so a lane picks its texel by phase."""
+    return tuple(64 if j == phase % 4 else 0 for j in range(4))
+
+
+def first_luma(predicate):
+    """Smallest luma from 0 to 1023 for which a rising predicate holds, or 1024."""
+    low, high = 0, 1024
+    while low < high:
+        middle = (low + high) // 2
+        if predicate(middle):
+            high = middle
+        else:
+            low = middle + 1
+    return low
+
+
+def lumas_within(model, cb, cr, bounds):
+    """Lumas that put every channel value within its (low, high) bounds."""
+    first, last = 0, 1023
+    for channel, (low, high) in enumerate(bounds):
+        first = max(first, first_luma(lambda luma: model.matrix_values(luma, cb, cr)[channel] >= low))
+        last = min(last, first_luma(lambda luma: model.matrix_values(luma, cb, cr)[channel] > high) - 1)
+    return range(first, last + 1)
+
+
+def clip_pixel(vectors, enables, lane=None, channel=None, target=None):
+    """Fields of a pixel quad under the model's present clamp.
+
+    With a lane given, that lane puts the channel exactly on target with its
+    other channels inside the clamp, and every other enabled lane stays
+    inside. Every disabled lane, and with no lane given every lane, carries
+    a luma that the clamp limits. Each lane picks its window texel through
+    the selector taps.
+    """
+    model, rng = vectors.model, vectors.rng
+    inside = [(model.clamp_low, model.clamp_high)] * 3
+    wanted = list(inside)
+    if lane is not None:
+        wanted[channel] = (target, target)
+    order = [other for other in range(LANES) if other != lane]
+    if lane is not None:
+        order.insert(0, lane)
+
+    for _ in range(2000):
+        row, column = rng.randrange(64), rng.randrange(128)
+        window_rows = [rng.randrange(4) for _ in range(ROW_PAIRS)]
+        window_columns = [0] * LANES
+        lumas = [0] * LANES
+        for index in order:
+            columns = list(range(4))
+            rng.shuffle(columns)
+            for k in columns:
+                cb, cr = model.texel(row + window_rows[index // 2], column + k)
+                if index == lane:
+                    choices = lumas_within(model, cb, cr, wanted)
+                elif lane is not None and enables[index]:
+                    choices = lumas_within(model, cb, cr, inside)
+                else:
+                    tries = [rng.randrange(1024) for _ in range(16)]
+                    choices = [luma for luma in tries if model.convert(luma, cb, cr)[1]]
+                if choices:
+                    window_columns[index], lumas[index] = k, rng.choice(choices)
+                    break
+            else:
+                break
+        else:
+            return dict(row=row, column=column,
+                        vertical_phases=tuple(j + 4 * rng.randrange(16) for j in window_rows),
+                        horizontal_phases=tuple(k + 4 * rng.randrange(16) for k in window_columns),
+                        lumas=tuple(lumas), enables=enables)
+    raise RuntimeError(f"no pixel puts channel {channel} of lane {lane} on {target}")
+
+
+def clip_values(model, fields):
+    """Values before the clamp of every channel of every lane of a clip.vec quad."""
+    values = []
+    for lane in range(LANES):
+        row = fields["row"] + fields["vertical_phases"][lane // 2] % 4
+        column = fields["column"] + fields["horizontal_phases"][lane] % 4
+        values += model.matrix_values(fields["lumas"][lane], *model.texel(row, column))
+    return values
+
+
+def clip_configure(vectors, configuration):
+    rows, offsets, luma_offset, chroma_offset, low, high = configuration
+    for row, (coefficients, offset) in enumerate(zip(rows, offsets)):
+        vectors.send(matrix_packet(row, coefficients, offset) | vectors.junk("matrix"))
+    vectors.send(offsets_packet(luma_offset, chroma_offset, low, high) | vectors.junk("offsets"))
+
+
+def clip(seed):
+    vectors = VectorFile(seed, filler=True)
+    rng = vectors.rng
+    model = vectors.model
+
+    # The file writes every table entry, register and store word that it
+    # reads, so it can follow another file in one run.
+    vectors.comment("kernel set 0: phase p weighs window texel p mod 4 alone")
+    vectors.load_tables([[selector_taps(phase) for phase in range(64)]])
+
+    vectors.comment("random fill of the whole store")
+    vectors.fill_store(random_word(rng))
+    vectors.send(siting_packet(0, 0) | vectors.junk("siting"))
+
+    # Values on and next to both bounds
+    for configuration in CLIP_CONFIGURATIONS:
+        rows, offsets, luma_offset, chroma_offset, low, high = configuration
+        listed = ", ".join(" ".join(str(c) for c in row) for row in rows)
+        vectors.comment(f"matrix {listed}, offsets {offsets[0]} {offsets[1]} {offsets[2]}, luma offset "
+                        f"{luma_offset}, chroma offset {chroma_offset}, clamp {low} to {high}")
+        vectors.comment(f"every channel of every lane at {low - 1}, {low}, {high} and {high + 1}")
+        clip_configure(vectors, configuration)
+        cases = [(lane, channel, target) for lane in range(LANES) for channel in range(3)
+                 for target in (low - 1, low, high, high + 1)]
+        rng.shuffle(cases)
+        for lane, channel, target in cases:
+            enables = list(vectors.enables())
+            enables[lane] = 1
+            vectors.pixel(**clip_pixel(vectors, tuple(enables), lane, channel, target))
+
+    # A lane that holds the lowest or the highest value of its quad sees
+    # the bound move onto it and past it in the slot after the packet.
+    configuration = CLIP_CONFIGURATIONS[1]
+    _, _, luma_offset, chroma_offset, low, high = configuration
+    vectors.comment("offsets and clamp packet with a pixel in the next slot, bounds on and past the quad's extremes")
+    clip_configure(vectors, configuration)
+    for trial in range(2 * LANES):
+        lane = trial % LANES
+        fields = clip_pixel(vectors, ALL_LANES, lane, rng.randrange(3), low if trial < LANES else high)
+        values = clip_values(model, fields)
+        lowest, highest = min(values), max(values)
+        vectors.pixel(**fields)
+        for bounds in ((lowest + 1, highest), (lowest, highest), (lowest, highest - 1),
+                       (lowest + 1, highest - 1), (low, high)):
+            vectors.send(offsets_packet(luma_offset, chroma_offset, *bounds) | vectors.junk("offsets"))
+            vectors.pixel(**fields)
+
+    # Clamp low above clamp high
+    for inverted_low, inverted_high in INVERTED_WINDOWS:
+        vectors.comment(f"clamp low {inverted_low} above clamp high {inverted_high}, every enabled lane limited")
+        vectors.send(offsets_packet(luma_offset, chroma_offset, inverted_low, inverted_high) | vectors.junk("offsets"))
+        for _ in range(8):
+            vectors.pixel()
+
+    # Disabled lanes
+    vectors.comment("every enable pattern twice, with the inputs of every lane limited by the clamp")
+    vectors.send(offsets_packet(luma_offset, chroma_offset, low, high) | vectors.junk("offsets"))
+    patterns = list(range(1 << LANES)) * 2
+    rng.shuffle(patterns)
+    for pattern in patterns:
+        vectors.pixel(**clip_pixel(vectors, tuple(pattern >> lane & 1 for lane in range(LANES))))
+
+    return vectors
+
+
 # -- Coverage -------------------------------------------------------------
 
 def coverage(text):
@@ -507,6 +678,7 @@
     ("basic.vec",    basic,    1),
     ("config.vec",   config,   2),
     ("extremes.vec", extremes, 3),
+    ("clip.vec",     clip,     4),
 ]
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,9 +9,10 @@
 import chroma_sampler as cs
 import make_vectors as mv
 from chroma_sampler import (
-    IGNORED_BITS, LANES, ROW_PAIRS, TARGET_HORIZONTAL, TARGET_VERTICAL, ChromaSampler, UnknownState,
-    VectorError, field, fill_address, horizontal_phase_low, luma_low, matrix_packet, offsets_packet,
-    packet, pixel_request, replay, siting_packet, span, table_packet, texel_word, vertical_phase_low,
+    IGNORED_BITS, LANES, ROW_PAIRS, TARGET_HORIZONTAL, TARGET_OFFSETS, TARGET_VERTICAL, ChromaSampler,
+    UnknownState, VectorError, enable_bit, field, fill_address, horizontal_phase_low, luma_low,
+    matrix_packet, offsets_packet, packet, pixel_request, replay, siting_packet, span, table_packet,
+    texel_word, vertical_phase_low,
 )
 
 PASS      = (0, 64, 0, 0)
@@ -34,6 +35,10 @@
     return [lane(result, index) for index in range(LANES)]
 
 
+def flags(result):
+    return [field(result, 32 * index + 31, 1) for index in range(LANES)]
+
+
 def send_line(model, line_address, word_at, order=range(8)):
     for bank in order:
         row = (line_address >> 4) * 4 + (bank >> 1)
@@ -260,6 +265,67 @@
         (350, 50, 300, 1), (350, 50, 0, 1), (350, 50, 600, 1), (350, 50, 23, 1)]
 
 
+# -- Clip flag ----------------------------------------------------------------
+
+@pytest.mark.parametrize("channel", range(3))
+@pytest.mark.parametrize("value, expected", [(99, 1), (100, 0), (900, 0), (901, 1)])
+def test_clip_flag_at_the_bounds(channel, value, expected):
+    inputs = [500, 500, 500]
+    inputs[channel] = value
+    model = probe(lambda row, column: (inputs[0], inputs[1]))
+    model.request(offsets_packet(0, 0, 100, 900))
+    result = pixel(model, lumas=(inputs[2],) * LANES)
+    assert flags(result) == [expected] * LANES
+    assert [lane(result, index)[channel] for index in range(LANES)] == [min(max(value, 100), 900)] * LANES
+
+
+def test_clip_flag_with_the_reset_configuration():
+    # With chroma 512 every channel is (2392 * (luma - 64) + 1024) >> 11: -1 at luma 63, 1024 at 941
+    model = probe(lambda row, column: (512, 512))
+    model.reset()
+    result = pixel(model, lumas=(63, 64, 940, 941))
+    assert flags(result) == [1, 0, 0, 1]
+    assert lanes(result) == [(0, 0, 0, 1), (0, 0, 0, 1), (1023, 1023, 1023, 1), (1023, 1023, 1023, 1)]
+
+
+@pytest.mark.parametrize("low, high", [(1023, 0), (501, 500), (800, 200)])
+def test_inverted_clamp_flags_every_enabled_lane(low, high):
+    model = probe()
+    model.request(offsets_packet(0, 0, low, high))
+    for pattern in range(1 << LANES):
+        enables = enables_of(pattern)
+        assert flags(pixel(model, 5, 9, lumas=(0, 300, 700, 1023), enables=enables)) == list(enables)
+
+
+def test_disabled_lanes_read_zero_with_limited_inputs():
+    model = probe(lambda row, column: (1000, 20))
+    model.request(offsets_packet(0, 0, 100, 900))
+    full = pixel(model, lumas=(1023, 0, 50, 950))
+    assert flags(full) == [1] * LANES
+    for pattern in range(1 << LANES):
+        enables = enables_of(pattern)
+        assert pixel(model, lumas=(1023, 0, 50, 950), enables=enables) == full & lane_mask(enables)
+
+
+def test_clip_flag_takes_the_bounds_of_the_packet_before_it():
+    model = probe(lambda row, column: (300, 600))
+    before = pixel(model, lumas=(200,) * LANES)
+    model.request(offsets_packet(0, 0, 301, 1023))
+    after = pixel(model, lumas=(200,) * LANES)
+    assert flags(before) == [0] * LANES and flags(after) == [1] * LANES
+    assert lanes(after) == [(301, 600, 301, 1)] * LANES
+    model.request(offsets_packet(0, 0, 200, 600))
+    assert flags(pixel(model, lumas=(200,) * LANES)) == [0] * LANES
+
+
+def test_core_reset_restores_the_bounds_of_the_flag():
+    model = probe(lambda row, column: (512, 512))
+    model.request(offsets_packet(64, 512, 1023, 0))
+    assert flags(pixel(model, lumas=(500,) * LANES)) == [1] * LANES
+    model.reset()
+    assert flags(pixel(model, lumas=(500, 63, 941, 64))) == [0, 1, 1, 0]
+
+
 # -- Requests and packets ---------------------------------------------------
 
 def test_request_field_positions():
@@ -602,6 +668,82 @@
     assert counts["horizontal_four"] >= 40
 
 
+# -- Clip vectors -----------------------------------------------------------------
+
+class ValueRecorder(ChromaSampler):
+    """Keeps the clamp, the values before it of every enabled lane and the result of every quad."""
+
+    def __init__(self):
+        super().__init__()
+        self.quads = []
+
+    def pixel(self, word):
+        self.values = []
+        result = super().pixel(word)
+        enabled = [index for index in range(LANES) if field(word, enable_bit(index), 1)]
+        self.quads.append((self.clamp_low, self.clamp_high, dict(zip(enabled, self.values)), result))
+        return result
+
+    def convert(self, luma, cb, cr):
+        self.values.append(self.matrix_values(luma, cb, cr))
+        return super().convert(luma, cb, cr)
+
+
+def recorded_quads(name):
+    recorder = ValueRecorder()
+    assert replay(records(name), recorder)[1] == []
+    return recorder.quads
+
+
+def test_clip_vectors_put_every_channel_on_and_next_to_each_bound():
+    found = set()
+    for low, high, values, _ in recorded_quads("clip.vec"):
+        for index, lane_values in values.items():
+            for channel, value in enumerate(lane_values):
+                others = lane_values[:channel] + lane_values[channel + 1:]
+                if all(low <= other <= high for other in others):
+                    found.add((low, high, index, channel, value))
+    for *_, low, high in mv.CLIP_CONFIGURATIONS:
+        for index in range(LANES):
+            for channel in range(3):
+                for value in (low - 1, low, high, high + 1):
+                    assert (low, high, index, channel, value) in found
+
+
+def test_clip_vectors_move_the_bounds_in_the_slot_before_a_pixel():
+    entries = []
+    for line in records("clip.vec"):
+        if line.startswith("R "):
+            entries.append([int(line[2:], 16), None])
+        elif line.startswith("E "):
+            entries[-1][1] = int(line[2:], 16)
+    offsets_kind = TARGET_OFFSETS << 2 | cs.KIND_PACKET
+    changed = set()
+    for (before, old), (word, _), (after, new) in zip(entries, entries[1:], entries[2:]):
+        if field(word, 0, 5) != offsets_kind or old is None or new is None:
+            continue
+        if before & ~IGNORED_BITS["pixel"] != after & ~IGNORED_BITS["pixel"]:
+            continue
+        for index in range(LANES):
+            if flags(old)[index] != flags(new)[index] and lane(old, index)[:3] != lane(new, index)[:3]:
+                changed.add(index)
+    assert changed == set(range(LANES))
+
+
+def test_clip_vectors_flag_every_enabled_lane_of_inverted_windows():
+    inverted = [(low, high, values, result) for low, high, values, result in recorded_quads("clip.vec") if low > high]
+    assert {(low, high) for low, high, _, _ in inverted} == set(mv.INVERTED_WINDOWS)
+    assert sum(len(values) for _, _, values, _ in inverted) >= 40
+    for _, _, values, result in inverted:
+        assert flags(result) == [int(index in values) for index in range(LANES)]
+
+
+def test_clip_vectors_follow_another_file():
+    model = ChromaSampler()
+    assert replay(records("config.vec"), model)[1] == []
+    assert replay(records("clip.vec"), model)[1] == []
+
+
 # -- Sensitivity of the vector files ---------------------------------------------
 
 def matrix_sums(model, luma, cb, cr, bias):
@@ -688,13 +830,90 @@
 
 class MatrixTruncates(ChromaSampler):
     def convert(self, luma, cb, cr):
-        return [self.clamp_low if v < self.clamp_low else min(v, self.clamp_high)
-                for v in matrix_sums(self, luma, cb, cr, 0)]
+        return ([self.clamp_low if v < self.clamp_low else min(v, self.clamp_high)
+                 for v in matrix_sums(self, luma, cb, cr, 0)], super().convert(luma, cb, cr)[1])
 
 
 class ClampHighWins(ChromaSampler):
     def convert(self, luma, cb, cr):
-        return [min(max(v, self.clamp_low), self.clamp_high) for v in matrix_sums(self, luma, cb, cr, 1024)]
+        return ([min(max(v, self.clamp_low), self.clamp_high) for v in matrix_sums(self, luma, cb, cr, 1024)],
+                super().convert(luma, cb, cr)[1])
+
+
+def outside(values, low, high):
+    return int(any(value < low or value > high for value in values))
+
+
+class FlagAtBounds(ChromaSampler):
+    def convert(self, luma, cb, cr):
+        values = self.matrix_values(luma, cb, cr)
+        return (super().convert(luma, cb, cr)[0],
+                int(any(value <= self.clamp_low or value >= self.clamp_high for value in values)))
+
+
+class FlagBelowOnly(ChromaSampler):
+    def convert(self, luma, cb, cr):
+        values = self.matrix_values(luma, cb, cr)
+        return super().convert(luma, cb, cr)[0], int(any(value < self.clamp_low for value in values))
+
+
+class FlagAboveOnly(ChromaSampler):
+    def convert(self, luma, cb, cr):
+        values = self.matrix_values(luma, cb, cr)
+        return super().convert(luma, cb, cr)[0], int(any(value > self.clamp_high for value in values))
+
+
+def flag_without(channel):
+    class FlagWithoutChannel(ChromaSampler):
+        def convert(self, luma, cb, cr):
+            values = self.matrix_values(luma, cb, cr)
+            del values[channel]
+            return super().convert(luma, cb, cr)[0], outside(values, self.clamp_low, self.clamp_high)
+    return FlagWithoutChannel
+
+
+class FlagFromClampedChannels(ChromaSampler):
+    def convert(self, luma, cb, cr):
+        channels, _ = super().convert(luma, cb, cr)
+        return channels, int(any(value in (self.clamp_low, self.clamp_high) for value in channels))
+
+
+class FlagClearedWhenInverted(ChromaSampler):
+    def convert(self, luma, cb, cr):
+        channels, clipped = super().convert(luma, cb, cr)
+        return channels, clipped if self.clamp_low <= self.clamp_high else 0
+
+
+class FlagLagsPacket(ChromaSampler):
+    def __init__(self):
+        super().__init__()
+        self.previous = (self.clamp_low, self.clamp_high)
+
+    def configure(self, word):
+        if field(word, 2, 3) == TARGET_OFFSETS:
+            self.previous = (self.clamp_low, self.clamp_high)
+        super().configure(word)
+
+    def convert(self, luma, cb, cr):
+        return super().convert(luma, cb, cr)[0], outside(self.matrix_values(luma, cb, cr), *self.previous)
+
+
+FLAG_BITS = sum(1 << (32 * index + 31) for index in range(LANES))
+
+
+class FlagOnDisabledLanes(ChromaSampler):
+    def pixel(self, word):
+        result = super().pixel(word)
+        return result | super().pixel(word | sum(1 << enable_bit(index) for index in range(LANES))) & FLAG_BITS
+
+
+class FlagSwapsLanesOfPair(ChromaSampler):
+    def pixel(self, word):
+        result = super().pixel(word)
+        for low in (0, 64):
+            swapped = (result >> (low + 31) ^ result >> (low + 63)) & 1
+            result ^= swapped << (low + 31) | swapped << (low + 63)
+        return result
 
 
 @pytest.mark.parametrize("mutant, name", [
@@ -712,6 +931,17 @@
     (RewriteMissesCopies,        "config.vec"),
     (MatrixTruncates,            "basic.vec"),
     (ClampHighWins,              "config.vec"),
+    (FlagAtBounds,               "clip.vec"),
+    (FlagBelowOnly,              "clip.vec"),
+    (FlagAboveOnly,              "clip.vec"),
+    (flag_without(0),            "clip.vec"),
+    (flag_without(1),            "clip.vec"),
+    (flag_without(2),            "clip.vec"),
+    (FlagFromClampedChannels,    "clip.vec"),
+    (FlagClearedWhenInverted,    "clip.vec"),
+    (FlagLagsPacket,             "clip.vec"),
+    (FlagOnDisabledLanes,        "clip.vec"),
+    (FlagSwapsLanesOfPair,       "clip.vec"),
 ])
 def test_vector_files_catch_model_faults(mutant, name):
     assert replay(records(name), mutant())[1]

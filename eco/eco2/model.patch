diff --git a/model/chroma_sampler.py b/model/chroma_sampler.py
index ad1cbfa..ab83131 100644
--- a/model/chroma_sampler.py
+++ b/model/chroma_sampler.py
@@ -23,6 +23,7 @@ TARGET_VERTICAL   = 1
 TARGET_HORIZONTAL = 2
 TARGET_MATRIX     = 3
 TARGET_OFFSETS    = 4
+TARGET_CLIP       = 5
 
 BT2020_MATRIX = (
     (2392,    0,  3448),
@@ -42,6 +43,7 @@ IGNORED_BITS = {
     "table":   span(191, 45),
     "matrix":  span(191, 60),
     "offsets": span(191, 45),
+    "clip":    span(191, 6),
 }
 
 
@@ -139,6 +141,10 @@ def offsets_packet(luma_offset, chroma_offset, clamp_low, clamp_high):
                   | put(clamp_low, 25, 10) | put(clamp_high, 35, 10))
 
 
+def clip_packet(mask):
+    return packet(TARGET_CLIP, put(mask, 5, 1))
+
+
 def fill_address(row, word):
     return put(row, 5, 6) | put(word, 0, 5)
 
@@ -182,6 +188,7 @@ class ChromaSampler:
         self.chroma_offset = 512
         self.clamp_low = 0
         self.clamp_high = 1023
+        self.clip_mask = 0
 
     # Fill path
 
@@ -243,6 +250,9 @@ class ChromaSampler:
             self.clamp_low = field(word, 25, 10)
             self.clamp_high = field(word, 35, 10)
 
+        elif target == TARGET_CLIP:
+            self.clip_mask = field(word, 5, 1)
+
     def texel(self, row, column):
         word = self.store[row % ROWS][(column % COLUMNS) >> 2]
         if word is None:
@@ -283,7 +293,8 @@ class ChromaSampler:
             cb, cr = (polyphase(horizontal_taps, [columns[pair_of(lane)][k][component] for k in range(4)])
                       for component in (0, 1))
             (red, green, blue), clipped = self.convert(field(word, luma_low(lane), 10), cb, cr)
-            result |= (red | green << 10 | blue << 20 | 1 << 30 | clipped << 31) << (32 * lane)
+            flag = 0 if self.clip_mask else clipped
+            result |= (red | green << 10 | blue << 20 | 1 << 30 | flag << 31) << (32 * lane)
         return result
 
     def matrix_values(self, luma, cb, cr):
diff --git a/model/make_vectors.py b/model/make_vectors.py
index 2842158..10c517b 100644
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -19,9 +19,9 @@ from pathlib import Path
 
 from chroma_sampler import (
     BT2020_MATRIX, IGNORED_BITS, LANDING_CYCLES, LANES, REQUEST_BITS, REQUEST_DIGITS, RESULT_DIGITS,
-    ROW_PAIRS, TARGET_HORIZONTAL, TARGET_VERTICAL, ChromaSampler, enable_bit, field, fill_address,
-    horizontal_phase_low, matrix_packet, offsets_packet, pixel_request, replay, siting_packet,
-    table_packet, texel_word, vertical_phase_low,
+    ROW_PAIRS, TARGET_CLIP, TARGET_HORIZONTAL, TARGET_VERTICAL, ChromaSampler, clip_packet, enable_bit,
+    field, fill_address, horizontal_phase_low, matrix_packet, offsets_packet, pixel_request, replay,
+    signed, siting_packet, table_packet, texel_word, vertical_phase_low,
 )
 
 GENERATOR = "model/make_vectors.py"
@@ -366,11 +366,19 @@ def config(seed):
         for kind in (0, 3):
             vectors.send((word & ~3) | kind | vectors.junk("matrix"))
             vectors.pixel(**phase_zero)
-    for target in (5, 6, 7):
+    for target in (6, 7):
         for alias in (target & 3, 4):
             vectors.send((shaped[alias] & ~(7 << 2)) | target << 2 | vectors.junk("matrix"))
             vectors.pixel(**phase_zero)
 
+    # Bit 5 of the shaped words is 1 for siting and offsets and 0 for the others
+    vectors.comment("clip control packets shaped like live packets write the mask alone")
+    for word in shaped.values():
+        vectors.send((word & ~(7 << 2)) | TARGET_CLIP << 2 | vectors.junk("clip"))
+        vectors.pixel(**phase_zero)
+        vectors.pixel(**phase_zero)
+    vectors.send(clip_packet(0) | vectors.junk("clip"))
+
     vectors.comment("row pair 1 of a packet holds a live packet, which is ignored")
     for word in shaped.values():
         vectors.send(siting_packet(0, 0) | word << 96)
@@ -601,6 +609,7 @@ def clip(seed):
     vectors.comment("random fill of the whole store")
     vectors.fill_store(random_word(rng))
     vectors.send(siting_packet(0, 0) | vectors.junk("siting"))
+    vectors.send(clip_packet(0) | vectors.junk("clip"))
 
     # Values on and next to both bounds
     for configuration in CLIP_CONFIGURATIONS:
@@ -650,9 +659,169 @@ def clip(seed):
     for pattern in patterns:
         vectors.pixel(**clip_pixel(vectors, tuple(pattern >> lane & 1 for lane in range(LANES))))
 
+    clip_mask_cases(vectors, configuration)
+    matrix_digit_cases(vectors)
     return vectors
 
 
+def clip_mask_cases(vectors, configuration):
+    rng = vectors.rng
+    _, _, luma_offset, chroma_offset, low, high = configuration
+
+    def offsets(bounds):
+        vectors.send(offsets_packet(luma_offset, chroma_offset, *bounds) | vectors.junk("offsets"))
+
+    def mask(value):
+        vectors.send(clip_packet(value) | vectors.junk("clip"))
+
+    def limited(enables=ALL_LANES):
+        return clip_pixel(vectors, enables)
+
+    def on_bound(enables=ALL_LANES):
+        lane = rng.randrange(LANES)
+        enables = list(enables)
+        enables[lane] = 1
+        return clip_pixel(vectors, tuple(enables), lane, rng.randrange(3), rng.choice((low - 1, high + 1)))
+
+    vectors.comment("clip flag mask set and cleared in the slots next to a pixel")
+    offsets((low, high))
+    for trial in range(2 * LANES):
+        fields = limited() if trial % 2 == 0 else on_bound(vectors.enables())
+        vectors.pixel(**fields)
+        for value in (1, 1, 0, 0):
+            mask(value)
+            vectors.pixel(**fields)
+
+    vectors.comment("two clip control packets back to back, the second one holds")
+    for first, second in ((1, 0), (0, 1), (1, 1), (0, 0)):
+        fields = limited(vectors.enables())
+        mask(first)
+        mask(second)
+        vectors.pixel(**fields)
+    mask(0)
+
+    vectors.comment("clip control and offsets packets back to back in both orders")
+    for trial in range(LANES):
+        fields = on_bound()
+        values = clip_values(vectors.model, fields)
+        narrow = (min(values) + 1, max(values) - 1)
+        vectors.pixel(**fields)
+        mask(1)
+        offsets(narrow)
+        vectors.pixel(**fields)
+        offsets((low, high))
+        mask(0)
+        vectors.pixel(**fields)
+        offsets(narrow)
+        mask(1)
+        vectors.pixel(**fields)
+        mask(0)
+        offsets((low, high))
+        vectors.pixel(**fields)
+
+    for inverted_low, inverted_high in INVERTED_WINDOWS:
+        vectors.comment(f"clamp low {inverted_low} above clamp high {inverted_high} with the mask set, then cleared")
+        offsets((inverted_low, inverted_high))
+        for value in (1, 0):
+            mask(value)
+            for _ in range(4):
+                vectors.pixel()
+    offsets((low, high))
+
+    vectors.comment("every enable pattern with the mask set and the inputs of every lane limited")
+    mask(1)
+    patterns = list(range(1 << LANES))
+    rng.shuffle(patterns)
+    for pattern in patterns:
+        vectors.pixel(**limited(tuple(pattern >> lane & 1 for lane in range(LANES))))
+
+    # Bit 5 is vset bit 0, phase bit 0, matrix row bit 0 and luma offset
+    # bit 0 in targets 0 to 4. Each packet rewrites what the file holds, or
+    # is put back before the next pixel.
+    vectors.comment("packets of targets 0 to 4 with bit 5 opposite to the mask leave the mask alone")
+    rows, channel_offsets = configuration[:2]
+    for value in (0, 1):
+        bit = 1 - value
+        phase = 2 * rng.randrange(32) + bit
+        mask(value)
+        vectors.send(siting_packet(bit, 0) | vectors.junk("siting"))
+        vectors.send(siting_packet(0, 0) | vectors.junk("siting"))
+        for target in (TARGET_VERTICAL, TARGET_HORIZONTAL):
+            vectors.send(table_packet(target, 0, phase, selector_taps(phase)) | vectors.junk("table"))
+        for row in (1, 3) if bit else (0, 2):
+            if row == 3:
+                vectors.send(matrix_packet(row, (8191, -8192, 8191), -1024) | vectors.junk("matrix"))
+            else:
+                vectors.send(matrix_packet(row, rows[row], channel_offsets[row]) | vectors.junk("matrix"))
+        vectors.send(offsets_packet(luma_offset + bit, chroma_offset, low, high) | vectors.junk("offsets"))
+        for _ in range(4):
+            vectors.pixel(**limited(vectors.enables()))
+        offsets((low, high))
+    mask(0)
+
+
+# The matrix takes each coefficient as seven radix-4 Booth digits, digit k
+# read from coefficient bits 2k+1, 2k and 2k-1 (bit -1 is 0).
+MATRIX_DIGITS = 7
+CENTER        = 512
+SUM_BOUND     = 2048 * 480
+
+
+def digit_coefficient(digit, pattern):
+    """14-bit coefficient whose digit reads the three bits of pattern, every other bit 0."""
+    value = pattern << (2 * digit - 1) if digit else pattern >> 1
+    return signed(value & 0x3FFF, 14)
+
+
+def digit_patterns(digit):
+    return range(2, 8, 2) if digit == 0 else range(1, 8)
+
+
+def term_pixel(vectors, term, bound):
+    """Quad whose every lane holds input term (luma, Cb or Cr) within bound of the centre."""
+    model, rng = vectors.model, vectors.rng
+    if term == 0:
+        lumas = tuple(CENTER + rng.randint(-bound, bound) for _ in range(LANES))
+        return dict(lumas=lumas, enables=ALL_LANES)
+    for _ in range(2000):
+        row, column = rng.randrange(64), rng.randrange(128)
+        window_rows = [rng.randrange(4) for _ in range(ROW_PAIRS)]
+        window_columns = []
+        for lane in range(LANES):
+            columns = [k for k in range(4)
+                       if abs(model.texel(row + window_rows[lane // 2], column + k)[term - 1] - CENTER) <= bound]
+            if not columns:
+                break
+            window_columns.append(rng.choice(columns))
+        else:
+            return dict(row=row, column=column,
+                        vertical_phases=tuple(j + 4 * rng.randrange(16) for j in window_rows),
+                        horizontal_phases=tuple(k + 4 * rng.randrange(16) for k in window_columns),
+                        enables=ALL_LANES)
+    raise RuntimeError(f"no window holds input {term} within {bound} of {CENTER} in every lane")
+
+
+def matrix_digit_cases(vectors):
+    """Every digit pattern of every coefficient in all three rows at once.
+
+    A row holds one coefficient, and the input that it weighs stays small
+    enough for the channel to stay inside the clamp, so a fault in one
+    digit moves the result.
+    """
+    vectors.comment("every Booth digit pattern of every matrix coefficient, channel values inside the clamp")
+    vectors.send(offsets_packet(CENTER, CENTER, 0, 1023) | vectors.junk("offsets"))
+    for term in range(3):
+        for digit in range(MATRIX_DIGITS):
+            for pattern in digit_patterns(digit):
+                coefficient = digit_coefficient(digit, pattern)
+                for row in range(3):
+                    coefficients = [0, 0, 0]
+                    coefficients[term] = coefficient
+                    vectors.send(matrix_packet(row, coefficients, CENTER) | vectors.junk("matrix"))
+                bound = min(CENTER - 1, SUM_BOUND // abs(coefficient))
+                vectors.pixel(**term_pixel(vectors, term, bound))
+
+
 # -- Coverage -------------------------------------------------------------
 
 def coverage(text):
diff --git a/model/test_model.py b/model/test_model.py
index af4156d..884ca92 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,15 +9,16 @@ import pytest
 import chroma_sampler as cs
 import make_vectors as mv
 from chroma_sampler import (
-    IGNORED_BITS, LANES, ROW_PAIRS, TARGET_HORIZONTAL, TARGET_OFFSETS, TARGET_VERTICAL, ChromaSampler,
-    UnknownState, VectorError, enable_bit, field, fill_address, horizontal_phase_low, luma_low,
-    matrix_packet, offsets_packet, packet, pixel_request, replay, siting_packet, span, table_packet,
-    texel_word, vertical_phase_low,
+    IGNORED_BITS, LANES, ROW_PAIRS, TARGET_CLIP, TARGET_HORIZONTAL, TARGET_OFFSETS, TARGET_VERTICAL,
+    ChromaSampler, UnknownState, VectorError, clip_packet, enable_bit, field, fill_address,
+    horizontal_phase_low, luma_low, matrix_packet, offsets_packet, packet, pixel_request, replay,
+    siting_packet, span, table_packet, texel_word, vertical_phase_low,
 )
 
 PASS      = (0, 64, 0, 0)
 ALL_LANES = (1,) * LANES
 LANE_MASK = 0xFFFFFFFF
+FLAG_BITS = sum(1 << (32 * index + 31) for index in range(LANES))
 
 
 # -- Helpers --------------------------------------------------------------
@@ -326,6 +327,102 @@ def test_core_reset_restores_the_bounds_of_the_flag():
     assert flags(pixel(model, lumas=(500, 63, 941, 64))) == [0, 1, 1, 0]
 
 
+# -- Clip flag mask -----------------------------------------------------------
+
+def test_clip_mask_is_zero_after_reset():
+    model = ChromaSampler()
+    assert model.clip_mask == 0
+    model.request(clip_packet(1))
+    assert model.clip_mask == 1
+    model.reset()
+    assert model.clip_mask == 0
+
+
+def test_clip_mask_clears_bit_31_alone():
+    model = probe(lambda row, column: (1000, 20))
+    model.request(offsets_packet(0, 0, 100, 900))
+    full = pixel(model, lumas=(1023, 0, 50, 950))
+    assert flags(full) == [1] * LANES
+    assert model.request(clip_packet(1)) is None
+    assert pixel(model, lumas=(1023, 0, 50, 950)) == full & ~FLAG_BITS
+    model.request(clip_packet(1))
+    assert pixel(model, lumas=(1023, 0, 50, 950)) == full & ~FLAG_BITS
+    model.request(clip_packet(0))
+    assert pixel(model, lumas=(1023, 0, 50, 950)) == full
+
+
+def test_clip_mask_takes_the_packet_before_the_pixel():
+    model = probe(lambda row, column: (300, 600))
+    model.request(clip_packet(1))
+    model.request(offsets_packet(0, 0, 301, 1023))
+    masked = pixel(model, lumas=(200,) * LANES)
+    model.request(offsets_packet(0, 0, 302, 1023))
+    model.request(clip_packet(0))
+    shown = pixel(model, lumas=(200,) * LANES)
+    assert lanes(masked) == [(301, 600, 301, 1)] * LANES and flags(masked) == [0] * LANES
+    assert lanes(shown) == [(302, 600, 302, 1)] * LANES and flags(shown) == [1] * LANES
+
+
+@pytest.mark.parametrize("low, high", [(1023, 0), (501, 500), (800, 200)])
+def test_clip_mask_with_an_inverted_clamp(low, high):
+    model = probe()
+    model.request(offsets_packet(0, 0, low, high))
+    for pattern in range(1 << LANES):
+        enables = enables_of(pattern)
+        shown = pixel(model, 5, 9, lumas=(0, 300, 700, 1023), enables=enables)
+        model.request(clip_packet(1))
+        masked = pixel(model, 5, 9, lumas=(0, 300, 700, 1023), enables=enables)
+        model.request(clip_packet(0))
+        assert flags(shown) == list(enables)
+        assert masked == shown & ~FLAG_BITS
+        assert masked & ~lane_mask(enables) == 0
+
+
+@pytest.mark.parametrize("mask", [0, 1])
+def test_clip_packet_ignores_bits_6_to_191(mask):
+    model = probe(lambda row, column: (1000, 20))
+    before = configuration(model)
+    model.request(packet(TARGET_CLIP, IGNORED_BITS["clip"] | mask << 5))
+    assert configuration(model) == before[:-1] + (mask,)
+    model.request(packet(TARGET_CLIP, IGNORED_BITS["clip"] & int("5" * 48, 16) | (1 - mask) << 5))
+    assert configuration(model) == before[:-1] + (1 - mask,)
+
+
+@pytest.mark.parametrize("word", [
+    siting_packet(1, 2),
+    table_packet(TARGET_VERTICAL, 0, 1, PASS),
+    table_packet(TARGET_HORIZONTAL, 2, 33, PASS),
+    matrix_packet(1, (2048, 0, 0), 0),
+    matrix_packet(3, (8191, 8191, 8191), 1023),
+    offsets_packet(65, 512, 0, 1023),
+])
+def test_bit_5_of_targets_0_to_4_leaves_the_mask(word):
+    model = ChromaSampler()
+    assert field(word, 5, 1) == 1 and field(word, 2, 3) < TARGET_CLIP
+    model.request(word)
+    assert model.clip_mask == 0
+    model.request(clip_packet(1))
+    model.request(word & ~(1 << 5))
+    assert model.clip_mask == 1
+
+
+def test_target_5_bits_of_other_kinds_and_row_pair_one_leave_the_mask():
+    model = probe()
+    for kind in (0, 1, 3):
+        model.request(clip_packet(1) & ~3 | kind)
+    model.request(siting_packet(0, 0) | clip_packet(1) << 96)
+    assert model.clip_mask == 0
+
+
+def test_core_reset_clears_the_mask():
+    model = probe(lambda row, column: (512, 512))
+    model.request(clip_packet(1))
+    model.request(offsets_packet(64, 512, 1023, 0))
+    assert flags(pixel(model, lumas=(500,) * LANES)) == [0] * LANES
+    model.reset()
+    assert flags(pixel(model, lumas=(500, 63, 941, 64))) == [0, 1, 1, 0]
+
+
 # -- Requests and packets ---------------------------------------------------
 
 def test_request_field_positions():
@@ -428,10 +525,11 @@ def test_reserved_kinds_are_bubbles(kind):
 def configuration(model):
     return ([list(table) for table in model.vertical_tables], [list(table) for table in model.horizontal_tables],
             [list(row) for row in model.matrix], list(model.channel_offsets), model.vertical_set,
-            model.horizontal_set, model.luma_offset, model.chroma_offset, model.clamp_low, model.clamp_high)
+            model.horizontal_set, model.luma_offset, model.chroma_offset, model.clamp_low, model.clamp_high,
+            model.clip_mask)
 
 
-@pytest.mark.parametrize("target", [5, 6, 7])
+@pytest.mark.parametrize("target", [6, 7])
 def test_reserved_targets_have_no_effect(target):
     model = probe()
     reference = pixel(model, 4, 4)
@@ -439,6 +537,10 @@ def test_reserved_targets_have_no_effect(target):
     assert model.request(packet(target, (1 << cs.REQUEST_BITS) - 1 >> 5 << 5)) is None
     assert configuration(model) == before
     assert pixel(model, 4, 4) == reference
+    model.request(clip_packet(1))
+    before = configuration(model)
+    assert model.request(packet(target, (1 << cs.REQUEST_BITS) - 1 >> 6 << 6)) is None
+    assert configuration(model) == before
 
 
 def test_matrix_row_three_has_no_effect():
@@ -455,6 +557,7 @@ def test_reset_restores_configuration_and_keeps_tables():
     assert (model.vertical_set, model.horizontal_set) == (0, 0)
     assert model.matrix == [list(row) for row in cs.BT2020_MATRIX]
     assert (model.luma_offset, model.chroma_offset, model.clamp_low, model.clamp_high) == (64, 512, 0, 1023)
+    assert model.clip_mask == 0
     assert model.vertical_tables[1][3 << 6] == PASS and model.horizontal_tables[3][3 << 6] == PASS
     assert model.store[0][0] is not None
 
@@ -644,6 +747,9 @@ def test_vector_contents():
     assert any(field(w, 2, 3) == 3 and field(w, 5, 2) == 3 for w in packets)
     assert any(field(w, 2, 3) == 4 and field(w, 25, 10) > field(w, 35, 10) for w in packets)
     assert any(field(w, 96, 2) == 2 for w in packets)
+    clips = [w for w in packets if field(w, 2, 3) == TARGET_CLIP]
+    assert {field(w, 5, 1) for w in clips} == {0, 1}
+    assert all(w & IGNORED_BITS["clip"] for w in clips)
     for high, low in [(95, 55), (97, 96), (132, 120), (191, 151)]:
         assert any(w & span(high, low) == span(high, low) for w in quads)
         assert sum(w & span(high, low) != 0 for w in quads) > len(quads) // 2
@@ -671,7 +777,7 @@ def test_vector_coverage_of_lanes(name):
 # -- Clip vectors -----------------------------------------------------------------
 
 class ValueRecorder(ChromaSampler):
-    """Keeps the clamp, the values before it of every enabled lane and the result of every quad."""
+    """Keeps the clamp, the values before it of every enabled lane, the result and the mask of every quad."""
 
     def __init__(self):
         super().__init__()
@@ -681,7 +787,7 @@ class ValueRecorder(ChromaSampler):
         self.values = []
         result = super().pixel(word)
         enabled = [index for index in range(LANES) if field(word, enable_bit(index), 1)]
-        self.quads.append((self.clamp_low, self.clamp_high, dict(zip(enabled, self.values)), result))
+        self.quads.append((self.clamp_low, self.clamp_high, dict(zip(enabled, self.values)), result, self.clip_mask))
         return result
 
     def convert(self, luma, cb, cr):
@@ -697,7 +803,7 @@ def recorded_quads(name):
 
 def test_clip_vectors_put_every_channel_on_and_next_to_each_bound():
     found = set()
-    for low, high, values, _ in recorded_quads("clip.vec"):
+    for low, high, values, _, _ in recorded_quads("clip.vec"):
         for index, lane_values in values.items():
             for channel, value in enumerate(lane_values):
                 others = lane_values[:channel] + lane_values[channel + 1:]
@@ -710,13 +816,18 @@ def test_clip_vectors_put_every_channel_on_and_next_to_each_bound():
                     assert (low, high, index, channel, value) in found
 
 
-def test_clip_vectors_move_the_bounds_in_the_slot_before_a_pixel():
+def results(name):
     entries = []
-    for line in records("clip.vec"):
+    for line in records(name):
         if line.startswith("R "):
             entries.append([int(line[2:], 16), None])
         elif line.startswith("E "):
             entries[-1][1] = int(line[2:], 16)
+    return entries
+
+
+def test_clip_vectors_move_the_bounds_in_the_slot_before_a_pixel():
+    entries = results("clip.vec")
     offsets_kind = TARGET_OFFSETS << 2 | cs.KIND_PACKET
     changed = set()
     for (before, old), (word, _), (after, new) in zip(entries, entries[1:], entries[2:]):
@@ -731,13 +842,49 @@ def test_clip_vectors_move_the_bounds_in_the_slot_before_a_pixel():
 
 
 def test_clip_vectors_flag_every_enabled_lane_of_inverted_windows():
-    inverted = [(low, high, values, result) for low, high, values, result in recorded_quads("clip.vec") if low > high]
+    inverted = [(low, high, values, result) for low, high, values, result, mask in recorded_quads("clip.vec")
+                if low > high and not mask]
     assert {(low, high) for low, high, _, _ in inverted} == set(mv.INVERTED_WINDOWS)
     assert sum(len(values) for _, _, values, _ in inverted) >= 40
     for _, _, values, result in inverted:
         assert flags(result) == [int(index in values) for index in range(LANES)]
 
 
+def test_clip_vectors_mask_clipped_lanes():
+    quads = [quad for quad in recorded_quads("clip.vec") if quad[4]]
+    inverted = {(low, high) for low, high, _, _, _ in quads if low > high}
+    clipped = [outside(lane_values, low, high) for low, high, values, _, _ in quads for lane_values in values.values()]
+    patterns = {tuple(int(index in values) for index in range(LANES)) for _, _, values, _, _ in quads}
+    assert inverted == set(mv.INVERTED_WINDOWS)
+    assert sum(clipped) >= 100 and len(patterns) == 1 << LANES
+    assert all(flags(result) == [0] * LANES for *_, result, _ in quads)
+
+
+def test_clip_vectors_set_and_clear_the_mask_in_the_slot_before_a_pixel():
+    entries = results("clip.vec")
+    clip_kind = TARGET_CLIP << 2 | cs.KIND_PACKET
+    changed = set()
+    for (before, old), (word, _), (after, new) in zip(entries, entries[1:], entries[2:]):
+        if field(word, 0, 5) != clip_kind or old is None or new is None:
+            continue
+        if before & ~IGNORED_BITS["pixel"] != after & ~IGNORED_BITS["pixel"] or old & ~FLAG_BITS != new & ~FLAG_BITS:
+            continue
+        for index in range(LANES):
+            if flags(old)[index] != flags(new)[index]:
+                changed.add((field(word, 5, 1), index))
+    assert changed == {(mask, index) for mask in (0, 1) for index in range(LANES)}
+
+
+def test_clip_vectors_send_clip_and_offsets_packets_back_to_back():
+    kinds = [field(word, 0, 5) if field(word, 0, 2) == cs.KIND_PACKET else field(word, 0, 2)
+             for word in requests("clip.vec")]
+    clip_kind = TARGET_CLIP << 2 | cs.KIND_PACKET
+    offsets_kind = TARGET_OFFSETS << 2 | cs.KIND_PACKET
+    orders = {(first, second) for first, second, third in zip(kinds, kinds[1:], kinds[2:])
+              if {first, second} == {clip_kind, offsets_kind} and third == cs.KIND_PIXEL}
+    assert len(orders) == 2
+
+
 def test_clip_vectors_follow_another_file():
     model = ChromaSampler()
     assert replay(records("config.vec"), model)[1] == []
@@ -834,6 +981,34 @@ class MatrixTruncates(ChromaSampler):
                  for v in matrix_sums(self, luma, cb, cr, 0)], super().convert(luma, cb, cr)[1])
 
 
+def booth_product(coefficient, x, faulty_digit=None):
+    """Coefficient times x as the matrix forms it, from radix-4 Booth digits.
+
+    The faulty digit, when it reads 110, selects x | 2x in place of x.
+    """
+    bits = (coefficient & 0x3FFF) << 1
+    total = 0
+    for k in range(mv.MATRIX_DIGITS):
+        digit = bits >> 2 * k & 7
+        one = (digit ^ digit >> 1) & 1
+        two = digit in (3, 4) or (k == faulty_digit and digit == 6)
+        selected = (x if one else 0) | (2 * x if two else 0)
+        total += (-selected if digit >> 2 else selected) << 2 * k
+    return total
+
+
+def booth_fault(row, term, digit):
+    class BoothDigitFault(ChromaSampler):
+        def matrix_values(self, luma, cb, cr):
+            values = super().matrix_values(luma, cb, cr)
+            inputs = (luma - self.luma_offset, cb - self.chroma_offset, cr - self.chroma_offset)
+            total = sum(booth_product(c, x, digit if i == term else None)
+                        for i, (c, x) in enumerate(zip(self.matrix[row], inputs)))
+            values[row] = ((total + 1024) >> 11) + self.channel_offsets[row]
+            return values
+    return BoothDigitFault
+
+
 class ClampHighWins(ChromaSampler):
     def convert(self, luma, cb, cr):
         return ([min(max(v, self.clamp_low), self.clamp_high) for v in matrix_sums(self, luma, cb, cr, 1024)],
@@ -898,15 +1073,82 @@ class FlagLagsPacket(ChromaSampler):
         return super().convert(luma, cb, cr)[0], outside(self.matrix_values(luma, cb, cr), *self.previous)
 
 
-FLAG_BITS = sum(1 << (32 * index + 31) for index in range(LANES))
-
-
 class FlagOnDisabledLanes(ChromaSampler):
     def pixel(self, word):
         result = super().pixel(word)
         return result | super().pixel(word | sum(1 << enable_bit(index) for index in range(LANES))) & FLAG_BITS
 
 
+class MaskIgnored(ChromaSampler):
+    def configure(self, word):
+        super().configure(word)
+        self.clip_mask = 0
+
+
+class MaskSetOnly(ChromaSampler):
+    def configure(self, word):
+        mask = self.clip_mask
+        super().configure(word)
+        self.clip_mask |= mask
+
+
+class MaskFromBitSix(ChromaSampler):
+    def configure(self, word):
+        super().configure(word)
+        if field(word, 2, 3) == TARGET_CLIP:
+            self.clip_mask = field(word, 6, 1)
+
+
+def mask_from_target(target):
+    class MaskFromTarget(ChromaSampler):
+        def configure(self, word):
+            super().configure(word)
+            if field(word, 2, 3) == target:
+                self.clip_mask = field(word, 5, 1)
+    return MaskFromTarget
+
+
+class MaskLagsPacket(ChromaSampler):
+    def __init__(self):
+        super().__init__()
+        self.previous = 0
+
+    def configure(self, word):
+        self.previous = self.clip_mask
+        super().configure(word)
+
+    def pixel(self, word):
+        mask = self.clip_mask
+        self.clip_mask = self.previous
+        result = super().pixel(word)
+        self.clip_mask = mask
+        return result
+
+
+class MaskClearsValid(ChromaSampler):
+    def pixel(self, word):
+        result = super().pixel(word)
+        return result & ~(FLAG_BITS >> 1) if self.clip_mask else result
+
+
+class MaskSparesInvertedWindows(ChromaSampler):
+    def pixel(self, word):
+        mask = self.clip_mask
+        self.clip_mask &= self.clamp_low <= self.clamp_high
+        result = super().pixel(word)
+        self.clip_mask = mask
+        return result
+
+
+class MaskRowPairZeroOnly(ChromaSampler):
+    def pixel(self, word):
+        mask = self.clip_mask
+        self.clip_mask = 0
+        result = super().pixel(word)
+        self.clip_mask = mask
+        return result & ~(FLAG_BITS & 0xFFFFFFFF_FFFFFFFF) if mask else result
+
+
 class FlagSwapsLanesOfPair(ChromaSampler):
     def pixel(self, word):
         result = super().pixel(word)
@@ -942,10 +1184,46 @@ class FlagSwapsLanesOfPair(ChromaSampler):
     (FlagLagsPacket,             "clip.vec"),
     (FlagOnDisabledLanes,        "clip.vec"),
     (FlagSwapsLanesOfPair,       "clip.vec"),
+    (MaskIgnored,                "clip.vec"),
+    (MaskIgnored,                "config.vec"),
+    (MaskSetOnly,                "clip.vec"),
+    (MaskFromBitSix,             "clip.vec"),
+    (MaskFromBitSix,             "config.vec"),
+    (mask_from_target(0),        "clip.vec"),
+    (mask_from_target(1),        "clip.vec"),
+    (mask_from_target(2),        "clip.vec"),
+    (mask_from_target(3),        "clip.vec"),
+    (mask_from_target(4),        "clip.vec"),
+    (mask_from_target(6),        "config.vec"),
+    (mask_from_target(7),        "config.vec"),
+    (MaskLagsPacket,             "clip.vec"),
+    (MaskClearsValid,            "clip.vec"),
+    (MaskSparesInvertedWindows,  "clip.vec"),
+    (MaskRowPairZeroOnly,        "clip.vec"),
 ])
 def test_vector_files_catch_model_faults(mutant, name):
     assert replay(records(name), mutant())[1]
 
 
+def test_booth_product_is_exact():
+    for coefficient in (-8192, -4097, -1336, -1, 0, 1, 6, 2392, 4399, 8191):
+        for x in (-1023, -342, -1, 0, 1, 341, 1023):
+            assert booth_product(coefficient, x) == coefficient * x
+
+
+def test_digit_coefficients_cover_every_pattern():
+    for digit in range(mv.MATRIX_DIGITS):
+        patterns = {field((mv.digit_coefficient(digit, pattern) & 0x3FFF) << 1, 2 * digit, 3)
+                    for pattern in mv.digit_patterns(digit)}
+        assert patterns == {pattern for pattern in range(1, 8) if digit or pattern % 2 == 0}
+
+
+@pytest.mark.parametrize("row", range(3))
+@pytest.mark.parametrize("term", range(3))
+@pytest.mark.parametrize("digit", range(1, mv.MATRIX_DIGITS))
+def test_clip_vectors_catch_a_digit_that_selects_x_and_2x(row, term, digit):
+    assert replay(records("clip.vec"), booth_fault(row, term, digit)())[1]
+
+
 def test_clamp_priority_matters_only_for_inverted_windows():
     assert replay(records("basic.vec"), ClampHighWins())[1] == []

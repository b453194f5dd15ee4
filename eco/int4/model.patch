diff -ruN a/model/test_wds_model.py b/model/test_wds_model.py
--- a/model/test_wds_model.py	2026-12-24 15:52:27.898497566 +0000
+++ b/model/test_wds_model.py	2026-12-24 15:52:27.900090051 +0000
@@ -87,6 +87,103 @@
             self.assertEqual(m.decode_block(code, length, bits, None)[1], m.ERR_LENGTH_MISMATCH)
 
 
+class Int4(unittest.TestCase):
+
+    def expected(self, code, zero, exponent):
+        value = (code - zero) * 2 ** exponent
+        return -128 if value < -128 else 127 if value > 127 else value
+
+    def decoded(self, zero, exponent, codes, int4=True):
+        block = m.int4_block(zero, exponent, codes)
+        weights, error = m.decode_block(block.code, block.length, block.bits, None, int4)
+        return [m.signed_byte(weight) for weight in weights], error
+
+    def test_field_layout(self):
+        block = m.int4_block(-2, 2, list(range(16)))
+        self.assertEqual((block.code, block.length), (4, 74))
+        self.assertEqual(block.bits & 0xFF, 0xFE)
+        self.assertEqual((block.bits >> 8) & 3, 2)
+        for w in range(16):
+            self.assertEqual((block.bits >> (10 + 4 * w)) & 0xF, w)
+        self.assertLess(block.bits, 1 << 74)
+
+    def test_every_code_zero_point_and_exponent(self):
+        for exponent in range(4):
+            for zero in range(-128, 128):
+                codes = [(w + zero + 3 * exponent) % 16 for w in range(16)]
+                weights, error = self.decoded(zero, exponent, codes)
+                self.assertEqual(error, 0)
+                self.assertEqual(weights, [self.expected(q, zero, exponent) for q in codes], (zero, exponent))
+
+    def test_rails(self):
+        self.assertEqual(self.decoded(-112, 0, [15] * 16)[0], [127] * 16)
+        self.assertEqual(self.decoded(-111, 0, [15] * 16)[0], [126] * 16)
+        self.assertEqual(self.decoded(127, 1, [0] * 16)[0], [-128] * 16)
+        self.assertEqual(self.decoded(63, 1, [0] * 16)[0], [-126] * 16)
+        self.assertEqual(self.decoded(-128, 0, [0] * 16)[0], [127] * 16)
+        self.assertEqual(self.decoded(-128, 3, [15] * 16)[0], [127] * 16)
+        self.assertEqual(self.decoded(127, 3, [0] * 16)[0], [-128] * 16)
+        self.assertEqual(self.decoded(127, 0, list(range(16)))[0], list(range(-127, -111)))
+        for exponent in range(4):
+            self.assertEqual(self.decoded(-112, exponent, [15] * 16)[0], [127] * 16)
+            lowest = min(min(self.decoded(zero, exponent, list(range(16)))[0]) for zero in range(-128, 128))
+            self.assertEqual(lowest, -127 if exponent == 0 else -128)
+
+    def test_exact_shift(self):
+        self.assertEqual(self.decoded(3, 3, [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15])[0],
+                         [-24, -16, -8, 0, 8, 16, 24, 32, 40, 48, 56, 64, 72, 80, 88, 96])
+        self.assertEqual(self.decoded(0, 2, list(range(16)))[0], [4 * q for q in range(16)])
+        self.assertEqual(self.decoded(8, 0, list(range(16)))[0], [q - 8 for q in range(16)])
+
+    def test_disabled_is_reserved(self):
+        block = m.int4_block(5, 1, [7] * 16)
+        self.assertEqual(m.decode_block(4, 74, block.bits, None, False), (zero_weights(), m.ERR_RESERVED_CODE))
+        self.assertEqual(m.decode_block(4, 74, block.bits, None), (zero_weights(), m.ERR_RESERVED_CODE))
+
+    def test_length_mismatch(self):
+        for length in (1, 10, 64, 73, 75, 128):
+            self.assertEqual(m.decode_block(4, length, 0, None, True), (zero_weights(), m.ERR_LENGTH_MISMATCH))
+        for length in (1, 73, 74, 75):
+            self.assertEqual(m.decode_block(4, length, 0, None, False)[1], m.ERR_RESERVED_CODE)
+
+    def test_other_codes_unchanged(self):
+        rng = random.Random(21)
+        palette = m.random_palette(rng)
+        for code in range(4):
+            block = m.random_block(rng, code)
+            self.assertEqual(m.decode_block(block.code, block.length, block.bits, palette, True),
+                             m.decode_block(block.code, block.length, block.bits, palette, False))
+        for code in range(5, 8):
+            for length in (64, 74):
+                self.assertEqual(m.decode_block(code, length, 0, None, True)[1], m.ERR_RESERVED_CODE)
+
+    def test_mode_taken_at_tile_start(self):
+        rng = random.Random(22)
+        tiles = [v.int4_light_tile(rng, 5, 2) for _ in range(3)]
+        beats = tiles[0].beats() + tiles[1].beats() + tiles[2].beats(last=True)
+        first = len(tiles[0].beats())
+        second = first + len(tiles[1].beats())
+        # The enable changes inside each of the last two tiles, after their first beat
+        modes = [True] * (first + 1) + [False] * (second - first) + [True] * (len(beats) - second - 1)
+        decoded = m.decode_stream(beats, modes)
+        self.assertEqual([tile.int4 for tile in decoded], [True, True, False])
+        self.assertEqual(decoded[0].weights, tiles[0].weights(True))
+        self.assertEqual(decoded[1].weights, tiles[1].weights(True))
+        self.assertEqual(decoded[2].errors, m.ERR_RESERVED_CODE)
+
+    def test_bad_block_after_int4(self):
+        rng = random.Random(23)
+        tile = v.int4_light_tile(rng, 6, 3)
+        bad = v.with_block(tile, 30, m.Block(4, 73, 0))
+        result = m.decode_stream(bad.beats(), True)[0]
+        self.assertEqual(result.errors, m.ERR_LENGTH_MISMATCH)
+        self.assertEqual(result.weights, tile.weights(True)[:30] + [zero_weights()] * 34)
+        first = min(b for b, block in enumerate(bad.blocks) if block.code == 4)
+        result = m.decode_stream(bad.beats(), False)[0]
+        self.assertEqual(result.errors, m.ERR_RESERVED_CODE)
+        self.assertEqual(result.weights, tile.weights(True)[:first] + [zero_weights()] * (64 - first))
+
+
 class Tiles(unittest.TestCase):
 
     def test_header_layout(self):
@@ -273,6 +370,127 @@
             self.assertTrue(result.set_end)
 
 
+class FinalVectors(unittest.TestCase):
+
+    @classmethod
+    def setUpClass(cls):
+        # Final segments of each run, decoded in their own modes and in the other mode
+        cls.runs = {}
+        for name, (builder, seed) in v.RUNS.items():
+            segments = builder(random.Random(seed))
+            base = sum(1 for segment in segments if not segment.final)
+            streams = []
+            for s, segment in enumerate(segments):
+                if s < base:
+                    continue
+                if segment.restart or not streams or s == base:
+                    streams.append([])
+                streams[-1] += [(s, beat, segment.int4) for beat in segment.beats]
+            tiles = []
+            for stream in streams:
+                beats = [beat for _, beat, _ in stream]
+                modes = [mode for _, _, mode in stream]
+                own = m.decode_stream(beats, modes)
+                other = m.decode_stream(beats, [not mode for mode in modes])
+                for tile, flipped in zip(own, other):
+                    tile.segment = stream[tile.closing][0]
+                    tiles.append((tile, flipped, stream[0][0]))
+            cls.runs[name] = (segments, base, tiles)
+
+    def int4_blocks(self, name):
+        # Well-formed INT4 blocks of the run's whole tiles that start with the mode enabled
+        segments, base, _ = self.runs[name]
+        result = []
+        for segment in segments[base:]:
+            if not segment.int4:
+                continue
+            beats = segment.beats
+            starts = [i for i, beat in enumerate(beats) if beat.sot] + [len(beats)]
+            for a, b in zip(starts, starts[1:]):
+                header = 0
+                for k in range(m.HEADER_BEATS):
+                    header |= beats[a + k].data << (m.BEAT_BITS * k)
+                payload = 0
+                for k, beat in enumerate(beats[a + m.HEADER_BEATS:b]):
+                    payload |= beat.data << (m.BEAT_BITS * k)
+                offset = 0
+                for block in range(m.BLOCKS_PER_TILE):
+                    descriptor = m.field_bits(header, 10 * block, 10)
+                    length = (descriptor >> 3) + 1
+                    if descriptor & 7 == m.INT4 and length == m.INT4_BITS:
+                        result.append(m.field_bits(payload, offset, m.INT4_BITS))
+                    offset += length
+        return result
+
+    def test_final_segments_follow_base(self):
+        for name, (segments, base, _) in self.runs.items():
+            self.assertTrue(all(not segment.final for segment in segments[:base]), name)
+            self.assertTrue(all(segment.final for segment in segments[base:]), name)
+            self.assertFalse(any(segment.int4 for segment in segments[:base]), name)
+        for name in ("sets", "backpressure", "both_resets", "test_mode"):
+            self.assertEqual(len(self.runs[name][0]), self.runs[name][1], name)
+
+    def test_arithmetic_coverage(self):
+        seen = set()
+        weights = set()
+        for bits in self.int4_blocks("errors"):
+            zero = m.signed_byte(bits & 0xFF)
+            exponent = (bits >> 8) & 3
+            for w in range(16):
+                code = (bits >> (10 + 4 * w)) & 0xF
+                seen.add((code, zero, exponent))
+                weights.add(m.signed_byte(m.int4_weight(code, zero, exponent)))
+        self.assertEqual(len(seen), 16 * 256 * 4)
+        self.assertTrue({-128, 127} <= weights)
+
+    def test_runs_hold_int4(self):
+        for name in ("workload", "latency", "errors", "ctrl", "core_reset", "cfg_reset"):
+            blocks = self.int4_blocks(name)
+            self.assertGreater(len(blocks), 10, name)
+            exponents = {(bits >> 8) & 3 for bits in blocks}
+            self.assertEqual(exponents, {0, 1, 2, 3}, name)
+
+    def test_mixed_tile(self):
+        # The errors run's second INT4 segment opens with a tile of all five codes, decoded without error
+        segments, base, tiles = self.runs["errors"]
+        header = 0
+        for k in range(m.HEADER_BEATS):
+            header |= segments[base + 1].beats[k].data << (m.BEAT_BITS * k)
+        codes = [m.field_bits(header, 10 * b, 3) for b in range(m.BLOCKS_PER_TILE)]
+        self.assertEqual(set(codes), {0, 1, 2, 3, 4})
+        for column in range(4):
+            self.assertIn(4, codes[column::4])
+        mixed = [tile for tile, _, _ in tiles if tile.segment == base + 1][0]
+        self.assertTrue(mixed.int4)
+        self.assertEqual(mixed.errors, 0)
+
+    def test_disabled_code_four(self):
+        for name in ("errors", "ctrl", "core_reset", "cfg_reset"):
+            _, _, tiles = self.runs[name]
+            disabled = [tile for tile, _, _ in tiles if not tile.int4 and tile.errors == m.ERR_RESERVED_CODE]
+            self.assertTrue(disabled, name)
+
+    def test_mode_changes_the_words(self):
+        # Every tile that closes in a final segment of these runs, but for the good tile that follows a
+        # disabled one, decodes otherwise in the other mode, so that a tile given the wrong enable fails
+        for name in ("ctrl", "cfg_reset"):
+            segments, base, tiles = self.runs[name]
+            for tile, flipped, _ in tiles:
+                same = tile.weights == flipped.weights and tile.errors == flipped.errors
+                if same:
+                    self.assertFalse(tile.int4, (name, tile.segment))
+                    self.assertEqual(tile.segment - base, 1, name)
+        segments, base, tiles = self.runs["core_reset"]
+        firsts = {}
+        for tile, flipped, start in tiles:
+            firsts.setdefault(start, (tile, flipped))
+        restarts = [s for s in range(base, len(segments)) if segments[s].restart]
+        self.assertEqual(len(restarts), 4)
+        for s in restarts:
+            tile, flipped = firsts[s]
+            self.assertNotEqual((tile.weights, tile.errors), (flipped.weights, flipped.errors), s)
+
+
 class Vectors(unittest.TestCase):
 
     def test_files_decode(self):
diff -ruN a/model/wds_model.py b/model/wds_model.py
--- a/model/wds_model.py	2026-12-24 15:52:27.894736556 +0000
+++ b/model/wds_model.py	2026-12-24 15:52:27.896573465 +0000
@@ -12,6 +12,7 @@
 ZERO_RUN = 1
 BITMAP   = 2
 PALETTE  = 3
+INT4     = 4
 
 BLOCKS_PER_TILE   = 64
 WEIGHTS_PER_BLOCK = 16
@@ -22,6 +23,8 @@
 MAX_BLOCK_BITS    = 128
 MAX_PAIRS         = 10
 MAX_SET_BITS      = 14
+INT4_BITS         = 74
+INT4_CODE_OFFSET  = 10
 SLOTS_PER_HALF    = 16
 WORDS_PER_TILE    = 16
 WORD_BITS         = 512
@@ -108,6 +111,25 @@
     return Block(PALETTE, 64, bits)
 
 
+def int4_block(zero, exponent, codes):
+    assert -128 <= zero <= 127 and 0 <= exponent <= 3 and len(codes) == WEIGHTS_PER_BLOCK
+    bits = (zero & 0xFF) | (exponent << 8)
+    for w, code in enumerate(codes):
+        assert 0 <= code <= 15
+        bits |= code << (INT4_CODE_OFFSET + 4 * w)
+    return Block(INT4, INT4_BITS, bits)
+
+
+def int4_weight(code, zero, exponent):
+    # Exact INT8 weight of one INT4 code, as a byte
+    value = (code - zero) << exponent
+    return max(-128, min(127, value)) & 0xFF
+
+
+def signed_byte(value):
+    return value - 256 if value & 0x80 else value
+
+
 def empty_block():
     return zero_run_block([])
 
@@ -129,8 +151,8 @@
     return pairs
 
 
-def code_size(code, bits):
-    # Size in bits that a block's own code gives, None for a reserved code
+def code_size(code, bits, int4=False):
+    # Size in bits that a block's own code gives, None for a reserved code; int4 is the tile's mode
     if code == DENSE:
         return 128
     if code == ZERO_RUN:
@@ -139,12 +161,14 @@
         return 16 + 8 * bin(field_bits(bits, 0, 16)).count("1")
     if code == PALETTE:
         return 64
+    if code == INT4 and int4:
+        return INT4_BITS
     return None
 
 
-def decode_block(code, length, bits, palette):
+def decode_block(code, length, bits, palette, int4=False):
     # Weights and error flags of one block; bits may run past the stated length
-    size = code_size(code, bits)
+    size = code_size(code, bits, int4)
     if size is None:
         return [0] * WEIGHTS_PER_BLOCK, ERR_RESERVED_CODE
     if size != length:
@@ -169,6 +193,11 @@
             if bitmap >> w & 1:
                 weights[w] = field_bits(bits, next_value, 8)
                 next_value += 8
+    elif code == INT4:
+        zero = signed_byte(field_bits(bits, 0, 8))
+        exponent = field_bits(bits, 8, 2)
+        for w in range(WEIGHTS_PER_BLOCK):
+            weights[w] = int4_weight(field_bits(bits, INT4_CODE_OFFSET + 4 * w, 4), zero, exponent)
     else:
         for w in range(WEIGHTS_PER_BLOCK):
             weights[w] = palette[field_bits(bits, 4 * w, 4)]
@@ -230,11 +259,11 @@
         result[-1].last = last
         return result
 
-    def weights(self):
+    def weights(self, int4=False):
         # Expected weights of a well-formed tile, straight from its blocks
         result = []
         for block in self.blocks:
-            weights, error = decode_block(block.code, block.length, block.bits, self.palette)
+            weights, error = decode_block(block.code, block.length, block.bits, self.palette, int4)
             assert error == 0
             result.append(weights)
         return result
@@ -255,6 +284,7 @@
     segment:  int = 0
     closing:  int = 0
     tail:     int = 0
+    int4:     bool = False
 
     def words(self):
         # 16 buffer words of 512 bits; byte 16*(b%4)+w of word b//4 is weight w of block b
@@ -268,7 +298,7 @@
         return result
 
 
-def decode_tile(header_beats, payload_beats, complete):
+def decode_tile(header_beats, payload_beats, complete, int4=False):
     # Blocks of one tile; with complete False, blocks not wholly received are zeros
     zero = [[0] * WEIGHTS_PER_BLOCK for _ in range(BLOCKS_PER_TILE)]
     if len(header_beats) < HEADER_BEATS:
@@ -292,7 +322,7 @@
         if not complete and offset + length > received:
             break
         if not bad:
-            block_weights, error = decode_block(code, length, payload >> offset, palette)
+            block_weights, error = decode_block(code, length, payload >> offset, palette, int4)
             errors |= error
             bad = error != 0
             weights[b] = block_weights
@@ -323,19 +353,24 @@
     return count
 
 
-def decode_stream(beats):
-    # Decoded tiles of a beat stream that starts after a reset
+def decode_stream(beats, int4=False):
+    # Decoded tiles of a beat stream that starts after a reset. int4 is the INT4 enable at each beat's
+    # port edge, one flag for all beats or a list; a tile keeps the value of the beat that opens it.
+    modes = list(int4) if isinstance(int4, (list, tuple)) else [int4] * len(beats)
+    assert len(modes) == len(beats)
     tiles = []
     state = "idle"
     header = []
     payload = []
     expected = 0
     errors = 0
+    mode = False
 
     def close(complete, set_end, extra_errors=0):
-        weights, block_errors = decode_tile(header, payload, complete)
+        weights, block_errors = decode_tile(header, payload, complete, mode)
         tail = last_beat_blocks(header) if len(header) == HEADER_BEATS else 0
-        tiles.append(DecodedTile(weights, errors | block_errors | extra_errors, set_end, closing=index, tail=tail))
+        tiles.append(DecodedTile(weights, errors | block_errors | extra_errors, set_end, closing=index, tail=tail,
+                                 int4=mode))
 
     for index, beat in enumerate(beats):
         if state in ("header", "payload", "drop") and beat.sot:
@@ -345,6 +380,7 @@
             header = [beat.data]
             payload = []
             errors = 0 if beat.sot else ERR_MISSING_SOT
+            mode = bool(modes[index])
             state = "header"
             if beat.eot:
                 close(False, beat.last, ERR_EARLY_EOT)
@@ -405,6 +441,11 @@
     return weights
 
 
+def random_int4_block(rng):
+    codes = [rng.randrange(16) for _ in range(WEIGHTS_PER_BLOCK)]
+    return int4_block(rng.randrange(-128, 128), rng.randrange(4), codes)
+
+
 def random_block(rng, code, nonzero=None):
     if code == DENSE:
         return dense_block([rng.randrange(256) for _ in range(WEIGHTS_PER_BLOCK)])
@@ -417,6 +458,8 @@
     if code == BITMAP:
         count = rng.randrange(0, MAX_SET_BITS + 1) if nonzero is None else nonzero
         return bitmap_block(random_weights(rng, count))
+    if code == INT4:
+        return random_int4_block(rng)
     return palette_block([rng.randrange(16) for _ in range(WEIGHTS_PER_BLOCK)])
 
 
@@ -425,12 +468,12 @@
 
 
 def random_tile(rng, mix=(1, 4, 4, 1), max_payload_beats=13, min_payload_beats=1, density=(0, 8)):
-    # Mixed-mode tile; mix weights the codes dense, zero-run, bitmap, palette, density caps the
-    # nonzero weights of the sparse codes
+    # Mixed-mode tile; mix weights the codes dense, zero-run, bitmap, palette and optionally INT4,
+    # density caps the nonzero weights of the sparse codes
     for _ in range(10000):
         limit = rng.randint(*density)
         blocks = []
-        for code in rng.choices(range(4), weights=mix, k=BLOCKS_PER_TILE):
+        for code in rng.choices(range(len(mix)), weights=mix, k=BLOCKS_PER_TILE):
             nonzero = None
             if code == ZERO_RUN:
                 nonzero = rng.randint(0, min(limit, MAX_PAIRS))

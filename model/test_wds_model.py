#!/usr/bin/env python3
# ==============================================================================
# test_wds_model.py  Self-test of the reference model and vector writer
# ==============================================================================

import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wds_model as m      # noqa: E402
import wds_vectors as v    # noqa: E402


def zero_weights():
    return [0] * m.WEIGHTS_PER_BLOCK


class BlockCodes(unittest.TestCase):

    def test_dense_round_trip(self):
        rng = random.Random(1)
        for _ in range(200):
            weights = [rng.randrange(256) for _ in range(16)]
            block = m.dense_block(weights)
            self.assertEqual(block.length, 128)
            self.assertEqual(m.decode_block(block.code, block.length, block.bits, None), (weights, 0))

    def test_zero_run_round_trip(self):
        rng = random.Random(2)
        for _ in range(500):
            weights = m.random_weights(rng, rng.randrange(11))
            pairs = m.zero_run_pairs(weights)
            if pairs is None:
                continue
            block = m.zero_run_block(pairs)
            self.assertEqual(block.length, 4 + 12 * len(pairs))
            self.assertEqual(m.decode_block(block.code, block.length, block.bits, None), (weights, 0))

    def test_zero_run_last_position(self):
        block = m.zero_run_block([(15, 0x80)])
        weights, error = m.decode_block(block.code, block.length, block.bits, None)
        self.assertEqual(error, 0)
        self.assertEqual(weights, [0] * 15 + [0x80])

    def test_zero_run_overflow(self):
        for pairs in ([(15, 1), (0, 2)], [(8, 1), (8, 2)], [(0, 1)] * 10 + []):
            block = m.zero_run_block(pairs)
            expected = m.ERR_RUN_OVERFLOW if sum(r for r, _ in pairs) + len(pairs) > 16 else 0
            self.assertEqual(m.decode_block(block.code, block.length, block.bits, None)[1], expected)

    def test_empty_zero_run(self):
        block = m.empty_block()
        self.assertEqual((block.length, block.bits), (4, 0))
        self.assertEqual(m.decode_block(block.code, 4, 0, None), (zero_weights(), 0))

    def test_bitmap_round_trip(self):
        rng = random.Random(3)
        for count in range(15):
            weights = m.random_weights(rng, count)
            block = m.bitmap_block(weights)
            self.assertEqual(block.length, 16 + 8 * count)
            self.assertEqual(m.decode_block(block.code, block.length, block.bits, None), (weights, 0))

    def test_bitmap_zero_value(self):
        block = m.bitmap_block_raw(0x0003, [0, 9])
        self.assertEqual(m.decode_block(block.code, block.length, block.bits, None)[0][:3], [0, 9, 0])

    def test_palette_round_trip(self):
        rng = random.Random(4)
        palette = m.random_palette(rng)
        indices = [rng.randrange(16) for _ in range(16)]
        block = m.palette_block(indices)
        self.assertEqual(m.decode_block(block.code, 64, block.bits, palette), ([palette[i] for i in indices], 0))

    def test_reserved_codes(self):
        for code in range(4, 8):
            self.assertEqual(m.decode_block(code, 64, 0, None), (zero_weights(), m.ERR_RESERVED_CODE))

    def test_length_mismatch(self):
        cases = [(m.DENSE, 127, 0), (m.ZERO_RUN, 16, 0), (m.ZERO_RUN, 128, 0xB), (m.BITMAP, 16, 1),
                 (m.BITMAP, 128, 0x7FFF), (m.PALETTE, 65, 0), (m.ZERO_RUN, 2, 0), (m.BITMAP, 8, 0)]
        for code, length, bits in cases:
            self.assertEqual(m.decode_block(code, length, bits, None)[1], m.ERR_LENGTH_MISMATCH)


class Tiles(unittest.TestCase):

    def test_header_layout(self):
        rng = random.Random(5)
        tile = m.random_tile(rng)
        header = tile.header()
        for b, block in enumerate(tile.blocks):
            descriptor = (header >> (10 * b)) & 0x3FF
            self.assertEqual(descriptor & 7, block.code)
            self.assertEqual((descriptor >> 3) + 1, block.length)
        for i in range(16):
            self.assertEqual((header >> (640 + 8 * i)) & 0xFF, tile.palette[i])
        self.assertLess(header, 1 << 768)

    def test_beats_and_padding(self):
        rng = random.Random(6)
        tile = m.random_tile(rng)
        beats = tile.beats(last=True)
        self.assertEqual(len(beats), 3 + tile.payload_beats())
        self.assertEqual([b.sot for b in beats], [True] + [False] * (len(beats) - 1))
        self.assertEqual([b.eot for b in beats], [False] * (len(beats) - 1) + [True])
        self.assertTrue(beats[-1].last)
        used = tile.payload_bits() % 256
        if used:
            self.assertEqual(beats[-1].data >> used, 0)

    def test_stream_round_trip(self):
        rng = random.Random(7)
        tiles = [m.random_tile(rng, max_payload_beats=13) for _ in range(20)]
        beats = []
        for tile in tiles:
            beats += tile.beats()
        decoded = m.decode_stream(beats)
        self.assertEqual(len(decoded), 20)
        for tile, result in zip(tiles, decoded):
            self.assertEqual(result.weights, tile.weights())
            self.assertEqual(result.errors, 0)

    def test_special_tiles(self):
        rng = random.Random(8)
        for tile in (m.run_then_dense_tile(rng), m.dense_then_run_tile(rng)):
            self.assertEqual(tile.payload_bits(), 40 * 4 + 24 * 128)
            self.assertEqual(tile.payload_beats(), 13)
            self.assertEqual(m.decode_stream(tile.beats())[0].weights, tile.weights())

    def test_short_tiles(self):
        rng = random.Random(12)
        for beats in (3, 5, 8):
            tail = [m.random_block(rng, m.PALETTE), m.random_block(rng, m.DENSE)]
            tile = v.short_tile(rng, tail, beats)
            self.assertEqual(tile.payload_beats(), beats)
            head_bits = sum(block.length for block in tile.blocks[:-len(tail)])
            self.assertEqual(head_bits, (beats - 1) * m.BEAT_BITS)
            self.assertEqual(m.decode_stream(tile.beats())[0].weights, tile.weights())

    def test_buffer_words(self):
        weights = [[(b * 16 + w) & 0xFF for w in range(16)] for b in range(64)]
        words = m.DecodedTile(weights, 0, False).words()
        for b in range(64):
            for w in range(16):
                byte = 16 * (b % 4) + w
                self.assertEqual((words[b // 4] >> (8 * byte)) & 0xFF, weights[b][w])


class Sets(unittest.TestCase):

    def placed(self, lengths):
        rng = random.Random(9)
        beats = []
        for length in lengths:
            beats += v.set_of([v.light_tile(rng, 2) for _ in range(length)])
        decoded = m.decode_stream(beats)
        m.place_tiles(decoded)
        return [(t.half, t.slot, t.handover) for t in decoded]

    def test_sets_of_any_length(self):
        for length in (1, 2, 5, 15, 16, 17, 31, 32, 33, 40):
            places = self.placed([length])
            self.assertEqual(len(places), length)
            handovers = [i for i, p in enumerate(places) if p[2]]
            expected = [i for i in range(length) if i % 16 == 15 or i == length - 1]
            self.assertEqual(handovers, expected)
            for i, (half, slot, _) in enumerate(places):
                self.assertEqual((half, slot), ((i // 16) % 2, i % 16))

    def test_sets_alternate_halves(self):
        places = self.placed([3, 16, 1, 17])
        starts = [p[0] for i, p in enumerate(places) if p[1] == 0]
        self.assertEqual(starts, [0, 1, 0, 1, 0])


class Malformed(unittest.TestCase):

    def good(self, rng, beats=5):
        tile = v.light_tile(rng, beats, 3)
        return tile, tile.beats(last=True)

    def test_generated_cases(self):
        rng = random.Random(10)
        for name, beats, flags in v.malformed_cases(rng):
            follow, follow_beats = self.good(rng)
            decoded = m.decode_stream(v.copy_beats(beats) + follow_beats)
            self.assertEqual(len(decoded), 2, name)
            self.assertEqual(decoded[0].errors, flags, name)
            self.assertFalse(decoded[0].set_end, name)
            self.assertEqual(decoded[1].errors, 0, name)
            self.assertEqual(decoded[1].weights, follow.weights(), name)

    def test_bad_block_zeroes_rest_of_tile(self):
        rng = random.Random(11)
        tile = v.light_tile(rng, 6, 3)
        bad = v.with_block(tile, 21, m.Block(6, 64, 0xFFFF))
        result = m.decode_stream(bad.beats())[0]
        expected = tile.weights()[:21] + [zero_weights()] * 43
        self.assertEqual(result.weights, expected)
        self.assertEqual(result.errors, m.ERR_RESERVED_CODE)

    def test_early_eot_keeps_whole_blocks(self):
        rng = random.Random(12)
        tile = v.light_tile(rng, 8, 5)
        beats = tile.beats()[:5]
        beats[-1].eot = True
        result = m.decode_stream(beats)[0]
        offset = 0
        for b, block in enumerate(tile.blocks):
            offset += block.length
            expected = tile.weights()[b] if offset <= 512 else zero_weights()
            self.assertEqual(result.weights[b], expected)
        self.assertEqual(result.errors, m.ERR_EARLY_EOT)

    def test_sot_in_tile_starts_next_tile(self):
        rng = random.Random(13)
        first = v.light_tile(rng, 6, 3)
        second, second_beats = self.good(rng)
        decoded = m.decode_stream(first.beats()[:4] + second_beats)
        self.assertEqual(decoded[0].errors, m.ERR_SOT_IN_TILE)
        self.assertFalse(decoded[0].set_end)
        self.assertEqual(decoded[1].weights, second.weights())
        self.assertTrue(decoded[1].set_end)

    def test_sot_cuts_tile_waiting_for_eot(self):
        rng = random.Random(17)
        tile = v.light_tile(rng, 6, 3)
        second, second_beats = self.good(rng)
        for extra in (0, 1):
            beats = tile.beats()
            beats[-1].eot = False
            beats += [m.Beat(123)] * extra
            decoded = m.decode_stream(beats + second_beats)
            self.assertEqual(decoded[0].weights, tile.weights())
            self.assertEqual(decoded[0].errors, m.ERR_SOT_IN_TILE | (m.ERR_OVERRUN if extra else 0))
            self.assertFalse(decoded[0].set_end)
            self.assertEqual(decoded[1].weights, second.weights())

    def test_overrun_drops_to_eot(self):
        rng = random.Random(14)
        tile = v.light_tile(rng, 6, 3)
        beats = tile.beats()
        beats[-1].eot = False
        beats += [m.Beat((1 << 256) - 1, sot=False), m.Beat((1 << 256) - 1, eot=True, last=True)]
        result = m.decode_stream(beats)[0]
        self.assertEqual(result.weights, tile.weights())
        self.assertEqual(result.errors, m.ERR_OVERRUN)
        self.assertTrue(result.set_end)

    def test_missing_sot_decodes(self):
        rng = random.Random(15)
        tile = v.light_tile(rng, 6, 3)
        beats = tile.beats()
        beats[0].sot = False
        result = m.decode_stream(beats)[0]
        self.assertEqual(result.weights, tile.weights())
        self.assertEqual(result.errors, m.ERR_MISSING_SOT)

    def test_eot_on_header(self):
        rng = random.Random(16)
        for count in (1, 2, 3):
            beats = v.light_tile(rng, 6, 3).beats()[:count]
            beats[-1].eot = True
            beats[-1].last = True
            result = m.decode_stream(beats)[0]
            self.assertEqual(result.weights, [zero_weights()] * 64)
            self.assertEqual(result.errors, m.ERR_EARLY_EOT)
            self.assertTrue(result.set_end)


class Vectors(unittest.TestCase):

    def test_files_decode(self):
        with tempfile.TemporaryDirectory() as directory:
            for name, (builder, seed) in v.RUNS.items():
                decoded = v.write_case(directory, name, builder(random.Random(seed)))
                with open(os.path.join(directory, name + "_tiles.hex")) as handle:
                    lines = [line for line in handle if not line.startswith("//")]
                self.assertEqual(len(lines), 17 * len(decoded) + 1, name)
                self.assertEqual(int(lines[-1], 16), v.INFO_END)

    def test_workload_budget(self):
        rng = random.Random(1)
        beats = v.workload(rng)[0].beats
        tiles = m.decode_stream(beats)
        self.assertEqual(len(tiles), 192)
        starts = [i for i, b in enumerate(beats) if b.sot] + [len(beats)]
        sizes = [b - a - 3 for a, b in zip(starts, starts[1:])]
        self.assertLessEqual(max(sizes), 13)
        self.assertLessEqual(sum(sizes) + 3 * len(sizes), 16 * len(sizes))


if __name__ == "__main__":
    unittest.main()

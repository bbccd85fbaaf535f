# ============================================================================
# test_model.py : self-checks of the OBMC reference model
# ============================================================================

import os
import random
import sys
import unittest
from itertools import repeat

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import obmc_model as model


INTER = 1
INTRA = 0


def entries_from(*spans):
    # each span is (units, nb_size, inter); unused entries are intra
    entries = []
    for units, code, inter in spans:
        entries.extend([model.EdgeEntry(0, 0, 0, inter, code)] * units)
    while len(entries) < model.ENTRIES:
        entries.append(model.EdgeEntry(0, 0, 0, INTRA, 0))
    return entries


def marks(text):
    return [character == "x" for character in text]


def hadamard_matrix():
    return [[(-1) ** bin(row & column).count("1") for column in range(8)]
            for row in range(8)]


# ----------------------------------------------------------------------------
# Masks and blend
# ----------------------------------------------------------------------------

class MaskTests(unittest.TestCase):

    def test_masks_match_av1(self):
        self.assertEqual(model.MASKS[4], (39, 50, 59, 64))
        self.assertEqual(model.MASKS[8], (36, 42, 48, 53, 57, 61, 64, 64))
        self.assertEqual(model.MASKS[16], (34, 37, 40, 43, 46, 49, 52, 54,
                                           56, 58, 60, 61, 64, 64, 64, 64))

    def test_blend_matches_weighted_sum(self):
        weights = sorted({weight for table in model.MASKS.values() for weight in table})
        levels = range(model.PIXEL_MAX + 1)
        for weight in weights:
            for own in levels:
                blended = list(map(model.blend, repeat(own, len(levels)), levels,
                                   repeat(weight, len(levels))))
                expected = [(weight * own + (64 - weight) * neighbour + 32) >> 6
                            for neighbour in levels]
                self.assertEqual(blended, expected, "weight %d own %d" % (weight, own))
                self.assertGreaterEqual(min(blended), 0)
                self.assertLessEqual(max(blended), model.PIXEL_MAX)

    def test_blend_shift_is_arithmetic(self):
        # (14 * -1 + 32) >> 6 is 0, (14 * -3 + 32) >> 6 is -1
        self.assertEqual(model.blend(100, 99, 50), 100)
        self.assertEqual(model.blend(100, 97, 50), 99)


# ----------------------------------------------------------------------------
# Hadamard and SATD
# ----------------------------------------------------------------------------

class HadamardTests(unittest.TestCase):

    def test_butterfly_matches_matrix(self):
        matrix = hadamard_matrix()
        rng = random.Random(8)
        vectors = [[int(row == column) for column in range(8)] for row in range(8)]
        vectors += [[rng.randint(-1023, 1023) for column in range(8)] for count in range(500)]
        for vector in vectors:
            expected = [sum(matrix[row][column] * vector[column] for column in range(8))
                        for row in range(8)]
            self.assertEqual(model.hadamard8(vector), expected)

    def test_two_dimensional_transform(self):
        matrix = hadamard_matrix()
        rng = random.Random(64)
        block = [[rng.randint(-1023, 1023) for x in range(8)] for y in range(8)]
        expected = [[sum(matrix[row][y] * block[y][x] * matrix[column][x]
                         for y in range(8) for x in range(8))
                     for column in range(8)] for row in range(8)]
        self.assertEqual(model.hadamard_8x8(block), expected)

    def test_satd_known_values(self):
        single = model.empty_plane(8, 0)
        single[3][5] = -7
        self.assertEqual(model.satd(single), 64 * 7)

        flat = model.empty_plane(16, 1023)
        self.assertEqual(model.satd(flat), 4 * 64 * 1023)

        pattern = [[1023 * hadamard_matrix()[y % 8][x % 8] for x in range(32)]
                   for y in range(32)]
        self.assertEqual(model.satd(pattern), 16 * 64 * 8 * 1023)


# ----------------------------------------------------------------------------
# Edge walk
# ----------------------------------------------------------------------------

class EdgeWalkTests(unittest.TestCase):

    def walk(self, side, *spans):
        return model.edge_walk(entries_from(*spans), side)

    def test_four_narrow_neighbours_stop_at_limit(self):
        self.assertEqual(self.walk(32, *[(2, 0, INTER)] * 4), marks("xxxxxx.."))

    def test_wide_then_two_narrow(self):
        self.assertEqual(self.walk(32, (4, 1, INTER), (2, 0, INTER), (2, 0, INTER)),
                         marks("xxxxxxxx"))

    def test_first_of_four_short_left_neighbours(self):
        self.assertEqual(self.walk(32, (2, 0, INTER), (2, 0, INTRA), (2, 0, INTRA),
                                   (2, 0, INTRA)),
                         marks("xx......"))

    def test_one_tall_left_neighbour(self):
        self.assertEqual(self.walk(32, (8, 2, INTER)), marks("xxxxxxxx"))

    def test_widest_neighbour(self):
        self.assertEqual(self.walk(32, (8, 3, INTER)), marks("xxxxxxxx"))
        self.assertEqual(self.walk(16, (8, 3, INTER)), marks("xxxx"))
        self.assertEqual(self.walk(8, (8, 3, INTER)), marks("xx"))

    def test_all_intra(self):
        self.assertEqual(self.walk(32, (8, 1, INTRA)), marks("........"))

    def test_odd_entry_decides(self):
        self.assertEqual(self.walk(32, *[(1, 0, INTER), (1, 0, INTRA)] * 4),
                         marks("........"))
        self.assertEqual(self.walk(32, *[(1, 0, INTRA), (1, 0, INTER)] * 4),
                         marks("xxxxxx.."))

    def test_wide_intra_skips(self):
        self.assertEqual(self.walk(32, (2, 3, INTRA), (6, 0, INTER)), marks("........"))
        self.assertEqual(self.walk(32, (4, 1, INTRA), (4, 1, INTER)), marks("....xxxx"))

    def test_step_is_cut_at_block_edge(self):
        self.assertEqual(self.walk(32, (2, 0, INTER), (6, 2, INTER)), marks("xxxxxxxx"))
        self.assertEqual(self.walk(32, (2, 0, INTRA), (6, 2, INTER)), marks("..xxxxxx"))

    def test_small_block_limits(self):
        self.assertEqual(self.walk(16, (2, 0, INTER), (2, 0, INTER), (4, 0, INTER)),
                         marks("xxxx"))
        self.assertEqual(self.walk(16, (2, 0, INTRA), (2, 0, INTER)), marks("..xx"))
        self.assertEqual(self.walk(8, (2, 0, INTER), (6, 0, INTER)), marks("xx"))
        self.assertEqual(self.walk(8, (2, 0, INTRA), (6, 0, INTER)), marks(".."))


# ----------------------------------------------------------------------------
# Rate term, cost and best flag
# ----------------------------------------------------------------------------

class CostTests(unittest.TestCase):

    def test_rate_term_clamps_at_two_to_the_32(self):
        self.assertEqual((0x02000000 * 0x8000 + 128) >> 8, 1 << 32)
        self.assertEqual(model.rate_term(0x02000000, 0x8000), 0xFFFFFFFF)
        self.assertEqual(model.rate_term(0x01FFFFFF, 0x8000), 0xFFFFFF80)
        self.assertEqual(model.rate_term(0xFFFFFFFF, 0xFFFF), 0xFFFFFFFF)

    def test_rate_term_rounding(self):
        self.assertEqual(model.rate_term(1, 127), 0)
        self.assertEqual(model.rate_term(1, 128), 1)
        self.assertEqual(model.rate_term(0xFFFFFFFF, 0), 0)
        self.assertEqual(model.rate_term(0xFFFFFFFF, 1), 0x01000000)
        self.assertEqual(model.rate_term(0x12345678, 256), 0x12345678)

    def test_cost_saturates(self):
        self.assertEqual(model.candidate_cost(64, 0xFFFFFFBF), 0xFFFFFFFF)
        self.assertEqual(model.candidate_cost(65, 0xFFFFFFBF), 0xFFFFFFFF)
        self.assertEqual(model.candidate_cost(63, 0xFFFFFFBF), 0xFFFFFFFE)
        self.assertEqual(model.candidate_cost(1234, 0), 1234)

    def test_best_flags(self):
        scores = [(50, 9), (50, 4), (50, 4), (50, 12), (50, 2), (49, 127), (60, 0)]
        self.assertEqual(model.best_flags(scores), [1, 1, 0, 0, 1, 1, 0])


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

class PackingTests(unittest.TestCase):

    def test_entry_round_trip(self):
        rng = random.Random(34)
        for count in range(2000):
            entry = model.EdgeEntry(rng.randint(-8192, 8191), rng.randint(-8192, 8191),
                                    rng.getrandbits(3), rng.getrandbits(1),
                                    rng.getrandbits(2))
            value = model.pack_entry(entry)
            self.assertLess(value, 1 << 34)
            self.assertEqual(model.unpack_entry(value), entry)

    def test_entry_fields(self):
        entry = model.EdgeEntry(-1, 1, 5, 1, 2)
        self.assertEqual(model.pack_entry(entry), 0x2D0007FFF)

    def test_motion_beat_round_trip(self):
        rng = random.Random(512)
        for count in range(200):
            entries = [model.EdgeEntry(rng.randint(-8192, 8191), rng.randint(-8192, 8191),
                                       rng.getrandbits(3), rng.getrandbits(1),
                                       rng.getrandbits(2)) for unit in range(8)]
            header = model.Header(rng.getrandbits(24), rng.getrandbits(2),
                                  rng.randint(1, 128))
            filler = rng.getrandbits(512)
            above = model.pack_motion_beat(entries, header, filler)
            self.assertEqual(model.unpack_motion_beat(above), (entries, header))
            self.assertEqual(above >> 305, filler >> 305)

            left = model.pack_motion_beat(entries, None, filler)
            self.assertEqual(model.unpack_motion_beat(left)[0], entries)
            self.assertEqual(left >> 272, filler >> 272)

    def test_motion_beat_fields(self):
        entries = [model.EdgeEntry(0, 0, 0, 0, 0)] * 8
        entries[7] = model.EdgeEntry(0, 0, 0, 0, 3)
        header = model.Header(tag=0xABCDEF, size=2, count=128)
        data = model.pack_motion_beat(entries, header)
        self.assertEqual(data, (3 << 270) | (0xABCDEF << 272) | (2 << 296) | (127 << 298))

    def test_word_round_trip_and_fields(self):
        rng = random.Random(320)
        for count in range(200):
            above = [rng.randint(0, 1023) for lane in range(32)]
            left = [rng.randint(0, 1023) for position in range(16)]
            filler = rng.getrandbits(512)
            data = model.pack_word(above, left, filler)
            self.assertEqual(model.unpack_word(data), (above, left))
            for group in range(8):
                base = 64 * group
                self.assertEqual(model.field(data, base + 10, 10), above[4 * group + 1])
                self.assertEqual(model.field(data, base + 50, 10), left[2 * group + 1])
                self.assertEqual(model.field(data, base + 60, 4),
                                 model.field(filler, base + 60, 4))

    def test_pixels_round_trip(self):
        rng = random.Random(10)
        values = [rng.randint(0, 1023) for lane in range(32)]
        data = model.pack_pixels(values)
        self.assertEqual(model.unpack_pixels(data), values)
        self.assertEqual(model.field(data, 10 * 31, 10), values[31])

    def test_result_round_trip_and_fields(self):
        result = model.Result(best=1, index=0x55, tag=0x123456, cost=0xDEADBEEF)
        value = model.pack_result(result)
        self.assertEqual(value, 0xD5123456DEADBEEF)
        self.assertEqual(model.unpack_result(value), result)

    def test_lane_positions(self):
        self.assertEqual(model.lane_position(32, 5, 17), (17, 5))
        self.assertEqual(model.lane_position(16, 3, 17), (1, 7))
        self.assertEqual(model.lane_position(8, 1, 27), (3, 7))

    def test_left_lanes(self):
        self.assertEqual([model.left_lane(32, k) for k in range(16)], list(range(16)))
        self.assertEqual([model.left_lane(16, k) for k in range(16)],
                         list(range(8)) + list(range(16, 24)))
        self.assertEqual([model.left_lane(8, k) for k in range(16)],
                         [0, 1, 2, 3, 8, 9, 10, 11, 16, 17, 18, 19, 24, 25, 26, 27])

    def test_size_code_three_is_32x32(self):
        self.assertEqual(model.block_side(3), 32)
        self.assertEqual(model.beats_per_candidate(3), 32)


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

class BlockTests(unittest.TestCase):

    def block(self, above_enable, lambda_value=0, rate=0):
        # 8x8, prediction 0, above neighbour 64, source 0, left all intra
        side = 8
        header = model.Header(tag=0x00BEEF, size=0, count=2)
        above_beat = model.pack_motion_beat(entries_from((2, 0, INTER)), header)
        left_beat = model.pack_motion_beat(entries_from((2, 0, INTRA)))
        above_plane = model.empty_plane(side, 64)
        left_plane = model.empty_plane(side, 1023)
        words = model.planes_to_words(side, above_plane, left_plane)

        beats = []
        zero = model.pack_pixels([0] * 32)
        for candidate, index in enumerate((7, 3)):
            for beat in range(2):
                beats.append(model.CandidateBeat(
                    block_end=int(candidate == 1 and beat == 1),
                    index=index if beat == 0 else 99,
                    rate=rate if beat == 0 else 0xFFFF,
                    pred=zero, source=zero))
        return model.score_block(above_beat, left_beat, words, beats,
                                 lambda_value, above_enable, 1)

    def test_hand_computed_block(self):
        # rows 0 to 3 blend to 25, 14, 5, 0, so the SATD is 1600
        results = [model.unpack_result(value) for value in self.block(1)]
        self.assertEqual(results, [model.Result(1, 7, 0x00BEEF, 1600),
                                   model.Result(1, 3, 0x00BEEF, 1600)])

    def test_enable_off_and_rate(self):
        results = [model.unpack_result(value) for value in self.block(0, 0x300, 0x100)]
        self.assertEqual(results, [model.Result(1, 7, 0x00BEEF, 0x300),
                                   model.Result(1, 3, 0x00BEEF, 0x300)])


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
"""Unit checks of the reference model against hand-worked values."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rhc_model as rm  # noqa: E402


def doses_at(values):
    doses = [0] * rm.BEAMLETS
    for (row, column), dose in values.items():
        doses[rm.COLUMNS * row + column] = dose
    return rm.encode_doses(doses)


class TimeBin(unittest.TestCase):
    def test_boundaries(self):
        cases = {0: 0, 1: 1, 2: 2, 3: 2, 4: 3, 7: 3, 8: 4, 1023: 10, 1024: 11,
                 16383: 14, 16384: 15, 1 << 20: 15, rm.MASK32: 15}
        for elapsed, expected in cases.items():
            self.assertEqual(rm.time_bin(elapsed), expected, elapsed)

    def test_stamp_wrap(self):
        self.assertEqual(rm.time_bin((3 - 0xFFFFFFFE) & rm.MASK32), 3)


class DoseWords(unittest.TestCase):
    def test_position_mapping(self):
        words = [0] * rm.STEP_WORDS
        words[0] = 0x11
        words[8] = 0x22 << 16          # lane 1, row 1, column 128
        words[32 + 3] = 0x33 << 8      # slot B of lane 0, row 4, column 11
        words[511] = 0x44 << 56        # slot B of lane 3, row 7, column 511
        doses = rm.decode_doses(words)
        self.assertEqual(doses[0], 0x11)
        self.assertEqual(doses[512 + 128], 0x22)
        self.assertEqual(doses[4 * 512 + 11], 0x33)
        self.assertEqual(doses[7 * 512 + 511], 0x44)
        self.assertEqual(sum(1 for dose in doses if dose), 4)

    def test_round_trip(self):
        doses = [(7 * index + 3) & 0xFF for index in range(rm.BEAMLETS)]
        self.assertEqual(rm.decode_doses(rm.encode_doses(doses)), doses)


class HandWorkedBeamlets(unittest.TestCase):
    """Two steps worked by hand with LEVEL_ENERGY 256."""

    def setUp(self):
        self.model = rm.Model()
        self.model.write_register(rm.ADDR_KERNEL + 16 * 3 + 0, 1000)   # K[3][0]
        self.model.write_register(rm.ADDR_KERNEL + 16 * 1 + 3, 1024)   # K[1][3]
        self.model.write_register(rm.ADDR_SCALE + 12, 0x4000)
        self.model.write_register(rm.ADDR_SCALE + 13, 0x9000)

    def test_two_steps(self):
        model = self.model

        # (0,5): no terms, scale 1.0, corr 200, gray (200 + 8) >> 4 = 13, E' 3328
        # (1,5): north 3328 * 1000 = 3328000, temp 812, index 12, corr 50, gray 3
        gray = model.flash_step(doses_at({(0, 5): 200, (1, 5): 100}), 0)
        self.assertEqual(gray[5], 13)
        self.assertEqual(gray[512 + 5], 3)
        self.assertEqual(model.history_record(0, 5), 3328)
        self.assertEqual(model.history_record(1, 5), 768)
        self.assertEqual(model.heat_values(model.energy)[0], 4)

        # (0,6) after advance 5: west 3328 * K[1][3] = 3407872, temp 832, index 13,
        # corr 255 * 0x9000 >> 15 = 286, gray 18 clamps to 15, E' 3840
        gray = model.flash_step(doses_at({(0, 6): 255}), (1 << 15) | 5)
        self.assertEqual(gray[6], 15)
        self.assertEqual(gray[5], 0)
        self.assertEqual(model.history_record(0, 6), (5 << 32) | 3840)
        self.assertEqual(model.now, 5)

    def test_sideband_fields(self):
        # advance 16,384 with row_advance: the self term falls into bin 15, and bit 15 adds no time
        model = self.model
        model.write_register(rm.ADDR_KERNEL + 15, 985)   # K[0][15]
        model.flash_step(doses_at({(0, 5): 200}), 0)
        gray = model.flash_step(doses_at({(0, 5): 200}), (1 << 15) | 16384)
        self.assertEqual(model.now, 16384)
        self.assertTrue(model.group_advance)
        # self 3328 * 985 >> 12 = 800, index 12, corr 100, gray 6
        self.assertEqual(gray[5], 6)

    def test_frame_packing(self):
        gray = self.model.flash_step(doses_at({(0, 5): 200, (1, 5): 100}), 0)
        frame = rm.frame_words(0x1234, gray)
        self.assertEqual(len(frame), 411)
        self.assertEqual(frame[0], 0xA712345A3C)
        self.assertEqual(frame[1], 13 << 20)
        self.assertEqual(frame[1 + 51], 3 << 28)
        self.assertEqual(sum(1 for word in frame[1:] if word), 2)

    def test_last_payload_word(self):
        gray = [0] * rm.BEAMLETS
        gray[-1] = 0xF
        words = rm.payload_words(gray)
        self.assertEqual(words[409], 0xF << 20)


class Terms(unittest.TestCase):
    def test_lane_boundary_and_chip_edges(self):
        model = rm.Model()
        model.write_register(rm.ADDR_KERNEL + 16 + 0, 4095)   # K[1][0]
        model.write_register(rm.ADDR_LEVEL_ENERGY, 0xFFFF)
        model.flash_step(doses_at({(2, 127): 255, (2, 511): 255}), 0)
        model.write_register(rm.ADDR_SCALE + 63, 0x1000)
        gray = model.flash_step(doses_at({(2, 128): 255, (2, 0): 255}), 0)
        # column 128 sees lane 1's west neighbour, so its index clamps at 63
        self.assertEqual(gray[2 * 512 + 128], 2)
        # column 0 has no west term, and 511 is not its neighbour
        self.assertEqual(gray[2 * 512 + 0], 15)

    def test_base_set_of_step(self):
        model = rm.Model()
        model.base_sets = {0: [1] * 64, 1: [2] * 64}
        self.assertEqual(model.base_for_step(7)[0], 0)
        self.assertEqual(model.base_for_step(8)[0], 1)
        self.assertEqual(model.base_for_step(11)[0], 1)
        self.assertEqual(model.base_for_step(12)[0], 2)


class CoarseMap(unittest.TestCase):
    def test_merge_advance_and_seam(self):
        model = rm.Model()
        model.write_register(rm.ADDR_COARSE_KERN, (16 << 16) | (32 << 8) | 128)
        model.current_row = 5
        model.coarse_map[5][10] = 60000
        model.coarse_map[6][20] = 1000    # oldest row
        model.coarse_map[4][30] = 256
        model.accumulator[10] = 10000
        model.group_advance = True
        model._end_group(0)
        cells = model.coarse_map

        # merge clamps at 65535 in row 5, then row 6 is cleared as the new row
        self.assertEqual(model.current_row, 6)
        self.assertEqual(cells[5][10], (128 * 65535) >> 8)
        self.assertEqual(cells[5][11], (32 * 65535) >> 8)
        self.assertEqual(cells[6][10], (32 * 65535) >> 8)
        self.assertEqual(cells[6][11], (16 * 65535) >> 8)
        self.assertEqual(cells[6][20], 0)
        self.assertEqual(cells[3][30], (32 * 256) >> 8)
        self.assertEqual(cells[4][30], (128 * 256) >> 8)
        # row 7 is now the oldest, and nothing crosses the seam to row 6
        self.assertEqual(cells[7][10], 0)
        self.assertEqual(model.base_sets[0], cells[6])
        self.assertEqual(model.accumulator, [0] * 64)

    def test_pass_clamp_and_edges(self):
        model = rm.Model()
        model.write_register(rm.ADDR_COARSE_KERN, 65 << 16)
        for row in range(64):
            model.coarse_map[row] = [65535] * 64
        model._end_group(0)
        # four corners clamp, and a cell at the seam and the map edge has one corner
        self.assertEqual(model.coarse_map[10][10], 65535)
        self.assertEqual(model.coarse_map[1][0], (65 * 65535) >> 8)
        self.assertEqual(model.coarse_map[0][63], (65 * 65535) >> 8)
        self.assertEqual(model.coarse_map[1][1], (2 * 65 * 65535) >> 8)

    def test_ring_wrap(self):
        model = rm.Model()
        model.current_row = 63
        model.coarse_map[0][0] = 500
        model.group_advance = True
        model._end_group(0)
        self.assertEqual(model.current_row, 0)
        self.assertEqual(model.coarse_map[0][0], 0)


class Registers(unittest.TestCase):
    def test_fields_and_reset_values(self):
        config = rm.Config()
        self.assertEqual(config.read(rm.ADDR_ID), 0x52484301)
        self.assertEqual(config.read(rm.ADDR_COARSE_KERN), 0x081C40)
        config.write(rm.ADDR_LEVEL_ENERGY, 0xDEAD1234)
        config.write(rm.ADDR_COARSE_KERN, 0xFF123456)
        config.write(rm.ADDR_ID, 0)
        self.assertEqual(config.read(rm.ADDR_LEVEL_ENERGY), 0x1234)
        self.assertEqual(config.read(rm.ADDR_COARSE_KERN), 0x123456)
        self.assertEqual(config.read(rm.ADDR_ID), 0x52484301)
        self.assertEqual(config.read(rm.ADDR_KERNEL + 5), 0)
        self.assertEqual(config.read(0x001), 0)
        self.assertIsNone(config.read(rm.ADDR_STEPS))


if __name__ == "__main__":
    unittest.main()

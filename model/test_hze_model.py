"""Directed cases of the reference model: python3 -m unittest discover -s model"""

import unittest

from hze_model import (GRANULES, TIME_RANGE, Engine, Segment, Window, allocate, bank_location, coarse_bin,
                       coarse_peak, depth_result, fine_bin, granules_asked, raw_header, result_record,
                       segment_start, window_word, STATUS_DONE, STATUS_REFUSED, coarse_win_address,
                       fine_seg_address, binned_address, REG_COARSE_CYCLES, REG_ID, REG_CTRL)


def hump(peak_index, width, height=20):
    """32 coarse bins with a flat top of the given width that starts at peak_index."""
    counts = [0] * 32
    for i in range(peak_index, min(32, peak_index + width)):
        counts[i] = height
    return counts


class Binning(unittest.TestCase):
    def test_borrow(self):
        window = Window(16000, 9)
        self.assertIsNone(coarse_bin(window, 100))
        self.assertIsNone(coarse_bin(window, 15999))
        self.assertEqual(coarse_bin(window, 16000), 0)
        self.assertEqual(coarse_bin(window, 16383), 0)

    def test_top_of_window(self):
        window = Window(1000, 3)
        self.assertEqual(coarse_bin(window, 1000 + 31 * 8 + 7), 31)
        self.assertIsNone(coarse_bin(window, 1000 + 32 * 8))

    def test_fine_borrow_and_size(self):
        window = Window(0, 9)
        segment = Segment(True, 8192, 0, 8)
        self.assertIsNone(fine_bin(window, segment, 100))
        self.assertEqual(fine_bin(window, segment, 8192), 0)
        self.assertEqual(fine_bin(window, segment, 16383), 127)
        self.assertIsNone(fine_bin(window, Segment(), 8192))
        self.assertIsNone(fine_bin(Window(0, 3), Segment(True, 0, 0, 1), 16))

    def test_bank_example(self):
        # coarse bin 13 of zones 4 to 7
        banks = [bank_location(zone, 32 * zone + 13)[0] for zone in (4, 5, 6, 7)]
        self.assertEqual(banks, [2, 3, 0, 1])
        self.assertEqual(bank_location(5, 173), (3, 21, 1))

    def test_bank_mapping_one_to_one(self):
        # any assignment of granules to zones fills every (bank, word, half) once
        for owner in (lambda granule: granule >> 1, lambda granule: (granule * 37) % 64):
            seen = set()
            for pool_bin in range(GRANULES * 16):
                seen.add(bank_location(owner(pool_bin >> 4), pool_bin))
            self.assertEqual(len(seen), GRANULES * 16)

    def test_saturation(self):
        engine = Engine()
        quadrant = engine.quadrants[0]
        for _ in range(65534):
            quadrant.coarse(0, 0)
        self.assertEqual(quadrant.pool[0], 65534)
        quadrant.coarse(0, 0)
        self.assertEqual(quadrant.pool[0], 65535)
        quadrant.coarse(0, 0)
        quadrant.coarse(0, 0)
        self.assertEqual(quadrant.pool[0], 65535)
        self.assertEqual(quadrant.pool[1], 0)
        self.assertEqual(quadrant.binned, 65537)


class Allocation(unittest.TestCase):
    def test_peak_and_width(self):
        counts = [0] * 32
        counts[4:9] = [3, 10, 20, 10, 9]
        counts[20] = 20
        self.assertEqual(coarse_peak(counts), (20, 6, 3))
        self.assertEqual(coarse_peak([0] * 32), (0, 0, 32))

    def test_asked(self):
        self.assertEqual([granules_asked(w) for w in (1, 2, 3, 4, 15, 16, 17, 32)], [1, 1, 2, 2, 8, 8, 8, 8])

    def test_all_zones_at_width_3(self):
        windows = [Window() for _ in range(64)]
        segments = allocate(windows, [hump(10, 3) for _ in range(64)], 8)
        self.assertTrue(all(s.active and s.size == 2 for s in segments))
        self.assertEqual([s.base for s in segments], [2 * z for z in range(64)])

    def test_every_zone_at_width_32(self):
        windows = [Window() for _ in range(64)]
        counts = [[9] * 32 for _ in range(64)]
        segments = allocate(windows, counts, 8)
        self.assertEqual([s.size for s in segments], [2] * 64)
        self.assertEqual(coarse_peak(counts[0]), (9, 0, 32))

    def test_rounds_in_zone_order(self):
        # 64 returns: 16 ask 8, 48 ask 1, so 64 spare granules go to the 16 in rounds
        windows = [Window() for _ in range(64)]
        counts = [hump(3, 16) if zone % 4 == 0 else hump(3, 1) for zone in range(64)]
        sizes = [s.size for s in allocate(windows, counts, 8)]
        self.assertEqual(sizes, [5 if zone % 4 == 0 else 1 for zone in range(64)])
        # 30 returns asking 8: 30 + 30 + 30 + 30 = 120, then 8 more in zone order
        counts = [hump(3, 16) if zone < 30 else [0] * 32 for zone in range(64)]
        sizes = [s.size for s in allocate(windows, counts, 8)]
        self.assertEqual(sizes, [5] * 8 + [4] * 22 + [0] * 34)
        self.assertEqual(sum(sizes), GRANULES)

    def test_threshold(self):
        windows = [Window() for _ in range(64)]
        counts = [hump(3, 2, height=7), hump(3, 2, height=8)] + [[0] * 32] * 62
        segments = allocate(windows, counts, 8)
        self.assertFalse(segments[0].active)
        self.assertTrue(segments[1].active)
        self.assertEqual(segments[1].base, 0)
        self.assertFalse(allocate(windows, [[0] * 32] * 64, 0)[0].active)

    def test_centred_start(self):
        self.assertEqual(segment_start(Window(1000, 5), 10, 2), 1272)

    def test_peaks_at_ends_of_window(self):
        self.assertEqual(segment_start(Window(0, 3), 0, 1), 0)
        self.assertEqual(segment_start(Window(16128, 3), 31, 1), 16384 - 16)
        self.assertEqual(segment_start(Window(0, 9), 0, 8), 0)
        self.assertEqual(segment_start(Window(0, 9), 31, 8), 8192)
        self.assertEqual(segment_start(Window(16000, 4), 23, 2), 16384 - 64)
        # a peak at coarse bin 0 and start 0 must not wrap to 16256
        self.assertEqual(segment_start(Window(0, 5), 0, 2), 0)

    def test_segment_inside_range(self):
        for cshift in range(3, 10):
            for cstart in (0, 1, 8000, TIME_RANGE - (32 << cshift), TIME_RANGE - 1):
                for peak in (0, 15, 31):
                    for size in range(1, 9):
                        start = segment_start(Window(cstart, cshift), peak, size)
                        self.assertGreaterEqual(start, 0)
                        self.assertLessEqual(start + (size << (cshift + 1)), TIME_RANGE)


class Results(unittest.TestCase):
    def test_centroid(self):
        window = Window(0, 5)
        segment = Segment(True, 100, 0, 1)
        counts = [0] * 16
        counts[5:8] = [1, 2, 1]
        peak, depth, log2_peak = depth_result(window, segment, counts)
        self.assertEqual((peak, log2_peak), (2, 1))
        self.assertEqual(depth, 16 * 100 + (104 << 2))

    def test_centroid_at_segment_edge(self):
        counts = [0] * 16
        counts[0:3] = [7, 3, 1]
        # N = 7 + 9 + 5 = 21, D = 22, m = floor(336 / 22) = 15
        self.assertEqual(depth_result(Window(0, 3), Segment(True, 0, 0, 1), counts), (7, 15, 2))

    def test_tie_takes_lowest_index(self):
        counts = [0] * 32
        counts[3] = counts[20] = 5
        self.assertEqual(depth_result(Window(0, 3), Segment(True, 0, 0, 2), counts)[1], 16 * 3 + 8)

    def test_saturated_peak(self):
        counts = [0] * 16
        counts[8] = 65535
        counts[9] = 65535
        peak, depth, log2_peak = depth_result(Window(0, 9), Segment(True, 0, 0, 1), counts)
        self.assertEqual((peak, log2_peak), (65535, 15))
        self.assertEqual(depth, 144 << 6)

    def test_empty_segment_gives_kind_0(self):
        self.assertIsNone(depth_result(Window(), Segment(True, 0, 0, 1), [0] * 16))
        self.assertEqual(result_record(77, None), 77 << 22)

    def test_word_formats(self):
        window = Window(0, 7)
        segment = Segment(True, 0x1234, 5, 3)
        self.assertEqual(window_word(200, window, segment), 0x80000000 | (200 << 23) | (1 << 22) | (2 << 19) | (4 << 16) | 0x1234)
        self.assertEqual(window_word(200, window, Segment()), 0x80000000 | (200 << 23))
        self.assertEqual(raw_header(3, window, segment), 0xC0000000 | (3 << 22) | (1 << 21) | (2 << 18) | (4 << 14) | 0x1234)
        self.assertEqual(segment.register(), (1 << 24) | (2 << 21) | (5 << 14) | 0x1234)
        self.assertEqual(result_record(255, (10, 0x3FFFF, 3)), 0x40000000 | (255 << 22) | (0x3FFFF << 4) | 3)


class Frames(unittest.TestCase):
    def test_raw_frame(self):
        engine = Engine()
        engine.raw = True
        coarse = [(0, 1, 100)] * 9
        frame = engine.frame(coarse, lambda e: [(0, 1, e.quadrants[0].segments[1].fstart)] * 3)
        segment = engine.quadrants[0].segments[1]
        self.assertEqual((segment.active, segment.size, segment.base, segment.fstart), (True, 1, 0, 0))
        records = frame["records"]
        self.assertEqual(records[0], 0xC0000000)
        self.assertEqual(records[1], 0)
        self.assertEqual(records[2] >> 30, 3)
        self.assertEqual(records[3], 3)
        self.assertEqual(records[3 + 8] >> 30, 1)
        self.assertEqual(len(records), 2 * 256 + 8)

    def test_registers(self):
        engine = Engine()
        self.assertEqual(engine.access(False, REG_ID), (STATUS_DONE, 0x485A4501))
        self.assertEqual(engine.access(True, REG_ID, 1)[0], STATUS_REFUSED)
        self.assertEqual(engine.access(True, REG_COARSE_CYCLES, 0)[0], STATUS_REFUSED)
        self.assertEqual(engine.access(True, coarse_win_address(2, 5), 0x000A0000)[0], STATUS_REFUSED)
        self.assertEqual(engine.access(True, coarse_win_address(2, 5), 0xFFF3C123)[0], STATUS_DONE)
        self.assertEqual(engine.access(False, coarse_win_address(2, 5)), (STATUS_DONE, 0x00030123))
        self.assertEqual(engine.access(True, fine_seg_address(1, 0), 0)[0], STATUS_REFUSED)
        self.assertEqual(engine.access(False, binned_address(3) + 4)[0], STATUS_REFUSED)
        self.assertEqual(engine.access(False, 0x5000)[0], STATUS_REFUSED)
        engine.phase = 2
        self.assertEqual(engine.access(True, REG_CTRL, 1)[0], STATUS_REFUSED)
        self.assertEqual(engine.access(True, coarse_win_address(0, 0), 0x00050000)[0], STATUS_REFUSED)
        self.assertEqual(engine.access(False, coarse_win_address(0, 0)), (STATUS_DONE, 0x00090000))


if __name__ == "__main__":
    unittest.main()

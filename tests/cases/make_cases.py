#!/usr/bin/env python3
"""Writes the testbench's case files from the reference model: python3 tests/cases/make_cases.py"""

import argparse
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

from hze_model import Engine, Window, TIME_RANGE  # noqa: E402

MAGIC = 0x485AC0DE


class Case:
    """A frame given as coarse and fine plans of (zone, bin or time, count), as the bench plays them."""

    def __init__(self, name, threshold, seed):
        self.name = name
        self.threshold = threshold
        self.random = random.Random(seed)
        self.windows = {}
        self.coarse = []
        self.fine = []

    def window(self, zone, cstart, cshift):
        self.windows[zone] = Window(cstart, cshift)

    def hump(self, zone, first, width, height):
        for index in range(first, min(32, first + width)):
            self.coarse.append((zone, False, index, height))

    def coarse_bin(self, zone, index, count):
        self.coarse.append((zone, False, index, count))

    def coarse_time(self, zone, time, count):
        self.coarse.append((zone, True, time, count))

    def fine_bin(self, zone, index, count):
        self.fine.append((zone, False, index, count))

    def fine_time(self, zone, time, count):
        self.fine.append((zone, True, time, count))

    def build(self, raw, fine_plan):
        engine = Engine()
        engine.threshold = self.threshold
        engine.raw = raw
        for zone, window in self.windows.items():
            engine.quadrants[zone >> 6].windows[zone & 63] = window

        def stamps(entries, timing):
            result = []
            for zone, absolute, value, count in entries:
                time = value if absolute else timing(zone, value)
                result += [(4 * (zone >> 6), zone & 63, time)] * count
            return result

        def coarse_timing(zone, index):
            window = engine.window(zone)
            return window.cstart + (index << window.cshift)

        def fine(engine_after_allocation):
            fine_plan(self, engine_after_allocation)

            def timing(zone, index):
                return engine.segment(zone).fstart + (index << (engine.window(zone).cshift - 3))
            return stamps(self.fine, timing)

        frame = engine.frame(stamps(self.coarse, coarse_timing), fine)
        self.frame = frame
        self.engine = engine
        return frame

    def cycles(self, entries):
        # lanes are drawn at random by the bench and run at 35% occupancy
        per_quadrant = [0] * 4
        for zone, _, _, count in entries:
            per_quadrant[zone >> 6] += count
        busiest = max(per_quadrant) / 4
        return int(math.ceil((busiest + 4 * math.sqrt(busiest + 1)) / 0.3)) + 200

    def words(self):
        words = [MAGIC, self.threshold, self.cycles(self.coarse), self.cycles(self.fine)]
        changed = sorted(zone for zone, window in self.windows.items() if window != Window())
        words.append(len(changed))
        words += [(zone << 24) | self.windows[zone].word for zone in changed]
        for entries in (self.coarse, self.fine):
            words.append(len(entries))
            for zone, absolute, value, count in entries:
                words += [(zone << 16) | (absolute << 15) | value, count]
        words += self.frame["windows"]
        words += self.frame["fine_seg"]
        words.append(len(self.frame["records"]))
        words += self.frame["records"]
        return words

    def write(self, folder):
        lines = [f"// {self.name}: written by make_cases.py from the reference model"]
        lines += [f"{word:08x}" for word in self.words()]
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


def peak_plan(case, engine, spread):
    """A peak with shoulders in every active fine segment, and times outside each segment."""
    generator = case.random
    for zone in range(256):
        segment = engine.segment(zone)
        if not segment.active:
            continue
        bins = 16 * segment.size
        peak = generator.randrange(bins)
        case.fine_bin(zone, peak, 4 + generator.randrange(4))
        for offset in range(1, spread + 1):
            for index in (peak - offset, peak + offset):
                if 0 <= index < bins:
                    case.fine_bin(zone, index, generator.randrange(4))
        case.fine_bin(zone, generator.randrange(bins), 1)
        length = segment.size << (engine.window(zone).cshift + 1)
        if segment.fstart > 0:
            case.fine_time(zone, segment.fstart - 1, 1)
            case.fine_time(zone, 0, 1)
        if segment.fstart + length < TIME_RANGE:
            case.fine_time(zone, segment.fstart + length, 1)


def raw_ends(seed):
    case = Case("raw_ends", 8, seed)

    # peaks at coarse bins 0 and 31, with windows at both ends of the time range
    case.window(0, 0, 3)
    case.coarse_bin(0, 0, 12)
    case.coarse_bin(0, 1, 5)
    case.window(1, 16128, 3)
    case.coarse_bin(1, 31, 12)
    case.coarse_bin(1, 30, 7)
    case.window(2, 0, 9)
    case.hump(2, 0, 16, 10)
    case.window(3, 0, 9)
    case.hump(3, 16, 15, 10)
    case.coarse_bin(3, 31, 12)
    case.window(4, 16000, 4)
    case.coarse_bin(4, 23, 10)

    # a window past the end of the range: times below cstart must not wrap into it
    case.window(5, 16000, 9)
    case.coarse_bin(5, 0, 9)
    for time in (0, 100, 383, 15999):
        case.coarse_time(5, time, 2)
    case.window(6, 100, 3)
    case.coarse_bin(6, 5, 9)
    case.coarse_time(6, 99, 1)
    case.coarse_time(6, 0, 1)
    case.coarse_time(6, 356, 1)

    # every shift, window at the top of the range, peak at either end
    for shift in range(3, 10):
        zone = 64 + 2 * (shift - 3)
        case.window(zone, TIME_RANGE - (32 << shift), shift)
        case.coarse_bin(zone, 31, 9 + shift)
        case.window(zone + 1, 0, shift)
        case.coarse_bin(zone + 1, 0, 9)
        case.coarse_bin(zone + 1, 1, 6)
        case.hump(zone + 20, 3 * (shift - 3), shift - 1, 9)

    # around the threshold, and a quadrant that is nearly empty
    case.coarse_bin(128 + 3, 10, 7)
    case.coarse_bin(128 + 4, 10, 8)
    case.coarse_bin(128 + 5, 3, 8)
    case.coarse_bin(128 + 5, 20, 8)
    case.hump(128 + 63, 28, 4, 11)
    case.window(192, 8000, 8)
    case.coarse_bin(192, 31, 20)
    case.coarse_bin(192 + 63, 0, 9)

    def fine(case, engine):
        peak_plan(case, engine, 4)
        case.fine_time(128 + 3, 5000, 3)

    case.build(True, fine)
    return case


def allocate_widths(seed):
    case = Case("allocate_widths", 2, seed)
    generator = case.random
    widths = [1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 15, 16, 17, 24, 31, 32]

    # quadrant 0: a return in every zone, at many widths, with shoulders below half the peak
    for zone in range(64):
        width = widths[zone % 16]
        first = generator.randrange(33 - width)
        case.hump(zone, first, width, 3)
        if first > 0:
            case.coarse_bin(zone, first - 1, 1)
        if first + width < 32:
            case.coarse_bin(zone, first + width, 1)

    # quadrant 1: every zone flat over all 32 bins
    for zone in range(64, 128):
        case.hump(zone, 0, 32, 2)

    # quadrant 2: ties, a second bump apart from the peak, zones under the threshold
    for z in range(64):
        zone = 128 + z
        kind = z % 8
        if kind == 0:
            case.coarse_bin(zone, 5, 4)
            case.coarse_bin(zone, 25, 4)
        elif kind == 1:
            case.hump(zone, 10, 3, 6)
            case.hump(zone, 20, 5, 3)
        elif kind == 2:
            case.coarse_bin(zone, generator.randrange(32), 1)
        elif kind == 3:
            case.window(zone, 2000 + 37 * z, 3 + z % 7)
            case.hump(zone, generator.randrange(28), 4, 3)
        elif kind == 4:
            case.coarse_bin(zone, 0, 5)
            case.coarse_bin(zone, 1, 3)
            case.coarse_bin(zone, 2, 2)
        elif kind == 5:
            case.coarse_bin(zone, 31, 5)
            case.coarse_bin(zone, 30, 2)
        elif kind == 6:
            pass
        else:
            case.hump(zone, 0, 16, 2)
            case.coarse_bin(zone, 16, 3)

    # quadrant 3: twenty zones asking 8, more than the pool holds
    for z in range(0, 60, 3):
        case.hump(192 + z, 4, 15 + generator.randrange(10), 2)

    case.build(False, lambda case, engine: peak_plan(case, engine, 2))
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    parser.add_argument("--check", action="store_true", help="fail when a committed file differs")
    arguments = parser.parse_args(argv)
    cases = [raw_ends(11), allocate_widths(12)]
    if arguments.check:
        stale = [case.name for case in cases
                 if (HERE / f"{case.name}.hex").read_text() != "\n".join(
                     [f"// {case.name}: written by make_cases.py from the reference model"]
                     + [f"{word:08x}" for word in case.words()]) + "\n"]
        if stale:
            print("stale case files: " + ", ".join(stale))
            return 1
        return 0
    for case in cases:
        case.write(arguments.out)
        active = sum(case.engine.segment(zone).active for zone in range(256))
        print(f"{case.name}: {active} active zones, {len(case.frame['records'])} result words")
    return 0


if __name__ == "__main__":
    sys.exit(main())

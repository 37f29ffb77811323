"""Word-level reference model of the Pattie-HZE histogram zoom engine.

The model follows the interface specification: binning with borrow, bank
mapping, saturating 16-bit bins, allocation, peak and centroid, and the
window, register and result word formats. Lane FIFOs are modelled cycle by
cycle only for loss estimates; binning results do not depend on them.
"""

import argparse
import dataclasses
import random
import sys

QUADRANTS = 4
LANES = 4
ZONES = 64
COARSE_BINS = 32
GRANULES = 128
GRANULE_BINS = 16
POOL_BINS = GRANULES * GRANULE_BINS
MAX_GRANULES = 8
TIME_RANGE = 1 << 14
BIN_MAX = 0xFFFF
COUNTER_MAX = 0xFFFFFFFF
LANE_FIFO_DEPTH = 16

# register map
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_THRESHOLD = 0x000C
REG_COARSE_CYCLES = 0x0010
REG_FINE_CYCLES = 0x0014
ID_VALUE = 0x485A4501
COARSE_WIN_RESET = 0x00090000

STATUS_DONE = 0
STATUS_IN_RESET = 1
STATUS_REFUSED = 2

COMMAND_COARSE_START = 1
COMMAND_FINE_START = 2
COMMAND_PASS_END = 3

PHASE_IDLE = 0


def quadrant_block(quadrant):
    return 0x1000 * (quadrant + 1)


def coarse_win_address(quadrant, zone):
    return quadrant_block(quadrant) + 4 * zone


def fine_seg_address(quadrant, zone):
    return quadrant_block(quadrant) + 0x100 + 4 * zone


def lost_address(quadrant, lane):
    return quadrant_block(quadrant) + 0x200 + 4 * lane


def out_of_window_address(quadrant):
    return quadrant_block(quadrant) + 0x210


def binned_address(quadrant):
    return quadrant_block(quadrant) + 0x214


@dataclasses.dataclass
class Window:
    cstart: int = 0
    cshift: int = 9

    @property
    def word(self):
        return (self.cshift << 16) | self.cstart

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x3FFF, (word >> 16) & 0xF)


@dataclasses.dataclass
class Segment:
    active: bool = False
    fstart: int = 0
    base: int = 0
    size: int = 0  # granules, 1 to 8 when active

    def register(self):
        if not self.active:
            return 0
        return (1 << 24) | ((self.size - 1) << 21) | (self.base << 14) | self.fstart


def saturate(count, limit=BIN_MAX):
    return min(count, limit)


# binning

def coarse_bin(window, time):
    """Coarse bin of a time, or None when it is out of window."""
    difference = time - window.cstart
    if difference < 0:
        return None
    index = difference >> window.cshift
    return index if index < COARSE_BINS else None


def fine_bin(window, segment, time):
    if not segment.active:
        return None
    difference = time - segment.fstart
    if difference < 0:
        return None
    index = difference >> (window.cshift - 3)
    return index if index < GRANULE_BINS * segment.size else None


def bank_location(zone, pool_bin):
    """(bank, word, half) of pool bin b of zone z."""
    bank = (((pool_bin >> 1) & 3) + (zone & 3)) & 3
    return bank, pool_bin >> 3, pool_bin & 1


# allocation

def coarse_peak(counts):
    """Peak count P, its lowest index p and the width w around p."""
    peak = max(counts)
    index = counts.index(peak)
    low = index
    while low > 0 and 2 * counts[low - 1] >= peak:
        low -= 1
    high = index
    while high < len(counts) - 1 and 2 * counts[high + 1] >= peak:
        high += 1
    return peak, index, high - low + 1


def granules_asked(width):
    return max(1, min(MAX_GRANULES, (width + 1) // 2))


def segment_start(window, peak_index, granules):
    start = window.cstart + ((2 * peak_index + 1 - 2 * granules) << (window.cshift - 1))
    length = granules << (window.cshift + 1)
    if start < 0:
        start = 0
    if start + length > TIME_RANGE:
        start = TIME_RANGE - length
    return start


def allocate(windows, coarse_counts, threshold):
    """Fine segments of the 64 zones of one quadrant."""
    asked = []
    peaks = []
    for counts in coarse_counts:
        peak, index, width = coarse_peak(counts)
        peaks.append(index)
        has_return = peak > 0 and peak >= threshold
        asked.append(granules_asked(width) if has_return else 0)

    # one granule for every return, then one per zone per round
    given = [1 if a else 0 for a in asked]
    left = GRANULES - sum(given)
    while left > 0:
        progress = False
        for zone in range(ZONES):
            if left > 0 and given[zone] < asked[zone]:
                given[zone] += 1
                left -= 1
                progress = True
        if not progress:
            break

    segments = []
    base = 0
    for zone in range(ZONES):
        if given[zone]:
            start = segment_start(windows[zone], peaks[zone], given[zone])
            segments.append(Segment(True, start, base, given[zone]))
            base += given[zone]
        else:
            segments.append(Segment())
    return segments


# peak and centroid

def depth_result(window, segment, counts):
    """(peak count, depth, floor(log2(peak))) of a fine segment, or None for kind 0."""
    if not segment.active:
        return None
    peak = max(counts)
    if peak == 0:
        return None
    index = counts.index(peak)
    numerator = 0
    denominator = 0
    for i in range(max(0, index - 4), min(len(counts), index + 5)):
        numerator += (2 * i + 1) * counts[i]
        denominator += 2 * counts[i]
    centroid = (16 * numerator) // denominator
    fshift = window.cshift - 3
    depth = 16 * segment.fstart + (centroid << fshift)
    return peak, depth, peak.bit_length() - 1


# word formats

def command_word(command):
    return command << 28


def window_word(global_zone, window, segment):
    word = (1 << 31) | (global_zone << 23)
    if segment.active:
        word |= (1 << 22) | ((segment.size - 1) << 19) | ((window.cshift - 3) << 16) | segment.fstart
    return word


def raw_header(global_zone, window, segment):
    word = (3 << 30) | (global_zone << 22)
    if segment.active:
        word |= (1 << 21) | ((segment.size - 1) << 18) | ((window.cshift - 3) << 14) | segment.fstart
    return word


def result_record(global_zone, result):
    if result is None:
        return global_zone << 22
    _, depth, log2_peak = result
    return (1 << 30) | (global_zone << 22) | (depth << 4) | log2_peak


def raw_words(counts):
    return [(counts[2 * k + 1] << 16) | counts[2 * k] for k in range(len(counts) // 2)]


# one quadrant

class Quadrant:
    def __init__(self, index):
        self.index = index
        self.windows = [Window() for _ in range(ZONES)]
        self.segments = [Segment() for _ in range(ZONES)]
        self.lost = [0] * LANES
        self.out_of_window = 0
        self.binned = 0
        self.pool = [0] * POOL_BINS
        self.coarse_counts = None

    def clear_pool(self):
        self.pool = [0] * POOL_BINS

    def count(self, pool_bin):
        self.pool[pool_bin] = saturate(self.pool[pool_bin] + 1)
        self.binned = saturate(self.binned + 1, COUNTER_MAX)

    def coarse(self, zone, time):
        index = coarse_bin(self.windows[zone], time)
        if index is None:
            self.out_of_window = saturate(self.out_of_window + 1, COUNTER_MAX)
        else:
            self.count(32 * zone + index)

    def fine(self, zone, time):
        segment = self.segments[zone]
        index = fine_bin(self.windows[zone], segment, time)
        if index is None:
            self.out_of_window = saturate(self.out_of_window + 1, COUNTER_MAX)
        else:
            self.count(GRANULE_BINS * segment.base + index)

    def lose(self, lane):
        self.lost[lane] = saturate(self.lost[lane] + 1, COUNTER_MAX)

    def allocate(self, threshold):
        self.coarse_counts = [self.pool[32 * zone:32 * zone + 32] for zone in range(ZONES)]
        self.segments = allocate(self.windows, self.coarse_counts, threshold)
        self.clear_pool()

    def segment_counts(self, zone):
        segment = self.segments[zone]
        first = GRANULE_BINS * segment.base
        return self.pool[first:first + GRANULE_BINS * segment.size]

    def window_words(self):
        return [window_word(64 * self.index + zone, self.windows[zone], self.segments[zone]) for zone in range(ZONES)]

    def records(self, raw):
        words = []
        for zone in range(ZONES):
            global_zone = 64 * self.index + zone
            window = self.windows[zone]
            segment = self.segments[zone]
            counts = self.segment_counts(zone) if segment.active else []
            if raw:
                words.append(raw_header(global_zone, window, segment))
                words += raw_words(counts)
            words.append(result_record(global_zone, depth_result(window, segment, counts)))
        self.clear_pool()
        return words


# the engine and its registers

class Engine:
    """Frames of the whole block at word level, with the register map."""

    def __init__(self):
        self.quadrants = [Quadrant(q) for q in range(QUADRANTS)]
        self.reset()

    def reset(self):
        for quadrant in self.quadrants:
            quadrant.__init__(quadrant.index)
        self.raw = False
        self.continuous = False
        self.threshold = 8
        self.coarse_cycles = 2048
        self.fine_cycles = 2048
        self.frames = 0
        self.phase = PHASE_IDLE

    def window(self, global_zone):
        return self.quadrants[global_zone >> 6].windows[global_zone & 63]

    def segment(self, global_zone):
        return self.quadrants[global_zone >> 6].segments[global_zone & 63]

    def access(self, write, address, data=0, in_reset=False):
        """(status, read data) of one register access."""
        if in_reset:
            return STATUS_IN_RESET, 0
        idle = self.phase == PHASE_IDLE
        if address < 0x1000:
            if address == REG_ID:
                return (STATUS_REFUSED, 0) if write else (STATUS_DONE, ID_VALUE)
            if address == REG_CTRL:
                if not write:
                    return STATUS_DONE, (self.raw << 1) | (self.continuous << 2)
                if data & 1 and not idle:
                    return STATUS_REFUSED, 0
                self.raw = bool(data & 2)
                self.continuous = bool(data & 4)
                return STATUS_DONE, data
            if address == REG_STATUS:
                return (STATUS_REFUSED, 0) if write else (STATUS_DONE, ((self.frames & 0xFFFF) << 16) | self.phase)
            if address == REG_THRESHOLD:
                if write:
                    self.threshold = data & 0xFFFF
                    return STATUS_DONE, data
                return STATUS_DONE, self.threshold
            if address in (REG_COARSE_CYCLES, REG_FINE_CYCLES):
                name = "coarse_cycles" if address == REG_COARSE_CYCLES else "fine_cycles"
                if write:
                    if data & 0xFFFFFF == 0:
                        return STATUS_REFUSED, 0
                    setattr(self, name, data & 0xFFFFFF)
                    return STATUS_DONE, data
                return STATUS_DONE, getattr(self, name)
            return STATUS_REFUSED, 0
        block = (address >> 12) - 1
        offset = address & 0xFFF
        if block >= QUADRANTS or address & 3:
            return STATUS_REFUSED, 0
        quadrant = self.quadrants[block]
        if offset < 0x100:
            window = quadrant.windows[offset >> 2]
            if not write:
                return STATUS_DONE, window.word
            cshift = (data >> 16) & 0xF
            if not idle or not 3 <= cshift <= 9:
                return STATUS_REFUSED, 0
            quadrant.windows[offset >> 2] = Window(data & 0x3FFF, cshift)
            return STATUS_DONE, data
        if offset < 0x200:
            if write:
                return STATUS_REFUSED, 0
            return STATUS_DONE, quadrant.segments[(offset - 0x100) >> 2].register()
        counters = {0x200: "lost0", 0x204: "lost1", 0x208: "lost2", 0x20C: "lost3", 0x210: "out_of_window", 0x214: "binned"}
        if offset not in counters:
            return STATUS_REFUSED, 0
        name = counters[offset]
        if name.startswith("lost"):
            lane = int(name[-1])
            if write:
                quadrant.lost[lane] = 0
                return STATUS_DONE, data
            return STATUS_DONE, quadrant.lost[lane]
        if write:
            setattr(quadrant, name, 0)
            return STATUS_DONE, data
        return STATUS_DONE, getattr(quadrant, name)

    def frame(self, coarse_timestamps, fine_timestamps):
        """One frame from timestamps given as (lane, zone, time), lane 0 to 15.

        fine_timestamps may be a function of the engine, called after the
        window words are known, so that it can aim at the fine segments.
        Returns the command and window words and the result words.
        """
        for quadrant in self.quadrants:
            quadrant.clear_pool()
        for lane, zone, time in coarse_timestamps:
            self.quadrants[lane >> 2].coarse(zone, time)
        for quadrant in self.quadrants:
            quadrant.allocate(self.threshold)
        windows = sum((quadrant.window_words() for quadrant in self.quadrants), [])
        if callable(fine_timestamps):
            fine_timestamps = fine_timestamps(self)
        for lane, zone, time in fine_timestamps:
            self.quadrants[lane >> 2].fine(zone, time)
        records = sum((quadrant.records(self.raw) for quadrant in self.quadrants), [])
        self.frames += 1
        commands = [command_word(COMMAND_COARSE_START), command_word(COMMAND_PASS_END)]
        return {
            "array": commands + windows + [command_word(COMMAND_FINE_START), command_word(COMMAND_PASS_END)],
            "windows": windows,
            "fine_seg": [self.segment(zone).register() for zone in range(QUADRANTS * ZONES)],
            "records": records,
        }


# lanes with FIFOs, for loss estimates

class LaneModel:
    """Lanes of one quadrant, cycle by cycle: FIFO with head register, one round-robin arbiter per bank.

    The pipeline registers between the head and the bank are not modelled,
    so a stall costs one cycle here as in the design, but the figures are
    estimates of the loss, not the design's exact count.
    """

    def __init__(self, windows, depth=LANE_FIFO_DEPTH):
        self.windows = windows
        self.depth = depth
        self.fifos = [[] for _ in range(LANES)]
        self.heads = [None] * LANES
        self.pointers = [0] * LANES
        self.lost = [0] * LANES
        self.served = 0

    def bank_of(self, zone, time):
        index = coarse_bin(self.windows[zone], time)
        if index is None:
            return None
        return bank_location(zone, 32 * zone + index)[0]

    def cycle(self, arrivals):
        """arrivals: per lane, None or (zone, time)."""
        requests = [[] for _ in range(4)]
        for lane in range(LANES):
            if self.heads[lane] is not None:
                bank = self.bank_of(*self.heads[lane])
                if bank is None:
                    self.heads[lane] = None
                else:
                    requests[bank].append(lane)
        for bank in range(4):
            if requests[bank]:
                order = sorted(requests[bank], key=lambda lane: (lane - self.pointers[bank]) % LANES)
                winner = order[0]
                self.pointers[bank] = (winner + 1) % LANES
                self.heads[winner] = None
                self.served += 1
        for lane in range(LANES):
            if self.heads[lane] is None and self.fifos[lane]:
                self.heads[lane] = self.fifos[lane].pop(0)
            if arrivals[lane] is not None:
                if self.heads[lane] is None:
                    self.heads[lane] = arrivals[lane]
                elif len(self.fifos[lane]) < self.depth:
                    self.fifos[lane].append(arrivals[lane])
                else:
                    self.lost[lane] += 1


def loss_estimate(occupancy, cycles, depth, seed):
    generator = random.Random(seed)
    lanes = LaneModel([Window() for _ in range(ZONES)], depth)
    offered = 0
    for _ in range(cycles):
        arrivals = []
        for _ in range(LANES):
            if generator.random() < occupancy:
                arrivals.append((generator.randrange(ZONES), generator.randrange(TIME_RANGE)))
                offered += 1
            else:
                arrivals.append(None)
        lanes.cycle(arrivals)
    return offered, sum(lanes.lost)


def uniform_frame(seed, occupancy=0.5, cycles=1024, threshold=2):
    """A frame of uniform timestamps in the windows, as the workload run offers them."""
    generator = random.Random(seed)
    engine = Engine()
    engine.threshold = threshold
    coarse = [(lane, generator.randrange(ZONES), generator.randrange(TIME_RANGE))
              for _ in range(cycles) for lane in range(16) if generator.random() < occupancy]

    def fine(engine):
        stamps = []
        for _ in range(cycles):
            for lane in range(16):
                zone = generator.randrange(ZONES)
                segment = engine.quadrants[lane >> 2].segments[zone]
                if generator.random() < occupancy and segment.active:
                    length = segment.size << (engine.quadrants[lane >> 2].windows[zone].cshift + 1)
                    stamps.append((lane, zone, segment.fstart + generator.randrange(length)))
        return stamps

    return engine.frame(coarse, fine)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    loss = commands.add_parser("loss", help="lane loss estimate at an occupancy")
    loss.add_argument("--occupancy", type=float, default=0.5)
    loss.add_argument("--cycles", type=int, default=20000)
    loss.add_argument("--depth", type=int, default=LANE_FIFO_DEPTH)
    loss.add_argument("--seed", type=int, default=1)
    frame = commands.add_parser("frame", help="result words of a uniform frame")
    frame.add_argument("--seed", type=int, default=1)
    frame.add_argument("--cycles", type=int, default=1024)
    arguments = parser.parse_args(argv)

    if arguments.command == "loss":
        offered, lost = loss_estimate(arguments.occupancy, arguments.cycles, arguments.depth, arguments.seed)
        print(f"offered {offered} lost {lost}")
    else:
        for word in uniform_frame(arguments.seed, cycles=arguments.cycles)["records"]:
            print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

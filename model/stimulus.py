"""Lane streams, a timed driver and expected output words."""

from .common import LANES, marker_word
from .partition import pack

CORE_PERIOD_NS = 1.0
LANE_PERIOD_NS = 1e3 / 830.08


def payload_word(port, logical_lane, index):
    return (port << 60) | (logical_lane << 56) | (index & (1 << 56) - 1)


def payload_columns(port, periods, interval):
    """Columns of one port, interval - 1 per marker period, logical lane order."""
    columns = []
    for period in range(periods):
        for column in range(1, interval):
            index = period * interval + column
            columns.append([payload_word(port, lane, index) for lane in range(LANES)])
    return columns


def lane_streams(columns, interval, lane_map=(0, 1, 2, 3)):
    """Per physical lane word lists: a marker, then interval - 1 payload words.
    lane_map[l] is the logical lane carried by physical lane l."""
    streams = []
    for number in lane_map:
        words = []
        for index, column in enumerate(columns):
            if index % (interval - 1) == 0:
                words.append(marker_word(number))
            words.append(column[number])
        streams.append(words)
    return streams


def slip(stream, position, words):
    """Drop (words < 0) or repeat (words > 0) payload words at position."""
    if words < 0:
        return stream[:position] + stream[position - words:]
    return stream[:position] + [stream[position - 1]] * words + stream[position:]


def packed_words(columns, start=0):
    """Expected 1024-bit words from column index start on."""
    columns = columns[start:]
    return [pack(columns[i:i + 4]) for i in range(0, len(columns) - 3, 4)]


def match_runs(words, columns, interval):
    """Split output words into runs that follow the expected words, each run
    starting where a restart or realignment left off. Returns (run starts as
    column indices, run lengths, indices of words that match nothing)."""
    expected = {}
    for period_start in range(0, len(columns), interval - 1):
        for offset in range(0, len(columns) - period_start - 3, 4):
            expected.setdefault(pack(columns[period_start + offset:period_start + offset + 4]),
                                period_start + offset)
    starts, lengths, unmatched = [], [], []
    following = None
    for index, word in enumerate(words):
        column = expected.get(word)
        if column is None:
            unmatched.append(index)
            following = None
            continue
        if column != following:
            starts.append(column)
            lengths.append(0)
        lengths[-1] += 1
        following = column + 4
    return starts, lengths, unmatched


class Driver:
    """Feeds lane streams into an IngressPacker by time.

    skew is in lane word times, ppm offsets the lane clock, and gaps lists
    lane cycles with rx_valid low as (port, lane, first cycle, length)."""

    def __init__(self, packer, streams, skew=None, ppm=None, gaps=()):
        self.packer = packer
        self.streams = streams
        self.next = {}
        self.position = {}
        self.period = {}
        self.gaps = {}
        for port, lanes in streams.items():
            for lane in range(LANES):
                key = (port, lane)
                offset = (skew or {}).get(key, 0)
                self.period[key] = LANE_PERIOD_NS / (1 + (ppm or {}).get(key, 0) * 1e-6)
                self.next[key] = 0.37 * lane + offset * self.period[key]
                self.position[key] = 0
                self.gaps[key] = 0
        self.cycle_count = {key: 0 for key in self.next}
        self.gap_list = list(gaps)
        self.output = []

    def _valid(self, key):
        cycle = self.cycle_count[key]
        for port, lane, first, length in self.gap_list:
            if (port, lane) == key and first <= cycle < first + length:
                return False
        return True

    def run(self, cycles, credits=None):
        """Run for a number of core cycles. credits(cycle) gives credit_return;
        by default every port returns a credit every cycle."""
        for _ in range(cycles):
            now = self.packer.cycle * CORE_PERIOD_NS
            for key in self.next:
                port, lane = key
                words = self.streams[port][lane]
                while self.next[key] < now + CORE_PERIOD_NS:
                    if self._valid(key) and self.position[key] < len(words):
                        self.packer.rx(port, lane, True, words[self.position[key]], self.next[key])
                        self.position[key] += 1
                    else:
                        self.packer.rx(port, lane, False, 0, self.next[key])
                    self.cycle_count[key] += 1
                    self.next[key] += self.period[key]
            credit = credits(self.packer.cycle) if credits else (1, 1, 1, 1)
            valid, port, data = self.packer.step(credit)
            if valid:
                self.output.append((self.packer.cycle - 1, port, data))
        return self.output

    def words(self, port):
        return [data for _, p, data in self.output if p == port]

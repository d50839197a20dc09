"""One port_deskew: lanes, deskew, crossbar, marker removal and gearbox."""

from collections import deque

from .common import GEARBOX_DEPTH, LANES
from .deskew import RESTART, Deskew
from .lane import LaneInput


def pack(columns):
    word = 0
    for index, column in enumerate(columns):
        for lane, lane_word in enumerate(column):
            word |= lane_word << (256 * index + 64 * lane)
    return word


class Gearbox:
    def __init__(self, depth=GEARBOX_DEPTH):
        self.depth = depth
        self.partial = []
        self.entries = deque()
        self.output = None
        self.drops = 0

    @property
    def valid(self):
        return self.output is not None

    def edge(self, column, slot, clear=False):
        transferred = None
        if slot and self.output is not None:
            transferred = self.output
            self.output = None

        if clear:
            self.partial = []
            self.entries.clear()
            self.output = None
            return transferred
        if self.output is None and self.entries:
            self.output = self.entries.popleft()

        # A completed word with no free entry is dropped whole, so the
        # deskew never waits for the top.
        if column is not None:
            self.partial.append(column)
            if len(self.partial) == 4:
                word = pack(self.partial)
                self.partial = []
                if self.output is None:
                    self.output = word
                elif len(self.entries) < self.depth:
                    self.entries.append(word)
                else:
                    self.drops += 1
        return transferred


class Partition:
    def __init__(self, settings, gearbox_depth=GEARBOX_DEPTH, sync_delay=2):
        self.lanes = [LaneInput(settings, sync_delay) for _ in range(LANES)]
        self.deskew = Deskew(self.lanes, settings)
        self.gearbox = Gearbox(gearbox_depth)
        self.crossbar = None

    @property
    def pack_valid(self):
        return self.gearbox.valid

    @property
    def pack_data(self):
        return self.gearbox.output

    @property
    def lane_lock(self):
        return [lane.locked for lane in self.lanes]

    def rx(self, lane, valid, word, now):
        self.lanes[lane].rx_cycle(valid, word, now)

    def edge(self, cycle, pack_slot, core_restart=False):
        """One clk_core edge. Returns the word handed to the top, or None."""
        # Every restart clears the whole gearbox once a move in that cycle
        # has completed.
        transferred = self.gearbox.edge(
            self.crossbar,
            pack_slot,
            clear=core_restart or self.deskew.state == RESTART,
        )
        column = self.deskew.edge(cycle, core_restart)

        # crossbar and marker removal
        self.crossbar = None
        if column is not None:
            logical = [0] * LANES
            for lane, number in enumerate(self.deskew.lane_map):
                logical[number] = column[lane]
            self.crossbar = logical
        return transferred

"""Lane input: marker lock and the write side of the lane FIFO."""

from collections import deque

from .common import LANE_FIFO_DEPTH, is_marker


class LaneInput:
    """One lane on its own rx_clk.

    Time is kept in clk_core cycles. A word written at time t is visible to
    the core from the first core edge at or after t + sync_delay, which stands
    for the Gray pointer synchronizer.
    """

    def __init__(self, settings, sync_delay=2):
        self.settings = settings
        self.sync_delay = sync_delay
        self.ram = [0] * LANE_FIFO_DEPTH
        self.written = 0
        self.visible = 0
        self.in_flight = deque()
        self.read_pointer = 0
        self.dropped = 0
        self.in_reset = False
        self.silent = 0
        self._overrun = False
        self._hunt()

    def _hunt(self):
        self.locked = False
        self.candidate = False
        self.position = 0
        self.found = 0
        self.misses = 0

    def reset(self, level):
        self.in_reset = level
        if level:
            self._hunt()
            self.silent = 0

    @property
    def overrun(self):
        if self.written - self.read_pointer < LANE_FIFO_DEPTH:
            self._overrun = False
        return self._overrun

    def visible_at(self, cycle):
        while self.in_flight and self.in_flight[0] <= cycle:
            self.in_flight.popleft()
            self.visible += 1
        return self.visible

    def rx_cycle(self, valid, word, now):
        if self.in_reset:
            return
        if not valid:
            self.silent += 1
            if self.locked and self.silent >= self.settings.silent_limit:
                self._hunt()
            return
        self.silent = 0
        self._write(word, now)
        self._track(is_marker(word))

    def _write(self, word, now):
        if self.written - self.read_pointer >= LANE_FIFO_DEPTH:
            self._overrun = True
            self.dropped += 1
            return
        self.ram[self.written % LANE_FIFO_DEPTH] = word
        self.written += 1
        self.in_flight.append(now + self.sync_delay)

    def _track(self, marker):
        interval = self.settings.marker_interval
        if self.locked:
            self._check(marker, interval)
            return

        # hunt
        if self.candidate:
            self.position += 1
            if self.position == interval:
                if marker:
                    self.position = 0
                    self.found += 1
                    if self.found >= self.settings.lock_count:
                        self.locked = True
                        self.misses = 0
                    return
                self.candidate = False
        if marker:
            self.candidate = True
            self.position = 0
            self.found = 0

    def _check(self, marker, interval):
        window = self.settings.drift_limit if self.settings.lane_tracks_drift else 0
        self.position += 1
        if marker and abs(self.position - interval) <= window:
            self.position = 0
            self.misses = 0
            return
        if self.position == interval + window:
            self.position = window
            self.misses += 1
            if self.misses >= self.settings.unlock_count:
                self._hunt()

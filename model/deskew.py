"""Deskew controller: read pointers, marker flags, acquisition and lock."""

from dataclasses import dataclass

from .common import ACQUIRE_TIMEOUT, LANE_FIFO_DEPTH, LANES, is_marker

RESTART = "restart"
ACQUIRE = "acquire"
LOCKED = "locked"


@dataclass
class Read:
    addresses: list
    words: list
    count: int
    passed: bool


@dataclass
class Flag:
    address: int
    count: int
    lane_number: int


class Deskew:
    """The clk_core side of one partition, edge by edge.

    A read issued at edge n puts its words on the SRAM outputs after n, the
    flag registers take them at n + 1 and the decision at n + 2 acts on them.
    The read issued at n + 1 is therefore blind, which is why a flag carries
    the address it was read from.
    """

    def __init__(self, lanes, settings):
        self.lanes = lanes
        self.settings = settings
        self.state = RESTART
        self.read_pointer = [0] * LANES
        self.flags = [None] * LANES
        self.held = [False] * LANES
        self.catch_up = [0] * LANES
        self.present = [True] * LANES
        self.read = None
        self.data = [0] * LANES
        self.count = 0
        self.acquire_reads = 0
        self.misses = 0
        self.lane_map = list(range(LANES))
        self.skew = [0] * LANES
        self.restarts = 0
        self.realigns = 0
        self.errors = set()

    def edge(self, cycle, restart_level=False):
        """Advance one clk_core edge and return the column read at the
        previous edge if it is passed on (physical lane order), else None."""
        visible = [lane.visible_at(cycle) for lane in self.lanes]
        previous = self.read
        self.read = None
        column, captured = self._sram_output(previous)

        # Overrun counts only outside a restart. A lane behind a closed gate
        # fills its FIFO, and that is not an error of the next attempt.
        overrun = [lane.overrun for lane in self.lanes]
        if not restart_level and self.state != RESTART:
            for lane, level in enumerate(overrun):
                if level:
                    self.errors.add(f"overrun {lane}")
        unlocked = not all(lane.locked for lane in self.lanes)
        if restart_level or any(overrun) or unlocked:
            self._enter_restart()
        if self.state == RESTART:
            self._reload(visible, restart_level or any(overrun) or unlocked)
            return None

        if self.state == ACQUIRE:
            self._acquire(visible, captured)
        else:
            self._locked(visible, captured, previous)
        return column

    def _sram_output(self, previous):
        captured = [None] * LANES
        if previous is None:
            return None, captured
        for lane, word in enumerate(previous.words):
            if word is None:
                continue
            self.data[lane] = word
            if is_marker(word):
                captured[lane] = Flag(previous.addresses[lane], previous.count, word & 3)
        column = list(self.data) if previous.passed else None
        return column, captured

    def _enter_restart(self, error=None):
        if error:
            self.errors.add(error)
        if self.state != RESTART:
            self.restarts += 1
        self.state = RESTART

    def _reload(self, visible, stay):
        for lane in range(LANES):
            self.read_pointer[lane] = visible[lane]
            self.lanes[lane].read_pointer = visible[lane]
        self.flags = [None] * LANES
        self.held = [False] * LANES
        self.catch_up = [0] * LANES
        self.acquire_reads = 0
        self.misses = 0
        if not stay:
            self.state = ACQUIRE

    def _issue(self, visible, reading, count, passed):
        for lane in range(LANES):
            if reading[lane] and self.read_pointer[lane] >= visible[lane]:
                return False
        addresses = [None] * LANES
        words = [None] * LANES
        for lane in range(LANES):
            if not reading[lane]:
                continue
            address = self.read_pointer[lane]
            addresses[lane] = address
            words[lane] = self.lanes[lane].ram[address % LANE_FIFO_DEPTH]
            self.read_pointer[lane] = address + 1
            self.lanes[lane].read_pointer = address + 1
        self.read = Read(addresses, words, count, passed)
        return True

    def _acquire(self, visible, captured):
        # release on the marker column
        if all(self.flags):
            numbers = [flag.lane_number for flag in self.flags]
            if sorted(numbers) != list(range(LANES)):
                self._enter_restart("lane map invalid")
                return
            self.lane_map = numbers
            occupancy = [visible[lane] - self.flags[lane].address for lane in range(LANES)]
            self.skew = [words - min(occupancy) for words in occupancy]
            for lane, flag in enumerate(self.flags):
                self.read_pointer[lane] = flag.address + 1
            self.flags = [None] * LANES
            self.state = LOCKED
            self.count = 1
            self.present = [True] * LANES
            if self._issue(visible, [True] * LANES, 1, True):
                self.count = 2
            return

        # A timeout reloads every pointer rather than releasing the held
        # lanes, so no backlog survives into the next attempt.
        if any(self.flags) and self.acquire_reads >= ACQUIRE_TIMEOUT:
            self._enter_restart("acquisition timeout")
            return

        # hold flagged lanes one past their marker
        held = [flag is not None for flag in self.flags]
        for lane, flag in enumerate(self.flags):
            if flag:
                self.read_pointer[lane] = flag.address + 1
        if self._issue(visible, [not h for h in held], 0, False) and any(held):
            self.acquire_reads += 1

        for lane, flag in enumerate(captured):
            if flag and not self.flags[lane]:
                if not any(self.flags):
                    self.acquire_reads = 0
                self.flags[lane] = flag

    def _locked(self, visible, captured, previous):
        interval = self.settings.marker_interval
        limit = self.settings.drift_limit

        # realign on flags away from the marker column
        for lane, flag in enumerate(self.flags):
            if flag is None:
                continue
            self.flags[lane] = None
            if flag.count == 0:
                continue
            if flag.count >= interval - limit:
                self.held[lane] = True
                self.read_pointer[lane] = flag.address + 1
            elif 1 <= flag.count <= limit:
                self.catch_up[lane] = flag.count
            else:
                self._enter_restart("drift beyond limit")
                return
            self.realigns += 1

        # Catch-up reads advance only the late lanes. They are dropped and
        # not counted, so the marker column stays at count 0.
        if self.count == 1:
            self.held = [False] * LANES
        if any(self.catch_up):
            reading = [n > 0 for n in self.catch_up]
            if self._issue(visible, reading, None, False):
                self.catch_up = [max(n - 1, 0) for n in self.catch_up]
        else:
            reading = [not h for h in self.held]
            if self._issue(visible, reading, self.count, self.count != 0):
                self.count = (self.count + 1) % interval

        # marker period hit or miss
        if previous is not None and previous.count is not None:
            tracked = self.settings.realign_is_hit
            for lane, flag in enumerate(captured):
                if flag and (tracked or previous.count == 0):
                    self.present[lane] = True
            if previous.count == (limit if tracked else 0):
                hit = all(self.present)
                self.present = [False] * LANES
                if hit:
                    self.misses = 0
                else:
                    self.misses += 1
                    if self.misses >= self.settings.miss_limit:
                        self._enter_restart("marker misses")
                        return
        for lane, flag in enumerate(captured):
            if flag and flag.count is not None:
                self.flags[lane] = flag

from collections import deque

from model.common import CREDIT_MAX, OUTPUT_FIFO_DEPTH, PORTS
from model.top import IngressPacker


class StubPartition:
    """Offers a fixed list of words to the write calendar."""

    def __init__(self, words=()):
        self.words = deque(words)
        self.slots = []
        self.lane_lock = [True] * 4
        self.pack_valid = False
        self.pack_data = None

    def edge(self, cycle, pack_slot, core_restart=False):
        if pack_slot:
            self.slots.append(cycle)
        if pack_slot and self.words:
            return self.words.popleft()
        return None


def packer_with(words_per_port):
    packer = IngressPacker()
    packer.ports = [StubPartition(words) for words in words_per_port]
    return packer


def credits_at(cycle_map):
    return lambda cycle: cycle_map.get(cycle, (0, 0, 0, 0))


def run(packer, cycles, credits=None):
    bus = []
    for cycle in range(cycles):
        credit = credits(cycle) if credits else (0, 0, 0, 0)
        bus.append(packer.step(credit))
    return bus


def test_write_slot_is_cycle_mod_four():
    packer = packer_with([[] for _ in range(PORTS)])
    run(packer, 16)
    for port, stub in enumerate(packer.ports):
        assert stub.slots == [c for c in range(16) if c % 4 == port]


def test_slot_withheld_when_fifo_full():
    packer = packer_with([range(1, 40), [], [], []])
    run(packer, 200)
    assert len(packer.fifo[0]) == OUTPUT_FIFO_DEPTH
    assert packer.ports[0].slots[-1] == 4 * (OUTPUT_FIFO_DEPTH - 1)


def test_credit_to_out_valid_is_three_cycles():
    packer = packer_with([[11], [], [], []])
    bus = run(packer, 30, credits_at({10: (1, 0, 0, 0)}))
    valid = [cycle for cycle, (v, _, _) in enumerate(bus) if v]
    assert valid == [13]
    assert bus[13][1:] == (0, 11)


def test_four_credits_at_once_leave_one_per_cycle():
    packer = packer_with([[10], [11], [12], [13]])
    bus = run(packer, 30, credits_at({10: (1, 1, 1, 1)}))
    valid = [(cycle, port) for cycle, (v, port, _) in enumerate(bus) if v]
    assert valid == [(13, 0), (14, 1), (15, 2), (16, 3)]


def test_round_robin_moves_past_last_grant():
    packer = packer_with([[1, 2, 3], [4, 5, 6], [], []])
    for _ in range(12):
        packer.step((0, 0, 0, 0))
    packer.priority = 1
    bus = run(packer, 12, credits_at({0: (1, 1, 0, 0), 1: (1, 1, 0, 0)}))
    ports = [port for v, port, _ in bus if v]
    assert ports == [1, 0, 1, 0]


def test_word_readable_cycle_after_write():
    packer = packer_with([[], [], [], [7]])
    packer.credits[3] = 1
    bus = run(packer, 10)
    # written at the edge ending cycle 3, granted in 4, on the bus in 6
    assert [cycle for cycle, (v, _, _) in enumerate(bus) if v] == [6]


def test_credit_counter_saturates_and_flags():
    packer = packer_with([[], [], [], []])
    run(packer, CREDIT_MAX + 3, lambda cycle: (1, 0, 0, 0))
    assert packer.credits[0] == CREDIT_MAX
    assert packer.credit_errors == [True, False, False, False]


def test_no_word_without_credit_after_reset():
    packer = packer_with([[1, 2], [], [], []])
    packer.core_reset = True
    run(packer, 4, lambda cycle: (1, 1, 1, 1))
    packer.core_reset = False
    bus = run(packer, 20)
    assert not any(v for v, _, _ in bus)
    assert packer.credits == [0, 0, 0, 0]


def test_closed_gate_writes_no_stale_word(monkeypatch):
    # Fill the output FIFO and the gearbox with no credits, turn the port
    # off, then return credits. A word held in pack_data across the closed
    # gate must not be written again.
    from model.common import Settings
    from model.partition import Partition
    from model.stimulus import Driver, lane_streams, payload_columns

    def run_port(clear_on_restart):
        if not clear_on_restart:
            edge = Partition.edge
            monkeypatch.setattr(Partition, "edge",
                                lambda self, cycle, slot, restart=False: edge(self, cycle, slot, False))
        packer = IngressPacker(Settings(marker_interval=64))
        columns = payload_columns(0, 30, 64)
        driver = Driver(packer, {0: lane_streams(columns, 64)})
        driver.run(1200, credits=lambda cycle: (0, 0, 0, 0))
        packer.port_enable[0] = False
        driver.run(20, credits=lambda cycle: (0, 0, 0, 0))
        driver.run(200)
        monkeypatch.undo()
        return driver.words(0)

    words = run_port(True)
    assert len(words) == len(set(words)) == OUTPUT_FIFO_DEPTH
    stale = run_port(False)
    assert len(stale) > len(set(stale))

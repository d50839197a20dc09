"""ingress_packer: partition gates, write calendar, output FIFO and read scheduler."""

from collections import deque

from .common import (CLOSING_WINDOW, CREDIT_MAX, GEARBOX_DEPTH, OUTPUT_FIFO_DEPTH,
                     PORTS, RESTART_WINDOW, Settings)
from .partition import Partition


class IngressPacker:
    """Cycle model of the top. step() is one clk_core cycle: it takes
    credit_return as driven in that cycle and returns the output bus as seen
    in that cycle. Lane words go in through rx() between steps."""

    def __init__(self, settings=None, gearbox_depth=GEARBOX_DEPTH, sync_delay=2):
        self.settings = settings or Settings()
        self.ports = [Partition(self.settings, gearbox_depth, sync_delay) for _ in range(PORTS)]
        self.cycle = 0
        self.core_reset = False
        self.port_enable = [True] * PORTS
        self.enabled = [False] * PORTS
        self.opening = [0] * PORTS
        self.closing = [0] * PORTS
        self.fifo = [deque() for _ in range(PORTS)]
        self.credit_register = [0] * PORTS
        self.credits = [0] * PORTS
        self.credit_errors = [False] * PORTS
        self.priority = 0
        self.slice_output = None
        self.out_valid = False
        self.out_port = 0
        self.out_data = 0

    def rx(self, port, lane, valid, word, now):
        self.ports[port].rx(lane, valid, word, now)

    def gate_open(self, port):
        return self.core_reset or self.enabled[port] or self.closing[port] > 0

    def step(self, credit_return=(0, 0, 0, 0)):
        bus = (self.out_valid, self.out_port, self.out_data)

        # read scheduler and output register
        grant = self._grant()
        if self.slice_output is not None:
            self.out_valid = True
            self.out_port, self.out_data = self.slice_output
        else:
            self.out_valid = False
        self.slice_output = None
        room = [len(self.fifo[port]) < OUTPUT_FIFO_DEPTH for port in range(PORTS)]
        if grant is not None:
            self.slice_output = (grant, self.fifo[grant].popleft())
            self.priority = (grant + 1) % PORTS
        self._count_credits(grant)

        # write calendar and partitions
        slot = self.cycle % PORTS
        for port, partition in enumerate(self.ports):
            restart = self._gate(port)
            pack_slot = slot == port and room[port] and not self.core_reset

            # A partition behind a closed gate holds pack_valid and pack_data,
            # and the top writes whatever it holds.
            if not self.gate_open(port):
                if pack_slot and partition.pack_valid:
                    self.fifo[port].append(partition.pack_data)
                continue
            word = partition.edge(self.cycle, pack_slot, restart or self.core_reset)
            if word is not None:
                self.fifo[port].append(word)

        if self.core_reset:
            self._clear()
        else:
            self.credit_register = [int(bool(c)) for c in credit_return]
        self.cycle += 1
        return bus

    def _grant(self):
        for offset in range(PORTS):
            port = (self.priority + offset) % PORTS
            credit = self.credits[port] > 0 or self.credit_register[port]
            if self.fifo[port] and credit:
                return port
        return None

    def _count_credits(self, grant):
        for port in range(PORTS):
            count = self.credits[port] + self.credit_register[port] - (grant == port)
            if count > CREDIT_MAX:
                self.credit_errors[port] = True
                count = CREDIT_MAX
            self.credits[port] = count

    def _gate(self, port):
        """Track the partition gate and return core_restart for this cycle.
        core_restart is high for the first cycles after the gate opens and
        for the last cycles before it closes."""
        condition = self.port_enable[port] and all(self.ports[port].lane_lock)
        if condition and not self.enabled[port]:
            self.opening[port] = RESTART_WINDOW
            self.closing[port] = 0
        if not condition and self.enabled[port]:
            self.closing[port] = CLOSING_WINDOW
        self.enabled[port] = condition
        restart = self.opening[port] > 0 or self.closing[port] > 0
        self.opening[port] = max(self.opening[port] - 1, 0)
        self.closing[port] = max(self.closing[port] - 1, 0)
        return restart

    def _clear(self):
        for port in range(PORTS):
            self.fifo[port].clear()
        self.credit_register = [0] * PORTS
        self.credits = [0] * PORTS
        self.priority = 0
        self.slice_output = None
        self.out_valid = False

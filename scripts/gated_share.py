#!/usr/bin/env python3
"""Share of clk_core flops that sit behind a clock gate, from gate-level netlists."""

import argparse
import sys
import threading
from collections import Counter

from netlist import (CheckError, UnionFind, is_clock_gate, is_flop, is_latch, kit_lef_files, read_lef,
                     read_verilog, run_check, top_modules)

NAME = "gated_share"


def cell_pin_bits(cell, pin):
    """LEF pin names of a Verilog pin, most significant bit first (buses are named pin[i])."""
    if pin in cell.pins:
        return [pin]
    indices = sorted((int(name[len(pin) + 1:-1]) for name in cell.pins
                      if name.startswith(pin + "[") and name[len(pin) + 1:-1].isdigit()), reverse=True)
    return [f"{pin}[{index}]" for index in indices]


class Level:
    """Connectivity of one module: who drives each net."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.nets = UnionFind()
        self.drivers = {}
        self.connections = []

        for left, right in module.assigns:
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["const:0"] * (len(left) - len(right)) + right
            for left_bit, right_bit in zip(left, right):
                self.nets.join(right_bit, left_bit)

        for port, direction in module.directions.items():
            if direction == "INPUT":
                for bit in module.bits_of(port):
                    self.drive(bit, ("input", bit))

        for index, (cell_type, name, named, ordered) in enumerate(module.instances):
            connection = {}
            if cell_type in cells:
                if ordered:
                    raise CheckError(f"{module.name}/{name}: connections by position on a kit cell")
                cell = cells[cell_type]
                for pin, bits in named.items():
                    pin_bits = cell_pin_bits(cell, pin)
                    if not pin_bits:
                        raise CheckError(f"{module.name}/{name}: {cell_type} has no pin {pin}")
                    if bits and len(bits) != len(pin_bits):
                        raise CheckError(f"{module.name}/{name}: pin {pin} has {len(pin_bits)} bits "
                                         f"but {len(bits)} are connected")
                    for pin_bit, bit in zip(pin_bits, bits):
                        connection[pin_bit] = bit
                        if cell.pins[pin_bit] == "OUTPUT":
                            self.drive(bit, ("cell", index, pin_bit))
            elif cell_type in modules:
                child = modules[cell_type]
                pairs = list(named.items())
                if ordered:
                    pairs += list(zip(child.ports, ordered))
                for port, bits in pairs:
                    if port not in child.directions:
                        raise CheckError(f"{module.name}/{name}: {cell_type} has no port {port}")
                    port_bits = child.bits_of(port)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f"{module.name}/{name}: port {port} has {len(port_bits)} bits "
                                         f"but {len(bits)} are connected")
                    for port_bit, bit in zip(port_bits, bits):
                        connection[port_bit] = bit
                        if child.directions[port] == "OUTPUT":
                            self.drive(bit, ("child", index, port_bit))
            else:
                raise CheckError(f"{module.name}/{name}: {cell_type} is neither a kit cell "
                                 "nor a module of the given netlists")
            self.connections.append(connection)

    def drive(self, bit, driver):
        net = self.nets.find(bit)
        if net.startswith("const:"):
            return
        previous = self.drivers.get(net)
        if previous is not None and previous != driver:
            raise CheckError(f"{self.module.name}: net {bit} has two drivers")
        self.drivers[net] = driver


class ClockTrace:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.levels = {}
        self.sources = {}
        self.lifted = {}
        self.busy = set()

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cells)
        return self.levels[name]

    def trace(self, level, bit):
        """(origin, gated) pairs for every way back from a net to a module input or a stop."""
        net = level.nets.find(bit)
        key = (level.module.name, net)
        if key in self.sources:
            return self.sources[key]
        if key in self.busy:
            return frozenset()
        self.busy.add(key)

        driver = level.drivers.get(net)
        if net.startswith("const:"):
            result = {("constant", False)}
        elif driver is None:
            result = {("undriven " + bit, False)}
        elif driver[0] == "input":
            result = {(("input", driver[1]), False)}
        elif driver[0] == "cell":
            result = self.through_cell(level, driver[1])
        else:
            result = self.through_child(level, driver[1], driver[2])

        self.busy.discard(key)
        self.sources[key] = frozenset(result)
        return self.sources[key]

    def through_cell(self, level, index):
        cell_type = level.module.instances[index][0]
        cell = self.cells[cell_type]
        connection = level.connections[index]
        if is_clock_gate(cell_type):
            return {(origin, True) for origin, _ in self.trace(level, connection["CLK"])} \
                if "CLK" in connection else {("unconnected gate", False)}
        inputs = [pin for pin, direction in cell.pins.items() if direction == "INPUT" and pin in connection]
        if cell.is_block or is_flop(cell_type) or is_latch(cell_type) or not inputs:
            return {("sequential or tie", False)}
        result = set()
        for pin in inputs:
            result |= self.trace(level, connection[pin])
        return result

    def through_child(self, level, index, port_bit):
        child = self.level(level.module.instances[index][0])
        result = set()
        for origin, gated in self.trace(child, port_bit):
            if isinstance(origin, tuple):
                parent_bit = level.connections[index].get(origin[1])
                if parent_bit is None:
                    result.add(("unconnected port", gated))
                    continue
                for outer, outer_gated in self.trace(level, parent_bit):
                    result.add((outer, gated or outer_gated))
            else:
                result.add((origin, gated))
        return result

    def lift(self, chain, pairs):
        """Carry pairs that end on a module input up through the instance chain to the top."""
        result = set()
        for origin, gated in pairs:
            if not isinstance(origin, tuple) or not chain:
                result.add((origin, gated))
                continue
            key = (chain, origin[1])
            if key not in self.lifted:
                parent_name, index = chain[-1]
                parent = self.level(parent_name)
                parent_bit = parent.connections[index].get(origin[1])
                if parent_bit is None:
                    self.lifted[key] = frozenset({("unconnected port", False)})
                else:
                    self.lifted[key] = frozenset(self.lift(chain[:-1], self.trace(parent, parent_bit)))
            for outer, outer_gated in self.lifted[key]:
                result.add((outer, gated or outer_gated))
        return result


def count(trace, top, clock):
    flops = Counter()
    gated = Counter()
    macros = Counter()
    gated_macros = Counter()
    broken = []

    def classify(pairs):
        from_clock = [is_gated for origin, is_gated in pairs if origin == ("input", clock)]
        return bool(from_clock), bool(from_clock) and all(from_clock)

    def walk(name, chain, group):
        level = trace.level(name)
        for index, (cell_type, instance, _, _) in enumerate(level.module.instances):
            where = group or (top + " own")
            if cell_type in trace.modules:
                walk(cell_type, chain + ((name, index),), group or f"{instance} ({cell_type})")
                continue
            cell = trace.cells[cell_type]
            connection = level.connections[index]
            if is_flop(cell_type):
                if "CLK" not in connection:
                    broken.append(f"{instance} has no clock")
                    continue
                pairs = trace.lift(chain, trace.trace(level, connection["CLK"]))
                if any(isinstance(origin, str) and origin.startswith(("undriven", "unconnected"))
                       for origin, _ in pairs):
                    broken.append(f"{instance}: clock {connection['CLK']} is not driven")
                on_clock, behind_gate = classify(pairs)
                flops[where] += on_clock
                gated[where] += behind_gate
            elif cell.is_block:
                clock_pins = [pin for pin, direction in cell.pins.items()
                              if direction == "INPUT" and "clk" in pin.lower() and pin in connection]
                for pin in clock_pins:
                    on_clock, behind_gate = classify(trace.lift(chain, trace.trace(level, connection[pin])))
                    macros[where] += on_clock
                    gated_macros[where] += behind_gate

    walk(top, (), None)
    return flops, gated, macros, gated_macros, broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="top netlist and the partitions' netlists")
    parser.add_argument("--top", help="top module (default: the one module nobody instantiates)")
    parser.add_argument("--clock", default="clk_core", help="root clock port")
    parser.add_argument("--min-pct", type=float, default=85.0)
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (macros)")
    args = parser.parse_args()

    cells, _ = read_lef(kit_lef_files() + args.lef)
    modules = read_verilog(args.netlists)
    top = args.top
    if top is None:
        tops = top_modules(modules)
        if len(tops) != 1:
            raise CheckError(f"can't tell the top among {', '.join(tops)}: give --top")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"no module {top} in the netlists")
    if modules[top].directions.get(args.clock) != "INPUT":
        raise CheckError(f"{top} has no input {args.clock}")

    trace = ClockTrace(modules, cells)
    flops, gated, macros, gated_macros, broken = count(trace, top, args.clock)

    for group in sorted(set(flops) | set(macros)):
        print(f"{NAME}: {group}: {gated[group]} of {flops[group]} {args.clock} flops behind a gate, "
              f"{gated_macros[group]} of {macros[group]} macro clock pins")
    if broken:
        for line in broken[:5]:
            print(f"{NAME}: {line}")
        raise CheckError(f"{len(broken)} flop clocks can't be traced")
    total = sum(flops.values())
    if total == 0:
        raise CheckError(f"no flop of {top} is clocked from {args.clock}")

    share = 100.0 * sum(gated.values()) / total
    print(f"FIGURE gated_flop_pct {share:.2f}")
    if share < args.min_pct:
        print(f"FAIL {NAME}: {share:.2f}% of {total} {args.clock} flops behind a gate, "
              f"against at least {args.min_pct:g}%")
        return 1
    print(f"PASS {NAME}: {share:.2f}% of {total} {args.clock} flops behind a gate, "
          f"against at least {args.min_pct:g}%")
    return 0


if __name__ == "__main__":
    # Clock traces recurse through buffer chains and, on a broken netlist,
    # through data cones, so the run gets a deep stack.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=lambda: status.append(run_check(NAME, main)))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)

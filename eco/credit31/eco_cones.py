#!/usr/bin/env python3
"""Fan-in cones of changed registers in a new netlist, for a layout ECO on the routed one."""

import argparse
import fnmatch
import sys

from netlist import CheckError, UnionFind, is_clock_gate, is_flop, is_latch, kit_lef_files, read_lef, read_verilog, run_check

NAME = "eco_cones"

# Register pins that carry the scan path or the clock, not the function
NON_FUNCTIONAL_PINS = {"SI", "SE", "CLK"}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def register_name(instance):
    """The register an instance holds, without the synthesis suffix ($_DFF_P_)."""
    return instance.split("$")[0]


class Flat:
    """One flat module with drivers and loads of every net bit."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        nets = UnionFind()
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"{module.name}: an assignment joins {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                nets.join(source, target)
        root = self.root = nets.find

        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.bits_of(port):
                if direction == "INPUT":
                    self.drivers[root(bit)] = ("port", port, bit)
                elif direction == "OUTPUT":
                    self.loads.setdefault(root(bit), []).append(("port", port, bit))

        for cell_type, name, named, ordered in module.instances:
            if ordered:
                raise CheckError(f"{module.name}: instance {name} connects pins by order")
            if cell_type not in cells:
                raise CheckError(f"{module.name}: instance {name} is a {cell_type}, which no LEF holds")
            pins = {}
            for pin_bits in named.items():
                for pin, bit in self.pin_bits(name, cell_type, *pin_bits):
                    self.connect(name, cell_type, pin, root(bit), pins)
            self.instances[name] = (cell_type, pins)

    def pin_bits(self, name, cell_type, pin, bits):
        """Single-bit pins of a connection; a bus pin of a block (LEF pins
        lane_lock[0] and up) takes the bits most significant first."""
        if pin in self.cells[cell_type].pins:
            if len(bits) > 1:
                raise CheckError(f"{name}.{pin} joins {len(bits)} bits")
            return [(pin, bit) for bit in bits]
        width = len(bits)
        if width == 0 or any(f"{pin}[{index}]" not in self.cells[cell_type].pins for index in range(width)):
            raise CheckError(f"{name}: {cell_type} has no pin {pin} of {width} bits")
        return [(f"{pin}[{width - 1 - position}]", bit) for position, bit in enumerate(bits)]

    def connect(self, name, cell_type, pin, bit, pins):
        pins[pin] = bit
        if self.cells[cell_type].pins[pin] == "OUTPUT":
            if bit in self.drivers:
                raise CheckError(f"net {bit} has two drivers ({name}.{pin} and {self.drivers[bit][1]})")
            self.drivers[bit] = ("cell", name, pin)
        else:
            self.loads.setdefault(bit, []).append(("cell", name, pin))

    def kind(self, name):
        cell_type = self.instances[name][0]
        if is_flop(cell_type) or is_latch(cell_type):
            return "register"
        if is_clock_gate(cell_type):
            return "clock_gate"
        if self.cells[cell_type].is_block:
            return "block"
        return "logic"

    def registers(self):
        return {name for name in self.instances if self.kind(name) == "register"}

    def readers(self, sources):
        """Endpoints that the output nets of the source registers reach
        through logic: register and block input pins and output ports."""
        found = set()
        seen = set()
        pending = []
        for name in sources:
            cell_type, pins = self.instances[name]
            pending.extend(bit for pin, bit in pins.items() if self.cells[cell_type].pins[pin] == "OUTPUT")
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, name, pin in self.loads.get(bit, []):
                if kind == "port":
                    found.add(("port", name, pin))
                    continue
                if self.kind(name) == "logic":
                    cell_type, pins = self.instances[name]
                    pending.extend(out for out_pin, out in pins.items()
                                   if self.cells[cell_type].pins[out_pin] == "OUTPUT")
                elif pin not in NON_FUNCTIONAL_PINS:
                    found.add(("pin", name, pin))
        return found

    def cone(self, bits):
        """Logic cells behind the given net bits, and the boundary net bits
        where the walk stopped (register, block and port outputs)."""
        cells = []
        boundary = {}
        seen = set()
        pending = list(bits)
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit.startswith("const:"):
                raise CheckError(f"the cone holds a constant ({bit}), which the ECO can't place")
            driver = self.drivers.get(bit)
            if driver is None:
                raise CheckError(f"net {bit} has no driver")
            kind, name, pin = driver
            if kind == "port":
                boundary[bit] = ("port", name, bit)
            elif self.kind(name) == "logic":
                cells.append(name)
                cell_type, pins = self.instances[name]
                pending.extend(net for in_pin, net in pins.items() if self.cells[cell_type].pins[in_pin] != "OUTPUT")
            else:
                boundary[bit] = (self.kind(name), name, pin)
        return sorted(set(cells)), boundary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views of the blocks and macros")
    parser.add_argument("--changed", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--out", required=True, help="cone list for the layout ECO")
    args = parser.parse_args()

    cells, _ = read_lef(kit_lef_files() + args.lef)
    designs = []
    for path in (args.netlist, args.routed):
        modules = read_verilog([path])
        if args.top not in modules:
            raise CheckError(f"{path} holds no module {args.top}")
        designs.append(Flat(modules[args.top], cells))
    new, routed = designs

    # Register names of both netlists
    new_registers = new.registers()
    routed_registers = routed.registers()
    added = sorted(new_registers - routed_registers)
    dropped = sorted(routed_registers - new_registers)
    print(f"{NAME}: {len(new_registers & routed_registers)} registers in both netlists, "
          f"{len(added)} only in the new one, {len(dropped)} only in the routed one")
    for name in added:
        print(f"{NAME}: new register {name}")
    if dropped:
        raise CheckError(f"registers of the routed netlist missing from the new one: {', '.join(dropped[:5])}")
    unexpected = [name for name in added if not matches(register_name(name), args.changed)]
    if unexpected:
        raise CheckError(f"new registers outside the changed ones: {', '.join(unexpected[:5])}")

    # Changed registers and what reads them
    # A register, block pin or port that reads a changed register through
    # logic, in either netlist, takes its cone from the new netlist too.
    seeds = sorted(name for name in new_registers if matches(register_name(name), args.changed))
    if not seeds:
        raise CheckError(f"no register matches {' '.join(args.changed)}")
    old_seeds = [name for name in seeds if name in routed_registers]
    endpoints = {("pin", name, "D") for name in seeds}
    endpoints |= new.readers(seeds)
    for kind, name, pin in routed.readers(old_seeds):
        if kind == "pin" and name not in new.instances:
            raise CheckError(f"{name}.{pin} reads a changed register in the routed netlist but is not in the new one")
        endpoints.add((kind, name, pin))

    # Endpoint nets in the new netlist
    targets = []
    for kind, name, pin in sorted(endpoints):
        if kind == "port":
            targets.append((kind, name, pin, new.root(pin)))
            continue
        bit = new.instances[name][1].get(pin)
        if bit is None:
            raise CheckError(f"{name}.{pin} is not connected in the new netlist")
        targets.append((kind, name, pin, bit))
    logic, boundary = new.cone([bit for *_, bit in targets])

    # Nets of the cone get new names, boundary nets stand for what drives them.
    names = {}
    for number, bit in enumerate(sorted({net for name in logic for net in new.instances[name][1].values()}
                                        | {bit for *_, bit in targets})):
        if bit not in boundary:
            names[bit] = f"n{number}"

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.netlist}\n")
        for bit, (kind, name, pin) in sorted(boundary.items()):
            if kind == "register" and name in added:
                out.write(f"input {names.setdefault(bit, 'q_' + str(len(names)))} new_register {name} {pin}\n")
            elif kind == "port":
                out.write(f"input {names.setdefault(bit, 'p_' + str(len(names)))} port {name} {pin}\n")
            else:
                out.write(f"input {names.setdefault(bit, 'b_' + str(len(names)))} {kind} {name} {pin}\n")
        for name in added:
            cell_type, pins = new.instances[name]
            outputs = [(pin, bit) for pin, bit in sorted(pins.items()) if cells[cell_type].pins[pin] == "OUTPUT"]
            if len(outputs) != 1:
                raise CheckError(f"new register {name} has {len(outputs)} outputs connected")
            pin, bit = outputs[0]
            out.write(f"register {name} {cell_type} {pin} {names.setdefault(bit, f'q_{len(names)}')}\n")
        for name in logic:
            cell_type, pins = new.instances[name]
            connections = " ".join(f"{pin} {names[bit]}" for pin, bit in sorted(pins.items()))
            out.write(f"cell {name} {cell_type} {connections}\n")
        for kind, name, pin, bit in targets:
            out.write(f"endpoint {kind} {name} {pin} {names[bit]}\n")

    counts = {}
    for kind, *_ in boundary.values():
        counts[kind] = counts.get(kind, 0) + 1
    print(f"{NAME}: {len(seeds)} changed registers ({len(added)} new), {len(targets)} endpoints, "
          f"{len(logic)} cells, {len(boundary)} boundary nets "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))})")
    for kind, name, pin, _ in targets:
        print(f"{NAME}: endpoint {name}{'.' + pin if kind == 'pin' else ''}")
    print(f"{NAME}: wrote {args.out}")


if __name__ == "__main__":
    sys.exit(run_check(NAME, main))

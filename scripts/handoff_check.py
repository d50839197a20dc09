#!/usr/bin/env python3
"""Hand-off folder of one level: every view present and not empty, and a pin order that places each port once."""

import argparse
import hashlib
import os
import re

from netlist import CheckError, read_verilog, run_check

SIDES = ("north", "east", "south", "west")


def read_pin_order(path):
    pins = {}
    header = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != ["pin", "side", "layer", "position_um"]:
                    raise CheckError(f"{path}:{number}: unexpected header {line!r}")
                continue
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, 4 expected")
            name, side, layer, position = fields
            if side not in SIDES:
                raise CheckError(f"{path}:{number}: side {side!r}")
            if not re.fullmatch(r"M\d", layer):
                raise CheckError(f"{path}:{number}: layer {layer!r}")
            float(position)
            if name in pins:
                raise CheckError(f"{path}:{number}: pin {name} listed twice")
            pins[name] = (side, layer, float(position))
    if header is None:
        raise CheckError(f"{path}: no header")
    return pins


def read_sums(path):
    sums = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                raise CheckError(f"{path}:{number}: unreadable line {line.strip()!r}")
            sums[match.group(2)] = match.group(1)
    return sums


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="file names the folder must hold")
    args = parser.parse_args()

    problems = []
    for name in args.expect:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} empty")

    sums_path = os.path.join(args.folder, "SHA256SUMS")
    if not os.path.isfile(sums_path):
        problems.append("SHA256SUMS missing")
    else:
        sums = read_sums(sums_path)
        for name in args.expect:
            if name not in sums:
                problems.append(f"{name} not in SHA256SUMS")
            elif os.path.isfile(os.path.join(args.folder, name)) and sha256(os.path.join(args.folder, name)) != sums[name]:
                problems.append(f"{name} differs from its SHA256SUMS line")

    netlist = os.path.join(args.folder, f"{args.top}.v")
    order = os.path.join(args.folder, f"{args.top}.pin_order.tsv")
    pins = {}
    if os.path.isfile(netlist) and os.path.isfile(order):
        modules = read_verilog([netlist])
        if args.top not in modules:
            raise CheckError(f"{netlist}: no module {args.top}")
        module = modules[args.top]
        ports = [bit for name in module.ports for bit in module.bits_of(name)]
        pins = read_pin_order(order)
        unplaced = [bit for bit in ports if bit not in pins]
        unknown = sorted(set(pins) - set(ports))
        if unplaced:
            problems.append(f"{len(unplaced)} ports not in the pin order, first {unplaced[0]}")
        if unknown:
            problems.append(f"{len(unknown)} pin order entries that are not ports, first {unknown[0]}")

    if problems:
        raise CheckError(f"{args.folder}: " + "; ".join(problems))
    sides = {side: sum(1 for entry in pins.values() if entry[0] == side) for side in SIDES}
    print(f"PASS handoff {args.top}: {len(args.expect)} files, {len(pins)} pins "
          + " ".join(f"{side} {count}" for side, count in sides.items()))


if __name__ == "__main__":
    run_check("handoff", main)

#!/usr/bin/env python3
"""Hand-off folder of one level: every view present and not empty, a pin order that places each port once, and
no file that reads or names a file outside the folder.

Constraint files (.sdc, .tcl) are read as Tcl, so each is scanned whole: every source, include, load or read_* command
must name a file in the folder, no line may hold an absolute or a '..' path, comments included, and none may call the
sign-off SDC helper's procedures. Netlists and Liberty files can pull in another file only by `include and
include_file, which must name a file in the folder. LEF, SPEF, the pin order and SHA256SUMS have no such statement and
the GDS is binary, so these are not scanned.
"""

import argparse
import hashlib
import os
import re

from netlist import CheckError, read_verilog, run_check

SIDES = ("north", "east", "south", "west")

SCRIPT_SUFFIXES = (".sdc", ".tcl")
NETLIST_SUFFIXES = (".v", ".sv")
LIBERTY_SUFFIXES = (".lib",)
READ_COMMAND = re.compile(r"(?:^|[;\[]|\{\s)\s*(source|include|load|read_\w+)\s+([^;\]]*)")
HELPER_PROCEDURE = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)")
TCL_TOKEN = re.compile(r"[^\s{}\[\]\";]+")
VERILOG_INCLUDE = re.compile(r"^\s*`include\s+\"?([^\"\s]+)")
LIBERTY_INCLUDE = re.compile(r"\binclude_file\s*\(\s*\"?([^\")\s]+)")


def outside(token):
    """An absolute path, a home path or one that climbs out with '..'."""
    return (token.startswith(("/", "~")) and len(token) > 1) or ".." in token.split("/")


def named_file(folder, target):
    """Why a file that a command reads is not one of the folder's own, or None."""
    if outside(target):
        return "a file outside the folder"
    if any(mark in target for mark in "/$[") or not os.path.isfile(os.path.join(folder, target)):
        return "not a file in the folder"
    return None


def logical_lines(path):
    """(first line number, text) of each Tcl command line, with backslash continuations joined."""
    with open(path, errors="replace") as source:
        start, parts = None, []
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if start is None:
                start = number
            continued = (len(line) - len(line.rstrip("\\"))) % 2 == 1
            parts.append(line[:-1] if continued else line)
            if not continued:
                yield start, " ".join(parts)
                start, parts = None, []
        if parts:
            yield start, " ".join(parts)


def scan_script(folder, name):
    problems = []
    for number, line in logical_lines(os.path.join(folder, name)):
        comment = line.lstrip().startswith("#")
        named = set()
        if not comment:
            for match in READ_COMMAND.finditer(line):
                command = match.group(1)
                words = [word for word in TCL_TOKEN.findall(match.group(2)) if not word.startswith("-")]
                if not words:
                    problems.append(f"{name}:{number}: {command} with no file name")
                    continue
                target = words[-1]
                reason = named_file(folder, target)
                if reason:
                    problems.append(f"{name}:{number}: {command} {target}, {reason}")
                    named.add(target)
            for match in HELPER_PROCEDURE.finditer(line):
                problems.append(f"{name}:{number}: {match.group(1)}, a procedure of the sign-off SDC helper")
        for token in TCL_TOKEN.findall(line):
            if token not in named and outside(token):
                problems.append(f"{name}:{number}: path {token} outside the folder")
    return problems


def scan_includes(folder, name, pattern, statement):
    problems = []
    with open(os.path.join(folder, name), errors="replace") as source:
        for number, line in enumerate(source, 1):
            for match in pattern.finditer(line):
                reason = named_file(folder, match.group(1))
                if reason:
                    problems.append(f"{name}:{number}: {statement} {match.group(1)}, {reason}")
    return problems


def scan_folder(folder):
    """Problems, and the number of files scanned of each kind."""
    problems = []
    scanned = {"constraint": 0, "netlist": 0, "Liberty": 0}
    for name in sorted(os.listdir(folder)):
        if not os.path.isfile(os.path.join(folder, name)):
            continue
        if name.endswith(SCRIPT_SUFFIXES):
            problems += scan_script(folder, name)
            scanned["constraint"] += 1
        elif name.endswith(NETLIST_SUFFIXES):
            problems += scan_includes(folder, name, VERILOG_INCLUDE, "`include")
            scanned["netlist"] += 1
        elif name.endswith(LIBERTY_SUFFIXES):
            problems += scan_includes(folder, name, LIBERTY_INCLUDE, "include_file")
            scanned["Liberty"] += 1
    return problems, scanned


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

    references, scanned = scan_folder(args.folder)
    problems += references

    if problems:
        raise CheckError(f"{args.folder}: " + "; ".join(problems))
    sides = {side: sum(1 for entry in pins.values() if entry[0] == side) for side in SIDES}
    print(f"PASS handoff {args.top}: {len(args.expect)} files, {len(pins)} pins "
          + " ".join(f"{side} {count}" for side, count in sides.items())
          + "; scanned for outside files: " + ", ".join(f"{count} {kind}" for kind, count in scanned.items()))


if __name__ == "__main__":
    run_check("handoff", main)

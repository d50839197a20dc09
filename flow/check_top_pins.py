#!/usr/bin/env python3
"""Holds the top's pins to their planned edges, from a floorplanned or placed DEF."""

import argparse
import re
import sys
from pathlib import Path

# Clock, reset and ring pins lie within this distance of the SW corner,
# measured along the edge.
CORNER_REACH = 25.0
EDGE_TOLERANCE = 0.5

GROUPS = [
    ("lane", re.compile(r"^rx_(?:clk|rst_n|valid|data)_(\d+)(?:\[\d+\])?$"), {"south"}),
    ("output", re.compile(r"^(?:out_data\[\d+\]|out_valid|out_port\[\d+\]|credit_return\[\d+\])$"), {"north"}),
    ("corner", re.compile(r"^(?:clk_core|core_rst_n|ring_clk|ring_rst_n|ring_in_\w+|ring_out_\w+)(?:\[\d+\])?$"),
     {"west", "south"}),
    ("scan", re.compile(r"^scan_\w+(?:\[\d+\])?$"), {"west"}),
]
REQUIRED = ["clk_core", "core_rst_n", "ring_clk", "ring_rst_n", "ring_in_valid", "ring_out_valid",
            "ring_out_data[31]", "out_valid", "rx_clk_0", "rx_clk_15"]


def fail(message):
    print(f"FAIL top_pins: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path}: no units or die area")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    partitions = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+u_port(\d+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if match:
            port, master, x, y, orientation = match.groups()
            partitions[int(port)] = (master, int(x) / scale, int(y) / scale, orientation)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            fail(f"unparsed pin entry: {entry.strip()[:80]}")
        name = name.group(1).replace("\\", "")
        if re.search(r"\+\s+(?:SPECIAL|USE\s+(?:POWER|GROUND))", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place:
            fail(f"pin {name} is not placed")
        pins[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    return die, partitions, pins


def lef_size(path, master):
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master),
                      Path(path).read_text(), re.S)
    if not match:
        fail(f"{path}: no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    if distances[side] > EDGE_TOLERANCE:
        return None
    return side


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-lef", required=True)
    args = parser.parse_args()

    die, partitions, pins = read_def(args.def_file)
    if sorted(partitions) != [0, 1, 2, 3]:
        fail(f"expected placed u_port0 to u_port3, found {sorted(partitions)}")
    missing = [name for name in REQUIRED if name not in pins]
    if missing:
        fail(f"no pin {', '.join(missing)}")

    spans = {}
    for port, (master, x, _, orientation) in partitions.items():
        width, height = lef_size(args.partition_lef, master)
        if orientation in ("E", "W", "FE", "FW"):
            width = height
        spans[port] = (x, x + width)

    errors = []
    counts = {name: 0 for name, _, _ in GROUPS}
    for name, (x, y) in sorted(pins.items()):
        side = edge_of(die, x, y)
        for group, pattern, sides in GROUPS:
            match = pattern.match(name)
            if match:
                break
        else:
            errors.append(f"{name}: no planned edge")
            continue
        counts[group] += 1
        if side not in sides:
            errors.append(f"{name}: on the {side or 'inside'} edge at ({x:.2f}, {y:.2f}), planned {'/'.join(sorted(sides))}")
            continue
        if group == "lane":
            west, east = spans[int(match.group(1)) // 4]
            if not west <= x <= east:
                errors.append(f"{name}: x {x:.2f} outside u_port{int(match.group(1)) // 4} ({west:.2f} to {east:.2f})")
        if group == "corner":
            along = y - die[1] if side == "west" else x - die[0]
            if along > CORNER_REACH:
                errors.append(f"{name}: {along:.2f} um from the SW corner, more than {CORNER_REACH}")

    for message in errors[:20]:
        print(f"  {message}")
    if errors:
        fail(f"{len(errors)} of {len(pins)} pins off their planned edges")
    print(f"PASS top_pins: {len(pins)} pins, " + ", ".join(f"{count} {group}" for group, count in counts.items())
          + f"; corner pins within {CORNER_REACH} um of the SW corner")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds the top's pins to their planned edges, from a floorplanned or placed DEF."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Def, Lef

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

    layout = Def(args.def_file)
    die = layout.die
    declared = re.search(r"^PINS\s+(\d+)\s*;", Path(args.def_file).read_text(), re.M)
    if not declared or int(declared.group(1)) != len(layout.pins):
        fail(f"read {len(layout.pins)} pins of the {declared.group(1) if declared else 'missing'} the PINS section declares")
    pins = {}
    for name, pin in layout.pins.items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            fail(f"pin {name} is not placed")
        pins[name] = pin["location"]
    missing = [name for name in REQUIRED if name not in pins]
    if missing:
        fail(f"no pin {', '.join(missing)}")

    lef = Lef([args.partition_lef])
    spans = {}
    for port in range(4):
        master, location = layout.components.get(f"u_port{port}", (None, None))
        if location is None or master not in lef.size:
            fail(f"u_port{port} is not a placed block of the given LEF")
        x, _, orientation = location
        width, height = lef.size[master]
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

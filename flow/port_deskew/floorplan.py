#!/usr/bin/env python3
"""Outline, macro and pin places of port_deskew from its synthesized netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION = 0.54
# Height over width. The top stands four partitions in a 3:1 outline, and a
# partition of about 114 x 98 um leaves the top's strip the 69.4 um that routed
# there (doc/floorplan.rst).
ASPECT = 98.0 / 114.0
# Scan flops, the clock tree, taps, repair and hold buffers grow the cell area
# from the synthesized netlist to the routed one. 4,628 um2 routed against
# 3,506 um2 synthesized at 4ac7ca0.
GROWTH = 1.32
DIE_MARGIN = 1.08              # die edge to core edge, four rows
SITE = (0.054, 0.27)
MACRO = "fakeregfile_128x64"
CENTER_CHANNEL = 18.0          # between the two inner macros' pin edges
OUTER_CHANNEL = 11.0           # in front of each outer macro's pin edge
M4_TRACKS = (0.012, 0.048)     # offset and pitch, horizontal
M5_TRACKS = (0.012, 0.048)     # offset and pitch, vertical
PIN_STEP = 2                   # pins on every other track, for the spacing rule
PIN_DEPTH = 0.192
EDGE_CLEARANCE = 1.0           # from a die corner to the first pin

# Instance groups by name in the flat netlist
SOUTH = re.compile(r"^\\?u_(lane|rx_reset|rx_mux)\d")
NORTH = re.compile(r"^\\?u_(crossbar|marker_strip|gearbox)\.")
LANE_OF_MACRO = re.compile(r"u_fifo(\d)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, top):
    """Instances (name, master) and ports (name, direction, width) of the top."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports.append((name, direction, None))
            else:
                ports.append((name, direction, (int(high), int(low))))

    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append((name.lstrip("\\"), master))
    return instances, ports


def snap(value, step, offset=0.0):
    return offset + round((value - offset) / step) * step


def on_track(value, tracks):
    offset, pitch = tracks
    return snap(value, pitch, offset)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="port_deskew")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances, ports = read_netlist(args.netlist, args.top)
    bits = {}
    for name, direction, width in ports:
        if width is None:
            bits[name] = [name]
        else:
            high, low = width
            bits[name] = [f"{name}[{index}]" for index in range(low, high + 1)]

    # Areas
    cell_area = south = north = 0.0
    macros = []
    for name, master in instances:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master == MACRO:
            lane = LANE_OF_MACRO.search(name)
            if not lane:
                sys.exit(f"floorplan: no lane in macro name {name}")
            macros.append((int(lane.group(1)), name))
            continue
        area = width * height
        cell_area += area
        if SOUTH.match(name):
            south += area
        elif NORTH.match(name):
            north += area
    if sorted(lane for lane, _ in macros) != [0, 1, 2, 3]:
        sys.exit(f"floorplan: expected one {MACRO} for each lane, found {macros}")
    macro_width, macro_height = sizes[MACRO]
    macro_area = 4 * macro_width * macro_height

    # Outline
    # The north edge must hold every north pin on every other M5 track, which
    # can make the core wider than the aspect ratio alone.
    north_count = len(bits["pack_data"]) + len(bits["lane_lock"]) + 5
    north_width = north_count * M5_TRACKS[1] * PIN_STEP + 2 * EDGE_CLEARANCE
    core_area = (cell_area * GROWTH + macro_area) / UTILIZATION
    core_width = snap(max((core_area / ASPECT) ** 0.5, north_width), SITE[0] * 8)
    core_height = snap(core_area / core_width, SITE[1] * 2)
    die_width = core_width + 2 * DIE_MARGIN
    die_height = core_height + 2 * DIE_MARGIN
    core = (DIE_MARGIN, DIE_MARGIN, DIE_MARGIN + core_width, DIE_MARGIN + core_height)
    utilization = (cell_area * GROWTH + macro_area) / (core_width * core_height)

    # Macro row
    # Each macro stands in its lane's quarter with its pin edge facing the
    # middle, where deskew_control drives all four read addresses. Lanes 0 and
    # 1 face east and lanes 2 and 3 west, all flipped so that the read data
    # pins face north toward the crossbar. The row splits the free height in
    # the ratio of the lane logic (south) to the crossbar and gearbox (north).
    middle = core[0] + core_width / 2
    inner = CENTER_CHANNEL / 2
    outer = inner + macro_width + OUTER_CHANNEL
    pin_edges = {0: middle - outer, 1: middle - inner, 2: middle + inner, 3: middle + outer}
    orientations = {0: "R180", 1: "R180", 2: "MX", 3: "MX"}
    free_height = core_height - macro_height
    row_bottom = core[1] + free_height * south / (south + north)

    # Macro pins are 0.06 um above a multiple of 0.144 from the macro's edge,
    # so the row is shifted to put them on M4 tracks and keep it on the rows.
    placements = {}
    for lane, edge in pin_edges.items():
        left = edge - macro_width if orientations[lane] == "R180" else edge
        x = snap(left, 0.432)
        y = None
        for step in range(0, 64):
            for sign in (1, -1):
                candidate = snap(row_bottom, SITE[1] * 2, core[1]) + sign * step * SITE[1] * 2
                pin = candidate + macro_height - 0.06
                if abs(on_track(pin, M4_TRACKS) - pin) < 1e-6:
                    y = candidate
                    break
            if y is not None:
                break
        placements[lane] = (round(x, 4), round(y, 4), orientations[lane])

    # Pins
    placed = {}

    def row_of(names, layer, edge, center, tracks):
        offset, pitch = tracks
        step = pitch * PIN_STEP
        first = on_track(center - step * (len(names) - 1) / 2, tracks)
        for index, name in enumerate(names):
            if name in placed:
                sys.exit(f"floorplan: pin {name} placed twice")
            placed[name] = (layer, edge, round(first + index * step, 4))

    # North: the pack_data bits in order from west to east around clk_core,
    # which sits at the middle of the edge.
    pack = bits["pack_data"]
    north_middle = ["core_reset", "core_restart", "pack_slot", "clk_core", "pack_valid"] + bits["lane_lock"]
    north_pins = pack[:512] + north_middle + pack[512:]
    clock_index = north_pins.index("clk_core")
    pitch = M5_TRACKS[1] * PIN_STEP
    if len(north_pins) * pitch > die_width - 2 * EDGE_CLEARANCE:
        sys.exit(f"floorplan: {len(north_pins)} north pins do not fit {die_width:.2f} um on M5")
    center = die_width / 2 + (len(north_pins) - 1) / 2 * pitch - clock_index * pitch
    row_of(north_pins, "M5", "north", center, M5_TRACKS)

    # South: each lane under its own macro, clock in the middle of its group
    for lane, (x, _, _) in placements.items():
        data = bits[f"rx_data_{lane}"]
        group = data[:32] + [f"rx_valid_{lane}", f"rx_clk_{lane}", f"rx_rst_n_{lane}"] + data[32:]
        row_of(group, "M5", "south", x + macro_width / 2, M5_TRACKS)

    # West and east: the ring in and out at equal heights, so that the ring
    # runs straight across the channel between neighbouring partitions. Scan
    # ports on the west, the lane chains low and the core chains high.
    ring_in = (["ring_clk", "ring_reset", "ring_in_valid", "ring_in_write", "ring_in_ack"]
               + bits["ring_in_node"] + bits["ring_in_addr"] + bits["ring_in_data"])
    ring_out = [name.replace("ring_in_", "ring_out_") for name in ring_in[2:]]
    middle_height = die_height / 2
    row_of(ring_in + ["scan_in_ring", "scan_out_ring"], "M4", "west", middle_height, M4_TRACKS)
    for name in ring_out:
        layer, _, y = placed[name.replace("ring_out_", "ring_in_")]
        placed[name] = ("M4", "east", y)
    lane_scan = bits["scan_in_rx"] + bits["scan_out_rx"] + ["scan_clk", "scan_mode"]
    row_of(lane_scan, "M4", "west", core[1] + core_height * 0.2, M4_TRACKS)
    core_scan = ["scan_en"] + bits["scan_in_core"] + bits["scan_out_core"]
    row_of(core_scan, "M4", "west", core[1] + core_height * 0.8, M4_TRACKS)

    missing = [name for group in bits.values() for name in group if name not in placed]
    if missing:
        sys.exit(f"floorplan: no place for ports {missing}")

    # Files
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        "# Written by flow/port_deskew/floorplan.py\n"
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    lines = ["# Lane FIFO macro places, written by flow/port_deskew/floorplan.py", ""]
    lines.append("set places {")
    for lane in sorted(placements):
        x, y, orient = placements[lane]
        lines.append(f"    {lane} {{{x} {y} {orient}}}")
    lines.append("}")
    lines += [
        "",
        "foreach inst [[ord::get_db_block] getInsts] {",
        f"    if {{[[$inst getMaster] getName] ne \"{MACRO}\"}} {{",
        "        continue",
        "    }",
        f"    if {{![regexp {{{LANE_OF_MACRO.pattern}}} [$inst getName] -> lane]}} {{",
        "        utl::error FLW 921 \"No lane in macro name [$inst getName].\"",
        "    }",
        "    lassign [dict get $places $lane] x y orient",
        "    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient",
        "}",
        "",
    ]
    (out / "macros.tcl").write_text("\n".join(lines))

    lines = ["# Pin places by interface and edge, written by flow/port_deskew/floorplan.py", ""]
    for name, (layer, edge, position) in placed.items():
        if edge in ("north", "south"):
            location = f"{position} {die_height if edge == 'north' else 0.0}"
            size = f"{M5_TRACKS[1] / 2} {PIN_DEPTH}"
        else:
            location = f"{die_width if edge == 'east' else 0.0} {position}"
            size = f"{PIN_DEPTH} {M4_TRACKS[1] / 2}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} "
                     f"-pin_size {{{size}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # Pin order for integration, by edge and then along it (x on north and
    # south, y on east and west)
    sides = ["north", "east", "south", "west"]
    lines = ["# Pin order of port_deskew, written by flow/port_deskew/floorplan.py",
             "pin\tside\tlayer\tposition_um"]
    for name, (layer, edge, position) in sorted(placed.items(),
                                                 key=lambda item: (sides.index(item[1][1]), item[1][2])):
        lines.append(f"{name}\t{edge}\t{layer}\t{position:.4f}")
    (out / "pin_order.tsv").write_text("\n".join(lines) + "\n")

    figures = {
        "cell_area_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "south_area_um2": round(south, 2),
        "north_area_um2": round(north, 2),
        "die_um": [round(die_width, 3), round(die_height, 3)],
        "core_um": [round(core_width, 3), round(core_height, 3)],
        "planned_routed_utilization": round(utilization, 4),
        "macros": {str(lane): placements[lane] for lane in sorted(placements)},
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, "
          f"cells {cell_area:.0f} um2, planned routed utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()

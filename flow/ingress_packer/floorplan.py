#!/usr/bin/env python3
"""Floorplan of ingress_packer, derived from the size of the port_deskew abstract."""

import argparse
import math
import pathlib
import re

# Kit grid (um)
ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048
M6_PITCH = 0.064

# A partition origin on these steps keeps the partition's own tracks on the
# top's: M1, M3, M5 and M7 in x, M4 and M6 in y.
PARTITION_STEP_X = 0.576
PARTITION_STEP_Y = 0.192

# Outline
CORE_MARGIN = 4 * ROW
# Port buffers: four rows along the south edge under the partitions hold one
# input buffer for each lane pin. Rows stop ROW_HALO_Y short of a macro's
# top and bottom edges and ROW_HALO_X short of its sides.
PORT_BUFFER_ROWS = 4
ROW_HALO_X = 2.0
ROW_HALO_Y = 2 * ROW
WEST_COLUMN = 20.0
CHANNEL = 220 * SITE
CHANNEL_MAX = 12.0
EAST_COLUMN_MIN = 4.0
ASPECT = 3.0

# Bumps: a 40 um grid on M9, VDD and VSS alternating. A bump row runs
# through the middle of the slice cluster, the densest load of the block.
BUMP_PITCH = 40.0
BUMP_FIRST_X = 20.0

# Strip above the partitions: each side of the cluster carries one 1024-bit bus,
# and we give it at most half of the M4 and M6 tracks.
BUS_WIRES = 1024
BUS_TRACK_SHARE = 0.5

# Slice cluster, high in the strip: the write bus runs below it, and the
# output registers sit in the channels beside the slices' read data pins.
SLICES = 16
OUTPUT_ROWS = 8
SHARED_CHANNEL = 200 * SITE
OUTER_CHANNEL = 100 * SITE
CONTROL_SPAN = 1.6
# Back-to-back slices: their M1 to M3 blockages reach the macro edge, so the
# gap between them is at least the layers' spacing (18 nm, plus margin),
# never the 10 nm that rounding to the site grid alone leaves.
PAIR_GAP_MIN = 0.036

# Pins: a pin is PIN_WIDTH across the track and PIN_LENGTH into the die, on
# M5 (vertical) at the north and south edges and M4 (horizontal) at the west.
PIN_WIDTH = 0.024
PIN_LENGTH = 0.4
PIN_SIZE = {"M4": (PIN_LENGTH, PIN_WIDTH), "M5": (PIN_WIDTH, PIN_LENGTH)}
CORNER_PIN_PITCH = 4 * M4_PITCH
CORNER_PINS = ["clk_core", "core_rst_n", "ring_clk", "ring_rst_n", "ring_in_*", "ring_out_*",
               "scan_clk", "scan_mode", "scan_en", "scan_in_*", "scan_out_*"]
CONTROL_PINS = ["out_valid", "out_port*", "credit_return*"]


def macro_size(lef, name):
    text = pathlib.Path(lef).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        raise SystemExit(f"{lef}: no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def plan(partition, slice_macro):
    part_w, part_h = partition
    slice_w, slice_h = slice_macro

    # Outline: partition row plus columns, then 3:1, then the strip check
    row_width = 4 * part_w + 3 * CHANNEL
    strip_min = BUS_WIRES / (BUS_TRACK_SHARE * (1 / M4_PITCH + 1 / M6_PITCH))
    width = 2 * CORE_MARGIN + WEST_COLUMN + row_width + EAST_COLUMN_MIN
    partition_floor = PORT_BUFFER_ROWS * ROW + ROW_HALO_Y
    core_height = max(width / ASPECT - 2 * CORE_MARGIN, partition_floor + part_h + strip_min)
    rows = math.ceil(core_height / ROW - 1e-6)
    height = round(rows * ROW + 2 * CORE_MARGIN, 4)
    width = round(ASPECT * height, 4)
    core = (CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 4), round(height - CORE_MARGIN, 4))

    # Partitions over the port buffer rows
    west_x = math.ceil((core[0] + WEST_COLUMN) / PARTITION_STEP_X - 1e-6) * PARTITION_STEP_X
    south_y = math.ceil((core[1] + partition_floor) / PARTITION_STEP_Y - 1e-6) * PARTITION_STEP_Y
    pitch = math.floor((part_w + CHANNEL) / PARTITION_STEP_X + 1e-6) * PARTITION_STEP_X
    partitions = [(round(west_x + port * pitch, 4), round(south_y, 4)) for port in range(4)]
    row_east = partitions[3][0] + part_w
    channels = [round(partitions[port + 1][0] - partitions[port][0] - part_w, 4) for port in range(3)]
    if max(channels) > CHANNEL_MAX:
        raise SystemExit(f"channels of {max(channels)} um, wider than {CHANNEL_MAX}")

    # Strip
    strip_bottom = south_y + part_h
    strip = (core[0], strip_bottom, core[2], core[3])

    # Cluster: pairs back to back, pin edges on shared channels, centred on the partition row
    cluster_width = SLICES * slice_w + (SLICES // 2 - 1) * SHARED_CHANNEL + 2 * OUTER_CHANNEL
    cluster_x = (partitions[0][0] + row_east) / 2 - cluster_width / 2
    cluster_y = snap(strip[3] - OUTPUT_ROWS * ROW - slice_h, M4_PITCH)
    slices = []
    spans = []
    x = cluster_x + OUTER_CHANNEL
    for pair in range(SLICES // 2):
        # Left slice has its pins on the west edge, right slice on the east edge.
        # Both are flipped in y, so read data leaves at the top, toward the output pins.
        left_channel = OUTER_CHANNEL if pair == 0 else SHARED_CHANNEL / 2
        right_channel = OUTER_CHANNEL if pair == SLICES // 2 - 1 else SHARED_CHANNEL / 2
        left_x = snap(x, SITE)
        right_x = round(math.ceil((left_x + slice_w + PAIR_GAP_MIN) / SITE - 1e-6) * SITE, 4)
        slices.append((left_x, cluster_y, "MX"))
        spans.append((left_x - left_channel, right_x))
        slices.append((right_x, cluster_y, "R180"))
        spans.append((right_x, right_x + slice_w + right_channel))
        x = right_x + slice_w + SHARED_CHANNEL

    # Control pins take the middle of the central channel
    middle = (spans[SLICES // 2 - 1][1] + spans[SLICES // 2][0]) / 2
    spans[SLICES // 2 - 1] = (spans[SLICES // 2 - 1][0], middle - CONTROL_SPAN / 2)
    spans[SLICES // 2] = (middle + CONTROL_SPAN / 2, spans[SLICES // 2][1])

    return {
        "die": (0.0, 0.0, width, height),
        "core": core,
        "partition_size": partition,
        "partitions": partitions,
        "east_column": round(core[2] - row_east, 3),
        "channels": channels,
        "strip": strip,
        "strip_min": strip_min,
        "west_column": (core[0], core[1], round(west_x, 4), strip_bottom),
        "cluster": (cluster_x, cluster_y, cluster_x + cluster_width, cluster_y + slice_h),
        "slices": slices,
        "spans": spans,
        "control": (middle - CONTROL_SPAN / 2, middle + CONTROL_SPAN / 2),
        "port_buffer_rows": (core[1], round(core[1] + PORT_BUFFER_ROWS * ROW, 4)),
        "bump_first": (BUMP_FIRST_X, round(((cluster_y + slice_h / 2) % BUMP_PITCH) * 2) / 2),
    }


def tcl_list(values):
    return " ".join("%.4f" % value if isinstance(value, float) else str(value) for value in values)


def write_tcl(floorplan, path):
    die = floorplan["die"]
    lines = [
        "# Generated by flow/ingress_packer/floorplan.py from the partition abstract. Do not edit.",
        "",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        "",
        "set ::pin_size {%s}" % " ".join("%s {%s %s}" % (layer, *size) for layer, size in PIN_SIZE.items()),
        "set ::pin_order {}",
        "proc placed_pin {name side layer x y} {",
        "  place_pin -pin_name $name -layer $layer -location [list $x $y] \\",
        "    -pin_size [dict get $::pin_size $layer] -force_to_die_boundary",
        "  set along [expr {$side in {north south} ? $x : $y}]",
        "  lappend ::pin_order [list $name $side $layer [format %.4f $along] [lsearch {north east south west} $side]]",
        "}",
        "",
        "proc ports_matching {pattern} {",
        "  set names {}",
        "  foreach bterm [[ord::get_db_block] getBTerms] {",
        "    if {[string match $pattern [$bterm getName]]} {",
        "      lappend names [$bterm getName]",
        "    }",
        "  }",
        "  return [lsort -dictionary $names]",
        "}",
        "",
        "# Partitions, all R0, in port order from the west",
        "set partition_origin {%s}" % " ".join("{%s}" % tcl_list(origin) for origin in floorplan["partitions"]),
        "set partitions {}",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] getName] eq \"port_deskew\" && [regexp {u_port(\\d+)$} [$inst getName] -> port]} {",
        "    place_macro -macro_name [$inst getName] -location [lindex $partition_origin $port] -orientation R0 -exact",
        "    $inst setPlacementStatus FIRM",
        "    dict set partitions $port $inst",
        "  }",
        "}",
        "if {[dict size $partitions] != 4} {",
        "  error \"expected u_port0 to u_port3, found [dict size $partitions] partitions\"",
        "}",
        "",
        "# Slice macros in slice order, paired back to back",
        "set slice_place {%s}" % " ".join("{%s}" % tcl_list(entry) for entry in floorplan["slices"]),
        "set slices_found 0",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] getName] eq \"fakeregfile_64x64\" && [regexp {slice\\D*(\\d+)} [$inst getName] -> slice]} {",
        "    lassign [lindex $slice_place $slice] x y orientation",
        "    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation",
        "    $inst setPlacementStatus FIRM",
        "    incr slices_found",
        "  }",
        "}",
        "if {$slices_found != %d} {" % SLICES,
        "  error \"expected %d slice macros, found $slices_found\"" % SLICES,
        "}",
        "",
        "# Lane pins under the partition's own lane pins",
        "dict for {port inst} $partitions {",
        "  foreach iterm [$inst getITerms] {",
        "    set name [[$iterm getMTerm] getName]",
        "    if {![regexp {^(rx_[a-z_]*[a-z])_(\\d+)(\\[\\d+\\])?$} $name -> base lane bit]} {",
        "      continue",
        "    }",
        "    set box [$iterm getBBox]",
        "    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]",
        "    placed_pin \"${base}_[expr {4 * $port + $lane}]$bit\" south M5 $x %.4f" % (PIN_LENGTH / 2),
        "  }",
        "}",
        "",
        "# Output bus over its slice, control in the central channel",
        "set slice_span {%s}" % " ".join("{%s}" % tcl_list(span) for span in floorplan["spans"]),
        "for {set slice 0} {$slice < %d} {incr slice} {" % SLICES,
        "  lassign [lindex $slice_span $slice] west east",
        "  set pitch [expr {($east - $west) / 64.0}]",
        "  for {set bit 0} {$bit < 64} {incr bit} {",
        "    placed_pin \"out_data\\[[expr {64 * $slice + $bit}]\\]\" north M5 [expr {$west + ($bit + 0.5) * $pitch}] %.4f" % (die[3] - PIN_LENGTH / 2),
        "  }",
        "}",
        "set control {}",
        "foreach pattern {%s} {" % " ".join(CONTROL_PINS),
        "  lappend control {*}[ports_matching $pattern]",
        "}",
        "lassign {%s} west east" % tcl_list(floorplan["control"]),
        "set pitch [expr {($east - $west) / [llength $control]}]",
        "set index 0",
        "foreach name $control {",
        "  placed_pin $name north M5 [expr {$west + ($index + 0.5) * $pitch}] %.4f" % (die[3] - PIN_LENGTH / 2),
        "  incr index",
        "}",
        "",
        "# Clock, reset, ring and scan pins up the west edge from the SW corner",
        "set y %.4f" % (floorplan["core"][1] + 0.5),
        "foreach pattern {%s} {" % " ".join(CORNER_PINS),
        "  foreach name [ports_matching $pattern] {",
        "    placed_pin $name west M4 %.4f $y" % (PIN_LENGTH / 2),
        "    set y [expr {$y + %s}]" % CORNER_PIN_PITCH,
        "  }",
        "}",
        "",
        "# Every port must have a place by now",
        "foreach bterm [$block getBTerms] {",
        "  if {[$bterm getFirstPinPlacementStatus] eq \"NONE\"} {",
        "    error \"port [$bterm getName] has no place in the floorplan\"",
        "  }",
        "}",
        "",
        "# Pin order for integration, by edge and then along it",
        "set order [open [file join $::env(LEVEL_BUILD) floorplan pin_order.tsv] w]",
        "puts $order \"# Pin order of ingress_packer, written by the floorplan script from flow/ingress_packer/floorplan.py\"",
        "puts $order \"pin\\tside\\tlayer\\tposition_um\"",
        "foreach row [lsort -integer -index 4 [lsort -real -index 3 $::pin_order]] {",
        "  puts $order [join [lrange $row 0 3] \\t]",
        "}",
        "close $order",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


def write_make(floorplan, path):
    lines = [
        "# Generated by flow/ingress_packer/floorplan.py from the partition abstract. Do not edit.",
        "export DIE_AREA = %s" % tcl_list(floorplan["die"]),
        "export CORE_AREA = %s" % tcl_list(floorplan["core"]),
        "export MACRO_ROWS_HALO_X = %g" % ROW_HALO_X,
        "export MACRO_ROWS_HALO_Y = %g" % ROW_HALO_Y,
        "export BUMP_PITCH = %g" % BUMP_PITCH,
        "export BUMP_FIRST_X = %g" % floorplan["bump_first"][0],
        "export BUMP_FIRST_Y = %g" % floorplan["bump_first"][1],
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


def report(floorplan):
    die = floorplan["die"]
    part_w, part_h = floorplan["partition_size"]
    strip = floorplan["strip"]
    print("partition       %.3f x %.3f um" % (part_w, part_h))
    print("outline         %.3f x %.3f um (%.2f:1)" % (die[2], die[3], die[2] / die[3]))
    west = floorplan["west_column"]
    print("west column     %.3f um, east column %.3f um" % (west[2] - west[0], floorplan["east_column"]))
    print("channels        %s um" % ", ".join("%.3f" % width for width in floorplan["channels"]))
    print("strip           %.3f um high, needs %.3f um for the bus" % (strip[3] - strip[1], floorplan["strip_min"]))
    x0, y0, x1, y1 = floorplan["cluster"]
    print("cluster         x %.3f to %.3f, y %.3f to %.3f um, %.3f um above the partitions"
          % (x0, x1, y0, y1, y0 - strip[1]))
    low, high = floorplan["port_buffer_rows"]
    print("port buffers    rows from y %.3f to %.3f um, partitions at y %.3f um"
          % (low, high, floorplan["partitions"][0][1]))
    print("die area        %.0f um2" % (die[2] * die[3]))
    print("bumps           every %g um from (%g, %g) um" % (BUMP_PITCH, *floorplan["bump_first"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    floorplan = plan(macro_size(args.partition_lef, "port_deskew"), macro_size(args.slice_lef, "fakeregfile_64x64"))
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    write_make(floorplan, out / "floorplan.mk")
    write_tcl(floorplan, out / "floorplan.tcl")
    report(floorplan)


if __name__ == "__main__":
    main()

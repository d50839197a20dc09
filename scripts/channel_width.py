#!/usr/bin/env python3
"""Channels between the placed partitions and the partition utilization."""

import argparse
import re
import sys

from netlist import CheckError, kit_lef_files, read_def, read_lef, run_check

NAME = "channel_width"

# The partition is sized to 54% on its routed database, and we hold it to
# within one point of that.
UTILIZATION_ABOVE = 1.0
UTILIZATION_BELOW = 1.0


def core_box(layout, sites):
    if not layout.rows:
        raise CheckError(f"{layout.design}: the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise CheckError(f"{layout.design}: site {site} is not in the LEF files")
        site_width, site_height = sites[site]
        width = count_x * step_x if count_x > 1 else site_width
        height = count_y * step_y if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def utilization(layout, cells, sites):
    cell_area = 0.0
    macro_area = 0.0
    for name, master, *_ in layout.components:
        cell = cells.get(master)
        if cell is None:
            raise CheckError(f"{layout.design}: {name} is a {master}, which is not in the LEF files")
        if cell.is_block:
            macro_area += cell.area
        elif cell.kind != "CORE SPACER":
            # Taps count because they take row space from placement on.
            # Fill and decap only fill what placement left.
            cell_area += cell.area
    left, bottom, right, top = core_box(layout, sites)
    core_area = (right - left) * (top - bottom)
    return cell_area, macro_area, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_def", help="placed DEF of the top")
    parser.add_argument("partition_def", help="placed DEF of the partition")
    parser.add_argument("--instances", default="u_port[0-9]+", help="partition instances (regular expression)")
    parser.add_argument("--count", type=int, default=4, help="partition instances expected")
    parser.add_argument("--max-channel-um", type=float, default=12.0)
    parser.add_argument("--plan-utilization-pct", type=float, default=54.0)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    cells, sites = read_lef(kit_lef_files() + args.lef)
    top = read_def(args.top_def)
    partition = read_def(args.partition_def)
    if partition.die is None:
        raise CheckError(f"{args.partition_def}: no DIEAREA")

    # Partitions along the row
    pattern = re.compile(args.instances)
    placed = [component for component in top.components if pattern.fullmatch(component[0])]
    if len(placed) != args.count:
        raise CheckError(f"{args.top_def}: {len(placed)} partition instances, expected {args.count}")
    width = partition.die[2] - partition.die[0]
    height = partition.die[3] - partition.die[1]
    extents = []
    for name, master, x, y, orientation in placed:
        if master != partition.design:
            raise CheckError(f"{name} is a {master}, not {partition.design}")
        if x is None:
            raise CheckError(f"{name} is not placed")
        span = height if orientation in ("W", "E", "FW", "FE") else width
        extents.append((x, x + span, y, name))
    extents.sort()
    rows = {round(y, 3) for *_, y, _ in extents}
    if len(rows) != 1:
        raise CheckError("the partitions do not stand in one row: y = "
                         + ", ".join(f"{y:.3f}" for y in sorted(rows)))

    gaps = []
    for (_, right, _, name), (left, _, _, next_name) in zip(extents, extents[1:]):
        gaps.append(left - right)
        print(f"{NAME}: {name} to {next_name}: {left - right:.3f} um")
    widest = max(gaps)
    narrowest = min(gaps)

    cell_area, macro_area, core_area = utilization(partition, cells, sites)
    used = 100.0 * (cell_area + macro_area) / core_area
    print(f"{NAME}: {partition.design}: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {core_area:.1f} um2; cells alone over the core less macros: "
          f"{100.0 * cell_area / (core_area - macro_area):.2f}%")

    print(f"FIGURE channel_max_um {widest:.3f}")
    print(f"FIGURE partition_util_pct {used:.2f}")

    status = 0
    if narrowest < 0.0:
        print(f"FAIL {NAME}: partitions overlap by {-narrowest:.3f} um")
        status = 1
    elif widest > args.max_channel_um:
        print(f"FAIL {NAME}: widest channel {widest:.3f} um, against at most {args.max_channel_um:g} um")
        status = 1
    else:
        print(f"PASS {NAME}: widest channel {widest:.3f} um, against at most {args.max_channel_um:g} um")

    plan = args.plan_utilization_pct
    low, high = plan - UTILIZATION_BELOW, plan + UTILIZATION_ABOVE
    if low <= used <= high:
        print(f"PASS {NAME}: partition utilization {used:.2f}%, plan {plan:g}% ({low:g} to {high:g})")
    else:
        print(f"FAIL {NAME}: partition utilization {used:.2f}%, plan {plan:g}% ({low:g} to {high:g})")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(run_check(NAME, main))

#!/usr/bin/env python3
"""Clock insertion, skew and tap arrivals from a clock arrival table."""

import argparse
import csv
import re
import sys
from collections import defaultdict

from netlist import CheckError, run_check

NAME = "clock_targets"
ARRIVAL_COLUMNS = ["pin", "clock", "arrival_ps", "corner"]
PLAN_COLUMNS = ["tap", "planned_ps"]


def read_table(path, columns):
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise CheckError(f"{path}: header must be {' '.join(columns)}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != len(columns):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            rows.append((number, fields))
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}:{line}: '{text}' is not a number") from None


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="TSV files: pin, clock, arrival_ps, corner")
    parser.add_argument("--plan", required=True, help="TSV file: tap, planned_ps")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--partitions", default="u_port[0-9]+", help="partition instances (regular expression)")
    parser.add_argument("--partition-count", type=int, default=4, help="0 for a table of one level")
    parser.add_argument("--lane-clocks", default="rx_clk_[0-9]+")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--max-insertion-ps", type=float, default=600.0)
    parser.add_argument("--max-skew-ps", type=float, default=100.0)
    parser.add_argument("--max-level-skew-ps", type=float, default=80.0)
    parser.add_argument("--max-lane-insertion-ps", type=float, default=350.0)
    parser.add_argument("--max-lane-skew-ps", type=float, default=80.0)
    parser.add_argument("--tap-tolerance-ps", type=float, default=30.0)
    args = parser.parse_args()

    plan = {}
    for line, (tap, planned) in read_table(args.plan, PLAN_COLUMNS):
        plan[tap] = number(args.plan, line, planned)
    if not plan:
        raise CheckError(f"{args.plan}: no taps")

    # Arrivals at the judged corner; a pin listed twice keeps its later arrival
    arrivals = defaultdict(dict)
    corners = set()
    for path in args.arrivals:
        for line, (pin, clock, arrival, corner) in read_table(path, ARRIVAL_COLUMNS):
            value = number(path, line, arrival)
            corners.add(corner)
            if corner == args.corner:
                arrivals[clock][pin] = max(value, arrivals[clock].get(pin, value))
    if not arrivals:
        raise CheckError(f"no arrivals at corner {args.corner} (found: {', '.join(sorted(corners)) or 'none'})")

    # Core clock sinks by level
    # A flattened netlist may join the partition's instance name to the rest
    # with a dot instead of the hierarchy separator, so both are taken.
    partition = re.compile(f"({args.partitions})[/.]")
    levels = defaultdict(list)
    for pin, value in arrivals.get(args.clock, {}).items():
        if pin in plan:
            continue
        inside = partition.match(pin) if args.partition_count else None
        levels[inside.group(1) if inside else "top"].append(value)
    if "top" not in levels:
        raise CheckError(f"no {args.clock} sinks of the top level")
    found = sorted(level for level in levels if level != "top")
    if len(found) != args.partition_count:
        raise CheckError(f"{args.clock} sinks found in {len(found)} partitions ({', '.join(found) or 'none'}), "
                         f"expected {args.partition_count}; the table must come from a timing run "
                         "across the whole hierarchy")

    sinks = [value for values in levels.values() for value in values]
    insertion = max(sinks)
    skew = spread(sinks)
    level_skews = {level: spread(values) for level, values in levels.items()}
    worst_level = max(level_skews, key=level_skews.get)
    for level in sorted(levels):
        values = levels[level]
        print(f"{NAME}: {args.clock} {level}: {len(values)} sinks, {min(values):.1f} to {max(values):.1f} ps")

    # Lane clocks
    lane_pattern = re.compile(args.lane_clocks)
    lanes = {clock: list(pins.values()) for clock, pins in arrivals.items() if lane_pattern.fullmatch(clock)}
    if len(lanes) != args.lanes:
        raise CheckError(f"{len(lanes)} lane clocks in the table, expected {args.lanes}")
    lane_insertion = max(max(values) for values in lanes.values())
    lane_skews = {clock: spread(values) for clock, values in lanes.items()}
    worst_lane = max(lane_skews, key=lane_skews.get)

    # Taps against plan
    errors = {}
    for tap, planned in sorted(plan.items()):
        if tap not in arrivals.get(args.clock, {}):
            raise CheckError(f"tap {tap} has no {args.clock} arrival at corner {args.corner}")
        errors[tap] = arrivals[args.clock][tap] - planned
        print(f"{NAME}: tap {tap}: {arrivals[args.clock][tap]:.1f} ps, plan {planned:.1f} ps, "
              f"off by {errors[tap]:+.1f} ps")
    worst_tap = max(errors, key=lambda tap: abs(errors[tap]))
    tap_error = abs(errors[worst_tap])

    print(f"FIGURE clk_core_insertion_ps {insertion:.1f}")
    print(f"FIGURE clk_core_skew_ps {skew:.1f}")
    print(f"FIGURE clk_core_level_skew_ps {level_skews[worst_level]:.1f}")
    print(f"FIGURE rx_clk_insertion_ps {lane_insertion:.1f}")
    print(f"FIGURE rx_clk_skew_ps {lane_skews[worst_lane]:.1f}")
    print(f"FIGURE tap_error_ps {tap_error:.1f}")

    results = [
        (insertion <= args.max_insertion_ps,
         f"{args.clock} insertion {insertion:.1f} ps, against at most {args.max_insertion_ps:g}"),
        (skew <= args.max_skew_ps,
         f"{args.clock} skew across the block {skew:.1f} ps, against at most {args.max_skew_ps:g}"),
        (level_skews[worst_level] <= args.max_level_skew_ps,
         f"{args.clock} skew within {worst_level} {level_skews[worst_level]:.1f} ps, "
         f"against at most {args.max_level_skew_ps:g}"),
        (lane_insertion <= args.max_lane_insertion_ps,
         f"lane clock insertion {lane_insertion:.1f} ps, against at most {args.max_lane_insertion_ps:g}"),
        (lane_skews[worst_lane] <= args.max_lane_skew_ps,
         f"skew of {worst_lane} {lane_skews[worst_lane]:.1f} ps, against at most {args.max_lane_skew_ps:g}"),
        (tap_error <= args.tap_tolerance_ps,
         f"tap {worst_tap} off plan by {errors[worst_tap]:+.1f} ps, against at most {args.tap_tolerance_ps:g}"),
    ]
    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {NAME}: {text}")
    return 0 if all(passed for passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(run_check(NAME, main))

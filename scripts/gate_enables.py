#!/usr/bin/env python3
"""Setup at SS and hold at FF of every clock gate enable, from the gate enable report of a routed level.

The report must list exactly the number of gates given, so that a gate that
left the netlist or the report fails the check."""

import argparse
import sys

from netlist import CheckError, run_check

NAME = "gate_enables"
HEADER = ["gate", "clock_ss_ps", "setup_ss_ps", "hold_ff_ps"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="gate_enables.txt.tsv of the final stage")
    parser.add_argument("--gates", type=int, required=True, help="number of clock gates the level holds")
    args = parser.parse_args()

    with open(args.report) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{args.report} does not start with the header {' '.join(HEADER)}")

    gates = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            gate, setup, hold = fields[0], float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise CheckError(f"unreadable row {number}: {line}")
        if len(fields) != len(HEADER):
            raise CheckError(f"unreadable row {number}: {line}")
        gates.append((gate, setup, hold))
    if not gates:
        raise CheckError(f"no gate in {args.report}")

    if len(gates) != args.gates:
        raise CheckError(f"{args.report} lists {len(gates)} gates, expected {args.gates}")

    failed = [(gate, setup, hold) for gate, setup, hold in gates if setup < 0 or hold < 0]
    for gate, setup, hold in failed:
        print(f"FAIL {NAME}: {gate} setup {setup:.1f} ps at SS, hold {hold:.1f} ps at FF")
    if failed:
        return 1
    print(f"PASS {NAME}: {args.report}: {len(gates)} gates, worst setup {min(g[1] for g in gates):.1f} ps at SS, "
          f"worst hold {min(g[2] for g in gates):.1f} ps at FF")
    return 0


if __name__ == "__main__":
    sys.exit(run_check(NAME, main))

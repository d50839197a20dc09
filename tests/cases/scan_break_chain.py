#!/usr/bin/env python3
"""Copy of a routed netlist with one scan flop cut out of its chain, for the scan check's self-test."""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("open-scan-input", "stopped-clock"), required=True,
                        help="tie the flop's SI low, or its CLK, so the chain breaks there")
    parser.add_argument("--flop", help="instance to break (default: the first scan flop of the file)")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    for match in FLOP.finditer(text):
        name = match.group(2).lstrip("\\")
        if args.flop is None or name == args.flop:
            break
    else:
        sys.exit(f"no scan flop {args.flop or ''} in {args.netlist}")

    pin = "SI" if args.fault == "open-scan-input" else "CLK"
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", match.group(3))
    if count != 1:
        sys.exit(f"{name} has no single {pin} connection")
    with open(args.output, "w") as output:
        output.write(text[:match.start(3)] + body + text[match.end(3):])
    print(f"{args.output}: {pin} of {name} tied low")


if __name__ == "__main__":
    main()

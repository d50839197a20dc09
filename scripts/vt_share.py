#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, partitions expanded."""

import argparse
import sys
from collections import Counter

from netlist import (CheckError, choose_top, kit_lef_files, read_def, read_lef, read_verilog,
                     run_check, threshold_of)

NAME = "vt_share"

# Logic cells and ties are counted. Fill, decap and taps are left out because
# they fill rows rather than carry logic, and macros because they have no
# threshold flavour.
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def designs_from(paths):
    designs = {}
    for path in paths:
        if path.endswith(".def"):
            layout = read_def(path)
            designs[layout.design] = [master for _, master, *_ in layout.components]
        else:
            for name, module in read_verilog([path]).items():
                designs[name] = [cell_type for cell_type, *_ in module.instances]
    return designs


def expand(designs, top):
    counts = Counter()
    stack = [(top, 1, ())]
    while stack:
        name, multiple, path = stack.pop()
        if name in path:
            raise CheckError(f"{name} contains itself")
        for master, number in Counter(designs[name]).items():
            if master in designs:
                stack.append((master, multiple * number, path + (name,)))
            else:
                counts[master] += multiple * number
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or DEF files (.def) of the top and partitions")
    parser.add_argument("--top", help="top design (default: the one nobody instantiates)")
    parser.add_argument("--max-pct", type=float, default=32.0)
    parser.add_argument("--lef", action="append", default=[],
                        help="more LEF files; a partition given only by its abstract is left out as a macro")
    args = parser.parse_args()

    cells, _ = read_lef(kit_lef_files() + args.lef)
    designs = designs_from(args.inputs)
    top = choose_top(designs, args.top)
    counts = expand(designs, top)

    flavours = Counter()
    left_out = Counter()
    for master, number in counts.items():
        cell = cells.get(master)
        if cell is None:
            raise CheckError(f"{master} is neither a kit cell nor a design among the inputs "
                             "(give its netlist or DEF, or its LEF with --lef)")
        if cell.kind in COUNTED_CLASSES:
            flavour = threshold_of(master)
            if flavour is None:
                raise CheckError(f"{master} has no threshold suffix")
            flavours[flavour] += number
        elif cell.is_block:
            left_out["macros"] += number
        elif cell.kind == "CORE WELLTAP":
            left_out["taps"] += number
        else:
            left_out["fill and decap"] += number

    total = sum(flavours.values())
    if total == 0:
        raise CheckError(f"{top} holds no standard cells")
    print(f"{NAME}: {top}: {total} standard cells, "
          + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "R", "SL", "SRAM")))
    print(f"{NAME}: left out: "
          + ", ".join(f"{kind} {left_out[kind]}" for kind in ("macros", "taps", "fill and decap")))

    share = 100.0 * flavours["SL"] / total
    print(f"FIGURE slvt_cell_pct {share:.2f}")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} {NAME}: {share:.2f}% of standard cells are SLVT, against at most {args.max_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(run_check(NAME, main))

#!/usr/bin/env python3
"""Bump places of the top as the sign-off configuration's power sources."""

import argparse
import re
import sys
from pathlib import Path

# Bump grid over the die, as the floorplan places it (BUMP_PITCH, BUMP_FIRST_X
# and BUMP_FIRST_Y): VDD and VSS alternate in both directions, VDD at the
# southwest bump. Under each bump column
# runs an M9 pair of 1.5 um straps (flow/ingress_packer/pdn.tcl), VDD west of
# the bump's centre and VSS east, and each bump is fed 1.5 um from its centre,
# which lands on the strap of its own rail.
STRAP_OFFSET = 1.5
LAYER = "M9"

BEGIN = "# Power sources, written by scripts/power_sources.py from the outline. Do not edit."
END = "# End of power sources"


def outline(path):
    text = Path(path).read_text()
    match = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        raise SystemExit(f"power_sources: no DIE_AREA in {path}")
    x0, y0, x1, y1 = map(float, match.groups())
    bumps = []
    for name in ("BUMP_PITCH", "BUMP_FIRST_X", "BUMP_FIRST_Y"):
        found = re.search(r"^export %s\s*=\s*([\d.]+)" % name, text, re.M)
        if not found:
            raise SystemExit(f"power_sources: no {name} in {path}")
        bumps.append(float(found.group(1)))
    return x1 - x0, y1 - y0, bumps


def sources(width, height, pitch, first_x, first_y):
    rails = {"VDD": [], "VSS": []}
    row = 0
    y = first_y
    while y < height:
        column = 0
        x = first_x
        while x < width:
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            offset = -STRAP_OFFSET if rail == "VDD" else STRAP_OFFSET
            rails[rail].append((x + offset, y))
            column += 1
            x = first_x + column * pitch
        row += 1
        y = first_y + row * pitch
    return rails


def block(rails, width, height, pitch, first_x, first_y):
    lines = [BEGIN,
             f"# Die {width:.3f} x {height:.3f} um, bumps every {pitch:g} um from ({first_x:g}, {first_y:g}) um.",
             "[power]"]
    for rail, points in rails.items():
        lines.append(f"sources.{rail} = [")
        entries = [f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points]
        for start in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="floorplan.mk written by the top's floorplan.py")
    parser.add_argument("--config", required=True, help="sign-off configuration holding the block")
    parser.add_argument("--write", action="store_true", help="rewrite the block in place")
    args = parser.parse_args()

    width, height, bumps = outline(args.floorplan)
    rails = sources(width, height, *bumps)
    wanted = block(rails, width, height, *bumps)
    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    found = pattern.search(text)
    if not found:
        print(f"FAIL power_sources: no generated block in {args.config}")
        return 1
    counts = ", ".join(f"{len(points)} {rail}" for rail, points in rails.items())
    if found.group(0) == wanted:
        print(f"PASS power_sources: {args.config} holds the bumps of a {width:.3f} x {height:.3f} um die ({counts})")
        return 0
    if args.write:
        Path(args.config).write_text(text[:found.start()] + wanted + text[found.end():])
        print(f"power_sources: wrote {counts} sources for a {width:.3f} x {height:.3f} um die into {args.config}")
        return 0
    print(f"FAIL power_sources: {args.config} does not hold the bumps of a {width:.3f} x {height:.3f} um die")
    return 1


if __name__ == "__main__":
    sys.exit(main())

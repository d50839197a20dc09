#!/usr/bin/env python3
"""Summary table and verdict of the flat timing sessions."""

import argparse
import re
import sys

SECTIONS = ("parasitics", "units", "setup", "hold", "setup paths", "hold paths", "failing hold",
            "scan enable", "worst paths", "scan input hold", "scan output hold", "lane input hold",
            "lane input setup", "checks", "end")
PATH_SECTIONS = {"setup paths": "setup_paths", "hold paths": "hold_paths",
                 "scan input hold": "scan_input_paths", "scan output hold": "scan_output_paths",
                 "lane input hold": "lane_paths", "lane input setup": "lane_setup_paths"}

NUMBER = r"(-?\d+(?:\.\d+)?)"
PATH = re.compile(rf"^path {NUMBER} (\S+) -> (\S+)$")
FAILING_AT = re.compile(r"^failing hold at (\S+) (\S+) (\d+)$")
WORST = re.compile(rf"^worst (setup|hold) (\d+) slack {NUMBER} from (\S+) to (\S+) clocks (\S+) "
                   rf"start {NUMBER} data {NUMBER} capture {NUMBER} margin {NUMBER} crpr {NUMBER}$")
# Modes whose lane inputs end only at deselected D pins, so none is timed
NO_LANE_PATHS = ("shift",)
FIGURES = {
    "parasitics": {"unannotated": re.compile(r"^drivers without parasitics (\d+)$")},
    "units": {"time": re.compile(r"^time 1(fs|ps|ns)$")},
    "setup": {
        "setup": re.compile(rf"^worst slack max {NUMBER}$"),
        "setup_tns": re.compile(rf"^tns max {NUMBER}$"),
        "setup_violations": re.compile(r"^violating endpoints max (\d+)$"),
    },
    "hold": {
        "hold": re.compile(rf"^worst slack min {NUMBER}$"),
        "hold_tns": re.compile(rf"^tns min {NUMBER}$"),
        "hold_violations": re.compile(r"^violating endpoints min (\d+)$"),
    },
    "setup paths": {"setup_paths": re.compile(r"^paths listed (\d+)$")},
    "hold paths": {"hold_paths": re.compile(r"^paths listed (\d+)$")},
    "failing hold": {"hold_failing": re.compile(r"^failing hold endpoints (\d+)$")},
    "scan enable": {
        "scan_flops": re.compile(r"^scan flops (\d+)$"),
        "scan_enable_off": re.compile(r"^scan flops with scan_en not at [01]: (\d+)$"),
    },
    "worst paths": {
        "worst_setup_paths": re.compile(r"^worst setup paths (\d+)$"),
        "worst_hold_paths": re.compile(r"^worst hold paths (\d+)$"),
    },
    "scan input hold": {"scan_input_paths": re.compile(r"^paths listed (\d+)$")},
    "scan output hold": {"scan_output_paths": re.compile(r"^paths listed (\d+)$")},
    "lane input hold": {
        "lane_paths": re.compile(r"^paths listed (\d+)$"),
        "lane_endpoints": re.compile(r"^lane input endpoints (\d+)$"),
        "lane_failing": re.compile(r"^lane input endpoints failing hold (\d+)$"),
    },
    "lane input setup": {"lane_setup_paths": re.compile(r"^paths listed (\d+)$")},
    "end": {"complete": re.compile(r"^(complete)$")},
}
# Lines that carry no figure: drivers without parasitics, the other units,
# scan flops off their mode's scan enable and the constraint check's own words
FREE = {
    "parasitics": re.compile(r"^\S+$"),
    "scan enable": re.compile(r"^\S+ \S+$"),
    "units": re.compile(r"^(capacitance|resistance|voltage|current|power|distance) 1\S+$"),
    "checks": re.compile(r".*"),
}
TO_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
# The constraint check's counts that must be zero
UNCONSTRAINED = re.compile(r"^Warning: There (?:is|are) (\d+) (input ports? missing set_input_delay|"
                           r"output ports? missing set_output_delay|unconstrained endpoints?)\.$")


# Endpoints that the shift constraints leave without a check on purpose.
# In shift the partitions' functional inputs (lane data and valid, ring
# inputs, resets) reach only registers whose D pins are not timed there:
# constraints/ingress_packer.shift.sdc cuts every path through them, because
# the partition's view can't tell them from its scan inputs. Linked in flat,
# those registers' D pins have no constrained path left, and the constraint
# check counts them as unconstrained. Only these names may be; any other
# unconstrained endpoint, and any in function mode, fails.
EXCEPTED = {
    "shift": re.compile(r"^u_port\d/(u_lane\d\.rx_(data|valid)_pin(\[\d+\])?"
                        r"|u_ring_node\.(ring_out_(addr|node|write|valid|ack)(\[\d+\])?|reload_pending"
                        r"|u_core_reset_sync\.stage1))"
                        r"\$_\w+_/D$"),
}


def endpoint_count(unconstrained):
    """Unconstrained endpoints among the constraint check's counts (singular or plural wording)."""
    return sum(n for what, n in unconstrained.items() if what.startswith("unconstrained endpoint"))


class ReportError(Exception):
    pass


def split_sections(path, lines):
    header = re.match(r"^flat timing mode (\S+) corner (\S+)$", lines[0]) if lines else None
    if not header:
        raise ReportError(f"{path}: no title line")
    sections = {}
    current = None
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("== "):
            current = line[3:]
            if current not in SECTIONS:
                raise ReportError(f"{path}:{number}: unknown section {current!r}")
            if current in sections:
                raise ReportError(f"{path}:{number}: section {current!r} appears twice")
            sections[current] = []
        elif current is not None:
            sections[current].append((number, line.strip()))
        elif not line.startswith("input "):
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
    for name in SECTIONS:
        if name not in sections:
            raise ReportError(f"{path}: section {name!r} is missing")
    return header.group(1), header.group(2), sections


def read_report(path):
    """Figures of one session; raises ReportError on anything missing or unparsed."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from error
    mode, corner, sections = split_sections(path, lines)

    figures = {}
    slacks = {name: [] for name in PATH_SECTIONS}
    failing_at = {}
    worst = {"setup": [], "hold": []}
    unconstrained = {}
    endpoints = []
    for name, entries in sections.items():
        listing = False
        patterns = FIGURES.get(name, {})
        for number, line in entries:
            if not line:
                continue
            path_line = PATH.match(line)
            if path_line and name in PATH_SECTIONS:
                slacks[name].append(float(path_line.group(1)))
                continue
            place = FAILING_AT.match(line)
            if place and name == "failing hold":
                failing_at[f"{place.group(1)} {place.group(2)}"] = int(place.group(3))
                continue
            worst_line = WORST.match(line)
            if worst_line and name == "worst paths":
                check, rank, slack, start, end, clocks, launch, data, capture, margin, crpr = worst_line.groups()
                worst[check].append({"rank": int(rank), "slack": float(slack), "from": start, "to": end,
                                     "clocks": clocks, "start": float(launch), "data": float(data),
                                     "capture": float(capture), "margin": float(margin), "crpr": float(crpr)})
                continue
            for key, pattern in patterns.items():
                found = pattern.match(line)
                if found:
                    if key in figures:
                        raise ReportError(f"{path}:{number}: {key} given twice")
                    figures[key] = found.group(1)
                    break
            else:
                count = UNCONSTRAINED.match(line)
                if count and name == "checks":
                    unconstrained[count.group(2)] = int(count.group(1))
                    listing = count.group(2).startswith("unconstrained endpoint")
                    continue
                if name == "checks" and listing and re.match(r"^\S+$", line):
                    endpoints.append(line)
                    continue
                listing = False
                if name in FREE and FREE[name].match(line):
                    continue
                raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        for key in patterns:
            if key not in figures:
                raise ReportError(f"{path}: {key} is missing from section {name!r}")

    lanes_timed = mode not in NO_LANE_PATHS
    for name, key in PATH_SECTIONS.items():
        if len(slacks[name]) != int(figures[key]):
            raise ReportError(f"{path}: section {name!r} lists {len(slacks[name])} paths but says {figures[key]}")
        if not slacks[name] and (lanes_timed or not name.startswith("lane ")):
            raise ReportError(f"{path}: section {name!r} has no path")
    if sum(failing_at.values()) != int(figures["hold_failing"]):
        raise ReportError(f"{path}: failing hold endpoints do not add up to {figures['hold_failing']}")
    if lanes_timed and int(figures["lane_endpoints"]) == 0:
        raise ReportError(f"{path}: no lane input endpoint was timed")
    if not lanes_timed and int(figures["lane_endpoints"]):
        raise ReportError(f"{path}: {figures['lane_endpoints']} lane input endpoints are timed in {mode} mode, "
                          f"where the lanes reach only deselected D pins")
    if int(figures["scan_flops"]) == 0:
        raise ReportError(f"{path}: no scan flop was found")
    for check in worst:
        ranks = [entry["rank"] for entry in worst[check]]
        if len(ranks) != int(figures[f"worst_{check}_paths"]) or ranks != list(range(1, len(ranks) + 1)):
            raise ReportError(f"{path}: worst {check} paths are not listed 1 to {figures[f'worst_{check}_paths']}")
        if not ranks:
            raise ReportError(f"{path}: no worst {check} path")

    # Unconstrained endpoints that the mode's constraints cut on purpose are
    # counted apart; the check names each one, so the names must add up.
    count = endpoint_count(unconstrained)
    if count and len(endpoints) != count:
        raise ReportError(f"{path}: {count} unconstrained endpoints counted but {len(endpoints)} named")
    excepted = [pin for pin in endpoints if mode in EXCEPTED and EXCEPTED[mode].match(pin)]
    for what in unconstrained:
        if what.startswith("unconstrained endpoint"):
            unconstrained[what] -= len(excepted)

    scale = TO_NS[figures["time"]]
    return {
        "mode": mode,
        "corner": corner,
        "setup_ns": float(figures["setup"]) * scale,
        "hold_ns": float(figures["hold"]) * scale,
        "lane_input_hold_ns": min(slacks["lane input hold"]) * scale if slacks["lane input hold"] else None,
        "scan_input_hold_ns": min(slacks["scan input hold"]) * scale,
        "scan_output_hold_ns": min(slacks["scan output hold"]) * scale,
        "setup_tns_ns": float(figures["setup_tns"]) * scale,
        "hold_tns_ns": float(figures["hold_tns"]) * scale,
        "setup_violations": int(figures["setup_violations"]),
        "hold_violations": int(figures["hold_violations"]),
        "lane_failing": int(figures["lane_failing"]),
        "failing_at": failing_at,
        "unannotated": int(figures["unannotated"]),
        "scan_enable_off": int(figures["scan_enable_off"]),
        "unconstrained": unconstrained,
        "excepted_endpoints": len(excepted),
        "worst": worst,
        "scale": scale,
    }


def verdict(row):
    """Problems of one session, empty when every slack is met."""
    session = f"{row['mode']} {row['corner']}"
    problems = []
    if row["unannotated"]:
        problems.append(f"{session}: {row['unannotated']} loaded drivers have no parasitics")
    if row["scan_enable_off"]:
        problems.append(f"{session}: {row['scan_enable_off']} scan flops do not see the mode's scan enable")
    for what, count in sorted(row["unconstrained"].items()):
        if count:
            problems.append(f"{session}: {count} {what}")
    for name in ("setup_ns", "hold_ns", "lane_input_hold_ns"):
        if row[name] is not None and row[name] < 0:
            problems.append(f"{session}: {name[:-3].replace('_', ' ')} {row[name]:.4f} ns")
    if row["setup_violations"] or row["hold_violations"]:
        where = ", ".join(f"{key} {count}" for key, count in sorted(row["failing_at"].items()))
        problems.append(f"{session}: {row['setup_violations']} setup and {row['hold_violations']} hold "
                        f"endpoints violate" + (f" (hold at {where})" if where else ""))
    return problems


def lane_hold(row):
    """Lane input hold slack for the table, or a dash where no lane path is timed."""
    return "-" if row["lane_input_hold_ns"] is None else f"{row['lane_input_hold_ns']:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="timing.txt of each session")
    parser.add_argument("--out", required=True, help="summary table to write")
    parser.add_argument("--expect", nargs="*", default=[], help="sessions that must be there, as MODE_CORNER")
    args = parser.parse_args()

    problems = []
    rows = []
    for report in args.reports:
        try:
            rows.append(read_report(report))
        except ReportError as error:
            problems.append(str(error))

    sessions = [f"{row['mode']}_{row['corner']}" for row in rows]
    for session in sorted(set(sessions)):
        if sessions.count(session) > 1:
            problems.append(f"session {session} is given twice")
    for session in args.expect:
        if session not in sessions:
            problems.append(f"session {session} has no complete report")

    with open(args.out, "w", encoding="utf-8") as table:
        table.write("mode\tcorner\tsetup_ns\thold_ns\tlane_input_hold_ns\tviolations\n")
        for row in rows:
            violations = row["setup_violations"] + row["hold_violations"]
            table.write(f"{row['mode']}\t{row['corner']}\t{row['setup_ns']:.4f}\t{row['hold_ns']:.4f}\t"
                        f"{lane_hold(row)}\t{violations}\n")

    for row in rows:
        print(f"{row['mode']} {row['corner']}: setup {row['setup_ns']:.4f} ns (TNS {row['setup_tns_ns']:.3f}, "
              f"{row['setup_violations']} endpoints), hold {row['hold_ns']:.4f} ns (TNS {row['hold_tns_ns']:.3f}, "
              f"{row['hold_violations']} endpoints), lane input hold {lane_hold(row)} ns "
              f"({row['lane_failing']} endpoints failing), scan input hold {row['scan_input_hold_ns']:.4f} ns, "
              f"scan output hold {row['scan_output_hold_ns']:.4f} ns, "
              f"unconstrained endpoints {endpoint_count(row['unconstrained'])}, "
              f"excepted by the mode's constraints {row['excepted_endpoints']}")
        for check in ("setup", "hold"):
            for entry in row["worst"][check]:
                print(f"  worst {check} {entry['rank']}: {entry['slack'] * row['scale']:.4f} ns from {entry['from']} "
                      f"to {entry['to']} ({entry['clocks']}; start {entry['start'] * row['scale']:.4f}, "
                      f"data {entry['data'] * row['scale']:.4f}, capture {entry['capture'] * row['scale']:.4f}, "
                      f"margin {entry['margin'] * row['scale']:.4f}, crpr {entry['crpr'] * row['scale']:.4f} ns)")
        problems += verdict(row)

    if problems:
        for problem in problems:
            print(f"FLAT FAIL {problem}")
        return 1
    print(f"FLAT PASS {len(rows)} session{'s' if len(rows) != 1 else ''}, every slack met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

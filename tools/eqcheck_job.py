#!/usr/bin/env python3
"""Job folder for one equivalence check of a netlist against its RTL reference."""

import argparse
import re
import shutil
from pathlib import Path


def remove_outputs(text, top, names):
    """Turns the named output ports of the top module into plain wires."""
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"eqcheck_job: module {top} not found")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    ports = [port.strip() for port in header.split(",")]
    kept = [port for port in ports if port.lstrip("\\").split("[")[0] not in names]
    end = text.index("endmodule", header_end)
    body = text[header_end:end]
    for name in names:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(name),
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"eqcheck_job: output {name} not declared once in {top}")
    return text[:start.end()] + ", ".join(kept) + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--resets", nargs="*", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--remove", nargs="*", default=[])
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    # The checker refuses links and inputs in its own folder, so the job runs
    # in the real folder with its inputs one level down.
    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    shutil.copy(args.reference, inputs / "ref.v")
    shutil.copy(args.reference + ".boxes", inputs / "ref.v.boxes")
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(remove_outputs(netlist, args.top, args.remove))
    # The stages name the macros without declaring them, so each gets the
    # reference's box declarations.
    boxes = (inputs / "ref.v.boxes").read_text()
    shutil.copytree(args.stages, inputs / "stages")
    for stage in (inputs / "stages").glob("*.v"):
        with stage.open("a") as text:
            text.write("\n" + boxes)
    libs = []
    for lib in args.libs:
        shutil.copy(lib, inputs / Path(lib).name)
        libs.append(f"'in/{Path(lib).name}'")

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constants))
    resets = ", ".join(f"{name}: {value}" for name, value in
                       (item.split("=") for item in args.resets))
    clocks = ", ".join(f"'{clock}'" for clock in args.clocks)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(libs)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        # Several clocks: the checker's guard on pulses and crossings is off,
        # so glitches and crossings stay with the crossing checks of sign-off.
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"reset: {{{resets}}}",
        f"reset_cycles: {args.reset_cycles}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan chains traced through a routed netlist, and the shift testbench that flushes them."""

import argparse
import fnmatch
import os
import re
import sys

from netlist import CheckError, read_verilog, run_check, top_modules

NAME = "scan_chains"
BENCH_TOP = "scan_shift_tb"


def is_scan_flop(cell_type):
    return cell_type.startswith("SDF")


def is_plain_flop(cell_type):
    return cell_type.startswith("DFF")


def is_buffer(cell_type):
    return cell_type.startswith(("BUF", "HB"))


def is_inverter(cell_type):
    return cell_type.startswith(("INV", "CKINV"))


class Design:
    """A netlist hierarchy with the loads of every net bit indexed."""

    def __init__(self, modules, top, scan_outs=()):
        self.modules = modules
        self.top = top
        self.scan_outs = set(scan_outs)
        self.loads = {}
        self.aliases = {}
        self.port_bits = {}

    def module(self, name):
        if name not in self.loads:
            self.index(name)
        return self.modules[name]

    def index(self, name):
        module = self.modules[name]
        loads = {}
        for number, (_, _, named, ordered) in enumerate(module.instances):
            if ordered:
                raise CheckError(f"{name}: instance {module.instances[number][1]} connects pins by order")
            for pin, bits in named.items():
                for position, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((number, pin, position))
        aliases = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"{name}: an assignment joins {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                aliases.setdefault(source, []).append(target)
        port_bits = {}
        for port in module.ports:
            for position, bit in enumerate(module.bits_of(port)):
                port_bits[bit] = (port, position)
        self.loads[name] = loads
        self.aliases[name] = aliases
        self.port_bits[name] = port_bits

    def endpoints(self, stack, module_name, start):
        """Scan inputs and scan output ports that a net bit reaches through
        buffers, inverters, assignments and hierarchy, each with the count of
        inversions on the way."""
        found = []
        seen = set()
        pending = [(stack, module_name, start, 0)]
        while pending:
            stack, module_name, bit, inversions = pending.pop()
            if (stack, bit) in seen or bit.startswith("const:"):
                continue
            seen.add((stack, bit))
            module = self.module(module_name)

            # Out through a port
            if bit in self.port_bits[module_name] and module.directions.get(
                    self.port_bits[module_name][bit][0]) == "OUTPUT":
                port, position = self.port_bits[module_name][bit]
                if not stack:
                    if bit in self.scan_outs:
                        found.append(("port", stack, module_name, bit, inversions))
                else:
                    parent_name, number = stack[-1]
                    parent = self.module(parent_name)
                    connection = parent.instances[number][2].get(port, [])
                    if len(connection) == len(module.bits_of(port)):
                        pending.append((stack[:-1], parent_name, connection[position], inversions))

            for target in self.aliases[module_name].get(bit, []):
                pending.append((stack, module_name, target, inversions))

            # Loads
            for number, pin, position in self.loads[module_name].get(bit, []):
                cell_type, instance_name, named, _ = module.instances[number]
                if cell_type in self.modules:
                    inner = self.modules[cell_type]
                    if inner.directions.get(pin) != "INPUT":
                        continue
                    inner_bits = inner.bits_of(pin)
                    if len(inner_bits) != len(named[pin]):
                        raise CheckError(f"{module_name}: {instance_name}.{pin} has {len(named[pin])} bits, "
                                         f"the port has {len(inner_bits)}")
                    pending.append((stack + ((module_name, number),), cell_type, inner_bits[position],
                                    inversions))
                elif is_scan_flop(cell_type) and pin == "SI":
                    found.append(("flop", stack, module_name, number, inversions))
                elif (is_buffer(cell_type) or is_inverter(cell_type)) and pin == "A":
                    for output in named.get("Y", []):
                        pending.append((stack, module_name, output, inversions + is_inverter(cell_type)))
        return found

    def instance_path(self, stack, module_name, number):
        names = [self.modules[parent].instances[index][1] for parent, index in stack]
        names.append(self.modules[module_name].instances[number][1])
        return "/".join(names)

    def flops(self, stack=(), module_name=None):
        """Every flop of the hierarchy as (stack, module, instance number, cell type)."""
        module_name = module_name or self.top
        module = self.module(module_name)
        for number, (cell_type, _, _, _) in enumerate(module.instances):
            if cell_type in self.modules:
                yield from self.flops(stack + ((module_name, number),), cell_type)
            elif is_scan_flop(cell_type) or is_plain_flop(cell_type):
                yield stack, module_name, number, cell_type


class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.inversions = 0

    @property
    def label(self):
        return f"{self.scan_in} -> {self.scan_out or '?'}"


def trace_chain(design, scan_in, visited, findings):
    """Follow one chain from a scan-in port bit to a port; None if it breaks."""
    chain = Chain(scan_in)
    stack, module_name, bit = (), design.top, scan_in
    while True:
        ends = design.endpoints(stack, module_name, bit)
        where = f"{scan_in}: after {len(chain.flops)} flops at net {bit}"
        if stack:
            where += f" in {design.instance_path(stack[:-1], *stack[-1])}"
        if not ends:
            findings.append(f"{where} the chain reaches no scan input and no scan output")
            return None
        if len(ends) > 1:
            findings.append(f"{where} the chain forks to {len(ends)} scan inputs or scan outputs")
            return None

        kind, stack, module_name, target, inversions = ends[0]
        chain.inversions += inversions
        if kind == "port":
            chain.scan_out = target
            return chain

        key = (stack, module_name, target)
        path = design.instance_path(stack, module_name, target)
        if key in visited:
            findings.append(f"{where} the chain enters {path}, which {visited[key]} already holds")
            return None
        visited[key] = scan_in
        chain.flops.append(path)

        # A scan flop holds what its SI took, and its only output is inverting.
        chain.inversions += 1
        named = design.module(module_name).instances[target][2]
        outputs = named.get("QN", [])
        if not outputs:
            findings.append(f"{scan_in}: scan flop {path} has no QN connection")
            return None
        bit = outputs[0]


def port_bit_names(module, pattern, direction):
    bits = []
    for port in module.ports:
        if module.directions.get(port) == direction and fnmatch.fnmatchcase(port, pattern):
            bits.extend(module.bits_of(port))
    return bits


def read_report(path):
    """Chains that the stitch step wrote: scan-in port, scan-out port, domain,
    length and last flop."""
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[3].isdigit():
                raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
            scan_in, scan_out, domain, length, last = words
            chains[scan_in] = (scan_out, int(length), last.replace("\\", ""))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def compare_report(chains, report, path, findings):
    traced = {chain.scan_in: chain for chain in chains}
    for scan_in, (scan_out, length, last) in sorted(report.items()):
        chain = traced.get(scan_in)
        if chain is None:
            findings.append(f"{scan_in}: the report {path} lists a chain that the netlist doesn't hold")
            continue
        if chain.scan_out != scan_out:
            findings.append(f"{scan_in}: ends at {chain.scan_out}, the report says {scan_out}")
        if len(chain.flops) != length:
            findings.append(f"{scan_in}: {len(chain.flops)} flops, the report says {length}")
        if "/" not in chain.flops[-1] and chain.flops[-1] != last:
            findings.append(f"{scan_in}: last flop {chain.flops[-1]}, the report says {last}")


# Cell models

def model_ports(paths):
    """Port declarations of every module in the model files, in header order."""
    ports = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for port in re.findall(r"\w+", re.sub(r"\[[^]]*\]", "", declaration.group(2))):
                    if port not in ("wire", "logic", "reg"):
                        directions[port] = declaration.group(1)
            order = re.findall(r"\w+", re.sub(r"\b(input|output|inout|wire|logic|reg)\b|\[[^]]*\]", "", header))
            ports[name] = [(port, directions.get(port, "input")) for port in order]
    return ports


def cell_variants(cell_types, kit_models, macro_models, designs):
    """Wrappers that give the threshold flavours without a model of their own
    the function of their RVT twin."""
    kit = model_ports(kit_models)
    macros = model_ports(macro_models)
    lines = []
    missing = []
    for cell_type in sorted(cell_types):
        if cell_type in designs or cell_type in kit or cell_type in macros:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell_type)
        if twin == cell_type or twin not in kit:
            missing.append(cell_type)
            continue
        ports = kit[twin]
        lines.append(f"module {cell_type} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {twin} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    return lines


# Testbench

def width_declaration(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        return f"[{msb}:{lsb}] "
    return ""


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


def write_bench(path, design, chains, findings, shifts, clocks, settings, source):
    module = design.module(design.top)
    chain_of_in = {chain.scan_in: index for index, chain in enumerate(chains)}
    chain_of_out = {chain.scan_out: index for index, chain in enumerate(chains)}
    count = len(chains)

    lines = [
        f"// Generated by scripts/scan_chains.py from {source}, do not edit",
        "`timescale 1ns/1ps",
        "",
        f"module {BENCH_TOP};",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int TRACE_FINDINGS = {len(findings)};",
        "  localparam realtime HALF_PERIOD = 5ns;",
        "",
        "  // Chains traced in the netlist",
        "  int length [CHAINS];",
        "  bit inverts [CHAINS];",
        "  string label [CHAINS];",
        "  initial begin",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {len(chain.flops)};")
        lines.append(f"    inverts[{index}] = {chain.inversions % 2};")
        lines.append(f"    label[{index}] = \"{chain.label}\";")
    lines += [
        "  end",
        "",
        "  // Ports",
        "  logic shift_clock = 1'b0;",
        "  logic [CHAINS-1:0] chain_in = '0;",
        "  wire [CHAINS-1:0] chain_out;",
    ]

    assigns = []
    for port in module.ports:
        direction = module.directions.get(port)
        declared = width_declaration(module, port)
        bits = module.bits_of(port)
        if direction == "OUTPUT":
            lines.append(f"  wire {declared}{port};")
            for bit in bits:
                if bit in chain_of_out:
                    assigns.append(f"  assign chain_out[{chain_of_out[bit]}] = {bit};")
            continue
        if direction != "INPUT":
            raise CheckError(f"{design.top}: port {port} is {direction or 'undeclared'}")
        if matches(port, clocks):
            lines.append(f"  wire {declared}{port};")
            assigns.append(f"  assign {port} = {{{len(bits)}{{shift_clock}}}};")
            continue
        if any(bit in chain_of_in for bit in bits):
            lines.append(f"  wire {declared}{port};")
            for bit in bits:
                source_bit = f"chain_in[{chain_of_in[bit]}]" if bit in chain_of_in else "1'b0"
                assigns.append(f"  assign {bit} = {source_bit};")
            continue
        value = next((value for pattern, value in settings if fnmatch.fnmatchcase(port, pattern)), "0")
        lines.append(f"  logic {declared}{port} = {{{len(bits)}{{1'b{value}}}}};")
    lines += [""] + assigns + [""]

    lines.append(f"  {design.top} dut (")
    connections = [f"    .{port}({port})" for port in module.ports]
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Flush",
        "  // Each chain gets its own pseudo-random stream, so two chains swapped",
        "  // or joined can't pass on the same pattern.",
        "  logic [SHIFTS-1:0] sent [CHAINS];",
        "  logic [30:0] stream [CHAINS];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  int unknown [CHAINS];",
        "  int first_fault [CHAINS];",
        "  int failed_chains;",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      stream[chain] = 31'h2545F491 ^ (31'(chain) * 31'h0001F3A7);",
        "      compared[chain] = 0;",
        "      wrong[chain] = 0;",
        "      unknown[chain] = 0;",
        "      first_fault[chain] = -1;",
        "    end",
        "    #(HALF_PERIOD);",
        "",
        "    for (int shift = 0; shift < SHIFTS; shift++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        stream[chain] = {stream[chain][29:0], stream[chain][30] ^ stream[chain][27]};",
        "        sent[chain][shift] = stream[chain][0];",
        "        chain_in[chain] = stream[chain][0];",
        "      end",
        "      #(HALF_PERIOD) shift_clock = 1'b1;",
        "      #(HALF_PERIOD - 1ns);",
        "",
        "      // Shift number shift + 1 - length left the chain at this edge.",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (length[chain] > 0 && shift + 1 >= length[chain]) begin",
        "          compared[chain]++;",
        "          if ($isunknown(chain_out[chain])) begin",
        "            unknown[chain]++;",
        "          end else if (chain_out[chain] != (sent[chain][shift + 1 - length[chain]] ^ inverts[chain])) begin",
        "            wrong[chain]++;",
        "          end",
        "          if (first_fault[chain] < 0 && wrong[chain] + unknown[chain] > 0) begin",
        "            first_fault[chain] = shift + 1;",
        "          end",
        "        end",
        "      end",
        "      #1ns shift_clock = 1'b0;",
        "    end",
        "",
        "    // Verdict",
        "    failed_chains = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (compared[chain] == 0 || wrong[chain] > 0 || unknown[chain] > 0) begin",
        "        failed_chains++;",
        "        $display(\"chain %s: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown, first at shift %0d, FAIL\",",
        "                 label[chain], length[chain], inverts[chain] ? \"inverting\" : \"not inverting\",",
        "                 compared[chain], wrong[chain], unknown[chain], first_fault[chain]);",
        "      end else begin",
        "        $display(\"chain %s: %0d flops, %s, %0d bits compared, pass\",",
        "                 label[chain], length[chain], inverts[chain] ? \"inverting\" : \"not inverting\",",
        "                 compared[chain]);",
        "      end",
        "    end",
        "    if (failed_chains == 0 && TRACE_FINDINGS == 0) begin",
        "      $display(\"SCAN PASS: %0d chains flushed with %0d shifts\", CHAINS, SHIFTS);",
        "    end else begin",
        "      $error(\"scan shift failed\");",
        "      $display(\"SCAN FAIL: %0d of %0d chains failed in shift, %0d findings of the netlist trace\",",
        "               failed_chains, CHAINS, TRACE_FINDINGS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its partitions'")
    parser.add_argument("--top", help="top module (default: the one module nothing instantiates)")
    parser.add_argument("--out", required=True, help="folder for the testbench and its source list")
    parser.add_argument("--report", help="chain report of the stitch step to compare with")
    parser.add_argument("--kit-models", nargs="+", default=[], help="the kit's cell models")
    parser.add_argument("--macro-models", nargs="+", default=[], help="models of the macros")
    parser.add_argument("--clock", action="append", default=[], help="port driven by the shift clock")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=0|1",
                        help="value held on other input ports (glob, default 0)")
    parser.add_argument("--scan-in", default="scan_in_*")
    parser.add_argument("--scan-out", default="scan_out_*")
    parser.add_argument("--extra-shifts", type=int, default=20,
                        help="shifts beyond the longest chain")
    args = parser.parse_args()

    settings = []
    for setting in args.set:
        pattern, _, value = setting.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--set {setting}: the value must be 0 or 1")
        settings.append((pattern, value))

    modules = read_verilog(args.netlists)
    if args.top:
        if args.top not in modules:
            raise CheckError(f"top {args.top} is not among the netlists")
        top = args.top
    else:
        tops = top_modules(modules)
        if len(tops) != 1:
            raise CheckError(f"can't tell the top among {', '.join(tops)}: give --top")
        top = tops[0]
    module = modules[top]
    print(f"{NAME}: {top} from {', '.join(args.netlists)}")

    # Chains from every scan-in port bit
    findings = []
    visited = {}
    chains = []
    scan_ins = port_bit_names(module, args.scan_in, "INPUT")
    scan_outs = port_bit_names(module, args.scan_out, "OUTPUT")
    if not scan_ins or not scan_outs:
        raise CheckError(f"{top} has no port that matches {args.scan_in} and {args.scan_out}")
    design = Design(modules, top, scan_outs)
    for scan_in in scan_ins:
        chain = trace_chain(design, scan_in, visited, findings)
        if chain is None:
            continue
        if not chain.flops:
            findings.append(f"{chain.label}: the chain holds no flop")
        else:
            chains.append(chain)

    # Every scan output ends one chain
    ends = {}
    for chain in chains:
        ends.setdefault(chain.scan_out, []).append(chain.scan_in)
    for scan_out in scan_outs:
        if scan_out not in ends:
            findings.append(f"{scan_out}: no chain ends here")
        elif len(ends[scan_out]) > 1:
            findings.append(f"{scan_out}: {len(ends[scan_out])} chains end here ({', '.join(ends[scan_out])})")

    # Every flop on a chain
    outside = {"scan": [], "plain": []}
    for stack, module_name, number, cell_type in design.flops():
        if (stack, module_name, number) not in visited:
            kind = "scan" if is_scan_flop(cell_type) else "plain"
            outside[kind].append(design.instance_path(stack, module_name, number))
    for kind, description in (("scan", "scan flops"), ("plain", "flops without a scan input")):
        if outside[kind]:
            examples = ", ".join(outside[kind][:3])
            findings.append(f"{len(outside[kind])} {description} on no chain (for example {examples})")

    # A missing or unreadable report is a finding, so the chains found still run.
    if args.report:
        try:
            compare_report(chains, read_report(args.report), args.report, findings)
        except OSError as error:
            findings.append(f"can't read the chain report {args.report}: {error.strerror}")
        except CheckError as error:
            findings.append(str(error))

    for chain in chains:
        parity = "inverting" if chain.inversions % 2 else "not inverting"
        print(f"{NAME}: {chain.label}: {len(chain.flops)} flops, {parity}, last {chain.flops[-1]}")
    for finding in findings:
        print(f"{NAME}: finding: {finding}")
    if not chains:
        raise CheckError("no complete chain found, nothing to simulate")
    longest = max(len(chain.flops) for chain in chains)
    shifts = longest + args.extra_shifts
    print(f"{NAME}: {len(chains)} chains, {len(visited)} flops, longest {longest}, "
          f"{shifts} shifts, {len(findings)} findings")

    # Testbench and its sources
    os.makedirs(args.out, exist_ok=True)
    cell_types = {cell_type for name in modules for cell_type, *_ in modules[name].instances}
    variants = cell_variants(cell_types, args.kit_models, args.macro_models, modules)
    variants_path = os.path.join(args.out, "cell_variants.v")
    with open(variants_path, "w") as output:
        output.write("// Generated by scripts/scan_chains.py, do not edit\n`timescale 1ns/1ps\n\n")
        output.write("\n".join(variants) + "\n")
    bench_path = os.path.join(args.out, f"{BENCH_TOP}.sv")
    write_bench(bench_path, design, chains, findings, shifts, args.clock, settings, args.netlists[0])
    with open(os.path.join(args.out, "sources.f"), "w") as sources:
        for path in args.macro_models + [variants_path] + args.netlists + [bench_path]:
            sources.write(os.path.abspath(path) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(run_check(NAME, main))

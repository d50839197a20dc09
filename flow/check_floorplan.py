#!/usr/bin/env python3
"""Holds a placed port_deskew and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
# The outline plans the growth from the synthesized cells to the routed ones,
# and the check takes the same factor from the outline script.
_GROWTH = re.search(r"^GROWTH = ([\d.]+)", (Path(__file__).parent / "port_deskew" / "floorplan.py").read_text(), re.M)
if not _GROWTH:
    sys.exit("check_floorplan: no GROWTH in flow/port_deskew/floorplan.py")
GROWTH = float(_GROWTH.group(1))
CONTROL_REACH = 40.0            # deskew_control to every read address pin, Manhattan
CLOCK_PIN_TOLERANCE = 1.0       # clk_core from the middle of the north edge
MAX_CHAIN = 1000
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
EPSILON = 1e-6
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
MACRO = "fakeregfile_128x64"
CLOCKS = {"clk_core", "ring_clk", "rx_clk_0", "rx_clk_1", "rx_clk_2", "rx_clk_3"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|TIE|fakeregfile)")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)      # master -> pin -> (direction, rect)
        for path in paths:
            macro = pin = None
            for line in Path(path).read_text().splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    self.pins[macro][pin] = ["INPUT", None]
                elif words[0] == "DIRECTION" and pin:
                    self.pins[macro][pin][0] = words[1]
                elif words[0] == "RECT" and pin and self.pins[macro][pin][1] is None:
                    self.pins[macro][pin][1] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def is_output(self, master, pin):
        return self.pins[master].get(pin, ["INPUT"])[0] == "OUTPUT"


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units,
                              (int(x) + int(count) * int(step)) / self.units))

        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[self.unescape(name)] = (master, location)

        self.pins = {}
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            self.pins[self.unescape(name)] = {
                "net": self.unescape(net),
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "direction": direction.group(1) if direction else None,
            }

        self.nets = {}
        section = self.section(text, "NETS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            connections = [(self.unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
            self.nets[self.unescape(name)] = connections

        self.special_layers = set()
        section = self.section(text, "SPECIALNETS")
        self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+|V\d+)", section))
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", self.section(text, "NETS")))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def netlist_instances(path, top):
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    body = text[start.end():text.index("endmodule", start.end())]
    return [(name.lstrip("\\"), master) for master, name in
            re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
            if master not in ("module", "input", "output", "wire", "assign")]


def pin_location(lef, master, location, pin):
    """Centre of a macro pin in die coordinates, for the orientations in use."""
    x, y, orient = location
    width, height = lef.size[master]
    x0, y0, x1, y1 = lef.pins[master][pin][1]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return x + px, y + py


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the floorplan's cell area")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="port_deskew")
    args = parser.parse_args()

    lef = Lef(args.lef)
    layout = Def(args.def_file)
    settings = read_config(args.config)
    misses = []
    notes = []

    def miss(text):
        misses.append(text)

    # Outline and utilization
    left, bottom, right, top = layout.die
    if not layout.rows:
        sys.exit("check_floorplan: the DEF has no rows")
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[1] for row in layout.rows) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(lef.size[master][0] * lef.size[master][1]
                     for master, _ in layout.components.values() if master == MACRO)
    synthesized = 0.0
    for name, master in netlist_instances(args.netlist, args.top):
        if master not in lef.size:
            sys.exit(f"check_floorplan: no LEF size for {master}")
        if master != MACRO:
            synthesized += lef.size[master][0] * lef.size[master][1]
    planned = (synthesized * GROWTH + macro_area) / core_area
    placed = sum(lef.size[master][0] * lef.size[master][1]
                 for master, _ in layout.components.values() if master in lef.size) / core_area
    notes.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, planned routed utilization "
                 f"{100 * planned:.1f}% (growth {GROWTH:g}), placed {100 * placed:.1f}%")
    if abs(planned - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss(f"planned routed utilization {100 * planned:.1f}% is not {100 * UTILIZATION:.0f}%")

    # Macros
    middle = (left + right) / 2
    quarter = (right - left) / 4
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macros = {name: location for name, (master, location) in layout.components.items() if master == MACRO}
    if len(macros) != 4:
        miss(f"{len(macros)} lane FIFO macros, not 4")
    width, height = lef.size[MACRO]
    boxes = {}
    for name, location in sorted(macros.items()):
        lane = re.search(r"u_fifo(\d)", name)
        if not location or not lane:
            miss(f"macro {name} is not placed or has no lane")
            continue
        lane = int(lane.group(1))
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            miss(f"macro {name} is turned ({orient})")
            continue
        boxes[name] = (x, y, x + width, y + height)
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            miss(f"macro {name} leaves the core")
        site_x = (x - core[0]) / SITE_WIDTH
        row_y = (y - core[1]) / ROW_HEIGHT
        if abs(site_x - round(site_x)) > 1e-3 or abs(row_y - round(row_y)) > 1e-3:
            miss(f"macro {name} is off the site grid")
        pins_east = orient in ("FN", "S")
        if pins_east != (x + width / 2 < middle):
            miss(f"macro {name} ({orient}) does not face the middle")
        if not (left + lane * quarter <= x + width / 2 <= left + (lane + 1) * quarter):
            miss(f"macro {name} is not in lane {lane}'s quarter")
    for first in boxes:
        for second in boxes:
            a, b = boxes[first], boxes[second]
            if first < second and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                miss(f"macros {first} and {second} overlap")

    # Keep-outs around the macros
    intruders = 0
    for name, (master, location) in layout.components.items():
        if master == MACRO or not location or master not in lef.size:
            continue
        x, y, _ = location
        cell_width, cell_height = lef.size[master]
        for box in boxes.values():
            if (x < box[2] + halo_x - EPSILON and box[0] - halo_x < x + cell_width - EPSILON
                    and y < box[3] + halo_y - EPSILON and box[1] - halo_y < y + cell_height - EPSILON):
                intruders += 1
                break
    if intruders:
        miss(f"{intruders} cells inside the macro keep-outs ({halo_x} x {halo_y} um)")

    # Read addresses within reach of deskew_control
    control = [location for name, (master, location) in layout.components.items()
               if name.startswith("u_deskew.") and location and master in lef.size]
    if not control:
        miss("no placed cell of u_deskew")
    else:
        cx = sum(location[0] for location in control) / len(control)
        cy = sum(location[1] for location in control) / len(control)
        reach = 0.0
        for name, location in macros.items():
            for pin in lef.pins[MACRO]:
                if pin.startswith("raddr_in"):
                    px, py = pin_location(lef, MACRO, location, pin)
                    reach = max(reach, abs(px - cx) + abs(py - cy))
        notes.append(f"read address pins lie up to {reach:.1f} um from the centre of deskew_control")
        if reach > CONTROL_REACH:
            miss(f"a read address pin lies {reach:.1f} um from deskew_control, over {CONTROL_REACH}")

    # Pin sides
    def side_of(x, y):
        tolerance = 0.5
        if abs(y - bottom) < tolerance:
            return "south"
        if abs(y - top) < tolerance:
            return "north"
        if abs(x - left) < tolerance:
            return "west"
        if abs(x - right) < tolerance:
            return "east"
        return "inside"

    rules = [
        (r"^(rx_clk|rx_rst_n|rx_valid)_(\d)$|^rx_data_(\d)\[\d+\]$", "south"),
        (r"^(pack_slot|pack_valid|clk_core|core_reset|core_restart)$|^(pack_data|lane_lock)\[\d+\]$", "north"),
        (r"^(ring_clk|ring_reset)$|^ring_in_", "west"),
        (r"^ring_out_", "east"),
        (r"^scan_", "west"),
    ]
    for name, pin in layout.pins.items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS") or pin["direction"] is None:
            continue
        if not pin["location"]:
            miss(f"pin {name} is not placed")
            continue
        side = side_of(*pin["location"])
        wanted = next((edge for pattern, edge in rules if re.search(pattern, name)), None)
        if wanted is None:
            miss(f"pin {name} has no rule")
        elif side != wanted:
            miss(f"pin {name} is on the {side} edge, not the {wanted}")
        lane = re.search(r"^rx_\w+_(\d)", name)
        if lane and not (left + int(lane.group(1)) * quarter <= pin["location"][0]
                         <= left + (int(lane.group(1)) + 1) * quarter):
            miss(f"pin {name} is not under lane {lane.group(1)}")
        if pin["layer"] not in LAYERS:
            miss(f"pin {name} is on {pin['layer']}")
    clock = layout.pins.get("clk_core")
    if clock and clock["location"] and abs(clock["location"][0] - middle) > CLOCK_PIN_TOLERANCE:
        miss(f"clk_core lies {clock['location'][0] - middle:.2f} um from the middle of the north edge")

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") != "M6":
        miss(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M6")
    if settings.get("MIN_ROUTING_LAYER") not in LAYERS:
        miss(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    above = sorted(layer for layer in layout.special_layers | layout.signal_layers
                   if layer.startswith("M") and layer not in LAYERS)
    if above:
        miss(f"wires on {above}")

    # Scan chains
    driver_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
            elif inst in layout.components and lef.is_output(layout.components[inst][0], pin):
                driver_of[net] = (inst, pin)
    net_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def source(net):
        """The flop or port behind a net, through buffers and inverters."""
        while net in driver_of:
            inst, pin = driver_of[net]
            if inst == "PIN" or not PASS_THROUGH.match(layout.components[inst][0]):
                return inst, pin
            inputs = [p for p in lef.pins[layout.components[inst][0]] if not lef.is_output(layout.components[inst][0], p)
                      and p not in ("VDD", "VSS")]
            net = net_of.get((inst, inputs[0]))
        return None, None

    roots_of = {}

    def clock_roots(net, depth=0):
        if net in roots_of:
            return roots_of[net]
        roots_of[net] = set()
        roots = set()
        if depth < 24 and net in driver_of:
            inst, pin = driver_of[net]
            if inst == "PIN":
                roots.add(pin)
            else:
                master = layout.components[inst][0]
                if not SEQUENTIAL.match(master):
                    for other in lef.pins[master]:
                        if lef.is_output(master, other) or other in ("VDD", "VSS"):
                            continue
                        if master.startswith("ICG") and other != "CLK":
                            continue
                        if (inst, other) in net_of:
                            roots |= clock_roots(net_of[(inst, other)], depth + 1)
        roots_of[net] = roots
        return roots

    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDF")}
    chained = set()
    chains = 0
    outputs = sorted(name for name in layout.pins if name.startswith("scan_out_"))
    for out_port in outputs:
        in_port = out_port.replace("scan_out_", "scan_in_")
        expected = "clk_core" if out_port.startswith("scan_out_core") else \
            "ring_clk" if out_port == "scan_out_ring" else \
            "rx_clk_" + re.search(r"\[(\d+)\]", out_port).group(1)
        inst, pin = source(layout.pins[out_port]["net"])
        order = []
        while inst not in (None, "PIN"):
            if inst not in scan_flops or pin != "QN" or inst in order:
                break
            order.append(inst)
            inst, pin = source(net_of.get((inst, "SI")))
        if inst != "PIN" or pin != in_port:
            miss(f"chain {out_port} does not lead back to {in_port} (stops at {inst} {pin})")
            continue
        chains += 1
        chained.update(order)
        if not 0 < len(order) <= MAX_CHAIN:
            miss(f"chain {out_port} holds {len(order)} flops")
        domains = set()
        for flop in order:
            domains |= clock_roots(net_of.get((flop, "CLK"))) & CLOCKS
        if domains != {expected}:
            miss(f"chain {out_port} is clocked by {sorted(domains)}, not {expected}")
        if "stage1" in order[0]:
            miss(f"chain {out_port} ends on a synchronizer's first stage ({order[0]})")
        notes.append(f"chain {in_port} -> {out_port}: {len(order)} flops on {expected}")
    if chains != 12:
        miss(f"{chains} scan chains, not 12")
    unchained = scan_flops - chained
    if unchained:
        miss(f"{len(unchained)} scan flops on no chain, e.g. {sorted(unchained)[0]}")

    for note in notes:
        print(f"check_floorplan: {note}")
    for text in misses:
        print(f"check_floorplan: MISS {text}")
    print(f"check_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flat DEF and power table of the routed block, each partition in place of its abstract."""

import argparse
import os
import sys

from netlist import CheckError, read_lef, run_check

NAME = "flat_def"

# The static drop needs the cells, the power wiring with its vias and the
# top's supply pins. Signal nets, rows, tracks and the placement's regions and
# groups are left out. A section not named here stops the script.
KEPT_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
DROPPED_SECTIONS = {"NETS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS", "SCANCHAINS",
                    "PINPROPERTIES", "PROPERTYDEFINITIONS", "FILLS", "SLOTS"}
KEPT_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS",
                   "DIEAREA"}
DROPPED_STATEMENTS = {"ROW", "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY", "COMPONENTMASKSHIFT"}

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER"}
NET_ATTRIBUTES = {"USE", "VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT",
                  "PROPERTY"}


def lines_between(path, start, end):
    """Lines of a file from byte offset start up to end."""
    with open(path, "rb") as file:
        file.seek(start)
        while file.tell() < end:
            yield file.readline().decode()


def tokens_between(path, start, end):
    for line in lines_between(path, start, end):
        yield from line.split()


def statements(lines):
    """DEF statements as (tokens, lines), each ended by its ';'."""
    tokens = []
    text = []
    for line in lines:
        words = line.split()
        if not words or (not tokens and words[0].startswith("#")):
            continue
        tokens.extend(words)
        text.append(line)
        if words[-1] == ";":
            yield tokens, text
            tokens = []
            text = []
    if tokens:
        raise CheckError(f"a statement has no closing ';': {' '.join(tokens[:8])}")


class Layout:
    """Header and section offsets of a DEF, read in one pass."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_text = []
        self.sections = {}
        self.vias = {}
        self.via_text = []
        self.nets = {}
        self.pins = []
        self.instances = []
        self.components = 0
        self.scan()

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")

    def scan(self):
        section = None
        statement = []
        kept = False
        ended = False
        with open(self.path, "rb") as file:
            while True:
                offset = file.tell()
                raw = file.readline()
                if not raw:
                    break
                line = raw.decode()
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is not None:
                    if words[:2] == ["END", section]:
                        self.sections[section] = (self.sections[section], offset)
                        section = None
                    continue
                if ended:
                    self.fail(f"text after END DESIGN: {line.strip()}")
                if statement or words[0] in KEPT_STATEMENTS | DROPPED_STATEMENTS:
                    if not statement:
                        kept = words[0] in KEPT_STATEMENTS
                    statement.extend(words)
                    if kept:
                        self.header_text.append(line)
                    if statement[-1] == ";":
                        self.header[statement[0]] = statement[1:-1]
                        statement = []
                elif words[0] in KEPT_SECTIONS | DROPPED_SECTIONS:
                    section = words[0]
                    if section in self.sections:
                        self.fail(f"{section} appears twice")
                    self.sections[section] = file.tell()
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                else:
                    self.fail(f"unparsed line: {line.strip()[:80]}")
        if section is not None:
            self.fail(f"{section} has no END")
        if not ended:
            self.fail("no END DESIGN")
        for keyword in ("DESIGN", "UNITS", "DIEAREA"):
            if keyword not in self.header:
                self.fail(f"no {keyword}")
        units = self.header["UNITS"]
        if units[:2] != ["DISTANCE", "MICRONS"] or len(units) != 3:
            self.fail(f"unreadable UNITS: {' '.join(units)}")
        self.dbu = int(units[2])
        self.design = self.header["DESIGN"][0]
        corners = [int(word) for word in self.header["DIEAREA"] if word not in ("(", ")")]
        self.origin = (min(corners[0::2]), min(corners[1::2]))
        for section in ("COMPONENTS", "SPECIALNETS"):
            if section not in self.sections:
                self.fail(f"no {section}")
        self.read_vias()
        self.read_components()
        self.read_pins()
        self.index_nets()

    def section_lines(self, section):
        if section not in self.sections:
            return iter(())
        return lines_between(self.path, *self.sections[section])

    def read_vias(self):
        for tokens, text in statements(self.section_lines("VIAS")):
            if tokens[0] != "-":
                self.fail(f"unreadable via: {' '.join(tokens[:8])}")
            self.vias[tokens[1]] = tokens[2:]
            self.via_text.append("".join(text))

    def read_components(self):
        for tokens, _ in statements(self.section_lines("COMPONENTS")):
            if tokens[0] != "-" or len(tokens) < 4:
                self.fail(f"unreadable component: {' '.join(tokens[:8])}")
            self.components += 1
            name, master = tokens[1], tokens[2]
            for index, word in enumerate(tokens):
                if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    self.instances.append((name, master, x, y, orientation))
                    break
            else:
                self.instances.append((name, master, None, None, None))

    def read_pins(self):
        for tokens, text in statements(self.section_lines("PINS")):
            if "NET" not in tokens:
                self.fail(f"pin without a net: {' '.join(tokens[:8])}")
            self.pins.append((tokens[tokens.index("NET") + 1], "".join(text)))

    def index_nets(self):
        """Byte range of each special net's statement."""
        start, end = self.sections["SPECIALNETS"]
        with open(self.path, "rb") as file:
            file.seek(start)
            name = None
            while file.tell() < end:
                offset = file.tell()
                words = file.readline().decode().split()
                if not words:
                    continue
                if name is None:
                    if words[0] != "-":
                        self.fail(f"unreadable special net: {' '.join(words[:8])}")
                    name = words[1]
                    if name in self.nets:
                        self.fail(f"special net {name} appears twice")
                    self.nets[name] = [offset, None]
                if ";" in words[:-1]:
                    self.fail(f"{name}: a line holds text after its ';'")
                if words[-1] == ";":
                    self.nets[name][1] = file.tell()
                    name = None
        if name is not None:
            self.fail(f"special net {name} has no closing ';'")


class Tokens:
    def __init__(self, iterable):
        self.iterator = iter(iterable)
        self.back = []

    def take(self):
        if self.back:
            return self.back.pop()
        token = next(self.iterator, None)
        if token is None:
            raise CheckError("a special net ends before its ';'")
        return token

    def push(self, token):
        self.back.append(token)


class Placement:
    """One partition instance: its name, offset and the via names it uses."""

    def __init__(self, name, dx, dy, via_names):
        self.prefix = name + "/"
        self.dx = dx
        self.dy = dy
        self.via_names = via_names

    def point(self, tokens, out):
        """A '( x y [extension] )' group, moved by the offset."""
        values = []
        while True:
            token = tokens.take()
            if token == ")":
                break
            values.append(token)
        if len(values) not in (2, 3):
            raise CheckError(f"unreadable point ( {' '.join(values)} )")
        for index, delta in ((0, self.dx), (1, self.dy)):
            if values[index] != "*":
                values[index] = str(int(values[index]) + delta)
        out.extend(["(", *values, ")"])

    @staticmethod
    def mask(tokens, out):
        """An optional '+ MASK n', then the next token."""
        token = tokens.take()
        if token != "+":
            return token
        option = tokens.take()
        if option != "MASK":
            tokens.push(option)
            return token
        out.extend(["+", option, tokens.take()])
        return tokens.take()

    def via(self, name):
        return self.via_names.get(name, name)

    def wiring(self, path, start, end):
        """Lines of a partition's special net wiring, moved into the top."""
        tokens = Tokens(tokens_between(path, start, end))
        if tokens.take() != "-":
            raise CheckError(f"{path}: unreadable special net at byte {start}")
        net = tokens.take()

        # Connections and attributes
        token = tokens.take()
        while token != ";":
            if token == "(":
                while tokens.take() != ")":
                    pass
                token = tokens.take()
                continue
            if token != "+":
                raise CheckError(f"{path}: {net}: unparsed '{token}'")
            keyword = tokens.take()
            if keyword in WIRING or keyword == "SHIELD":
                head = ["+", keyword] + ([tokens.take()] if keyword == "SHIELD" else [])
                yield from self.routed(tokens, head, path, net)
            elif keyword in ("RECT", "POLYGON"):
                out = ["+", keyword, tokens.take()]
                token = self.mask(tokens, out)
                while token == "(":
                    self.point(tokens, out)
                    token = tokens.take()
                tokens.push(token)
                yield "      " + " ".join(out) + "\n"
            elif keyword == "VIA":
                out = ["+", "VIA", self.via(tokens.take())]
                token = self.mask(tokens, out)
                if token in ORIENTATIONS:
                    out.append(token)
                    token = tokens.take()
                while token == "(":
                    self.point(tokens, out)
                    token = tokens.take()
                tokens.push(token)
                yield "      " + " ".join(out) + "\n"
            elif keyword in NET_ATTRIBUTES:
                token = tokens.take()
                while token not in ("+", ";"):
                    token = tokens.take()
                tokens.push(token)
            else:
                raise CheckError(f"{path}: {net}: unparsed '+ {keyword}'")
            token = tokens.take()

    def routed(self, tokens, head, path, net):
        """Segments of one ROUTED, FIXED or COVER group, each on a line."""
        out = head
        while True:
            out.extend([tokens.take(), tokens.take()])
            token = tokens.take()
            while token == "+":
                option = tokens.take()
                if option not in ("SHAPE", "MASK"):
                    tokens.push(option)
                    break
                out.extend(["+", option, tokens.take()])
                token = tokens.take()
            while True:
                if token == "(":
                    self.point(tokens, out)
                elif token == "MASK":
                    out.extend([token, tokens.take()])
                elif token == "DO":
                    out.append(token)
                    out.extend(tokens.take() for _ in range(6))
                elif token in ORIENTATIONS:
                    out.append(token)
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    out.append(self.via(token))
                token = tokens.take()
            yield "      " + " ".join(out) + "\n"
            if token != "NEW":
                tokens.push(token)
                return
            out = ["NEW"]


class Partition:
    def __init__(self, def_path, power_path):
        self.layout = Layout(def_path)
        self.power_path = power_path
        self.master = self.layout.design
        self.via_names = {}


def merge_vias(top, partitions):
    """Partition vias not defined alike in the top, renamed where a name is taken."""
    defined = dict(top.vias)
    added = []
    renamed = []
    for partition in partitions:
        for text in partition.layout.via_text:
            words = text.split()
            name, body = words[1], words[2:]
            if defined.get(name) == body:
                continue
            new_name = name
            count = 0
            while new_name in defined:
                count += 1
                new_name = f"{partition.master}_{name}" + (f"_{count}" if count > 1 else "")
            if new_name != name:
                partition.via_names[name] = new_name
                renamed.append(f"{partition.master}:{name} as {new_name}")
            defined[new_name] = body
            added.append(f"    - {new_name} " + " ".join(body) + "\n")
    return added, renamed


def component_line(tokens, name, dx, dy, where):
    """A component statement with its place moved and any region dropped."""
    out = ["-", name, tokens[2]]
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise CheckError(f"{where}: component {tokens[1]}: unparsed '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            out.extend(["+", keyword, "(", str(x + dx), str(y + dy), ")", orientation])
            index += 7
            continue
        if keyword == "UNPLACED":
            raise CheckError(f"{where}: component {tokens[1]} is unplaced")
        end = index + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        if keyword not in ("REGION", "PROPERTY"):
            out.extend(tokens[index:end])
        index = end
    return "    " + " ".join(out) + " ;\n"


def check_alike(top, partition):
    layout = partition.layout
    if layout.dbu != top.dbu:
        raise CheckError(f"{layout.path} has {layout.dbu} units a micron and {top.path} {top.dbu}")
    for keyword in ("DIVIDERCHAR", "BUSBITCHARS"):
        if layout.header.get(keyword) != top.header.get(keyword):
            raise CheckError(f"{layout.path} and {top.path} differ in {keyword}")
    for net in layout.nets:
        if net not in top.nets:
            raise CheckError(f"{layout.path}: special net {net} is not a special net of {top.path}")


def placements(top, partitions, cells):
    """Each partition instance of the top with its offset, and a check of every other master."""
    by_master = {partition.master: partition for partition in partitions}
    found = []
    for name, master, x, y, orientation in top.instances:
        partition = by_master.get(master)
        if partition is None:
            if master not in cells:
                raise CheckError(f"{name} is a {master}, which has neither a partition DEF given nor a LEF")
            continue
        if x is None:
            raise CheckError(f"partition {name} ({master}) is not placed")
        if orientation != "N":
            raise CheckError(f"partition {name} ({master}) is placed {orientation}, and only N is supported")
        origin_x, origin_y = partition.layout.origin
        found.append((partition, Placement(name, x - origin_x, y - origin_y, partition.via_names)))
    for partition in partitions:
        if not any(entry[0] is partition for entry in found):
            raise CheckError(f"{top.path} places no {partition.master}")
        for name, master, *_ in partition.layout.instances:
            if master not in cells:
                raise CheckError(f"{partition.layout.path}: {name} is a {master}, which has no LEF")
    return found


def write_def(path, top, placed, added_vias):
    partition_names = {placement.prefix[:-1] for _, placement in placed}
    special = set(top.nets)
    with open(path, "w") as out:
        out.write(f"# Flat layout of {top.design} for the static drop, written by scripts/flat_def.py\n")
        out.writelines(top.header_text)

        # Vias
        out.write(f"VIAS {len(top.vias) + len(added_vias)} ;\n")
        out.writelines(top.via_text)
        out.writelines(added_vias)
        out.write("END VIAS\n")

        # Cells
        count = top.components - len(placed) + sum(p.layout.components for p, _ in placed)
        out.write(f"COMPONENTS {count} ;\n")
        for tokens, _ in statements(top.section_lines("COMPONENTS")):
            if tokens[1] not in partition_names:
                out.write(component_line(tokens, tokens[1], 0, 0, top.path))
        for partition, placement in placed:
            for tokens, _ in statements(partition.layout.section_lines("COMPONENTS")):
                out.write(component_line(tokens, placement.prefix + tokens[1], placement.dx, placement.dy,
                                         partition.layout.path))
        out.write("END COMPONENTS\n")

        # Supply pins
        pins = [text for net, text in top.pins if net in special]
        out.write(f"PINS {len(pins)} ;\n")
        out.writelines(pins)
        out.write("END PINS\n")

        # Power wiring
        out.write(f"SPECIALNETS {len(top.nets)} ;\n")
        for net, (start, end) in top.nets.items():
            connections = True
            for line in lines_between(top.path, start, end):
                words = line.split()
                if connections:
                    for index, word in enumerate(words):
                        if word == "+":
                            connections = False
                            break
                        if word == "(" and words[index + 1] in partition_names:
                            raise CheckError(f"{top.path}: {net} connects to partition {words[index + 1]} by name")
                if words and words[-1] == ";":
                    out.write(line[:line.rindex(";")].rstrip() + "\n")
                else:
                    out.write(line)
            for partition, placement in placed:
                if net in partition.layout.nets:
                    out.writelines(placement.wiring(partition.layout.path, *partition.layout.nets[net]))
            out.write("      ;\n")
        out.write("END SPECIALNETS\n")
        out.write("END DESIGN\n")
    return count


def read_table(path):
    """Header and rows of an instance power table, with each row's total in watts."""
    table = open(path)
    header = table.readline().rstrip("\n")
    fields = header.split("\t")
    if fields[:2] != ["instance", "cell"] or fields[-1] != "total_w" or len(fields) != 6:
        table.close()
        raise CheckError(f"{path} is no instance power table")

    def rows():
        with table:
            for line in table:
                row = line.rstrip("\n").split("\t")
                if len(row) != 6:
                    raise CheckError(f"{path} has an unreadable row: {line.strip()}")
                yield row, float(row[5])

    return header, rows()


def write_power(path, top_path, placed):
    """The top's rows less its partitions', then each partition's rows under its instance name."""
    # The solver strips backslashes from a layout name before it looks the
    # name up, so the prefix is written without them.
    partition_names = {placement.prefix[:-1].replace("\\", "") for _, placement in placed}
    top_watts = 0.0
    dropped = 0
    rows = 0
    header, top_rows = read_table(top_path)
    with open(path, "w") as out:
        out.write(header + "\n")
        for row, watts in top_rows:
            if row[0] in partition_names:
                dropped += 1
                continue
            out.write("\t".join(row) + "\n")
            top_watts += watts
            rows += 1
        partition_watts = {}
        for partition, placement in placed:
            prefix = placement.prefix.replace("\\", "")
            partition_header, partition_rows = read_table(partition.power_path)
            if partition_header != header:
                raise CheckError(f"{partition.power_path} has other columns than {top_path}")
            watts_sum = 0.0
            for row, watts in partition_rows:
                out.write(prefix + "\t".join(row) + "\n")
                watts_sum += watts
                rows += 1
            partition_watts[partition.master] = watts_sum
    return rows, top_watts, dropped, partition_watts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--top-power", required=True, help="instance power table of the top")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("DEF", "POWER"),
                        help="routed DEF and instance power table of a hardened partition")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files of the solve")
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--power-out", required=True)
    args = parser.parse_args()

    inputs = [args.top, args.top_power, *args.lef] + [path for pair in args.partition for path in pair]
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    if not args.lef:
        raise CheckError("no LEF files given")
    cells, _ = read_lef(args.lef)

    top = Layout(args.top)
    partitions = [Partition(*pair) for pair in args.partition]
    for partition in partitions:
        check_alike(top, partition)
    placed = placements(top, partitions, cells)
    added_vias, renamed = merge_vias(top, partitions)

    # Written beside the outputs and moved in place at the end, so that a
    # failed run leaves neither file behind
    def_temporary = args.def_out + ".partial"
    power_temporary = args.power_out + ".partial"
    try:
        count = write_def(def_temporary, top, placed, added_vias)
        rows, top_watts, dropped, partition_watts = write_power(power_temporary, args.top_power, placed)
    except BaseException:
        for path in (def_temporary, power_temporary):
            if os.path.exists(path):
                os.remove(path)
        raise
    os.replace(def_temporary, args.def_out)
    os.replace(power_temporary, args.power_out)

    instances = ", ".join(placement.prefix[:-1] for _, placement in placed) or "none"
    print(f"{NAME}: {count} components, {len(top.vias) + len(added_vias)} vias ({len(renamed)} renamed), "
          f"special nets {' '.join(top.nets)}, partitions expanded: {instances}")
    for entry in renamed:
        print(f"{NAME}: via {entry}")
    flat_watts = top_watts + sum(partition_watts[p.master] for p, _ in placed)
    shares = "".join(f", {master} {watts * 1000:.3f} mW each" for master, watts in partition_watts.items())
    print(f"{NAME}: power table of {rows} rows, {flat_watts * 1000:.3f} mW: top {top_watts * 1000:.3f} mW "
          f"less {dropped} partition rows{shares}")
    return 0


if __name__ == "__main__":
    sys.exit(run_check(NAME, main))

"""Readers for the kit LEF, structural Verilog and DEF used by the check scripts."""

import glob
import os
import re
import sys


class CheckError(Exception):
    """An input that the check can't read or judge."""


def fail(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def run_check(name, main):
    try:
        return main()
    except CheckError as error:
        fail(name, str(error))
    except OSError as error:
        if error.filename is None:
            raise
        fail(name, f"can't read {error.filename}: {error.strerror}")
    except (ValueError, IndexError, KeyError) as error:
        fail(name, f"unreadable input ({type(error).__name__}: {error})")


class UnionFind:
    """Nets joined by assignments, with a constant kept as the representative."""

    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const:"):
                first, second = second, first
            self.parent[second] = first


# Kit cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def area(self):
        return self.width * self.height


def kit_lef_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's LEF files can't be found")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    return files


def read_lef(paths):
    """Cells and sites from LEF files: class, size and pin directions."""
    cells = {}
    sites = {}
    for path in paths:
        cell = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                elif keyword == "SITE" and cell is None and len(words) >= 2 and words[-1] != ";":
                    site = words[1]
                elif cell is not None and keyword == "END" and len(words) >= 2 and words[1] == cell.name:
                    cell = None
                    pin = None
                elif cell is not None and keyword == "CLASS" and pin is None:
                    cell.kind = " ".join(word for word in words[1:] if word != ";")
                elif cell is not None and keyword == "SIZE" and pin is None:
                    cell.width = float(words[1])
                    cell.height = float(words[3])
                elif cell is not None and keyword == "PIN":
                    pin = words[1]
                    cell.pins[pin] = ""
                elif cell is not None and pin is not None and keyword == "DIRECTION":
                    cell.pins[pin] = words[1].upper()
                elif cell is not None and pin is not None and keyword == "END" and words[1:2] == [pin]:
                    pin = None
                elif site is not None and keyword == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and keyword == "END":
                    site = None
    if not cells:
        raise CheckError("the LEF files hold no cells")
    return cells, sites


def threshold_of(cell_name):
    """ASAP7 threshold flavour from the cell name suffix (L, R, SL or SRAM)."""
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell_name)
    return match.group(1) if match else None


def is_flop(cell_name):
    return cell_name.startswith(("DFF", "SDF"))


def is_clock_gate(cell_name):
    return cell_name.startswith("ICG")


def is_latch(cell_name):
    return cell_name.startswith(("DHL", "DLL"))


# Structural Verilog

TOKEN = re.compile(
    r"""\\\S+                              # escaped identifier
      | \d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+  # based number
      | \d+                                # plain number
      | [A-Za-z_][A-Za-z0-9_$]*            # identifier
      | [()\[\]{}:;,.=\#]                  # punctuation
      | \S                                 # anything else
    """,
    re.VERBOSE,
)

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ?_]+)", token)
    if not match:
        raise CheckError(f"unreadable constant {token}")
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base in "bh" or base == "o":
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * step)
            else:
                bits.extend(format(int(digit, 16), f"0{step}b"))
    else:
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return ["const:" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # port name -> INPUT / OUTPUT / INOUT
        self.ranges = {}           # net or port name -> (msb, lsb)
        self.instances = []        # (type, name, {pin: [bits]}, [ordered bits])
        self.assigns = []          # (left bits, right bits)

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class VerilogParser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}' but found '{token}'")
        self.position += 1
        return token

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        found = []
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                found.append(self.module())
        if not found:
            raise CheckError(f"{self.path}: no module found")
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name(self.take()))
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            direction = None
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token.upper()
                    declared_range = None
                    continue
                if token in ("wire", "logic", "reg", ","):
                    continue
                if token == "[":
                    self.position -= 1
                    declared_range = self.range()
                    continue
                port = self.name(token)
                module.ports.append(port)
                if direction:
                    module.directions[port] = direction
                    if declared_range:
                        module.ranges[port] = declared_range
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            elif token in ("specify", "initial", "always", "function", "task", "generate"):
                raise CheckError(f"{self.path}: module {module.name} is not a structural netlist ({token})")
            else:
                self.instance(module, self.name(token))

    def declaration(self, module, keyword):
        declared_range = None
        names = []
        while self.peek() != ";":
            token = self.take()
            if token in ("wire", "logic", "reg", "signed", ","):
                continue
            if token == "[":
                self.position -= 1
                declared_range = self.range()
                continue
            if token == "=":
                right = self.expression(module)
                module.assigns.append((module.bits_of(names[-1]), right))
                continue
            names.append(self.name(token))
        self.take(";")
        for name in names:
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword.upper()
                if name not in module.ports:
                    module.ports.append(name)
            if declared_range:
                module.ranges[name] = declared_range
            if keyword in ("supply0", "supply1"):
                module.assigns.append((module.bits_of(name), ["const:" + keyword[-1]]))

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.peek() == "}":
                    self.take()
                    return bits
                if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = []
                    while self.peek() != "}":
                        inner.extend(self.expression(module))
                        if self.peek() == ",":
                            self.take()
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
        if "'" in token:
            return constant_bits(token)
        if re.fullmatch(r"\d+", token):
            return constant_bits(f"32'd{token}")
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits_of(name)

    def skip_group(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def instance(self, module, cell_type):
        if self.peek() == "#":
            self.skip_group()
        while True:
            instance_name = self.name(self.take())
            if self.peek() == "[":
                self.range()
            self.take("(")
            named = {}
            ordered = []
            while self.peek() != ")":
                if self.peek() == ".":
                    self.take(".")
                    pin = self.name(self.take())
                    self.take("(")
                    named[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                else:
                    ordered.append(self.expression(module))
                if self.peek() == ",":
                    self.take()
            self.take(")")
            module.instances.append((cell_type, instance_name, named, ordered))
            if self.take() == ";":
                return


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for module in VerilogParser(text, path).modules():
            previous = modules.get(module.name)
            # A netlist may carry an empty stub of a partition beside the
            # partition's own netlist, so the definition with content wins.
            if previous is None or len(module.instances) > len(previous.instances):
                modules[module.name] = module
    return modules


def top_modules(modules):
    used = {cell_type for module in modules.values() for cell_type, *_ in module.instances}
    return sorted(name for name in modules if name not in used)


def choose_top(designs, requested):
    if requested:
        if requested not in designs:
            raise CheckError(f"top {requested} is not among the inputs")
        return requested
    used = {master for design in designs.values() for master in design}
    tops = sorted(name for name in designs if name not in used)
    if len(tops) != 1:
        raise CheckError(f"can't tell the top among {', '.join(tops) or 'no design'}: give --top")
    return tops[0]


# DEF

class Def:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []             # (site, x, y, count_x, count_y, step_x, step_y)
        self.components = []       # (name, master, x, y, orientation) in microns
        self.component_count = None


def read_def(path):
    layout = Def()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                keyword = words[0]
                if keyword == "DESIGN":
                    layout.design = words[1]
                elif keyword == "UNITS":
                    layout.units = float(words[3])
                elif keyword == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if len(numbers) < 4:
                        raise CheckError(f"{path}: unreadable DIEAREA")
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    layout.rows.append(row(words, path))
                elif keyword == "COMPONENTS":
                    section = "COMPONENTS"
                    layout.component_count = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            layout.components.append(component(statement, path))
            statement = []
    if layout.units is None:
        raise CheckError(f"{path}: no UNITS line")
    if layout.design is None:
        raise CheckError(f"{path}: no DESIGN line")
    if layout.component_count is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not layout.components:
        raise CheckError(f"{path}: the COMPONENTS section is empty")
    if len(layout.components) != layout.component_count:
        raise CheckError(f"{path}: COMPONENTS says {layout.component_count} but holds {len(layout.components)}")
    scale = layout.units
    layout.components = [(name, master, x / scale if x is not None else None,
                          y / scale if y is not None else None, orientation)
                         for name, master, x, y, orientation in layout.components]
    if layout.die:
        layout.die = tuple(value / scale for value in layout.die)
    layout.rows = [(site, x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale)
                   for site, x, y, count_x, count_y, step_x, step_y in layout.rows]
    return layout


def row(words, path):
    try:
        count_x = count_y = 1
        step_x = step_y = 0.0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = float(words[at + 1]), float(words[at + 2])
        return words[2], float(words[3]), float(words[4]), count_x, count_y, step_x, step_y
    except (IndexError, ValueError):
        raise CheckError(f"{path}: unreadable row: {' '.join(words)}") from None


def component(words, path):
    if words[0] != "-" or len(words) < 3:
        raise CheckError(f"{path}: unreadable component: {' '.join(words)}")
    name = words[1].replace("\\", "")
    master = words[2]
    x = y = orientation = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x = float(words[index + 2])
            y = float(words[index + 3])
            orientation = words[index + 5]
    return name, master, x, y, orientation

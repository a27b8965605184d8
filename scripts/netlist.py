"""Flat gate-level netlists with their cells' Liberty and LEF views, for the power scripts."""

import gzip
import re
import sys
from collections import Counter, defaultdict


class MeasureError(Exception):
    pass


def fail(script, message):
    print(f"FAIL {script}: {message}")
    sys.exit(1)


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise MeasureError(str(error))


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.kind = "logic"
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(area|direction|clock|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, cells=None):
    """Cells of the files: pin directions, clock pins, output functions, area and kind
    (register, latch, clock_gate or logic)."""
    cells = {} if cells is None else cells
    for path in paths:
        found = 0
        with open_text(path) as lines:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            try:
                for line in lines:
                    group = LIBERTY_GROUP.match(line)
                    if group:
                        kind, name = group.groups()
                        if kind == "cell":
                            cell = cells.setdefault(name, Cell(name))
                            cell_depth = depth + 1
                            found += 1
                        elif cell is not None and kind in ("pin", "bus") and depth == cell_depth:
                            pin = name.strip()
                            pin_depth = depth + 1
                        elif cell is not None and kind == "ff":
                            cell.kind = "register"
                        elif cell is not None and kind == "latch" and cell.kind == "logic":
                            cell.kind = "latch"
                    elif cell is not None:
                        attribute = LIBERTY_ATTRIBUTE.match(line)
                        if attribute:
                            key, value = attribute.groups()
                            value = value.strip()
                            if key == "area" and depth == cell_depth:
                                cell.area = float(value)
                            elif key == "clock_gating_integrated_cell" and depth == cell_depth:
                                cell.kind = "clock_gate"
                            elif pin is not None and depth == pin_depth:
                                if key == "direction":
                                    cell.pins[pin] = value
                                elif key == "clock" and value == "true":
                                    cell.clock_pins.add(pin)
                                elif key == "function":
                                    cell.functions[pin] = value
                    depth += line.count("{") - line.count("}")
                    if pin is not None and depth < pin_depth:
                        pin = None
                    if cell is not None and depth < cell_depth:
                        cell = None
            except (OSError, EOFError) as error:
                raise MeasureError(f"{path}: {error}")
        if depth != 0:
            raise MeasureError(f"{path}: braces do not balance, the file is cut short")
        if found == 0:
            raise MeasureError(f"{path} holds no cell")
    # A macro's outputs have no function.
    for cell in cells.values():
        if cell.kind == "logic" and cell.outputs() and not cell.functions:
            cell.kind = "macro"
    return cells


# LEF

def read_lef(paths):
    """Area in um2 and class of every macro of the files."""
    views = {}
    for path in paths:
        found = 0
        name = None
        with open_text(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    name = words[1]
                    views[name] = {"area": None, "class": None}
                    found += 1
                elif name and words[:1] == ["CLASS"]:
                    views[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[:1] == ["SIZE"]:
                    try:
                        views[name]["area"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise MeasureError(f"{path}:{number}: cannot parse '{line.strip()}'")
                elif name and words == ["END", name]:
                    if views[name]["area"] is None:
                        raise MeasureError(f"{path}: macro {name} has no SIZE")
                    name = None
        if found == 0:
            raise MeasureError(f"{path} holds no macro")
    return views


def cell_class(lef_class):
    """Physical-only and tie cells by their LEF class."""
    if lef_class is None:
        return None
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class in ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP") or lef_class.startswith("ENDCAP"):
        return "physical"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    return None


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """One flat module. Nets are bit names (bus[3] or scalar); each net has one
    driver, an instance pin or an input port, and its loads."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        self._parse()
        self._connect()

    # reading

    def _error(self, message, line=None):
        where = f"{self.path}:{line}" if line else self.path
        raise MeasureError(f"{where}: {message}")

    def _parse(self):
        with open_text(self.path) as handle:
            text = handle.read()
        text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
        tokens = []
        for number, line in enumerate(text.split("\n"), 1):
            for token in TOKEN.findall(line):
                tokens.append((token, number))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            token, line = self._next()
            if token != "module":
                self._error(f"'{token}' outside a module", line)
            modules += 1
            if modules > 1:
                self._error("more than one module; the scripts read flat netlists", line)
            self._module()
        if modules == 0:
            self._error("no module")
        del self.tokens

    def _next(self):
        if self.position >= len(self.tokens):
            self._error("ends inside a statement, the file is cut short")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        if self.position >= len(self.tokens):
            self._error("ends inside a statement, the file is cut short")
        return self.tokens[self.position][0]

    def _expect(self, wanted):
        token, line = self._next()
        if token != wanted:
            self._error(f"'{wanted}' expected, '{token}' found", line)

    def _module(self):
        self.name, _ = self._next()
        self._expect("(")
        while self._next()[0] != ")":
            pass
        self._expect(";")
        while True:
            token, line = self._next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self._declaration(token)
            elif token == "assign":
                self._error("an assign statement; the scripts read netlists of cells alone", line)
            elif re.match(r"^[A-Za-z_\\]", token):
                self._instance(token, line)
            else:
                self._error(f"cannot parse '{token}'", line)

    def _range(self):
        self._expect("[")
        msb, line = self._next()
        self._expect(":")
        lsb, _ = self._next()
        self._expect("]")
        if not (msb.isdigit() and lsb.isdigit()):
            self._error("a range that is not two numbers", line)
        return int(msb), int(lsb)

    def _declaration(self, kind):
        bits = self._range() if self._peek() == "[" else None
        while True:
            name, line = self._next()
            name = plain(name)
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            token, line = self._next()
            if token == ";":
                return
            if token != ",":
                self._error(f"',' or ';' expected in a declaration, '{token}' found", line)

    def _bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _expression(self):
        """Bit nets of an expression, most significant first; constants stay as written."""
        token, line = self._next()
        if token == "{":
            bits = []
            while True:
                bits += self._expression()
                token, line = self._next()
                if token == "}":
                    return bits
                if token != ",":
                    self._error(f"',' or '}}' expected, '{token}' found", line)
        if re.match(r"^\d+'[bB][01]+$", token):
            return [f"1'b{bit}" for bit in token.split("'")[1][1:]]
        if not re.match(r"^[A-Za-z_\\]", token):
            self._error(f"cannot parse the connection '{token}'", line)
        name = plain(token)
        if self._peek() != "[":
            return self._bits(name)
        self._expect("[")
        first, _ = self._next()
        if self._peek() == ":":
            self._next()
            last, _ = self._next()
            self._expect("]")
            step = -1 if int(first) >= int(last) else 1
            return [f"{name}[{index}]" for index in range(int(first), int(last) + step, step)]
        self._expect("]")
        return [f"{name}[{first}]"]

    def _instance(self, cell_name, line):
        if self._peek() == "#":
            self._error(f"parameters on instance of {cell_name}", line)
        name, _ = self._next()
        name = plain(name)
        cell = self.cells.get(cell_name)
        if cell is None:
            self._error(f"cell {cell_name} of {name} is in no Liberty file given", line)
        if name in self.instances:
            self._error(f"instance {name} appears twice", line)
        instance = Instance(name, cell)
        self._expect("(")
        if self._peek() == ")":
            self._next()
        else:
            while True:
                self._expect(".")
                pin, pin_line = self._next()
                self._expect("(")
                bits = [] if self._peek() == ")" else self._expression()
                self._expect(")")
                if pin not in cell.pins:
                    self._error(f"{cell_name} has no pin {pin} (instance {name})", pin_line)
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                token, token_line = self._next()
                if token == ")":
                    break
                if token != ",":
                    self._error(f"',' or ')' expected, '{token}' found", token_line)
        self._expect(";")
        self.instances[name] = instance

    # connectivity

    def direction(self, instance, pin):
        return instance.cell.pins[pin.split("[")[0]]

    def _connect(self):
        if not self.instances:
            self._error("no instance")
        for name, kind in self.ports.items():
            for bit in self._bits(name):
                if kind == "input":
                    self.driver[bit] = ("port", bit)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                direction = self.direction(instance, pin)
                if direction == "output":
                    if net in self.driver:
                        self._error(f"net {net} has two drivers, {self.driver[net]} and {instance.name}/{pin}")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        for name, kind in self.ports.items():
            if kind == "output":
                for bit in self._bits(name):
                    self.port_loads[bit].append(bit)

    def port_bits(self, kind):
        return [bit for name, port_kind in self.ports.items() if port_kind == kind for bit in self._bits(name)]

    def is_endpoint(self, instance):
        """Registers, latches, clock gates and macros end a combinational cone."""
        return instance.cell.kind != "logic"

    def input_nets(self, instance):
        return [(pin, net) for pin, net in instance.pins.items()
                if not net.startswith("1'b") and self.direction(instance, pin) == "input"]

    def output_nets(self, instance):
        return [(pin, net) for pin, net in instance.pins.items()
                if not net.startswith("1'b") and self.direction(instance, pin) == "output"]


# names

REGISTER_SUFFIX = re.compile(r"\$_\w*$")
INDEX = re.compile(r"\[\d+\]")


def register_name(instance_name):
    """RTL name of a register bit: the instance name without the synthesis suffix."""
    return REGISTER_SUFFIX.sub("", instance_name)


def bank_name(instance_name):
    """The RTL variable of a register bit, every index taken off."""
    return INDEX.sub("", register_name(instance_name))


def unit_name(instance_name):
    """The top-level instance that a named cell belongs to, or None for a flat name."""
    if "." not in instance_name:
        return None
    return INDEX.sub("", instance_name.split(".")[0])


# Liberty functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01!&*+|^()']")


def parse_function(text):
    """A Liberty function as a callable of a dict of input values."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise MeasureError(f"cannot parse the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return lambda values: any(term(values) for term in terms)

    def both():
        factors = [exclusive()]
        while peek() in ("*", "&"):
            take()
            factors.append(exclusive())
        return lambda values: all(factor(values) for factor in factors)

    def exclusive():
        first = unary()
        while peek() == "^":
            take()
            second = unary()
            first = (lambda a, b: lambda values: a(values) != b(values))(first, second)
        return first

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda values: not inner(values)
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise MeasureError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            inner = (lambda constant: lambda values: constant)(token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            inner = (lambda name: lambda values: values[name])(token)
        else:
            raise MeasureError(f"cannot parse the function '{text}'")
        while peek() == "'":
            take()
            inner = (lambda negated: lambda values: not negated(values))(inner)
        return inner

    function = either()
    if position != len(tokens):
        raise MeasureError(f"cannot parse the function '{text}'")
    return function


def unate(cell, output, pin):
    """'positive', 'negative' or 'binate': how an output follows one input."""
    function = parse_function(cell.functions[output])
    others = [name for name in cell.inputs() if name != pin]
    rises = falls = False
    for code in range(1 << len(others)):
        values = {name: bool(code >> index & 1) for index, name in enumerate(others)}
        low = function({**values, pin: False})
        high = function({**values, pin: True})
        rises |= high and not low
        falls |= low and not high
    if rises and falls:
        return "binate"
    return "negative" if falls else "positive"


# Cones

class Cones:
    """Endpoints in the fanout of every net: input pins of registers, clock gates and
    macros, and output ports. Each endpoint is kept once, however many paths reach it."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.endpoints = []
        self.endpoint_index = {}
        self.memo = {}

    def _endpoint(self, key, unit, label):
        if key not in self.endpoint_index:
            self.endpoint_index[key] = len(self.endpoints)
            self.endpoints.append((unit, label))
        return self.endpoint_index[key]

    def fanout(self, net):
        """Indices of the endpoints that the net reaches through combinational cells."""
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if not expanded:
                # A net met again on its own path closes a loop, which is cut there.
                if current in active:
                    continue
                active.add(current)
                stack.append((current, True))
                for load, pin in self.netlist.loads.get(current, ()):
                    if not self.netlist.is_endpoint(load):
                        stack += [(out, False) for _, out in self.netlist.output_nets(load) if out not in self.memo]
                continue
            active.discard(current)
            found = set()
            for load, pin in self.netlist.loads.get(current, ()):
                if self.netlist.is_endpoint(load):
                    label = bank_name(load.name) if load.cell.kind == "register" else f"{load.name}/{pin.split('[')[0]}"
                    found.add(self._endpoint((load.name, pin), unit_name(load.name) or load.name, label))
                else:
                    for child in [out for _, out in self.netlist.output_nets(load)]:
                        found |= self.memo.get(child, set())
            for port in self.netlist.port_loads.get(current, ()):
                found.add(self._endpoint(("port", port), None, port.split("[")[0]))
            self.memo[current] = found
        return self.memo[net]

    def fanin_registers(self, net, limit=20000):
        """Units of the registers, clock gates and macros whose outputs reach the net."""
        units = Counter()
        seen = set()
        pending = [net]
        while pending and len(seen) < limit:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if not driver or driver[0] == "port":
                continue
            instance = driver[0]
            if self.netlist.is_endpoint(instance):
                units[unit_name(instance.name) or instance.name] += 1
            else:
                pending += [source for _, source in self.netlist.input_nets(instance)]
        return units

    def unit_of(self, instance):
        """Unit of a cell by the endpoints of its outputs: the unit of more than half of
        them, else 'shared'. Cells that reach output ports alone take the unit of the
        registers behind them."""
        endpoints = set()
        for _, net in self.netlist.output_nets(instance):
            endpoints |= self.fanout(net)
        units = Counter(self.endpoints[index][0] for index in endpoints if self.endpoints[index][0])
        how = "fanout"
        if not units:
            how = "fanin"
            for _, net in self.netlist.input_nets(instance):
                units.update(self.fanin_registers(net))
        if not units:
            return "none", "no register"
        unit, count = units.most_common(1)[0]
        if count * 2 > sum(units.values()):
            return unit, how
        return "shared", how


# Tables

def rst_table(title, header, rows):
    """A reStructuredText simple table under a table directive."""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    lines = [f".. table:: {title}", "", rule, line(text[0]), rule]
    lines += [line(row) for row in text[1:]]
    lines += [rule, ""]
    return "\n".join(lines)


def read_power(path):
    """internal, switching, leakage and total power in watts of every instance of a
    sign-off power table."""
    power = {}
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            row = line.rstrip("\n").split("\t")
            if number == 1:
                if row != wanted:
                    raise MeasureError(f"{path}: header {row}, expected {wanted}")
                continue
            if len(row) != len(wanted):
                raise MeasureError(f"{path}:{number}: {len(row)} columns, expected {len(wanted)}: '{line.strip()}'")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise MeasureError(f"{path}:{number}: cannot parse '{line.strip()}'")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise MeasureError(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if row[0] in power:
                raise MeasureError(f"{path}:{number}: instance {row[0]} is listed twice")
            power[row[0]] = (row[1], *values)
    if not power:
        raise MeasureError(f"{path} lists no instance")
    return power


def check_files(paths):
    for path in paths:
        if path is not None and not path.is_file():
            raise MeasureError(f"no file {path}")

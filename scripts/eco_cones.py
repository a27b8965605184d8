#!/usr/bin/env python3
"""Metal-only edits onto spare cells, from the changed fan-in cones of a patched synthesis."""

import argparse
import csv
import hashlib
import heapq
import os
import random
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatch
from itertools import permutations
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402


class EcoError(Exception):
    pass


# Liberty functions as expression trees

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01!&*+|^()']")


def parse_function(text):
    """('var', name), ('const', value), ('not', x), ('and', x, y), ('or', x, y) or ('xor', x, y).
    A space between two operands is an AND, as Liberty allows."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError(f"cannot parse the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        tree = both()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, both())
        return tree

    def both():
        tree = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "(!01" or peek()[0].isalpha())):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def exclusive():
        tree = unary()
        while peek() == "^":
            take()
            tree = ("xor", tree, unary())
        return tree

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            tree = either()
            if take() != ")":
                raise EcoError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            tree = ("const", token == "1")
        elif token and token[0].isalpha() or token == "_":
            tree = ("var", token)
        else:
            raise EcoError(f"cannot parse the function '{text}'")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = either()
    if position != len(tokens):
        raise EcoError(f"cannot parse the function '{text}'")
    return tree


def tree_python(tree):
    kind = tree[0]
    if kind == "var":
        return f"v_{tree[1]}"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(~{tree_python(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_python(tree[1])} {operator} {tree_python(tree[2])})"


def tree_inputs(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            tree_inputs(child, found)
    return found


class Function:
    """One output of a cell: its tree, its inputs and a bit-parallel evaluator."""

    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.inputs = sorted(tree_inputs(self.tree))
        arguments = ", ".join(f"v_{name}" for name in self.inputs)
        self.evaluate = eval(f"lambda mask{', ' if arguments else ''}{arguments}: ({tree_python(self.tree)}) & mask")

    def truth_table(self, order):
        width = 1 << len(order)
        mask = (1 << width) - 1
        values = {}
        for index, name in enumerate(order):
            column = 0
            for row in range(width):
                if row >> index & 1:
                    column |= 1 << row
            values[name] = column
        return self.evaluate(mask, *[values[name] for name in self.inputs])


def read_cells(paths):
    """Liberty cells; the LVT and SLVT flavours of a cell share its RVT functions."""
    cells = netlist_reader.read_liberty(paths)
    for name in list(cells):
        match = re.match(r"(.*_ASAP7_75t_)R$", name)
        if match:
            for flavour in ("L", "SL"):
                cells.setdefault(match.group(1) + flavour, cells[name])
    functions = {}
    for cell in set(cells.values()):
        functions[cell.name] = {pin: Function(text) for pin, text in cell.functions.items()
                                if cell.pins.get(pin) == "output" and cell.kind == "logic"}
    return cells, functions


def read_netlist(path, cells):
    try:
        return netlist_reader.Netlist(path, cells)
    except netlist_reader.MeasureError as error:
        raise EcoError(str(error))


def endpoint_key(instance):
    if instance.cell.kind == "register":
        return netlist_reader.register_name(instance.name)
    return instance.name


# Random simulation

def simulate(design, functions, seed, width):
    """A signature for every net: the same random words on register outputs, ports and
    macro outputs of both netlists, the logic evaluated in between."""
    mask = (1 << width) - 1

    def source(key):
        return random.Random(f"{seed}/{key}").getrandbits(width)

    value = {"1'b0": 0, "1'b1": mask}
    for bit in design.port_bits("input"):
        value[bit] = source(f"port/{bit}")
    logic = []
    for instance in design.instances.values():
        if instance.cell.kind == "logic":
            logic.append(instance)
            continue
        key = endpoint_key(instance)
        for pin, net in design.output_nets(instance):
            value[net] = source(f"{key}/{pin}")
    for net, loads in design.loads.items():
        if net not in design.driver and not net.startswith("1'b"):
            value[net] = source(f"undriven/{net}")

    waiting = {}
    ready = []
    for instance in logic:
        count = len({net for _, net in design.input_nets(instance) if net not in value})
        waiting[instance.name] = count
        if count == 0:
            ready.append(instance)
    evaluated = 0
    while ready:
        instance = ready.pop()
        evaluated += 1
        cell_functions = functions[instance.cell.name]
        for pin, net in design.output_nets(instance):
            function = cell_functions[pin]
            arguments = [value[instance.pins[name]] if name in instance.pins else 0 for name in function.inputs]
            value[net] = function.evaluate(mask, *arguments)
            # several pins of one load on the net count once
            for load in {load.name: load for load, _ in design.loads.get(net, ())}.values():
                if load.cell.kind == "logic" and load.name in waiting:
                    waiting[load.name] -= 1
                    if waiting[load.name] == 0:
                        del waiting[load.name]
                        ready.append(load)
    if evaluated != len(logic):
        left = sorted(name for name, count in waiting.items() if count > 0)[:5]
        raise EcoError(f"{design.path}: {len(logic) - evaluated} cells never evaluated (a loop?), e.g. {left}")
    return value


def canonical(signature, mask):
    """The signature or its complement, whichever has the low bit clear, and the polarity."""
    if signature & 1:
        return signature ^ mask, 1
    return signature, 0


# Changed endpoints and their cones

class Leaf:
    """A cone input: a signal of the release netlist (key), or the output of a new register."""

    def __init__(self, kind, key, name):
        self.kind = kind
        self.key = key
        self.name = name


def endpoint_pins(design):
    pins = {}
    for instance in design.instances.values():
        if instance.cell.kind == "logic":
            continue
        key = endpoint_key(instance)
        for pin, net in design.input_nets(instance):
            pins[(key, pin)] = (instance, net)
    for bit in design.port_bits("output"):
        pins[("port", bit)] = (None, bit)
    return pins


def find_changes(release, patched, release_values, patched_values):
    release_pins = endpoint_pins(release)
    patched_pins = endpoint_pins(patched)
    release_keys = {endpoint_key(i) for i in release.instances.values() if i.cell.kind != "logic"}
    patched_keys = {endpoint_key(i) for i in patched.instances.values() if i.cell.kind != "logic"}
    new = sorted(patched_keys - release_keys)
    removed = sorted(release_keys - patched_keys)
    changed = []
    for (key, pin), (instance, net) in sorted(patched_pins.items()):
        before = release_pins.get((key, pin))
        if before is None or release_values.get(before[1]) != patched_values.get(net):
            changed.append((key, pin, instance, net))
    return changed, new, removed


class Cones:
    def __init__(self, release, patched, release_values, patched_values, mask, usable=None):
        self.patched = patched
        self.values = patched_values
        self.mask = mask
        self.usable = usable
        self.release_signals = defaultdict(list)
        for net, signature in release_values.items():
            if net.startswith("1'b") or net not in release.driver:
                continue
            key, polarity = canonical(signature, mask)
            self.release_signals[key].append((net, polarity))
        self.gates = {}

    def matched(self, net):
        key, _ = canonical(self.values[net], self.mask)
        if key == 0:
            return True
        return key in self.release_signals and (self.usable is None or self.usable(key))

    def collect(self, net, new_registers):
        """Cells of the patched netlist that drive unmatched nets, back to matched nets
        and the outputs of new registers."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b") or self.matched(current):
                continue
            seen.add(current)
            driver = self.patched.driver.get(current)
            if driver is None:
                raise EcoError(f"patched net {current} has no driver")
            instance, pin = driver if driver[0] != "port" else (None, None)
            if instance is None:
                raise EcoError(f"port {current} of the patched netlist matches no release signal")
            if instance.cell.kind != "logic":
                if endpoint_key(instance) in new_registers:
                    continue
                raise EcoError(f"{instance.name}/{pin} drives a changed signal but is no new register")
            if instance.name not in self.gates:
                self.gates[instance.name] = instance
                found.append(instance)
            stack += [source for _, source in self.patched.input_nets(instance)]
        return found


# And-inverter graph with exclusive-or nodes

class Graph:
    """Nodes are constant false (0), leaves, two-input ANDs and XORs; a literal is
    2 * node + complement."""

    def __init__(self):
        self.nodes = [("const",)]
        self.hash = {}
        self.leaf_nodes = {}

    def leaf(self, leaf):
        identity = (leaf.kind, leaf.key)
        if identity not in self.leaf_nodes:
            self.nodes.append(("leaf", leaf))
            self.leaf_nodes[identity] = len(self.nodes) - 1
        return 2 * self.leaf_nodes[identity]

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        # x & (x & y) is x & y, and x & (!x & y) is false
        for first, second in ((a, b), (b, a)):
            entry = self.nodes[second >> 1]
            if not second & 1 and entry[0] == "and":
                if first in entry[1:]:
                    return second
                if first ^ 1 in entry[1:]:
                    return 0
        # !(x & y) & !(!x & !y) is x ^ y
        if a & 1 and b & 1:
            first, second = self.nodes[a >> 1], self.nodes[b >> 1]
            if first[0] == "and" and second[0] == "and" and {first[1] ^ 1, first[2] ^ 1} == {second[1], second[2]}:
                return self.exclusive(first[1], first[2])
        key = ("and", a, b)
        if key not in self.hash:
            self.nodes.append(key)
            self.hash[key] = len(self.nodes) - 1
        return 2 * self.hash[key]

    def exclusive(self, a, b):
        complement = (a & 1) ^ (b & 1)
        a, b = a & ~1, b & ~1
        if a > b:
            a, b = b, a
        if a == b:
            return complement
        if a == 0:
            return b ^ complement
        key = ("xor", a, b)
        if key not in self.hash:
            self.nodes.append(key)
            self.hash[key] = len(self.nodes) - 1
        return 2 * self.hash[key] ^ complement

    def simulate(self, leaf_value, mask):
        """Signature of every node, given those of the leaves."""
        values = []
        for entry in self.nodes:
            if entry[0] == "const":
                values.append(0)
            elif entry[0] == "leaf":
                values.append(leaf_value(entry[1]))
            else:
                a, b = (values[literal >> 1] ^ (mask if literal & 1 else 0) for literal in entry[1:])
                values.append(a & b if entry[0] == "and" else a ^ b)
        return values

    def realize(self, form, inputs):
        """Literal of a cell output, from its two-level form and its input literals."""
        if form.constant is not None:
            return 1 if form.constant else 0
        literals = [inputs[name] for name in form.inputs]
        if form.parity is not None:
            result = form.parity
            for literal in literals:
                result = self.exclusive(result, literal)
            return result
        total = 0
        for value, free in form.cubes:
            product = 1
            for index, literal in enumerate(literals):
                if not free >> index & 1:
                    product = self.conjunction(product, literal ^ (0 if value >> index & 1 else 1))
            total = self.conjunction(total ^ 1, product ^ 1) ^ 1
        return total ^ 1 if form.inverted else total

    def build(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return 1 if tree[1] else 0
        if kind == "not":
            return self.build(tree[1], inputs) ^ 1
        a = self.build(tree[1], inputs)
        b = self.build(tree[2], inputs)
        if kind == "and":
            return self.conjunction(a, b)
        if kind == "or":
            return self.conjunction(a ^ 1, b ^ 1) ^ 1
        return self.exclusive(a, b)


# Two-level forms of cell functions

def prime_implicants(ones, width):
    """Prime cubes (value, free bits) of a set of minterms."""
    everything = (1 << width) - 1
    current = {(minterm, 0) for minterm in ones}
    primes = set()
    while current:
        merged = set()
        used = set()
        by_free = defaultdict(list)
        for cube in current:
            by_free[cube[1]].append(cube)
        for free, cubes in by_free.items():
            values = {value for value, _ in cubes}
            for value in values:
                bits = everything & ~value & ~free
                while bits:
                    bit = bits & -bits
                    bits ^= bit
                    if value | bit in values:
                        merged.add((value, free | bit))
                        used.add((value, free))
                        used.add((value | bit, free))
                if len(merged) > 100000:
                    raise EcoError("a cell function too large to minimize")
        primes |= current - used
        current = merged
    return primes


def cover(ones, width):
    """A small sum of prime cubes that covers the minterms: essential cubes first,
    then the cube that covers most of what is left."""
    everything = (1 << width) - 1
    primes = sorted(prime_implicants(ones, width))

    def covered(cube):
        value, free = cube
        return {minterm for minterm in ones if minterm & ~free & everything == value}

    reach = {cube: covered(cube) for cube in primes}
    chosen = []
    left = set(ones)
    for minterm in sorted(ones):
        holders = [cube for cube in primes if minterm in reach[cube]]
        if len(holders) == 1 and holders[0] not in chosen:
            chosen.append(holders[0])
            left -= reach[holders[0]]
    while left:
        best = max(primes, key=lambda cube: (len(reach[cube] & left), -bin(cube[1]).count("0")))
        chosen.append(best)
        left -= reach[best]
    return chosen


def literal_count(cubes, width):
    return sum(width - bin(free).count("1") for _, free in cubes)


class TwoLevel:
    """A cell output as a parity, a sum of products or a product of sums, whichever
    is smallest. Liberty gives OA and AO cells as flat sums, which are far larger
    than the product of sums that an OA cell is."""

    def __init__(self, function):
        self.inputs = function.inputs
        width = len(self.inputs)
        table = function.truth_table(self.inputs)
        rows = 1 << width
        ones = {row for row in range(rows) if table >> row & 1}
        zeros = set(range(rows)) - ones
        self.constant = None
        self.parity = None
        if not ones or not zeros:
            self.constant = bool(ones)
            return
        parity = {row for row in range(rows) if bin(row).count("1") % 2}
        if ones == parity or zeros == parity:
            self.parity = 0 if ones == parity else 1
            return
        sums = cover(ones, width)
        products = cover(zeros, width)
        self.inverted = literal_count(products, width) < literal_count(sums, width)
        self.cubes = products if self.inverted else sums


# Mapping onto the spare gate types

# Each type: its inputs in order and its function of them.
SPARE_FUNCTIONS = {
    "INV": (["a"], "!a"),
    "BUF": (["a"], "a"),
    "NAND2": (["a", "b"], "!(a * b)"),
    "NOR2": (["a", "b"], "!(a + b)"),
    "AOI21": (["a", "b", "c"], "!((a * b) + c)"),
    "OAI21": (["a", "b", "c"], "!((a + b) * c)"),
    "AOI22": (["a", "b", "c", "d"], "!((a * b) + (c * d))"),
    "OAI22": (["a", "b", "c", "d"], "!((a + b) * (c + d))"),
    "XOR2": (["a", "b"], "a ^ b"),
    "XNOR2": (["a", "b"], "!(a ^ b)"),
    "HB1": (["a"], "a"),
}
GATE_TYPES = list(SPARE_FUNCTIONS)
FLOP_TYPE = "SDFH"


# Delay of each spare type at SS with a light load (ps), for the timing-driven
# choices; only their order and rough size matter.
GATE_DELAYS = {"INV": 15, "BUF": 25, "NAND2": 20, "NOR2": 25, "AOI21": 30, "OAI21": 30,
               "AOI22": 35, "OAI22": 35, "XOR2": 40, "XNOR2": 40, "HB1": 40}

# The same at FF, on the short side, for the hold estimate that leaves out wires
FAST_DELAYS = {"INV": 8, "BUF": 10, "NAND2": 6, "NOR2": 6, "AOI21": 8, "OAI21": 10,
               "AOI22": 6, "OAI22": 8, "XOR2": 10, "XNOR2": 10, "HB1": 20}

# Covers whose arrival lies within this much of the earliest count as equal,
# and the smallest of them is taken.
ARRIVAL_TOLERANCE = 3.0


class Mapper:
    """Tree covering of the graph by the spare types, for both polarities of every
    node; nodes with several loads are covered once and shared. A node in cuts is
    taken from the layout: cuts[node] is its leaf and the polarity of the node
    against the leaf, and available(leaf) the polarities the layout has. With
    leaf_arrival (ps of a leaf), the cover with the earliest output is chosen and
    the gate count breaks ties; without it, the cover with fewest gates."""

    def __init__(self, graph, outputs, cuts, available, leaf_arrival=None):
        self.graph = graph
        self.cuts = cuts
        self.available = available
        self.leaf_arrival = leaf_arrival
        self.fanout = Counter()
        order = []
        seen = set()

        def visit(node):
            stack = [(node, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                stack.append((current, True))
                entry = graph.nodes[current]
                if entry[0] in ("and", "xor") and current not in cuts:
                    for literal in entry[1:]:
                        stack.append((literal >> 1, False))

        for literal in outputs:
            visit(literal >> 1)
            self.fanout[literal >> 1] += 1
        for node in order:
            entry = graph.nodes[node]
            if entry[0] in ("and", "xor") and node not in cuts:
                for literal in entry[1:]:
                    self.fanout[literal >> 1] += 1
        self.order = order
        self.best = {}
        self.shared_polarity = {}
        for node in order:
            self._cover(node)

    def _single(self, literal):
        node = literal >> 1
        return self.graph.nodes[node][0] == "and" and self.fanout[node] == 1 and node not in self.cuts

    def cost(self, node, polarity):
        entry = self.graph.nodes[node]
        if entry[0] == "const":
            raise EcoError("a constant reaches a spare gate input")
        if node in self.cuts:
            leaf, offset = self.cuts[node]
            return 0 if polarity ^ offset in self.available(leaf) else 1
        if self.fanout[node] > 1:
            return 0 if polarity == self.shared_polarity[node] else 1
        return self.best[node][polarity][0]

    def arrival(self, node, polarity):
        if self.leaf_arrival is None:
            return 0.0
        if node in self.cuts:
            leaf, offset = self.cuts[node]
            start = self.leaf_arrival(leaf)
            return start if polarity ^ offset in self.available(leaf) else start + GATE_DELAYS["INV"]
        if self.fanout[node] > 1:
            shared = self.best[node][self.shared_polarity[node]][3]
            return shared if polarity == self.shared_polarity[node] else shared + GATE_DELAYS["INV"]
        return self.best[node][polarity][3]

    def _literal_cost(self, literal):
        return self.cost(literal >> 1, literal & 1)

    def _literal_arrival(self, literal):
        return self.arrival(literal >> 1, literal & 1)

    def _pick(self, choices, inverted=None):
        """choices are (gates, kind, inputs, arrival); the inverter of the other
        polarity is taken only where it beats them all."""
        pool = choices + ([inverted] if inverted else [])
        if self.leaf_arrival is not None:
            earliest = min(choice[3] for choice in pool)
            pool = [choice for choice in pool if choice[3] <= earliest + ARRIVAL_TOLERANCE]
        return min(pool, key=lambda choice: (choice[0], choice[3], choice is inverted, GATE_TYPES.index(choice[1])))

    def _cover(self, node):
        entry = self.graph.nodes[node]
        if entry[0] not in ("and", "xor") or node in self.cuts:
            return
        options = {0: [], 1: []}
        _, x, y = entry
        if entry[0] == "and":
            # complement: NAND2, OAI21, OAI22
            options[1].append(("NAND2", [x, y]))
            for first, second in ((x, y), (y, x)):
                if first & 1 and self._single(first):
                    _, r, s = self.graph.nodes[first >> 1]
                    options[1].append(("OAI21", [r ^ 1, s ^ 1, second]))
            if x & 1 and y & 1 and self._single(x) and self._single(y) and x >> 1 != y >> 1:
                _, r1, s1 = self.graph.nodes[x >> 1]
                _, r2, s2 = self.graph.nodes[y >> 1]
                options[1].append(("OAI22", [r1 ^ 1, s1 ^ 1, r2 ^ 1, s2 ^ 1]))
            # true: NOR2, AOI21, AOI22
            options[0].append(("NOR2", [x ^ 1, y ^ 1]))
            for first, second in ((x, y), (y, x)):
                if first & 1 and self._single(first):
                    _, r, s = self.graph.nodes[first >> 1]
                    options[0].append(("AOI21", [r, s, second ^ 1]))
            if x & 1 and y & 1 and self._single(x) and self._single(y) and x >> 1 != y >> 1:
                _, r1, s1 = self.graph.nodes[x >> 1]
                _, r2, s2 = self.graph.nodes[y >> 1]
                options[0].append(("AOI22", [r1, s1, r2, s2]))
        else:
            base = (x & 1) ^ (y & 1)
            for polarity in (0, 1):
                for flip_x in (0, 1):
                    for flip_y in (0, 1):
                        inputs = [(x & ~1) | flip_x, (y & ~1) | flip_y]
                        parity = base ^ polarity ^ flip_x ^ flip_y
                        options[polarity].append(("XOR2" if parity == 0 else "XNOR2", inputs))
        direct = {}
        for polarity in (0, 1):
            # a four-input gate with a shared input becomes a three-input one (factor)
            direct[polarity] = [(1 + sum(self._literal_cost(literal) for literal in inputs), kind, inputs,
                                 GATE_DELAYS[FACTORED[kind] if kind in FACTORED and len(set(inputs)) < 4 else kind]
                                 + max(self._literal_arrival(literal) for literal in inputs))
                                for kind, inputs in options[polarity]]
        plain = {polarity: self._pick(direct[polarity]) for polarity in (0, 1)}
        best = {}
        for polarity in (0, 1):
            other = plain[1 - polarity]
            through_inverter = (other[0] + 1, "INV", [2 * node + 1 - polarity], other[3] + GATE_DELAYS["INV"])
            best[polarity] = self._pick(direct[polarity], through_inverter)
        self.best[node] = best
        if self.fanout[node] > 1:
            rank = (lambda choice: (choice[3], choice[0])) if self.leaf_arrival else (lambda choice: choice[0])
            self.shared_polarity[node] = 0 if rank(best[0]) <= rank(best[1]) else 1


class Gate:
    def __init__(self, kind, inputs, cone):
        self.kind = kind
        self.inputs = inputs
        self.cone = cone
        self.net = None
        self.spare = None
        self.arrival = None


class Realizer:
    """Gates of the chosen cover; a signal is ('leaf', Leaf, polarity) or ('gate', Gate)."""

    def __init__(self, mapper):
        self.mapper = mapper
        self.graph = mapper.graph
        self.gates = []
        self.made = {}

    def signal(self, node, polarity, cone):
        if node in self.mapper.cuts:
            leaf, offset = self.mapper.cuts[node]
            if polarity ^ offset in self.mapper.available(leaf):
                return ("leaf", leaf, polarity ^ offset)
            return self._gate("INV", [("leaf", leaf, 1 - (polarity ^ offset))], (node, polarity), cone)
        if (node, polarity) in self.made:
            return self.made[(node, polarity)]
        if self.mapper.fanout[node] > 1 and polarity != self.mapper.shared_polarity[node]:
            inner = self.signal(node, 1 - polarity, cone)
            return self._gate("INV", [inner], (node, polarity), cone)
        _, kind, inputs, _ = self.mapper.best[node][polarity]
        if kind == "INV":
            inner = self.signal(node, 1 - polarity, cone)
            return self._gate("INV", [inner], (node, polarity), cone)
        signals = [self.signal(literal >> 1, literal & 1, cone) for literal in inputs]
        return self._gate(kind, signals, (node, polarity), cone)

    def _gate(self, kind, inputs, identity, cone):
        if identity in self.made:
            return self.made[identity]
        gate = Gate(kind, inputs, cone)
        self.gates.append(gate)
        self.made[identity] = ("gate", gate)
        return self.made[identity]


# Timing-driven rebuild of small cones

RESTRUCTURE_LEAVES = 12


class Restructure:
    """A cone of few leaves rebuilt from its truth table, latest input last. The
    latest input x splits the function: where it is unate, f = f(x off) | (x & g)
    with g the cube of fewest literals that fits (late literals are dropped
    first), else a multiplexer. Among inputs that arrive within one gate of the
    latest, the split that leaves a cube and the smallest rest wins. A cube is
    built as a tree that joins its earliest literals first."""

    def __init__(self, graph, leaf_nodes, arrivals):
        self.graph = graph
        self.leaf_nodes = leaf_nodes
        self.arrivals = arrivals
        self.count = len(leaf_nodes)
        width = 1 << self.count
        self.full = (1 << width) - 1
        self.columns = []
        for index in range(self.count):
            column = 0
            for row in range(width):
                if row >> index & 1:
                    column |= 1 << row
            self.columns.append(column)
        self.made = {}

    def cofactor(self, table, index, value):
        step = 1 << index
        if value:
            half = table & self.columns[index]
            return half | half >> step
        half = table & ~self.columns[index] & self.full
        return half | half << step

    def support(self, table):
        return [index for index in range(self.count)
                if self.cofactor(table, index, 0) != self.cofactor(table, index, 1)]

    def cube_of(self, literals):
        table = self.full
        for index, value in literals:
            table &= self.columns[index] if value else ~self.columns[index] & self.full
        return table

    def enclosing(self, table):
        """Literals of the smallest cube that contains the table."""
        literals = []
        for index in range(self.count):
            if table & ~self.columns[index] & self.full == 0:
                literals.append((index, 1))
            elif table & self.columns[index] == 0:
                literals.append((index, 0))
        return literals

    def cube(self, table):
        """The literals of the table if it is one cube, else None."""
        if table == 0:
            return None
        literals = self.enclosing(table)
        return literals if self.cube_of(literals) == table else None

    def fit_cube(self, low, high):
        """Cube c with low <= c <= high and as few literals as possible, or None."""
        literals = self.enclosing(low)
        if low == 0 or self.cube_of(literals) & ~high:
            return None
        for literal in sorted(literals, key=lambda item: (-self.arrivals[item[0]], item)):
            trial = [other for other in literals if other != literal]
            if not self.cube_of(trial) & ~high:
                literals = trial
        return literals

    def conjunction(self, literals):
        """Literal of a cube, earliest literals joined first."""
        heap = [(self.arrivals[index], order, 2 * self.leaf_nodes[index] ^ (0 if value else 1))
                for order, (index, value) in enumerate(sorted(literals))]
        heapq.heapify(heap)
        order = len(heap)
        while len(heap) > 1:
            first = heapq.heappop(heap)
            second = heapq.heappop(heap)
            order += 1
            joined = self.graph.conjunction(first[2], second[2])
            heapq.heappush(heap, (max(first[0], second[0]) + GATE_DELAYS["NAND2"], order, joined))
        return heap[0][2]

    def disjunction(self, a, b):
        return self.graph.conjunction(a ^ 1, b ^ 1) ^ 1

    def build(self, table):
        if table in self.made:
            return self.made[table]
        if table == 0 or table == self.full:
            return 0 if table == 0 else 1
        literals = self.cube(table)
        if literals is not None:
            result = self.conjunction(literals)
        elif self.cube(~table & self.full) is not None:
            result = self.conjunction(self.cube(~table & self.full)) ^ 1
        else:
            result = self.split(table)
        self.made[table] = result
        return result

    def split(self, table):
        support = self.support(table)
        latest = max(self.arrivals[index] for index in support)
        options = []
        for index in support:
            if self.arrivals[index] < latest - GATE_DELAYS["NAND2"]:
                continue
            off = self.cofactor(table, index, 0)
            on = self.cofactor(table, index, 1)
            if not on & ~off:
                base, low, high, value = on, off & ~on, off, 0
            elif not off & ~on:
                base, low, high, value = off, on & ~off, on, 1
            else:
                options.append(((2, len(self.support(table)), -self.arrivals[index], index), index, None))
                continue
            literals = self.fit_cube(low, high)
            if literals is not None:
                rest = self.cube_of(literals)
            else:
                rest = min((high, low), key=lambda choice: len(self.support(choice)))
            rank = (0 if literals is not None else 1, len(self.support(base)), -self.arrivals[index], index)
            options.append((rank, index, (base, rest, value)))
        _, index, unate = min(options, key=lambda option: option[0])
        leaf = 2 * self.leaf_nodes[index]
        if unate is None:
            on = self.graph.conjunction(leaf, self.build(self.cofactor(table, index, 1)))
            off = self.graph.conjunction(leaf ^ 1, self.build(self.cofactor(table, index, 0)))
            return self.disjunction(on, off)
        base, rest, value = unate
        term = self.graph.conjunction(leaf ^ (1 - value), self.build(rest))
        return self.disjunction(self.build(base), term)


def restructure(graph, literal, leaf_arrival):
    """The literal rebuilt by Restructure, or unchanged where its cone has too many
    leaves or an exclusive-or."""
    leaf_nodes = []
    seen = set()
    stack = [literal >> 1]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        entry = graph.nodes[node]
        if entry[0] == "leaf":
            leaf_nodes.append(node)
        elif entry[0] == "and":
            stack += [item >> 1 for item in entry[1:]]
        elif entry[0] == "xor":
            return literal
    if not leaf_nodes or len(leaf_nodes) > RESTRUCTURE_LEAVES:
        return literal
    leaf_nodes.sort()
    arrivals = [leaf_arrival(graph.nodes[node][1]) for node in leaf_nodes]
    rebuild = Restructure(graph, leaf_nodes, arrivals)
    column_of = {node: rebuild.columns[index] for index, node in enumerate(leaf_nodes)}
    values = graph.simulate(lambda leaf: column_of.get(graph.leaf_nodes[(leaf.kind, leaf.key)], 0), rebuild.full)
    table = values[literal >> 1] ^ (rebuild.full if literal & 1 else 0)
    result = rebuild.build(table)
    values = graph.simulate(lambda leaf: column_of.get(graph.leaf_nodes[(leaf.kind, leaf.key)], 0), rebuild.full)
    if values[result >> 1] ^ (rebuild.full if result & 1 else 0) != table:
        raise EcoError("the rebuilt cone differs from the patched one")
    return result


# An AOI22 or OAI22 whose two terms share an input is a three-input gate:
# !(a b + a d) is OAI21(b, d, a), and !((a + b)(a + d)) is AOI21(b, d, a).
FACTORED = {"AOI22": "OAI21", "OAI22": "AOI21"}


def factor(gate):
    a, b, c, d = (signal_identity(signal) for signal in gate.inputs)
    for shared, first, second in ((a == c, 1, 3), (a == d, 1, 2), (b == c, 0, 3), (b == d, 0, 2)):
        if shared:
            common = gate.inputs[0] if first == 1 else gate.inputs[1]
            gate.kind = FACTORED[gate.kind]
            gate.inputs = [gate.inputs[first], gate.inputs[second], common]
            return


def cleanup(gates, outputs):
    """Peephole: an inverter of an inverter is its input; identical gates merge;
    a four-input gate with a shared input loses it."""
    changed = True
    while changed:
        changed = False
        for gate in gates:
            if gate.kind in FACTORED:
                factor(gate)
        replace = {}
        for gate in gates:
            if gate.kind == "INV" and gate.inputs[0][0] == "gate" and gate.inputs[0][1].kind == "INV":
                replace[id(gate)] = gate.inputs[0][1].inputs[0]
        seen = {}
        for gate in gates:
            if id(gate) in replace:
                continue
            identity = (gate.kind, tuple(signal_identity(signal) for signal in gate.inputs))
            if identity in seen:
                replace[id(gate)] = ("gate", seen[identity])
            else:
                seen[identity] = gate

        def resolve(signal):
            while signal[0] == "gate" and id(signal[1]) in replace:
                signal = replace[id(signal[1])]
            return signal

        if replace:
            changed = True
            for gate in gates:
                gate.inputs = [resolve(signal) for signal in gate.inputs]
            for key in outputs:
                outputs[key] = resolve(outputs[key])
        used = {id(signal[1]) for gate in gates for signal in gate.inputs if signal[0] == "gate"}
        used |= {id(signal[1]) for signal in outputs.values() if signal[0] == "gate"}
        kept = [gate for gate in gates if id(gate) in used]
        if len(kept) != len(gates):
            changed = True
            gates[:] = kept
    return gates


def pad_for_hold(gates, outputs, required, leaf_earliest, margin):
    """Spare hold buffers where the earliest arrival at a new D, by the fast gate
    delays and the earliest arrival of each tap, comes less than margin after
    what hold allows: on the input of the D's own gate that arrives first,
    until none is early."""

    def earliest(signal, memo):
        if signal[0] == "leaf":
            return leaf_earliest(signal[1])
        gate = signal[1]
        if id(gate) not in memo:
            memo[id(gate)] = FAST_DELAYS[gate.kind] + min(earliest(inner, memo) for inner in gate.inputs)
        return memo[id(gate)]

    for key in sorted(required):
        while True:
            memo = {}
            signal = outputs[key]
            slack = earliest(signal, memo) - required[key]
            if slack >= margin:
                break
            if signal[0] == "leaf":
                raise EcoError(f"{key}: D is a tapped net, with no gate to pad")
            gate = signal[1]
            index = min(range(len(gate.inputs)), key=lambda index: earliest(gate.inputs[index], memo))
            print(f"  {key}: hold estimate {slack:.0f} ps, a hold buffer on input {index + 1} of its {gate.kind}")
            buffer = Gate("HB1", [gate.inputs[index]], gate.cone)
            gates.insert(gates.index(gate), buffer)
            gate.inputs[index] = ("gate", buffer)


def signal_identity(signal):
    if signal[0] == "leaf":
        return ("leaf", signal[1].kind, signal[1].key, signal[2])
    return ("gate", id(signal[1]))


# Layout: positions, spares and the nets that carry a release signal

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PIN = re.compile(r"^\s*-\s+(\S+)\s")
DEF_PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def_positions(path):
    """Positions in um of the components and pins of a DEF."""
    positions = {}
    pin_positions = {}
    units = None
    section = None
    pending_pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS":
                match = DEF_COMPONENT.match(line)
                if match:
                    positions[def_name(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            elif section == "PINS":
                match = DEF_PIN.match(line)
                if match:
                    pending_pin = def_name(match.group(1))
                placed = DEF_PLACED.search(line)
                if placed and pending_pin:
                    pin_positions[pending_pin] = (int(placed.group(1)), int(placed.group(2)))
                    pending_pin = None
    if units is None or not positions:
        raise EcoError(f"{path}: no UNITS or no placed component")
    scale = 1.0 / units
    return ({name: (x * scale, y * scale) for name, (x, y) in positions.items()},
            {name: (x * scale, y * scale) for name, (x, y) in pin_positions.items()})


def spare_type(cell_name):
    match = re.match(r"^([A-Z]+[0-9]*)x", cell_name)
    return match.group(1) if match else cell_name


def read_spares(path):
    spares = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(line for line in handle if not line.startswith("#"))
        missing = {"name", "cell", "x_um", "y_um", "cluster"} - set(reader.fieldnames or [])
        if missing:
            raise EcoError(f"{path}: no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, 2):
            try:
                position = (float(row["x_um"]), float(row["y_um"]))
            except (TypeError, ValueError):
                raise EcoError(f"{path}:{number}: cannot read the position of '{row.get('name')}'")
            spares.append({"name": row["name"], "cell": row["cell"], "type": spare_type(row["cell"]),
                           "position": position, "cluster": row["cluster"]})
    if not spares:
        raise EcoError(f"{path} lists no spare")
    return spares


class Layout:
    def __init__(self, design, functions, positions, pin_positions, skip_drivers=()):
        self.design = design
        self.functions = functions
        self.positions = positions
        self.pin_positions = pin_positions
        self.tie_nets = set()
        for instance in design.instances.values():
            if instance.cell.kind != "logic" or design.input_nets(instance):
                continue
            for pin, net in design.output_nets(instance):
                tree = functions[instance.cell.name][pin].tree
                if tree[0] == "const":
                    self.tie_nets.add(net)
        # Nets that a cone taps only where the signal has no other net: the
        # outputs of the named cell types, and then the ports' own nets too.
        self.skip_drivers = list(skip_drivers)
        self.skipped = set()
        for net, driver in design.driver.items():
            if skip_drivers and (driver[0] == "port" or self.skipped_cell(driver[0])):
                self.skipped.add(net)
        self.padding = {}

    def skipped_cell(self, instance):
        return any(fnmatch(instance.cell.name, pattern) for pattern in self.skip_drivers)

    def padded(self, net):
        """Whether a skipped cell drives the net or lies in its logic fan-in, back to
        registers and ports."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.padding:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None or driver[0] == "port" or driver[0].cell.kind != "logic":
                self.padding[current] = False
                stack.pop()
                continue
            if self.skipped_cell(driver[0]):
                self.padding[current] = True
                stack.pop()
                continue
            inputs = [source for _, source in self.design.input_nets(driver[0])]
            waiting = [source for source in inputs if source not in self.padding]
            if waiting:
                stack += waiting
                continue
            self.padding[current] = any(self.padding[source] for source in inputs)
            stack.pop()
        return self.padding[net]

    def position(self, owner):
        if isinstance(owner, str):
            return self.pin_positions.get(owner)
        return self.positions.get(owner.name)

    def net_pins(self, net):
        points = []
        driver = self.design.driver.get(net)
        if driver:
            points.append(self.position(driver[0] if driver[0] != "port" else driver[1]))
        for load, _ in self.design.loads.get(net, ()):
            points.append(self.position(load))
        for port in self.design.port_loads.get(net, ()):
            points.append(self.position(port))
        return [point for point in points if point is not None]

    def unary(self, instance):
        """+1 for a buffer, -1 for an inverter, None for anything else."""
        if instance.cell.kind != "logic":
            return None
        cell_functions = self.functions[instance.cell.name]
        if len(cell_functions) != 1 or len(instance.cell.inputs()) != 1:
            return None
        function = next(iter(cell_functions.values()))
        table = function.truth_table(function.inputs)
        return {0b10: 1, 0b01: -1}.get(table)

    def equivalents(self, net, polarity):
        """The net and those that buffers and inverters drive from it, with their polarity."""
        found = {net: polarity}
        stack = [net]
        while stack:
            current = stack.pop()
            for load, _ in self.design.loads.get(current, ()):
                sense = self.unary(load)
                if sense is None:
                    continue
                for _, out in self.design.output_nets(load):
                    if out not in found:
                        found[out] = found[current] ^ (sense < 0)
                        stack.append(out)
        return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def span(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def read_hold_arrivals(path):
    """Earliest arrival of each net and the hold requirement of each D pin (ps)."""
    earliest = {}
    allowed = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "required":
                    allowed[words[1]] = float(words[2])
                else:
                    earliest[words[0]] = float(words[1])
            except (IndexError, ValueError):
                raise EcoError(f"{path}:{number}: not 'NET PS' or 'required PIN PS'")
    if not earliest or not allowed:
        raise EcoError(f"{path} gives no arrival or no requirement")
    return earliest, allowed


def read_arrivals(path):
    """Arrival and setup slack (ps) of each net, from lines 'NET ARRIVAL SLACK'."""
    arrivals = {}
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                arrivals[words[0]] = float(words[1])
                slacks[words[0]] = float(words[2])
            except (IndexError, ValueError):
                raise EcoError(f"{path}:{number}: not 'NET ARRIVAL SLACK'")
    if not arrivals:
        raise EcoError(f"{path} gives no arrival")
    return arrivals, slacks


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def net_label(text):
    return re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


# The whole run

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="netlist synthesized from the release RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="routed netlist of the release")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release")
    parser.add_argument("--spares", required=True, help="spare table (name, cell, x_um, y_um, cluster)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--words", type=int, default=8, help="64-bit words of random values")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--root", default=".", help="paths in the header are given relative to it")
    parser.add_argument("--cluster", action="append", default=[],
                        help="spare cluster prefix, in order of preference (default: every cluster)")
    parser.add_argument("--command", default="make eco-edits", help="the command named in the first line")
    parser.add_argument("--d-weight", type=float, default=1.0,
                        help="weight of the wire of each new net that ends on a register's D, against the others")
    parser.add_argument("--skip-driver", action="append", default=[],
                        help="cell type pattern (hold buffers, say) whose output nets are tapped only where the "
                             "signal has no other net; port nets are then skipped as well")
    parser.add_argument("--arrivals", help="arrival and setup slack in ps of each layout net ('NET ARRIVAL SLACK' lines); with it the "
                                               "mapping takes the earliest cover of every node")
    parser.add_argument("--restructure", action="store_true",
                        help="rebuild each cone of few leaves from its truth table, latest input last (needs --arrivals)")
    parser.add_argument("--late-after", type=float, default=None,
                        help="a signal that arrives later than this (ps) is late, any other early (needs --arrivals)")
    parser.add_argument("--late-weight", type=float, default=1.0, help="weight of the wire of a late signal")
    parser.add_argument("--early-weight", type=float, default=1.0, help="weight of the wire of an early signal")
    parser.add_argument("--tap-slack", type=float, default=None,
                        help="a signal is tapped only from nets with at least this setup slack (ps), where it has "
                             "such a net besides those of --skip-driver (needs --arrivals)")
    parser.add_argument("--hold-arrivals",
                        help="earliest arrival at FF of each layout net ('NET PS') and the latest arrival that hold "
                             "allows at each register's D ('required PIN PS'); a new D that the estimate, without "
                             "wires, finds early gets a spare hold buffer (HB1) on its earliest input")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="hold margin (ps) of that estimate")
    parser.add_argument("--join-inputs", action="store_true",
                        help="let a larger spare take a gate with two of its inputs joined (OAI21 on OAI22 or AOI22, "
                             "NOR2 on AOI21 and so on) where the gate's own type is short")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if (args.restructure or args.late_after is not None or args.tap_slack is not None) and not args.arrivals:
        parser.error("--restructure, --late-after and --tap-slack need --arrivals")
    try:
        run(args)
    except (EcoError, netlist_reader.MeasureError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)


def run(args):
    width = 64 * args.words
    mask = (1 << width) - 1
    cells, functions = read_cells(args.lib)
    release = read_netlist(args.release, cells)
    patched = read_netlist(args.patched, cells)
    layout_design = read_netlist(args.layout, cells)
    positions, pin_positions = read_def_positions(args.def_path)
    layout = Layout(layout_design, functions, positions, pin_positions, args.skip_driver)
    sys.setrecursionlimit(100000)
    spares = read_spares(args.spares)

    # changed logic
    release_values = simulate(release, functions, args.seed, width)
    patched_values = simulate(patched, functions, args.seed, width)
    changed, new_registers, removed = find_changes(release, patched, release_values, patched_values)
    if removed:
        raise EcoError(f"registers or macros gone from the patched netlist: {', '.join(removed)}")
    for key in new_registers:
        instance = next(i for i in patched.instances.values() if endpoint_key(i) == key)
        if instance.cell.kind != "register" or not instance.cell.name.startswith("DFFHQN"):
            raise EcoError(f"new {instance.cell.name} {key}: only plain flops map onto spare flops")
    for key, pin, instance, net in changed:
        if key == "port":
            raise EcoError(f"output port {pin} changes; a metal edit of a port is not supported")
        if instance.cell.kind != "register" or (pin != "D" and key not in new_registers):
            raise EcoError(f"{key}/{pin} changes; only the D side of registers is edited")
    cones = Cones(release, patched, release_values, patched_values, mask)

    arrivals, slacks = read_arrivals(args.arrivals) if args.arrivals else (None, None)

    # signals of the layout for every leaf
    release_candidates = {}

    def layout_candidates(key):
        if key not in release_candidates:
            found = {}
            for net, polarity in sorted(cones.release_signals.get(key, ())):
                layout_net = layout_net_of(release, layout_design, net)
                if layout_net is None:
                    continue
                for equivalent, sense in layout.equivalents(layout_net, polarity).items():
                    if equivalent not in layout.tie_nets:
                        found.setdefault(equivalent, sense)
            # A new load on a net slows the paths that already run through it,
            # so a signal with a net of ample slack is tapped there alone.
            if args.tap_slack is not None:
                ample = {net: sense for net, sense in found.items()
                         if net not in layout.skipped and slacks.get(net, float("-inf")) >= args.tap_slack}
                if ample:
                    found = ample
            release_candidates[key] = found
        return release_candidates[key]

    # With hold buffers named, a signal is taken from the layout only where a
    # net carries it that no such buffer precedes, so that the new logic does
    # not start behind the padding of other paths.
    if args.skip_driver:
        cones.usable = lambda key: any(not layout.padded(net) for net in layout_candidates(key))

    new_set = set(new_registers)
    targets = []
    for key, pin, instance, net in changed:
        if pin != "D":
            continue
        gates = cones.collect(net, new_set)
        targets.append((key, instance, net, gates))
    print("changed registers:")
    for key, instance, net, gates in targets:
        state = "new" if key in new_set else "D changed"
        print(f"  {key}: {state}, cone of {len(gates)} cells ({', '.join(sorted(Counter(spare_type(g.cell.name) for g in gates).elements()))})")
    for key in new_registers:
        clock = next(i for i in patched.instances.values() if endpoint_key(i) == key).pins["CLK"]
        check_new_clock(key, clock, cones, release, patched_values, mask)

    # one graph of all cones
    graph = Graph()
    forms = {}
    net_literals = {}
    leaves = {}

    def literal_of(net):
        if net in net_literals:
            return net_literals[net]
        if net.startswith("1'b"):
            return 1 if net == "1'b1" else 0
        signature = patched_values[net]
        key, polarity = canonical(signature, mask)
        if cones.matched(net):
            if key == 0:
                literal = polarity
            else:
                leaf = leaves.setdefault(("release", key), Leaf("release", key, net))
                literal = graph.leaf(leaf) ^ polarity
        else:
            driver = patched.driver[net][0]
            if driver.cell.kind != "logic":
                register = endpoint_key(driver)
                leaf = leaves.setdefault(("flop", register), Leaf("flop", register, net))
                literal = graph.leaf(leaf)
            else:
                pin = next(p for p, n in patched.output_nets(driver) if n == net)
                inputs = {p: literal_of(n) for p, n in patched.input_nets(driver)}
                for name in functions[driver.cell.name][pin].inputs:
                    inputs.setdefault(name, literal_of(driver.pins.get(name, "1'b0")))
                form_key = (driver.cell.name, pin)
                if form_key not in forms:
                    forms[form_key] = TwoLevel(functions[driver.cell.name][pin])
                literal = graph.realize(forms[form_key], inputs)
        net_literals[net] = literal
        return literal

    sys.setrecursionlimit(100000)
    outputs = {}
    for key, instance, net, gates in targets:
        outputs[key] = literal_of(net)

    for leaf in leaves.values():
        if leaf.kind == "release" and not layout_candidates(leaf.key):
            raise EcoError(f"signal of patched net {leaf.name} has no driver left in the layout")

    # arrival of a signal: its earliest layout net among those a tap may use
    signal_arrivals = {}

    def leaf_arrival(leaf):
        if leaf.kind == "flop":
            return 0.0
        if leaf.key not in signal_arrivals:
            candidates = layout_candidates(leaf.key)
            tapped = [net for net in candidates if net not in layout.skipped] or list(candidates)
            known = [arrivals[net] for net in tapped if net in arrivals]
            if not known:
                raise EcoError(f"{args.arrivals} gives no arrival for the nets of {leaf.name} ({', '.join(sorted(tapped)[:3])})")
            signal_arrivals[leaf.key] = min(known)
        return signal_arrivals[leaf.key]

    if args.restructure:
        for key in outputs:
            outputs[key] = restructure(graph, outputs[key], leaf_arrival)

    # Cells of a cone may split into pieces that the release already has; those are
    # taken from the layout too.
    cuts = {}
    node_values = graph.simulate(lambda leaf: leaf.key if leaf.kind == "release" else patched_values[leaf.name], mask)
    for node, entry in enumerate(graph.nodes):
        if entry[0] == "leaf":
            cuts[node] = (entry[1], 0)
        elif entry[0] in ("and", "xor"):
            key, polarity = canonical(node_values[node], mask)
            if key and layout_candidates(key) and (cones.usable is None or cones.usable(key)):
                leaf = leaves.setdefault(("release", key), Leaf("release", key, f"graph node {node}"))
                cuts[node] = (leaf, polarity)

    def available(leaf):
        if leaf.kind == "flop":
            return {0}
        return set(release_candidates[leaf.key].values())

    mapper = Mapper(graph, list(outputs.values()), cuts, available, leaf_arrival if arrivals else None)
    realizer = Realizer(mapper)
    output_signals = {}
    for key, instance, net, gates in targets:
        literal = outputs[key]
        if literal >> 1 == 0:
            raise EcoError(f"{key}: the new D is a constant")
        output_signals[key] = realizer.signal(literal >> 1, literal & 1, key)
    gates = cleanup(realizer.gates, output_signals)
    if args.hold_arrivals:
        earliest, allowed = read_hold_arrivals(args.hold_arrivals)

        def leaf_earliest(leaf):
            if leaf.kind == "flop":
                return float("inf")
            candidates = release_candidates[leaf.key]
            tapped = [net for net in candidates if net not in layout.skipped] or list(candidates)
            known = [earliest[net] for net in tapped if net in earliest]
            if not known:
                raise EcoError(f"{args.hold_arrivals} gives no arrival for the nets of {leaf.name}")
            return min(known)

        required = {}
        for key in output_signals:
            if key in new_set:
                continue
            pin = layout_register(release, layout_design, key).name + "/D"
            if pin not in allowed:
                raise EcoError(f"{args.hold_arrivals} gives no hold requirement at {pin}")
            required[key] = allowed[pin]
        pad_for_hold(gates, output_signals, required, leaf_earliest, args.hold_margin)
    if arrivals:
        def gate_arrival(gate):
            if gate.arrival is None:
                gate.arrival = GATE_DELAYS[gate.kind] + max(
                    leaf_arrival(signal[1]) if signal[0] == "leaf" else gate_arrival(signal[1]) for signal in gate.inputs)
            return gate.arrival

        for gate in gates:
            gate_arrival(gate)
        for key, signal in output_signals.items():
            if signal[0] == "gate":
                print(f"  {key}: D after {signal[1].arrival:.0f} ps by the gate model")
    needed = Counter(gate.kind for gate in gates)
    flops = [key for key in new_registers]
    needed[FLOP_TYPE] += len(flops)
    print("spare cells needed: " + ", ".join(f"{kind} {count}" for kind, count in sorted(needed.items())))

    # spares: free ones of each type, with their pins in the order of the type
    free = check_spares(spares, layout, functions, needed, release, release_values)
    if args.join_inputs:
        join_inputs(free, needed, spares, layout, functions, release, release_values)
    if args.cluster:
        free = preferred_spares(free, needed, args.cluster)
    for kind, count in needed.items():
        if len(free[kind]) < count:
            raise EcoError(f"{count} {kind} needed, {len(free[kind])} free spare{'s' if len(free[kind]) != 1 else ''} of that type")
    short = matched_count(free, needed)
    if short:
        raise EcoError("too few distinct spares for " + ", ".join(f"{count} {kind}" for kind, count in sorted(short.items())))

    # the layout registers whose D changes
    registers = {}
    for key in outputs:
        if key in new_set:
            continue
        instance = layout_register(release, layout_design, key)
        registers[key] = instance

    flop_clocks = {}
    for key in flops:
        instance = next(i for i in patched.instances.values() if endpoint_key(i) == key)
        flop_clocks[key] = patched_values[instance.pins["CLK"]]
        fitting = [spare for spare in free[FLOP_TYPE] if spare["clock"] == flop_clocks[key]]
        if not fitting:
            raise EcoError(f"no free spare flop is clocked as {key}")
    weights = None
    if args.late_after is not None:
        def weights(signal):
            late = (leaf_arrival(signal[1]) if signal[0] == "leaf" else signal[1].arrival) > args.late_after
            return args.late_weight if late else args.early_weight
    plan = Placement(gates, output_signals, flops, registers, free, layout, release_candidates, flop_clocks, args.d_weight,
                     weights)
    plan.assign()
    weighted = f", D nets weighted {args.d_weight:g}" if args.d_weight != 1 else ""
    if weights:
        weighted += (f", late signals (after {args.late_after:g} ps) {args.late_weight:g},"
                     f" early ones {args.early_weight:g}")
    print(f"wire estimate {plan.total():.1f} um (half-perimeters of new nets and distances to reused nets{weighted})")

    write_edits(args, plan, targets, new_set, gates)


def check_new_clock(key, clock, cones, release, patched_values, mask):
    signature = patched_values[clock]
    found, polarity = canonical(signature, mask)
    if polarity != 0 or found not in cones.release_signals:
        raise EcoError(f"new register {key} is clocked by a signal the release lacks")
    nets = sorted(net for net, sense in cones.release_signals[found] if sense == 0)
    print(f"  {key}: clocked as release net {nets[0]}")


def layout_net_of(release, layout_design, net):
    """The layout net of a release net: through its driver's instance and pin, which keep
    their names through layout, or the port."""
    driver = release.driver.get(net)
    if driver is None:
        return None
    if driver[0] == "port":
        return driver[1] if driver[1] in layout_design.driver else None
    instance, pin = driver
    placed = layout_design.instances.get(instance.name)
    if placed is None:
        return None
    return placed.pins.get(pin)


def layout_register(release, layout_design, key):
    for instance in release.instances.values():
        if instance.cell.kind == "register" and endpoint_key(instance) == key:
            placed = layout_design.instances.get(instance.name)
            if placed is None or "D" not in placed.pins:
                raise EcoError(f"register {instance.name} is not in the layout")
            return placed
    raise EcoError(f"register {key} is not in the release netlist")


def spare_clock(instance, layout, release, release_values):
    """Release signature of a spare flop's clock, traced back through the clock tree's
    buffers and inverters to a cell or port that the release netlist has; None if none."""
    design = layout.design
    net = instance.pins.get("CLK")
    inverted = False
    for _ in range(1000):
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            signature = release_values.get(driver[1])
        else:
            owner, pin = driver
            known = release.instances.get(owner.name)
            if known is None or pin not in known.pins:
                sense = layout.unary(owner)
                if sense is None:
                    return None
                inverted ^= sense < 0
                net = next(n for _, n in design.input_nets(owner))
                continue
            signature = release_values.get(known.pins[pin])
        if signature is None:
            return None
        return None if inverted else signature
    return None


def check_spares(spares, layout, functions, needed, release, release_values):
    """Free spares by type: in the layout, of their listed cell, inputs on tie cells and
    outputs unloaded (D on a tie cell for a flop). Each gets the pin of every argument
    of its type, found from its Liberty function."""
    design = layout.design
    free = defaultdict(list)
    for spare in spares:
        kind = spare["type"]
        if kind not in needed:
            continue
        instance = design.instances.get(spare["name"])
        if instance is None:
            raise EcoError(f"spare {spare['name']} is not in the layout netlist")
        if instance.cell.name != spare["cell"]:
            raise EcoError(f"spare {spare['name']} is {instance.cell.name} in the layout, {spare['cell']} in the table")
        if kind == FLOP_TYPE:
            if instance.cell.kind != "register" or instance.pins.get("D") not in layout.tie_nets:
                print(f"spare {spare['name']} skipped: D is not on a tie cell")
                continue
            spare["clock"] = spare_clock(instance, layout, release, release_values)
            spare["pins"] = {"D": "D", "QN": "QN"}
        else:
            inputs = instance.cell.inputs()
            busy = [pin for pin in inputs if instance.pins.get(pin) not in layout.tie_nets]
            outputs = [pin for pin, net in design.output_nets(instance) if design.loads.get(net)]
            if busy or outputs:
                print(f"spare {spare['name']} skipped: {'inputs ' + ' '.join(busy) if busy else 'output'} in use")
                continue
            spare["pins"] = pin_order(instance.cell, functions[instance.cell.name], kind)
        spare["instance"] = instance
        free[kind].append(spare)
    return free


# A gate on a larger spare with inputs joined: for each type, the host types and
# which host arguments each of its own arguments drives.
JOINED = {
    "INV": [("NAND2", {"a": ["a", "b"]}), ("NOR2", {"a": ["a", "b"]})],
    "NAND2": [("OAI21", {"a": ["a", "b"], "b": ["c"]})],
    "NOR2": [("AOI21", {"a": ["a", "b"], "b": ["c"]})],
    "OAI21": [("OAI22", {"a": ["a"], "b": ["b"], "c": ["c", "d"]}), ("AOI22", {"a": ["b"], "b": ["d"], "c": ["a", "c"]})],
    "AOI21": [("AOI22", {"a": ["a"], "b": ["b"], "c": ["c", "d"]}), ("OAI22", {"a": ["b"], "b": ["d"], "c": ["a", "c"]})],
}


# cost of a gate on a larger spare, as um of wire of its output net
JOIN_PENALTY = 5.0


def check_joined():
    for kind, hosts in JOINED.items():
        arguments, text = SPARE_FUNCTIONS[kind]
        wanted = Function(text).truth_table(arguments)
        for host, drives in hosts:
            host_arguments, host_text = SPARE_FUNCTIONS[host]
            source = {argument: own for own, targets in drives.items() for argument in targets}
            if sorted(source) != sorted(host_arguments):
                raise EcoError(f"{kind} on {host}: every input of {host} must be driven")
            joined = Function(host_text)
            width = 1 << len(arguments)
            table = 0
            for row in range(width):
                value = {argument: row >> arguments.index(source[argument]) & 1 for argument in host_arguments}
                if joined.evaluate(1, *[value[name] for name in joined.inputs]):
                    table |= 1 << row
            if table != wanted:
                raise EcoError(f"{kind} on {host} with joined inputs is not {kind}")


def join_inputs(free, needed, spares, layout, functions, release, release_values):
    """Adds to free[kind], where the type runs short, the free spares of its host
    types, each as an entry whose pins name every host pin of an argument."""
    check_joined()
    hosts = {host for kind in needed for host, _ in JOINED.get(kind, ())}
    extra = check_spares(spares, layout, functions, Counter({host: 1 for host in hosts if host not in needed}),
                         release, release_values)
    for kind, count in needed.items():
        for host, drives in JOINED.get(kind, ()):
            for spare in free.get(host, []) + extra.get(host, []):
                entry = dict(spare)
                entry["type"] = kind
                entry["host"] = host
                entry["pins"] = {argument: [spare["pins"][target] for target in targets]
                                 for argument, targets in drives.items()}
                entry["pins"]["out"] = spare["pins"]["out"]
                free[kind].append(entry)


def matched_count(chosen, needed):
    """Gates that can take distinct spares at once, by augmenting paths; a spare
    with joined inputs is listed under several types but takes one gate."""
    holder = {}

    def place(slot, visited):
        for spare in chosen[slot[0]]:
            name = spare["name"]
            if name in visited:
                continue
            visited.add(name)
            if name not in holder or place(holder[name], visited):
                holder[name] = slot
                return True
        return False

    short = Counter()
    for kind, count in needed.items():
        for number in range(count):
            if not place((kind, number), set()):
                short[kind] += 1
    return short


def preferred_spares(free, needed, prefixes):
    """For each type, the free spares of the first clusters in the list that have
    enough of it; a later prefix is added only where the earlier ones run short."""

    def within(kind, depth):
        return [spare for spare in free[kind] if any(spare["cluster"] == prefix or spare["cluster"].startswith(prefix + "_")
                                                     for prefix in prefixes[:depth])]

    depth = {kind: 1 for kind in needed}
    while True:
        chosen = defaultdict(list, {kind: within(kind, depth[kind]) for kind in needed})
        short = matched_count(chosen, needed)
        growing = [kind for kind in sorted(short) if depth[kind] < len(prefixes)]
        if not short or not growing:
            break
        for kind in growing:
            depth[kind] += 1
    for kind in needed:
        print(f"spare {kind}: {len(chosen[kind])} free in {', '.join(sorted({s['cluster'] for s in chosen[kind]}))}")
    return chosen


def pin_order(cell, cell_functions, kind):
    """Argument name to cell pin, such that the cell computes the type's function."""
    arguments, text = SPARE_FUNCTIONS[kind]
    wanted = Function(text)
    if len(cell_functions) != 1:
        raise EcoError(f"{cell.name} is no single-output gate")
    output, function = next(iter(cell_functions.items()))
    inputs = sorted(cell.inputs())
    if len(inputs) != len(arguments):
        raise EcoError(f"{cell.name} has {len(inputs)} inputs, {kind} {len(arguments)}")
    target = wanted.truth_table(arguments)
    for order in permutations(inputs):
        if function.truth_table(list(order)) == target:
            pins = dict(zip(arguments, order))
            pins["out"] = output
            return pins
    raise EcoError(f"{cell.name} does not compute {kind}")


class Placement:
    """Spares for the gates and new flops, nearest to the pins they connect, by a greedy
    start and exchanges while the wire estimate falls."""

    def __init__(self, gates, output_signals, flops, registers, free, layout, release_candidates, flop_clocks,
                 d_weight=1.0, weights=None):
        self.d_weight = d_weight
        self.weights = weights or (lambda signal: 1.0)
        self.flop_clocks = flop_clocks
        self.gates = gates
        self.output_signals = output_signals
        self.flops = flops
        self.registers = registers
        self.free = free
        self.layout = layout
        self.candidates = release_candidates
        self.items = [("gate", gate) for gate in gates] + [("flop", key) for key in flops]
        self.choice = {}
        self.flop_choice = {}
        self.pins_cache = {}

    def spare_of(self, item):
        kind, thing = item
        return self.choice[id(thing)] if kind == "gate" else self.flop_choice[thing]

    def net_points(self, net):
        if net not in self.pins_cache:
            self.pins_cache[net] = self.layout.net_pins(net)
        return self.pins_cache[net]

    def leaf_net(self, leaf, polarity, point):
        """Nearest layout net that carries the leaf at the polarity, and its distance."""
        if leaf.kind == "flop":
            spare = self.flop_choice[leaf.key]
            net = spare["instance"].pins.get("QN")
            points = [spare["position"]] + (self.net_points(net)[1:] if net else [])
            return net or f"eco_{net_label(leaf.key)}_qn", min(distance(point, other) for other in points)
        best = None
        for net, sense in self.candidates[leaf.key].items():
            if sense != polarity:
                continue
            points = self.net_points(net)
            if not points:
                continue
            reach = min(distance(point, other) for other in points)
            rank = (net in self.layout.skipped, reach, net)
            if best is None or rank < best[0]:
                best = (rank, net, reach)
        if best is None:
            raise EcoError(f"no layout net carries {leaf.name} at polarity {polarity}")
        return best[1:]

    def total(self):
        cost = 0.0
        loads = defaultdict(list)
        for gate in self.gates:
            point = self.choice[id(gate)]["position"]
            for signal in gate.inputs:
                if signal[0] == "leaf":
                    cost += self.weights(signal) * self.leaf_net(signal[1], signal[2], point)[1]
                else:
                    loads[id(signal[1])].append(point)
        for key, signal in self.output_signals.items():
            point = self.flop_choice[key]["position"] if key in self.flop_choice else self.layout.position(self.registers[key])
            if signal[0] == "leaf":
                cost += self.leaf_net(signal[1], signal[2], point)[1]
            else:
                loads[id(signal[1])].append(point)
        drives_d = {id(signal[1]) for signal in self.output_signals.values() if signal[0] == "gate"}
        for gate in self.gates:
            weight = self.d_weight if id(gate) in drives_d else self.weights(("gate", gate))
            cost += weight * span([self.choice[id(gate)]["position"]] + loads[id(gate)])
            # A larger spare with joined inputs is slower and loads its inputs
            # more, so the gates that drive a D take the plain ones first.
            if "host" in self.choice[id(gate)]:
                cost += (self.d_weight * weight if id(gate) in drives_d else weight) * JOIN_PENALTY
        return cost

    def anchor(self):
        points = [self.layout.position(instance) for instance in self.registers.values()]
        for gate in self.gates:
            for signal in gate.inputs:
                if signal[0] == "leaf" and signal[1].kind == "release":
                    nets = [net for net, sense in self.candidates[signal[1].key].items() if sense == signal[2]]
                    points += [point for net in nets[:1] for point in self.net_points(net)[:1]]
        points = [point for point in points if point is not None]
        if not points:
            raise EcoError("no placed pin to anchor the cones")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def start(self, items, centre):
        """Each item on the free spare nearest the centre, in the order given."""
        taken = set()
        for item in items:
            options = [spare for spare in self.fitting(item) if spare["name"] not in taken]
            if not options:
                return False
            spare = min(options, key=lambda s: (distance(s["position"], centre), s["name"]))
            taken.add(spare["name"])
            self._set(item, spare)
        return True

    def assign(self):
        centre = self.anchor()
        # Spares with joined inputs serve several types, and nearest first can
        # then run short, so the start is a matching with the nearest spares tried first.
        if not self.start(self.items, centre):
            held = {}

            def place(index, visited):
                options = sorted(self.fitting(self.items[index]), key=lambda s: (distance(s["position"], centre), s["name"]))
                for spare in options:
                    if spare["name"] in visited:
                        continue
                    visited.add(spare["name"])
                    if spare["name"] not in held or place(held[spare["name"]][0], visited):
                        held[spare["name"]] = (index, spare)
                        return True
                return False

            for index in range(len(self.items)):
                if not place(index, set()):
                    raise EcoError("no start: too few distinct spares")
            for index, spare in held.values():
                self._set(self.items[index], spare)
        cost = self.total()
        for _ in range(100):
            improved = False
            for item in self.items:
                for spare in self.fitting(item):
                    current = self.spare_of(item)
                    if spare["name"] == current["name"]:
                        continue
                    holder = next((other for other in self.items if other is not item
                                   and self.spare_of(other)["name"] == spare["name"]), None)
                    if holder is not None and current not in self.fitting(holder):
                        continue
                    self._set(item, spare)
                    if holder is not None:
                        self._set(holder, current)
                    trial = self.total()
                    if trial < cost - 1e-9:
                        cost = trial
                        improved = True
                    else:
                        self._set(item, current)
                        if holder is not None:
                            self._set(holder, spare)
            if not improved:
                break

    def fitting(self, item):
        """Spares that can take the item: of its type, and for a flop on its clock."""
        if item[0] == "flop":
            return [spare for spare in self.free[FLOP_TYPE] if spare["clock"] == self.flop_clocks[item[1]]]
        return self.free[item[1].kind]

    def _set(self, item, spare):
        if item[0] == "flop":
            self.flop_choice[item[1]] = spare
        else:
            self.choice[id(item[1])] = spare


def write_edits(args, plan, targets, new_set, gates):
    root = Path(args.root).resolve()

    def shown(path):
        resolved = Path(path).resolve()
        try:
            return str(resolved.relative_to(root))
        except ValueError:
            return path

    lines = [
        f"# Metal-only edits onto spare cells, written by scripts/eco_cones.py ({args.command}); do not edit.",
        f"# release netlist {shown(args.release)} {file_digest(args.release)}",
        f"# patched netlist {shown(args.patched)} {file_digest(args.patched)}",
        f"# layout {shown(args.layout)} {file_digest(args.layout)}, {shown(args.def_path)} {file_digest(args.def_path)}",
        f"# spare table {shown(args.spares)} {file_digest(args.spares)}",
        f"# random simulation: {args.words} words, seed {args.seed}",
    ]
    if args.arrivals:
        lines.append(f"# arrivals {shown(args.arrivals)} {file_digest(args.arrivals)}")
    if args.hold_arrivals:
        lines.append(f"# hold arrivals {shown(args.hold_arrivals)} {file_digest(args.hold_arrivals)}")
    lines += [
        "# (sha256 prefixes)",
    ]
    layout_names = {}

    def net_of(signal, point):
        if signal[0] == "gate":
            return signal[1].net
        return plan.leaf_net(signal[1], signal[2], point)[0]

    # names of the new nets, by cone and order
    # registers that share a D take the name of the first
    for key, signal in plan.output_signals.items():
        if signal[0] == "gate" and signal[1].net is None:
            signal[1].net = f"eco_{net_label(key)}_d"
    counters = Counter()
    for gate in gates:
        if gate.net is None:
            counters[gate.cone] += 1
            gate.net = f"eco_{net_label(gate.cone)}_{counters[gate.cone]}"

    for key, instance, net, cone_gates in targets:
        lines.append("")
        flop = plan.flop_choice.get(key)
        if flop is not None:
            lines.append(f"# {key}: {flop['name']} ({flop['cell']}, cluster {flop['cluster']})")
            lines.append(f"# {flop['name']} takes over {instance.name}")
        else:
            lines.append(f"# {key}: new D of {plan.registers[key].name}")
        mine = [gate for gate in gates if gate.cone == key]
        point_of = {id(gate): plan.choice[id(gate)]["position"] for gate in mine}
        for gate in mine:
            lines.append(f"net {gate.net}")
        if flop is not None and flop["instance"].pins.get("QN") is None:
            lines.append(f"net eco_{net_label(key)}_qn")
        for gate in mine:
            spare = plan.choice[id(gate)]
            inputs = [net_of(signal, point_of[id(gate)]) for signal in gate.inputs]
            joined = f", inputs joined" if "host" in spare else ""
            lines.append(f"# {gate.net} = {gate.kind}({', '.join(inputs)}): {spare['name']} ({spare['cell']}, cluster {spare['cluster']}{joined})")
            arguments = SPARE_FUNCTIONS[gate.kind][0]
            for argument, net_name in zip(arguments, inputs):
                pins = spare["pins"][argument]
                for pin in pins if isinstance(pins, list) else [pins]:
                    lines.append(f"connect {spare['name']} {pin} {net_name}")
            lines.append(f"connect {spare['name']} {spare['pins']['out']} {gate.net}")
        signal = plan.output_signals[key]
        if flop is not None:
            if flop["instance"].pins.get("QN") is None:
                lines.append(f"connect {flop['name']} QN eco_{net_label(key)}_qn")
            target = flop["name"]
            point = flop["position"]
        else:
            target = plan.registers[key].name
            point = plan.layout.position(plan.registers[key])
        d_net = net_of(signal, point)
        if flop is None and plan.registers[key].pins.get("D") == d_net:
            lines.append(f"# {target} D stays on {d_net}")
        else:
            lines.append(f"connect {target} D {d_net}")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"eco_cones: {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Applies a metal-only edit file to a flat gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402
from eco_cones import EcoError, read_cells  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUS_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")


TAKEOVER = re.compile(r"^#\s+(\S+) takes over (\S+)\s*$")


def read_takeovers(path):
    """Spare flops and the synthesized registers whose function they take over."""
    with open(path) as handle:
        return [match.groups() for match in map(TAKEOVER.match, handle) if match]


def read_edits(path):
    """(line number, verb, words) of every edit, in order."""
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            counts = {"net": 2, "connect": 4, "disconnect": 3}
            if words[0] not in counts or len(words) != counts[words[0]]:
                raise EcoError(f"{path}:{number}: cannot parse '{line.strip()}'")
            edits.append((number, words[0], words[1:]))
    if not edits:
        raise EcoError(f"{path} holds no edit")
    return edits


class Statement:
    def __init__(self, start, end, text, opening):
        self.start = start
        self.end = end
        self.text = text
        self.opening = opening


def verilog_name(name, buses):
    match = BUS_BIT.match(name)
    if SIMPLE.match(name) or (match and match.group(1) in buses):
        return name
    return f"\\{name} "


def apply(netlist_path, edits_path, cells, output, register_names=False):
    design = netlist_reader.Netlist(netlist_path, cells)
    with open(netlist_path) as handle:
        text = handle.read()
    statements = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2).strip()
        name = name[1:] if name.startswith("\\") else name
        if name not in design.instances:
            continue
        end = text.index(";", match.end())
        statements[name] = Statement(match.start(), end + 1, text[match.start():end + 1], match.end() - 1 - match.start())

    nets = set(design.driver) | set(design.loads) | set(design.port_loads)
    for instance in design.instances.values():
        nets.update(instance.pins.values())
    new_nets = []
    for number, verb, words in read_edits(edits_path):
        where = f"{edits_path}:{number}"
        if verb == "net":
            if words[0] in nets:
                raise EcoError(f"{where}: net {words[0]} exists already")
            nets.add(words[0])
            new_nets.append(words[0])
            continue
        name, pin = words[0], words[1]
        instance = design.instances.get(name)
        if instance is None:
            raise EcoError(f"{where}: no instance {name}")
        if pin not in instance.cell.pins:
            raise EcoError(f"{where}: {name} ({instance.cell.name}) has no pin {pin}")
        statement = statements[name]
        connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
        found = connection.search(statement.text)
        if verb == "disconnect":
            if found is None or not found.group(1).strip():
                raise EcoError(f"{where}: {name}/{pin} is not connected")
            statement.text = statement.text[:found.start()] + f".{pin}()" + statement.text[found.end():]
            continue
        net = words[2]
        if net not in nets:
            raise EcoError(f"{where}: no net {net}")
        wired = f".{pin}({verilog_name(net, design.ranges)})"
        if found is None:
            opening = statement.opening
            statement.text = statement.text[:opening + 1] + wired + ",\n    " + statement.text[opening + 1:]
        else:
            statement.text = statement.text[:found.start()] + wired + statement.text[found.end():]

    # The equivalence checker pairs registers by name, so the copy for the proof
    # gives each spare flop the name of the register it took over.
    if register_names:
        for spare, register in read_takeovers(edits_path):
            if register in design.instances:
                raise EcoError(f"{register} is in the layout already")
            statement = statements[spare]
            head = statement.text[:statement.opening]
            renamed = head.replace(spare, verilog_name(register, {}), 1)
            statement.text = renamed + statement.text[statement.opening:]
            statement.opening = len(renamed)

    # edited statements back in place, new wires before the first instance
    ordered = sorted(statements.values(), key=lambda item: item.start)
    position = ordered[0].start
    pieces = [text[:position]] + [f" wire {verilog_name(net, design.ranges)};\n" for net in new_nets]
    for statement in ordered:
        pieces.append(text[position:statement.start])
        pieces.append(statement.text)
        position = statement.end
    pieces.append(text[position:])
    patched = "".join(pieces)
    with open(output, "w") as handle:
        handle.write(patched)

    # read back: every net one driver, and every new net driven and loaded
    result = netlist_reader.Netlist(output, cells)
    for net in new_nets:
        if net not in result.driver or not result.loads.get(net):
            raise EcoError(f"new net {net} has {'no driver' if net not in result.driver else 'no load'}")
    return len(new_nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register-names", action="store_true",
                        help="spare flops take the names of the registers they take over")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        cells, _ = read_cells(args.lib)
        count = apply(args.netlist, args.edits, cells, args.output, args.register_names)
    except (EcoError, netlist_reader.MeasureError, OSError) as error:
        print(f"eco_apply: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"eco_apply: {args.output}, {count} new nets")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Nets of a routed DEF for the metal-only ECO: hold, splice and compare."""

import argparse
import re
import sys
from collections import Counter


class DefError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def section(lines, keyword, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{keyword} \d+ ;$", line):
            start = index
        elif start is not None and line == f"END {keyword}":
            end = index
            break
    if start is None or end is None:
        raise DefError(f"{path} has no complete {keyword} section")
    return start, end


def entries(lines, start, end, path):
    """Name and line range of each entry between a section's header and end."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith("    - "):
            raise DefError(f"{path} line {index + 1}: expected a net, found '{line.strip()[:60]}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"{path}: net at line {first + 1} has no end")
        found.append((line.split()[1], first, index + 1))
        index += 1
    return found


def read_touched(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise DefError(f"{path} lists no net")
    return names


class Net:
    """Connections and wiring of one NETS entry, parsed strictly."""

    def __init__(self, name, text):
        self.name = name
        tokens = text.split()
        if tokens[-1] != ";":
            raise DefError(f"net {name}: entry does not end with ' ;'")
        tokens = tokens[:-1]
        position = 2
        self.connections = []
        while position < len(tokens) and tokens[position] == "(":
            if position + 3 >= len(tokens) or tokens[position + 3] != ")":
                raise DefError(f"net {name}: cannot parse a connection")
            self.connections.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        self.properties = []
        self.ndr = None
        while position < len(tokens) and tokens[position] == "+" and tokens[position + 1] not in ("ROUTED", "FIXED", "COVER"):
            key, value = tokens[position + 1], tokens[position + 2]
            if key == "NONDEFAULTRULE":
                self.ndr = value
            elif key in ("USE", "SOURCE", "WEIGHT"):
                self.properties.append(f"+ {key} {value}")
            else:
                raise DefError(f"net {name}: property + {key} is not handled")
            position += 3
        self.wiring = self.parse_wiring(tokens[position:])

    def parse_wiring(self, tokens):
        """(layer, taper, kind, values) of each wire statement, '*' resolved."""
        wiring = []
        position = 0
        while position < len(tokens):
            if tokens[position] == "NEW":
                position += 1
            elif tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED"):
                position += 2
            else:
                raise DefError(f"net {self.name}: cannot parse wiring at '{' '.join(tokens[position:position + 6])}'")
            layer = tokens[position]
            position += 1
            taper = tokens[position] == "TAPER"
            if taper:
                position += 1
            x, y, position = self.point(tokens, position, None)
            if tokens[position] == "(":
                x2, y2, position = self.point(tokens, position, (x, y))
                wiring.append((layer, taper, "path", (x, y, x2, y2)))
            elif tokens[position] == "RECT":
                box = tokens[position + 1:position + 7]
                if len(box) != 6 or box[0] != "(" or box[5] != ")":
                    raise DefError(f"net {self.name}: cannot parse a patch")
                wiring.append((layer, taper, "rect", (x, y) + tuple(int(value) for value in box[1:5])))
                position += 7
            elif re.match(r"[A-Za-z]\w*$", tokens[position]) and tokens[position] != "NEW":
                wiring.append((layer, taper, "via", (x, y, tokens[position])))
                position += 1
            else:
                raise DefError(f"net {self.name}: cannot parse wiring at '{' '.join(tokens[position:position + 6])}'")
        return wiring

    def point(self, tokens, position, previous):
        values = tokens[position:position + 4]
        if len(values) < 4 or values[0] != "(" or values[3] != ")":
            raise DefError(f"net {self.name}: expected a point at '{' '.join(values)}'")
        coordinates = []
        for index, value in enumerate(values[1:3]):
            if value == "*":
                if previous is None:
                    raise DefError(f"net {self.name}: '*' in a first point")
                coordinates.append(previous[index])
            else:
                coordinates.append(int(value))
        return coordinates[0], coordinates[1], position + 4


def parse_nets(lines, path):
    start, end = section(lines, "NETS", path)
    nets = {}
    for name, first, last in entries(lines, start, end, path):
        if name in nets:
            raise DefError(f"{path}: net {name} twice")
        nets[name] = (first, last)
    return start, end, nets


def net_of(lines, name, span):
    return Net(name, " ".join(lines[span[0]:span[1]]))


# Held nets

def layer_widths(lef_path, lines, path):
    """Default width of each routing layer, and each rule's widths, in DEF units."""
    units = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match[1])
            break
    if units is None:
        raise DefError(f"{path} has no UNITS")
    widths = {}
    layer = None
    routing = False
    for line in read_lines(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    rules = {}
    if any(line.startswith("NONDEFAULTRULES ") for line in lines):
        start, end = section(lines, "NONDEFAULTRULES", path)
        rule = None
        for line in lines[start + 1:end]:
            words = line.split()
            if words[:1] == ["-"]:
                rule = rules.setdefault(words[1], {})
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                if "WIREEXT" in words:
                    raise DefError(f"{path}: rule with WIREEXT is not handled")
                rule[words[2]] = int(words[words.index("WIDTH") + 1])
    return widths, rules


def special_wiring(net, widths, rules):
    """The wiring of a regular net as special wires of the same shapes."""
    paths = []
    rects = []
    for layer, taper, kind, values in net.wiring:
        if layer not in widths:
            raise DefError(f"net {net.name}: no width for layer {layer}")
        width = widths[layer]
        if net.ndr and not taper:
            width = rules[net.ndr].get(layer, width)
        if kind == "via":
            x, y, via = values
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
        elif kind == "rect":
            x, y, left, bottom, right, top = values
            rects.append(f"+ RECT {layer} ( {x + left} {y + bottom} ) ( {x + right} {y + top} )")
        else:
            # A regular segment reaches half its width past each end; a
            # special one stops at its points.
            x1, y1, x2, y2 = values
            extension = width // 2
            if width % 2:
                raise DefError(f"net {net.name}: odd width {width} on {layer}")
            if y1 == y2:
                low, high = min(x1, x2) - extension, max(x1, x2) + extension
                paths.append(f"{layer} {width} ( {low} {y1} ) ( {high} {y1} )")
            elif x1 == x2:
                low, high = min(y1, y2) - extension, max(y1, y2) + extension
                paths.append(f"{layer} {width} ( {x1} {low} ) ( {x1} {high} )")
            else:
                raise DefError(f"net {net.name}: diagonal segment")
    return paths, rects


def hold(arguments):
    lines = read_lines(arguments.patched)
    touched = set(read_touched(arguments.touched))
    widths, rules = layer_widths(arguments.lef, lines, arguments.patched)
    nets_start, nets_end, nets = parse_nets(lines, arguments.patched)
    missing = sorted(touched - set(nets))
    if missing:
        raise DefError(f"touched nets not in {arguments.patched}: {' '.join(missing)}")
    special_start, special_end = section(lines, "SPECIALNETS", arguments.patched)
    special_count = int(lines[special_start].split()[1])

    held = []
    regular = []
    for name, span in nets.items():
        if name in touched:
            regular.extend(lines[span[0]:span[1]])
            continue
        net = net_of(lines, name, span)
        paths, rects = special_wiring(net, widths, rules)
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in net.connections)
        held.append(f"    - {name} {connections} {' '.join(net.properties)}".rstrip())
        if paths:
            held.append(f"      + ROUTED {paths[0]}")
            held.extend(f"      NEW {path}" for path in paths[1:])
        held.extend(f"      {rect}" for rect in rects)
        held[-1] += " ;"

    output = lines[:special_start]
    output.append(f"SPECIALNETS {special_count + len(nets) - len(touched)} ;")
    output.extend(lines[special_start + 1:special_end])
    output.extend(held)
    output.append("END SPECIALNETS")
    output.extend(lines[special_end + 1:nets_start])
    output.append(f"NETS {len(touched)} ;")
    output.extend(regular)
    output.extend(lines[nets_end:])
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_def hold: {len(nets) - len(touched)} nets held as special wiring, {len(touched)} left to route")


# Splice

def splice(arguments):
    lines = read_lines(arguments.patched)
    routed_lines = read_lines(arguments.routed)
    touched = read_touched(arguments.touched)
    nets_start, nets_end, nets = parse_nets(lines, arguments.patched)
    _, _, routed = parse_nets(routed_lines, arguments.routed)

    replacements = {}
    for name in touched:
        if name not in nets or name not in routed:
            raise DefError(f"touched net {name} missing from {arguments.patched if name not in nets else arguments.routed}")
        patched_net = net_of(lines, name, nets[name])
        routed_net = net_of(routed_lines, name, routed[name])
        if patched_net.wiring:
            raise DefError(f"net {name} is still wired in {arguments.patched}")
        if Counter(patched_net.connections) != Counter(routed_net.connections):
            raise DefError(f"net {name} has other connections in {arguments.routed}")
        if len(routed_net.connections) > 1 and not routed_net.wiring:
            raise DefError(f"net {name} was not routed")
        head = lines[nets[name][0]:nets[name][1]]
        if not routed_net.wiring:
            continue
        wiring = routed_lines[routed[name][0]:routed[name][1]]
        first_wire = next(index for index, line in enumerate(wiring) if line.lstrip().startswith("+ ROUTED"))
        if not head[-1].endswith(" ;"):
            raise DefError(f"net {name}: unexpected end of entry in {arguments.patched}")
        replacements[nets[name][0]] = (nets[name][1], head[:-1] + [head[-1][:-2]] + wiring[first_wire:])

    output = []
    index = 0
    while index < len(lines):
        if index in replacements:
            end, replacement = replacements[index]
            output.extend(replacement)
            index = end
        else:
            output.append(lines[index])
            index += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_def splice: {len(replacements)} nets with new wiring, {len(touched) - len(replacements)} without wiring")


# Compare

def section_lines(lines, keyword, path):
    start, end = section(lines, keyword, path)
    return lines[start:end + 1]


def compare(arguments):
    start_lines = read_lines(arguments.start)
    result_lines = read_lines(arguments.result)
    touched = read_touched(arguments.touched)
    _, _, start_nets = parse_nets(start_lines, arguments.start)
    _, _, result_nets = parse_nets(result_lines, arguments.result)

    changed = {}
    for name in sorted(set(start_nets) | set(result_nets)):
        if name not in result_nets:
            changed[name] = "removed"
            continue
        after = net_of(result_lines, name, result_nets[name])
        if name not in start_nets:
            changed[name] = "new net" + (" with wiring" if after.wiring else "")
            continue
        before = net_of(start_lines, name, start_nets[name])
        reasons = []
        if Counter(before.connections) != Counter(after.connections):
            reasons.append("connections")
        if Counter(before.wiring) != Counter(after.wiring):
            reasons.append("wiring")
        if before.ndr != after.ndr or before.properties != after.properties:
            reasons.append("properties")
        if reasons:
            changed[name] = " and ".join(reasons)

    failed = False
    for keyword in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section_lines(start_lines, keyword, arguments.start) != section_lines(result_lines, keyword, arguments.result):
            print(f"FAIL the {keyword} sections differ")
            failed = True
    for name in touched:
        print(f"touched {name}: {changed.get(name, 'unchanged')}")
    outside = [name for name in changed if name not in touched]
    for name in outside:
        print(f"FAIL {name}: {changed[name]} changed, and it is not a touched net")
    failed = failed or bool(outside)
    rerouted = sum(1 for name in touched if "wiring" in changed.get(name, ""))
    print(f"eco_wires: {len(start_nets)} nets at the start, {len(result_nets)} in the result, "
          f"{len(touched)} touched ({rerouted} with new wiring), {len(outside)} others changed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="every untouched net as special wiring of the same shapes")
    command.add_argument("patched")
    command.add_argument("touched")
    command.add_argument("--lef", required=True, help="technology LEF, for the default widths")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("splice", help="the touched nets' new wiring into the patched DEF")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("touched")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("compare", help="nets whose wiring or connections differ")
    command.add_argument("start")
    command.add_argument("result")
    command.add_argument("touched")
    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
        elif arguments.command == "splice":
            splice(arguments)
        else:
            return compare(arguments)
    except DefError as error:
        print(f"FAIL eco_def {arguments.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

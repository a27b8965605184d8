#!/usr/bin/env python3
"""Drops the hold term of one register from a metal-only edit file."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402
from eco_cones import EcoError, read_cells, read_netlist  # noqa: E402

HEADER = re.compile(r"^# (\S+): ")
CONNECT = re.compile(r"^connect (\S+) (\S+) (\S+)\s*$")


def block_of(lines, register):
    """Line numbers of the edits under the register's header, up to the next blank line."""
    numbers = []
    inside = False
    for number, line in enumerate(lines):
        match = HEADER.match(line)
        if match and match.group(1) == register:
            inside = True
            continue
        if inside and not line.strip():
            break
        if inside:
            numbers.append(number)
    return numbers


def own_output_nets(design, instance):
    """Nets that carry the register's output, either polarity, through inverters and buffers."""
    pending = [net for _, net in design.output_nets(instance)]
    nets = set()
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for load, _ in design.loads.get(net, []):
            cell = load.cell
            if cell.kind == "logic" and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
                pending.extend(output for _, output in design.output_nets(load))
    return nets


def drop_hold(edits_path, netlist_path, libraries, register):
    with open(edits_path) as handle:
        lines = handle.read().splitlines(keepends=True)
    block = block_of(lines, register)
    if not block:
        raise EcoError(f"{edits_path} has no edits of {register}")

    # the register is the instance whose D the block reconnects
    connects = {number: CONNECT.match(lines[number]) for number in block}
    connects = {number: match for number, match in connects.items() if match}
    targets = {match.group(1) for match in connects.values() if match.group(2) == "D"}
    if len(targets) != 1:
        raise EcoError(f"{edits_path}: the edits of {register} reconnect the D of {len(targets)} instances")
    target = targets.pop()

    cells, _ = read_cells(libraries)
    design = read_netlist(netlist_path, cells)
    instance = design.instances.get(target)
    if instance is None or instance.cell.kind != "register":
        raise EcoError(f"{netlist_path} has no register {target}")
    held = own_output_nets(design, instance)

    found = [number for number, match in connects.items() if match.group(3) in held and match.group(1) != target]
    if len(found) != 1:
        raise EcoError(f"{edits_path}: {len(found)} edits of {register} connect the output of {target}, not one")
    return lines[:found[0]] + lines[found[0] + 1:], found[0] + 1, lines[found[0]].strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the layout that the edits apply to")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", required=True, help="register name as in the edit file's headers")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        lines, number, dropped = drop_hold(args.edits, args.netlist, args.lib, args.register)
    except (EcoError, netlist_reader.MeasureError, OSError) as error:
        print(f"eco_drop: {error}", file=sys.stderr)
        sys.exit(1)
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"eco_drop: {args.output} without line {number} of {args.edits} ({dropped})")


if __name__ == "__main__":
    main()

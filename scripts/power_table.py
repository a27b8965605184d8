#!/usr/bin/env python3
"""Power of a final layout by RTL unit and by cell class, from sign-off's power per instance."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

SCRIPT = "power_table"

CLASSES = [
    ("registers", "registers"),
    ("clock_gates", "clock gates"),
    ("clock_tree", "clock-tree buffers and inverters"),
    ("logic", "logic"),
    ("repair", "repair buffers"),
    ("hold", "hold buffers"),
    ("port", "port buffers"),
    ("scan_enable", "scan-enable buffers"),
    ("tx_launch_scan", "tx_launch scan buffers"),
    ("tie", "tie cells"),
    ("macros", "macros"),
    ("physical", "fill, tap and decap"),
]
TITLES = dict(CLASSES)

CLOCK_NAME = re.compile(r"^(clkbuf|clknet)")
HOLD_NAME = re.compile(r"^hold\d+$")
# load_slew is the name that the router's repair gives to buffers against slow slews.
REPAIR_NAME = re.compile(r"^(rebuffer\d+|split\d+|wire\d+|max_\w+|load_slew\d+)$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
TX_LAUNCH_SCAN_NAME = re.compile(r"^tx_launch_scan_buffer\d+$")


def is_buffer(instance):
    """A single-input cell that passes its input on, inverted or not."""
    cell = instance.cell
    if cell.kind != "logic" or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return False
    function = cell.functions.get(cell.outputs()[0], "").replace(" ", "")
    pin = cell.inputs()[0]
    return function in (pin, f"!{pin}", f"({pin})", f"(!{pin})", f"!({pin})")


def clock_cells(netlist, clock_ports):
    """Combinational cells that drive clock nets: nets in the fanout of a clock port
    that reach a clock pin of a register, clock gate or macro, or an output port."""
    forward = set()
    pending = [bit for bit in netlist.port_bits("input") if bit.split("[")[0] in clock_ports]
    while pending:
        net = pending.pop()
        if net in forward:
            continue
        forward.add(net)
        for load, pin in netlist.loads.get(net, ()):
            if load.cell.kind == "logic" or (load.cell.kind == "clock_gate" and pin in load.cell.clock_pins):
                pending += [out for _, out in netlist.output_nets(load)]
    clock_nets = set()
    pending = []
    for instance in netlist.instances.values():
        for pin in instance.cell.clock_pins:
            if pin in instance.pins and instance.pins[pin] in forward:
                pending.append(instance.pins[pin])
    pending += [bit for bit in netlist.port_bits("output") if bit in forward]
    while pending:
        net = pending.pop()
        if net in clock_nets or net not in forward:
            continue
        clock_nets.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] != "port":
            instance = driver[0]
            if instance.cell.kind == "logic":
                pending += [source for _, source in netlist.input_nets(instance)]
            elif instance.cell.kind == "clock_gate":
                pending += [instance.pins[pin] for pin in instance.cell.clock_pins if pin in instance.pins]
    cells = set()
    for net in clock_nets:
        driver = netlist.driver.get(net)
        if driver and driver[0] != "port" and driver[0].cell.kind == "logic":
            cells.add(driver[0].name)
    return cells


def scan_enable_cells(netlist, port):
    """Buffers and inverters of the tree below the scan-enable port."""
    cells = set()
    pending = [bit for bit in netlist.port_bits("input") if bit.split("[")[0] == port]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, _ in netlist.loads.get(net, ()):
            if is_buffer(load):
                cells.add(load.name)
                pending += [out for _, out in netlist.output_nets(load)]
    return cells


def classify(name, instance, lef_class, clock, scan_enable):
    physical = nl.cell_class(lef_class)
    if physical == "macro":
        return "macros"
    if physical in ("physical", "tie"):
        return physical
    kind = instance.cell.kind
    if kind == "register":
        return "registers"
    if kind == "clock_gate":
        return "clock_gates"
    if kind == "macro":
        return "macros"
    if CLOCK_NAME.match(name) or name in clock:
        return "clock_tree"
    if HOLD_NAME.match(name):
        return "hold"
    if REPAIR_NAME.match(name):
        return "repair"
    if PORT_NAME.match(name):
        return "port"
    if TX_LAUNCH_SCAN_NAME.match(name):
        return "tx_launch_scan"
    if name in scan_enable:
        return "scan_enable"
    return "logic"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def build(args):
    design = json.loads(args.design.read_text())
    clock_ports = {clock["port"] for clock in design["clocks"]}
    cells = nl.read_liberty(args.lib)
    views = nl.read_lef(args.lef)
    netlist = nl.Netlist(args.netlist, cells)
    power = nl.read_power(args.power)

    clock = clock_cells(netlist, clock_ports)
    scan_enable = scan_enable_cells(netlist, args.scan_enable)
    cones = nl.Cones(netlist)

    missing = [name for name in netlist.instances if name not in power]
    if missing:
        raise nl.MeasureError(f"{len(missing)} instances of the netlist are not in {args.power}, such as {missing[0]}")

    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    mapping = Counter()
    examples = {}
    for name, (cell_name, internal, switching, leakage, total) in power.items():
        lef = views.get(cell_name)
        if lef is None:
            raise nl.MeasureError(f"cell {cell_name} of {name} is in no LEF file given")
        instance = netlist.instances.get(name)
        if instance is None:
            if nl.cell_class(lef["class"]) not in ("physical", "tie"):
                raise nl.MeasureError(f"{name} ({cell_name}) of {args.power} is not in the netlist")
            group = nl.cell_class(lef["class"])
            unit = "physical cells"
            how = "physical"
        else:
            if instance.cell.name != cell_name:
                raise nl.MeasureError(f"{name} is {instance.cell.name} in the netlist and {cell_name} in {args.power}")
            group = classify(name, instance, lef["class"], clock, scan_enable)
            unit = nl.unit_name(name)
            how = "named"
            if group == "physical":
                unit = "physical cells"
                how = "physical"
            elif unit is None:
                unit, how = cones.unit_of(instance)
        row = by_class[group]
        row[0] += 1
        row[1] += lef["area"]
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        row[5] += total
        by_unit[unit][group] += total
        unit_cells[unit] += 1
        mapping[how] += 1
        examples.setdefault(how, name)

    if not by_class:
        raise nl.MeasureError("the class table is empty")
    return by_class, by_unit, unit_cells, mapping, examples


def report(args, by_class, by_unit, unit_cells, mapping, examples):
    macros = by_class.get("macros", [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    all_power = sum(row[5] for row in by_class.values())
    logic_power = all_power - macros[5]

    class_rows = []
    for key, title in CLASSES:
        if key not in by_class:
            continue
        count, area, internal, switching, leakage, total = by_class[key]
        share = f"{100.0 * total / logic_power:.1f}" if key != "macros" and logic_power else "-"
        class_rows.append([title, count, f"{area:.1f}", milliwatts(internal), milliwatts(switching),
                           milliwatts(leakage), milliwatts(total), share])
    totals = [sum(row[index] for key, row in by_class.items() if key != "macros") for index in range(6)]
    class_rows.append(["all but macros", totals[0], f"{totals[1]:.1f}", milliwatts(totals[2]), milliwatts(totals[3]),
                       milliwatts(totals[4]), milliwatts(totals[5]), "100.0"])
    class_rows.append(["all", totals[0] + macros[0], f"{totals[1] + macros[1]:.1f}",
                       milliwatts(totals[2] + macros[2]), milliwatts(totals[3] + macros[3]),
                       milliwatts(totals[4] + macros[4]), milliwatts(all_power), "-"])

    # sign-off's groups: sequential are the registers, clock the clock gates and tree
    groups = [
        ("sequential", ["registers"]),
        ("clock", ["clock_gates", "clock_tree"]),
        ("combinational", [key for key, _ in CLASSES if key not in ("registers", "clock_gates", "clock_tree",
                                                                    "macros")]),
    ]
    group_rows = [[name, milliwatts(sum(by_class[key][5] for key in keys if key in by_class))]
                  for name, keys in groups]
    group_rows.append(["leakage of all but macros", milliwatts(totals[4])])

    columns = [("registers", ["registers"]), ("clock", ["clock_gates", "clock_tree"]), ("logic", ["logic"]),
               ("repair", ["repair"]), ("hold", ["hold"]), ("ports", ["port"]),
               ("scan", ["scan_enable", "tx_launch_scan"]), ("macros", ["macros"])]
    unit_rows = []
    order = sorted(by_unit, key=lambda unit: (unit in ("shared", "none", "physical cells"), unit))
    sums = defaultdict(float)
    for unit in order:
        values = by_unit[unit]
        row = [unit, unit_cells[unit]]
        for column, keys in columns:
            value = sum(values.get(key, 0.0) for key in keys)
            sums[column] += value
            row.append(milliwatts(value))
        without_macros = sum(value for key, value in values.items() if key != "macros")
        sums["without"] += without_macros
        row.append(milliwatts(without_macros))
        unit_rows.append(row)
    if not unit_rows:
        raise nl.MeasureError("the unit table is empty")
    unit_rows.append(["total", sum(unit_cells.values())] + [milliwatts(sums[column]) for column, _ in columns]
                     + [milliwatts(sums["without"])])

    mapped = mapping["fanout"] + mapping["fanin"]
    text = [f"Inputs: netlist ``{args.netlist}``, power ``{args.power}``.", ""]
    text.append(nl.rst_table("Power by cell class (mW, area in um2 from the LEF)",
                             ["class", "cells", "area", "internal", "switching", "leakage", "total",
                              "% of all but macros"], class_rows))
    text.append(nl.rst_table("The classes in sign-off's groups (mW)", ["group", "power"], group_rows))
    text.append(nl.rst_table("Power by unit (mW)", ["unit", "cells"] + [column for column, _ in columns]
                             + ["all but macros"], unit_rows))
    text.append(f"Units: {mapping['named']} cells carry their unit in their name. {mapped} cells with a flat name "
                f"take the unit of the registers, clock gates and macros in their fanout ({mapping['fanout']}), or "
                f"in their fanin where the fanout holds only output ports ({mapping['fanin']}); 'shared' is a "
                f"fanout that no unit holds more than half of. {mapping['no register']} cells reach no register. "
                f"{mapping['physical']} are fill, tap and decap cells outside the netlist.")
    text.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print("\n".join(text))
    print(f"{SCRIPT}: {len(class_rows) - 2} classes, {len(unit_rows) - 1} units, all but macros "
          f"{milliwatts(totals[5])} mW, written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist")
    parser.add_argument("--power", required=True, type=Path, help="sign-off's instances.tsv of the same layout")
    parser.add_argument("--lib", required=True, action="append", type=Path, help="Liberty file, once a file")
    parser.add_argument("--lef", required=True, action="append", type=Path, help="LEF file, once a file")
    parser.add_argument("--design", required=True, type=Path, help="design.json, for the clock ports")
    parser.add_argument("--scan-enable", default="scan_en", help="scan-enable port")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText tables")
    args = parser.parse_args()
    try:
        nl.check_files([args.netlist, args.power, args.design] + args.lib + args.lef)
        report(args, *build(args))
    except nl.MeasureError as error:
        nl.fail(SCRIPT, error)


if __name__ == "__main__":
    main()

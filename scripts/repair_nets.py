#!/usr/bin/env python3
"""Repair and hold buffers of a final layout, grouped by the net that they serve: the
driver behind the buffer chain, and the register banks and ports at its far end."""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402
from power_table import HOLD_NAME, REPAIR_NAME, is_buffer  # noqa: E402

SCRIPT = "repair_nets"


def source_of(netlist, cones, instance):
    """The net behind a chain of buffers and inverters, what drives it, and the bank,
    bus or unit of that driver."""
    net = netlist.input_nets(instance)[0][1]
    for _ in range(1000):
        driver = netlist.driver.get(net)
        if driver is None:
            return net, "undriven", "undriven"
        if driver[0] == "port":
            return net, f"port {driver[1]}", f"port {driver[1].split('[')[0]}"
        cell = driver[0]
        if not is_buffer(cell):
            break
        net = netlist.input_nets(cell)[0][1]
    kind = cell.cell.kind
    if kind == "register":
        return net, f"register {nl.register_name(cell.name)}", f"register {nl.bank_name(cell.name)}"
    if kind in ("macro", "clock_gate", "latch"):
        pin = driver[1].split("[")[0]
        return net, f"{kind.replace('_', ' ')} {cell.name}/{driver[1]}", f"{kind.replace('_', ' ')} {cell.name}/{pin}"
    unit = nl.unit_name(cell.name) or cones.unit_of(cell)[0]
    return net, f"logic {cell.name} ({unit})", f"logic of {unit}"


def far_end(counter, limit=2):
    """The banks and ports with the most endpoints, then how many more."""
    if not counter:
        return "none"
    named = [f"{label} ({count})" for label, count in counter.most_common(limit)]
    rest = len(counter) - limit
    return ", ".join(named) + (f", {rest} more" if rest > 0 else "")


def grouped(netlist, cones, power, views, pattern):
    """Buffers by the net at the head of their chain, and by driver bank and far-end bank."""
    nets = defaultdict(lambda: {"buffers": 0, "area": 0.0, "power": 0.0, "ends": set()})
    count = 0
    for instance in netlist.instances.values():
        if not pattern.match(instance.name):
            continue
        if not is_buffer(instance):
            raise nl.MeasureError(f"{instance.name} ({instance.cell.name}) is not a buffer or inverter")
        count += 1
        net, driver, bank = source_of(netlist, cones, instance)
        group = nets[net]
        group["driver"] = driver
        group["bank"] = bank
        group["buffers"] += 1
        group["area"] += views[instance.cell.name]["area"]
        group["power"] += power[instance.name][4]
        for _, out in netlist.output_nets(instance):
            group["ends"] |= cones.fanout(out)
    banks = defaultdict(lambda: {"buffers": 0, "area": 0.0, "power": 0.0, "nets": 0, "far": Counter()})
    for group in nets.values():
        group["far"] = Counter(cones.endpoints[index][1] for index in group["ends"])
        main = group["far"].most_common(1)[0][0] if group["far"] else "none"
        pair = banks[(group["bank"], main)]
        pair["nets"] += 1
        pair["far"].update(group["far"])
        for key in ("buffers", "area", "power"):
            pair[key] += group[key]
    return count, nets, banks


def net_rows(nets, top):
    order = sorted(nets.items(), key=lambda item: (-item[1]["buffers"], -item[1]["power"], item[0]))
    return [[net, group["driver"], far_end(group["far"]), group["buffers"], f"{group['area']:.2f}",
             f"{group['power'] * 1e3:.4f}"] for net, group in order[:top]]


def bank_rows(banks, top):
    order = sorted(banks.items(), key=lambda item: (-item[1]["buffers"], -item[1]["power"], item[0]))
    return [[driver, main, pair["nets"], pair["buffers"], f"{pair['area']:.2f}", f"{pair['power'] * 1e3:.4f}"]
            for (driver, main), pair in order[:top]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist")
    parser.add_argument("--power", required=True, type=Path, help="sign-off's instances.tsv of the same layout")
    parser.add_argument("--lib", required=True, action="append", type=Path, help="Liberty file, once a file")
    parser.add_argument("--lef", required=True, action="append", type=Path, help="LEF file, once a file")
    parser.add_argument("--top", type=int, default=20, help="nets in each table")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText tables")
    args = parser.parse_args()
    try:
        nl.check_files([args.netlist, args.power] + args.lib + args.lef)
        cells = nl.read_liberty(args.lib)
        views = nl.read_lef(args.lef)
        netlist = nl.Netlist(args.netlist, cells)
        power = nl.read_power(args.power)
        cones = nl.Cones(netlist)
        for name in netlist.instances:
            if name not in power:
                raise nl.MeasureError(f"{name} of the netlist is not in {args.power}")
            if netlist.instances[name].cell.name not in views:
                raise nl.MeasureError(f"cell {netlist.instances[name].cell.name} is in no LEF file given")

        text = [f"Inputs: netlist ``{args.netlist}``, power ``{args.power}``. Each row is one net at the "
                "head of a buffer chain, found by walking back through buffers and inverters of any name. "
                "The far end counts the register bits (by bank), macro and clock-gate pins and output ports "
                "that the group's buffers reach through logic.", ""]
        for title, pattern in (("Repair buffers", REPAIR_NAME), ("Hold buffers", HOLD_NAME)):
            count, nets, banks = grouped(netlist, cones, power, views, pattern)
            if count == 0:
                raise nl.MeasureError(f"no {title.lower()} in {args.netlist}")
            area = sum(group["area"] for group in nets.values())
            watts = sum(group["power"] for group in nets.values())
            text.append(f"{title}: {count} cells on {len(nets)} nets, {area:.1f} um2, {watts * 1e3:.3f} mW.")
            text.append("")
            rows = bank_rows(banks, args.top)
            text.append(nl.rst_table(f"{title} by driver and the bank that most of each net's endpoints lie in, "
                                     f"top {len(rows)} ({sum(row[3] for row in rows)} buffers)",
                                     ["driver", "far end", "nets", "buffers", "area um2", "power mW"], rows))
            rows = net_rows(nets, args.top)
            text.append(nl.rst_table(f"{title} by the net they serve, top {len(rows)} "
                                     f"({sum(row[3] for row in rows)} buffers)",
                                     ["net", "driver", "far end (endpoints)", "buffers", "area um2", "power mW"],
                                     rows))
            print(f"{SCRIPT}: {title.lower()}: {count} cells on {len(nets)} nets, {area:.1f} um2, "
                  f"{watts * 1e3:.3f} mW")
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(text))
        print("\n".join(text))
        print(f"{SCRIPT}: written to {args.out}")
    except nl.MeasureError as error:
        nl.fail(SCRIPT, error)


if __name__ == "__main__":
    main()

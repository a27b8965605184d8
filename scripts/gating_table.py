#!/usr/bin/env python3
"""Registers behind clock gates, and how often each enable is high on a bench run,
by RTL unit and register bank of a synthesized netlist."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

SCRIPT = "gating_table"
TWIN_LIMIT = 64
FORWARD_LIMIT = 4000
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


# Clock of every register

class ClockTracer:
    """Walks a clock pin back to its port, through buffers, muxes and clock gates.
    Only the clock ports with a functional period count as roots, so a scan clock
    mux resolves to the functional clock."""

    def __init__(self, netlist, clock_ports):
        self.netlist = netlist
        self.clock_ports = set(clock_ports)
        self.memo = {}

    def roots(self, net, depth=0):
        """Set of (port, inverted, gates) that reach the net."""
        if net in self.memo:
            return self.memo[net]
        if depth > 200:
            raise nl.MeasureError(f"clock path through {net} is longer than 200 cells")
        driver = self.netlist.driver.get(net)
        found = set()
        if driver is None:
            raise nl.MeasureError(f"clock net {net} has no driver")
        if driver[0] == "port":
            port = driver[1].split("[")[0]
            if port in self.clock_ports:
                found.add((port, False, ()))
        else:
            instance, output = driver
            cell = instance.cell
            if cell.kind == "clock_gate":
                for pin in cell.clock_pins:
                    for port, inverted, gates in self.roots(instance.pins[pin], depth + 1):
                        found.add((port, inverted, gates + (instance.name,)))
            elif cell.kind == "logic":
                for pin, source in self.netlist.input_nets(instance):
                    for port, inverted, gates in self.roots(source, depth + 1):
                        sense = nl.unate(cell, output, pin)
                        if sense == "binate":
                            raise nl.MeasureError(f"clock passes {instance.name}/{pin}, a binate input")
                        found.add((port, inverted != (sense == "negative"), gates))
            else:
                raise nl.MeasureError(f"clock net {net} comes from {cell.kind} {instance.name}; "
                                      "only buffers, muxes and clock gates are followed")
        self.memo[net] = found
        return found


# Hold multiplexer of an enable register

def enable_register(name):
    """Synthesis names a register with a hold multiplexer $_DFFE_..., $_SDFFE_... and the like."""
    match = re.search(r"\$_([A-Z]+)_", name)
    return bool(match) and match.group(1).endswith("E")


def output_pin(instance):
    outputs = [pin for pin in instance.cell.outputs() if pin in instance.pins]
    if len(outputs) != 1:
        raise nl.MeasureError(f"register {instance.name} has {len(outputs)} connected outputs")
    return outputs[0]


def hold_cone(netlist, register):
    """Cells between the register's output and its D pin, in order from the output.
    None where the cone is too large to copy."""
    output = output_pin(register)
    start = register.pins[output]
    reached = {}
    pending = [start]
    seen_nets = {start}
    while pending:
        net = pending.pop()
        for load, _ in netlist.loads.get(net, ()):
            if netlist.is_endpoint(load) or load.name in reached:
                continue
            reached[load.name] = load
            if len(reached) > FORWARD_LIMIT:
                return None
            for _, out in netlist.output_nets(load):
                if out not in seen_nets:
                    seen_nets.add(out)
                    pending.append(out)
    if "D" not in register.pins:
        raise nl.MeasureError(f"register {register.name} has no D pin")
    cone = {}
    pending = [register.pins["D"]]
    while pending:
        net = pending.pop()
        driver = netlist.driver.get(net)
        if not driver or driver[0] == "port" or driver[0].name not in reached or driver[0].name in cone:
            continue
        cone[driver[0].name] = driver[0]
        if len(cone) > TWIN_LIMIT:
            return None
        pending += [source for _, source in netlist.input_nets(driver[0])]
    # driver order: a cell after every cell that feeds it
    ordered = []
    placed = set()

    def place(instance):
        if instance.name in placed:
            return
        placed.add(instance.name)
        for _, source in netlist.input_nets(instance):
            driver = netlist.driver.get(source)
            if driver and driver[0] != "port" and driver[0].name in cone:
                place(driver[0])
        ordered.append(instance)

    for instance in cone.values():
        place(instance)
    return ordered


# Monitor for the bench run

class MonitorWriter:
    def __init__(self, netlist, scope):
        self.netlist = netlist
        self.scope = scope
        self.lines = []

    def reference(self, net):
        if net.startswith("1'b"):
            return net
        base = net.split("[")[0]
        if base in self.netlist.ranges and SIMPLE_NAME.match(base):
            return f"{self.scope}.{net}"
        if SIMPLE_NAME.match(net):
            return f"{self.scope}.{net}"
        return f"{self.scope}.\\{net} "

    def twin(self, tag, register, cone, output_value):
        """A copy of the cone with the register output held at a constant; returns the D value."""
        output_net = register.pins[output_pin(register)]
        local = {}
        for index, instance in enumerate(cone):
            for pin, net in self.netlist.output_nets(instance):
                local[net] = f"{tag}_{index}_{pin}"
                self.lines.append(f"  wire {local[net]};")
        for index, instance in enumerate(cone):
            connections = []
            for pin, net in sorted(instance.pins.items()):
                if self.netlist.direction(instance, pin) == "output":
                    connections.append(f".{pin}({local.get(net, '')})")
                elif net == output_net:
                    connections.append(f".{pin}({output_value})")
                else:
                    connections.append(f".{pin}({local.get(net) or self.reference(net)})")
            self.lines.append(f"  {instance.cell.name} {tag}_{index} ({', '.join(connections)});")
        return local[register.pins["D"]]


def probe(args):
    design = json.loads(args.design.read_text())
    clock_ports = [clock["port"] for clock in design["clocks"] if clock.get("period_ns")]
    if not clock_ports:
        raise nl.MeasureError(f"{args.design} names no clock with a period")
    cells = nl.read_liberty(args.lib)
    netlist = nl.Netlist(args.netlist, cells)
    tracer = ClockTracer(netlist, clock_ports)

    registers = [instance for instance in netlist.instances.values() if instance.cell.kind == "register"]
    gates = [instance for instance in netlist.instances.values() if instance.cell.kind == "clock_gate"]
    if not registers:
        raise nl.MeasureError(f"{args.netlist} has no register")

    # bank of every register: RTL name, gate, clock
    banks = {}
    for register in registers:
        clock_pins = [pin for pin in register.cell.clock_pins if pin in register.pins]
        if len(clock_pins) != 1:
            raise nl.MeasureError(f"register {register.name} has {len(clock_pins)} connected clock pins")
        roots = tracer.roots(register.pins[clock_pins[0]])
        if len(roots) != 1:
            raise nl.MeasureError(f"register {register.name} has {len(roots)} functional clocks: {sorted(roots)}")
        port, inverted, gate_chain = next(iter(roots))
        if len(gate_chain) > 1:
            raise nl.MeasureError(f"register {register.name} sits behind {len(gate_chain)} clock gates in a row")
        gate = gate_chain[0] if gate_chain else None
        edge = "falling" if inverted else "rising"
        key = (nl.bank_name(register.name), gate, port, edge)
        banks.setdefault(key, []).append(register)

    gate_ports = {}
    for gate in gates:
        enable_pins = [pin for pin in gate.cell.inputs() if pin not in gate.cell.clock_pins and pin in gate.pins]
        roots = tracer.roots(gate.pins[list(gate.cell.clock_pins)[0]])
        if len(roots) != 1:
            raise nl.MeasureError(f"clock gate {gate.name} has {len(roots)} functional clocks")
        gate_ports[gate.name] = (next(iter(roots)), enable_pins)

    # enable of every register: its gate and its hold multiplexer
    writer = MonitorWriter(netlist, args.scope)
    domains = defaultdict(list)
    for key in sorted(banks, key=lambda key: (key[2], key[3], key[0], key[1] or "")):
        domains[(key[2], key[3])].append(key)

    bank_records = []
    gate_records = []
    gate_index = {}
    for gate in sorted(gates, key=lambda gate: gate.name):
        (port, inverted, _), enable_pins = gate_ports[gate.name]
        # The enable pin is the one input besides the clock that is not the test enable.
        functional = [pin for pin in enable_pins if pin not in ("SE", "TE")]
        if len(functional) != 1:
            raise nl.MeasureError(f"clock gate {gate.name}: cannot tell its enable among {enable_pins}")
        gate_index[gate.name] = len(gate_records)
        gate_records.append({"name": gate.name, "unit": nl.unit_name(gate.name), "clock": port,
                             "edge": "falling" if inverted else "rising", "enable_pin": functional[0],
                             "enable_net": gate.pins[functional[0]], "registers": 0})

    blocks = []
    twins = 0
    twin_cells = 0
    fallback = 0
    for domain_number, ((port, edge), keys) in enumerate(sorted(domains.items())):
        states = []
        enables = []
        counting = []
        for key in keys:
            bank, gate, _, _ = key
            members = sorted(banks[key], key=lambda register: register.name)
            low = len(states)
            kinds = Counter()
            for register in members:
                states.append(writer.reference(register.pins[output_pin(register)]))
                terms = []
                if gate:
                    record = gate_records[gate_index[gate]]
                    terms.append(writer.reference(record["enable_net"]))
                    record["registers"] += 1
                if enable_register(register.name):
                    cone = hold_cone(netlist, register)
                    if cone is None:
                        kinds["unknown"] += 1
                        fallback += 1
                    elif not cone:
                        kinds["loads"] += 1
                    else:
                        tag = f"twin{twins}"
                        twins += 1
                        twin_cells += 2 * len(cone)
                        # The kit's registers give QN, so the output is held at 1 for a stored 0.
                        inverted_output = output_pin(register).endswith("N")
                        zero = "1'b1" if inverted_output else "1'b0"
                        one = "1'b0" if inverted_output else "1'b1"
                        d_zero = writer.twin(f"{tag}_zero", register, cone, zero)
                        d_one = writer.twin(f"{tag}_one", register, cone, one)
                        # D follows the stored value exactly where the multiplexer holds.
                        terms.append(f"!({d_zero} == 1'b0 && {d_one} == 1'b1)")
                        kinds["mux"] += 1
                else:
                    kinds["none"] += 1
                enables.append(" && ".join(f"({term})" for term in terms) if terms else "1'b1")
            high = len(states) - 1
            if kinds["unknown"]:
                method = "changes"
            elif kinds["mux"] and gate:
                method = "gate and mux"
            elif kinds["mux"]:
                method = "mux"
            elif gate:
                method = "gate"
            elif kinds["loads"] and not kinds["none"]:
                method = "loads"
            else:
                method = "none"
            number = len(bank_records)
            bank_records.append({
                "bank": bank, "unit": nl.unit_name(members[0].name) or bank, "gate": gate, "clock": port,
                "edge": edge, "registers": [register.name for register in members], "method": method,
                "enable_registers": sum(1 for register in members if enable_register(register.name)),
                "unknown": kinds["unknown"]})
            counting.append((number, low, high))
        blocks.append((domain_number, port, edge, states, enables, counting))

    if not bank_records:
        raise nl.MeasureError("no bank found")

    lines = writer.lines
    output = [f"// Enable monitor for {args.netlist}, written by scripts/gating_table.py", "",
              "module power_monitor;"]
    output += lines
    output.append(f"  longint enable_sum [{len(bank_records)}];")
    output.append(f"  longint enable_any [{len(bank_records)}];")
    output.append(f"  longint changed_any [{len(bank_records)}];")
    output.append(f"  longint violations [{len(bank_records)}];")
    output.append(f"  longint gate_on [{max(1, len(gate_records))}];")
    output.append("  initial begin")
    output.append(f"    for (int index = 0; index < {len(bank_records)}; index++) begin")
    output.append("      enable_sum[index] = 0; enable_any[index] = 0; changed_any[index] = 0; violations[index] = 0;")
    output.append("    end")
    output.append(f"    for (int index = 0; index < {max(1, len(gate_records))}; index++) gate_on[index] = 0;")
    output.append("  end")
    for domain_number, port, edge, states, enables, counting in blocks:
        width = len(states)
        name = f"{domain_number}"
        output.append("")
        output.append(f"  // {port}, {edge} edge, {width} registers")
        output.append(f"  logic [{width - 1}:0] state_{name}, enable_{name}, last_state_{name}, last_enable_{name}, "
                      f"changed_{name};")
        output.append(f"  longint cycles_{name} = 0;")
        for index, (state, enable) in enumerate(zip(states, enables)):
            output.append(f"  assign state_{name}[{index}] = {state};")
            output.append(f"  assign enable_{name}[{index}] = {enable};")
        clock = writer.reference(port)
        output.append(f"  always @({'posedge' if edge == 'rising' else 'negedge'} {clock}) begin")
        output.append(f"    if (cycles_{name} > 0) begin")
        output.append(f"      changed_{name} = state_{name} ^ last_state_{name};")
        for number, low, high in counting:
            output.append(f"      if (|changed_{name}[{high}:{low}]) changed_any[{number}]++;")
            output.append(f"      violations[{number}] += $countones(changed_{name}[{high}:{low}] & "
                          f"~last_enable_{name}[{high}:{low}]);")
        output.append("    end")
        for number, low, high in counting:
            output.append(f"    enable_sum[{number}] += $countones(enable_{name}[{high}:{low}]);")
            output.append(f"    if (|enable_{name}[{high}:{low}]) enable_any[{number}]++;")
        for index, record in enumerate(gate_records):
            if record["clock"] == port and record["edge"] == edge:
                output.append(f"    gate_on[{index}] += {writer.reference(record['enable_net'])};")
        output.append(f"    last_state_{name} = state_{name};")
        output.append(f"    last_enable_{name} = enable_{name};")
        output.append(f"    cycles_{name}++;")
        output.append("  end")
    output.append("")
    output.append("  final begin")
    for domain_number, port, edge, *_ in blocks:
        output.append(f'    $display("power_monitor clock {domain_number} {port} {edge} %0d", cycles_{domain_number});')
    output.append(f"    for (int index = 0; index < {len(bank_records)}; index++)")
    output.append('      $display("power_monitor bank %0d %0d %0d %0d %0d", index, enable_sum[index], '
                  'enable_any[index], changed_any[index], violations[index]);')
    output.append(f"    for (int index = 0; index < {len(gate_records)}; index++)")
    output.append('      $display("power_monitor gate %0d %0d", index, gate_on[index]);')
    output.append("  end")
    output.append("endmodule")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "power_monitor.sv").write_text("\n".join(output) + "\n")
    summary = {"netlist": str(args.netlist), "clocks": [[port, edge] for _, port, edge, *_ in blocks],
               "banks": bank_records, "gates": gate_records}
    (args.out / "banks.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{SCRIPT}: {len(registers)} registers in {len(bank_records)} banks, {len(gate_records)} clock gates, "
          f"{twins} hold multiplexers copied ({twin_cells} cells), {fallback} too large to copy")


# Tables

def read_run(path, summary):
    clocks = {}
    banks = {}
    gates = {}
    passed = False
    with nl.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.strip() == "BENCH PASS":
                passed = True
            if not line.startswith("power_monitor "):
                continue
            words = line.split()
            try:
                if words[1] == "clock" and len(words) == 6:
                    clocks[(words[3], words[4])] = int(words[5])
                elif words[1] == "bank" and len(words) == 7:
                    banks[int(words[2])] = [int(word) for word in words[3:]]
                elif words[1] == "gate" and len(words) == 4:
                    gates[int(words[2])] = int(words[3])
                else:
                    raise ValueError
            except ValueError:
                raise nl.MeasureError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not passed:
        raise nl.MeasureError(f"{path}: the bench run did not end in BENCH PASS")
    if len(banks) != len(summary["banks"]) or len(gates) != len(summary["gates"]):
        raise nl.MeasureError(f"{path}: {len(banks)} banks and {len(gates)} gates counted, the monitor has "
                              f"{len(summary['banks'])} and {len(summary['gates'])}")
    for port, edge in summary["clocks"]:
        if not clocks.get((port, edge)):
            raise nl.MeasureError(f"{path}: no {edge} edge of {port} counted")
    return clocks, banks, gates


METHODS = {
    "gate": "gate enable",
    "gate and mux": "gate enable and hold multiplexer",
    "mux": "hold multiplexer",
    "changes": "bit changes (lower bound)",
    "loads": "loads every cycle",
    "none": "no enable",
}


def table(args):
    summary = json.loads(args.banks.read_text())
    clocks, counts, gate_counts = read_run(args.run, summary)
    power = nl.read_power(args.power) if args.power else None

    def register_power(names):
        if power is None:
            return None
        missing = [name for name in names if name not in power]
        if missing:
            raise nl.MeasureError(f"{len(missing)} registers are not in {args.power}, such as {missing[0]}")
        return sum(power[name][4] for name in names) * 1e3

    def milliwatts(value):
        return "-" if value is None else f"{value:.3f}"

    bad = [(record["bank"], counts[number][3]) for number, record in enumerate(summary["banks"])
           if counts[number][3]]
    if bad:
        raise nl.MeasureError(f"{len(bad)} banks changed while their measured enable was low, "
                              f"such as {bad[0][0]} ({bad[0][1]} times): the monitor samples at the wrong time")

    bank_rows = []
    units = defaultdict(lambda: Counter())
    unit_power = defaultdict(float)
    for number, record in enumerate(summary["banks"]):
        enable_sum, enable_any, changed_any, _ = counts[number]
        cycles = clocks[(record["clock"], record["edge"])]
        registers = len(record["registers"])
        method = record["method"]
        if method == "changes":
            any_fraction = f"≥ {changed_any / (cycles - 1):.3f}"
            mean_fraction = "-"
        else:
            any_fraction = f"{enable_any / cycles:.3f}"
            mean_fraction = f"{enable_sum / (cycles * registers):.3f}"
        bank_power = register_power(record["registers"])
        unit = record["unit"]
        units[unit]["registers"] += registers
        units[unit]["gated"] += registers if record["gate"] else 0
        units[unit]["enable"] += record["enable_registers"] if not record["gate"] else 0
        if bank_power is not None:
            unit_power[unit] += bank_power
        bank_rows.append((unit, record["bank"], registers, record["gate"] or "none",
                          record["clock"] if record["edge"] == "rising" else f"{record['clock']} (falling)",
                          any_fraction, mean_fraction, METHODS[method],
                          f"{changed_any / (cycles - 1):.3f}", bank_power))
    if not bank_rows:
        raise nl.MeasureError("the bank table is empty")

    total = Counter()
    unit_rows = []
    for unit in sorted(units):
        counter = units[unit]
        total.update(counter)
        unit_rows.append([unit, counter["registers"], counter["gated"],
                          f"{100.0 * counter['gated'] / counter['registers']:.1f}", counter["enable"],
                          milliwatts(unit_power[unit] if power else None)])
    unit_rows.append(["total", total["registers"], total["gated"],
                      f"{100.0 * total['gated'] / total['registers']:.1f}", total["enable"],
                      milliwatts(sum(unit_power.values()) if power else None)])

    gate_rows = []
    for number, record in enumerate(summary["gates"]):
        cycles = clocks[(record["clock"], record["edge"])]
        behind = [name for bank in summary["banks"] if bank["gate"] == record["name"] for name in bank["registers"]]
        gate_rows.append([record["name"], record["unit"], record["registers"],
                          f"{gate_counts[number] / cycles:.3f}",
                          milliwatts(power[record["name"]][4] * 1e3 if power and record["name"] in power else None),
                          milliwatts(register_power(behind))])

    text = [f"Inputs: netlist ``{summary['netlist']}``, bench run ``{args.run}``"
            + (f", power ``{args.power}``." if power else ", no power table."), ""]
    text.append("Clock edges counted: " + ", ".join(
        f"{port} {clocks[(port, edge)]}" + ("" if edge == "rising" else " (falling)")
        for port, edge in summary["clocks"]) + ".")
    text.append("")
    text.append(nl.rst_table("Registers by unit", ["unit", "registers", "gated", "gated %",
                                                "enable registers without a gate", "register power mW"], unit_rows))
    text.append(nl.rst_table("Clock gates: share of clock edges with the enable high",
                          ["gate", "unit", "registers", "enable high", "gate power mW", "register power mW"],
                          gate_rows))
    rows = [[unit, bank, registers, gate, clock, any_fraction, mean_fraction, method, changed,
             milliwatts(bank_power)]
            for unit, bank, registers, gate, clock, any_fraction, mean_fraction, method, changed, bank_power
            in bank_rows]
    text.append(nl.rst_table("Register banks: share of clock edges with an enable high",
                          ["unit", "bank", "registers", "gated", "clock", "enable high, any register",
                           "enable high, mean of registers", "measured as", "any bit changes",
                           "register power mW"], rows))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "bank", "registers", "gated", "clock", "enable_any", "enable_mean",
                             "measured_as", "changed_any", "power_mw"])
            for row in bank_rows:
                writer.writerow(list(row[:9]) + [milliwatts(row[9])])
    print(f"{SCRIPT}: {len(bank_rows)} banks, {len(gate_rows)} clock gates, "
          f"{total['gated']} of {total['registers']} registers gated, written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    writing = steps.add_parser("probe", help="write the enable monitor for a netlist")
    writing.add_argument("--netlist", required=True, type=Path, help="synthesized netlist")
    writing.add_argument("--lib", required=True, action="append", type=Path, help="Liberty file, once a file")
    writing.add_argument("--design", required=True, type=Path, help="design.json, for the functional clocks")
    writing.add_argument("--scope", default="power_probe_tb.bench.dut", help="path of the netlist in the bench")
    writing.add_argument("--out", required=True, type=Path, help="folder for power_monitor.sv and banks.json")
    reading = steps.add_parser("table", help="tables from the monitor's counts")
    reading.add_argument("--banks", required=True, type=Path, help="banks.json of the probe step")
    reading.add_argument("--run", required=True, type=Path, help="log of the bench run")
    reading.add_argument("--power", type=Path, help="sign-off's instances.tsv")
    reading.add_argument("--out", required=True, type=Path, help="reStructuredText tables")
    reading.add_argument("--csv", type=Path, help="the bank table as CSV")
    args = parser.parse_args()
    try:
        nl.check_files([getattr(args, "netlist", None), getattr(args, "design", None), getattr(args, "banks", None),
                        getattr(args, "run", None), getattr(args, "power", None)] + list(getattr(args, "lib", []) or []))
        probe(args) if args.step == "probe" else table(args)
    except nl.MeasureError as error:
        nl.fail(SCRIPT, error)


if __name__ == "__main__":
    main()

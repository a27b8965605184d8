#!/usr/bin/env python3
"""Pin order of the north and south edges of a DEF, as reStructuredText tables,
checked against the order files that the layout places the pins from."""

import argparse
import re
import sys
import textwrap

ORDER_RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
ORDER_NAME = re.compile(r"^\w+(\[\d+\])?$")
BIT_NAME = re.compile(r"^(.+)\[(\d+)\]$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SUPPLY_USES = ("POWER", "GROUND")


class PinTableError(Exception):
    pass


# DEF reading

def def_sections(path):
    """UNITS, DIEAREA, the rows and the statements of the PINS section, read up to END PINS."""
    units = None
    die = None
    rows = []
    declared = None
    statements = None
    pending = ""
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if statements is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        die = die_area(line, number)
                    elif words[:1] == ["ROW"]:
                        try:
                            if words[6] != "DO" or words[8:11] != ["BY", "1", "STEP"]:
                                raise ValueError
                            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        except (ValueError, IndexError):
                            raise PinTableError(f"{path}:{number}: cannot parse '{line.strip()}'")
                        rows.append((x, y, x + count * step))
                    elif words[:1] == ["PINS"]:
                        if len(words) < 3 or not words[1].isdigit():
                            raise PinTableError(f"{path}:{number}: cannot parse '{line.strip()}'")
                        declared = int(words[1])
                        statements = []
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                if not pending.strip():
                    start = number
                pending += " " + line.strip()
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    if statement.strip():
                        statements.append((start, statement.split()))
                    start = number
            else:
                if statements is not None:
                    raise PinTableError(f"{path}: the PINS section has no END PINS")
    except OSError as error:
        raise PinTableError(str(error))
    if statements is None:
        raise PinTableError(f"{path} has no PINS section")
    if pending.strip():
        raise PinTableError(f"{path}: the PINS section ends inside a pin: '{pending.strip()[:80]}'")
    if units is None:
        raise PinTableError(f"{path} has no UNITS DISTANCE MICRONS")
    if die is None:
        raise PinTableError(f"{path} has no DIEAREA")
    if len(statements) != declared:
        raise PinTableError(f"{path}: PINS declares {declared} pins, the section holds {len(statements)}")
    return units, die, core_area(rows), statements


# The rows give the core, each as tall as the row pitch.
def core_area(rows):
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        return None
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + pitch)


def die_area(line, number):
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
    if len(points) != 2:
        raise PinTableError(f"line {number}: only a rectangular DIEAREA is handled: '{line.strip()}'")
    (x0, y0), (x1, y1) = points
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def point(words, index):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise ValueError("expected ( x y )")
    return int(words[index + 1]), int(words[index + 2]), index + 4


def new_port(pin):
    port = {"shapes": [], "placement": None}
    pin["ports"].append(port)
    return port


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise ValueError("a pin starts with '- name'")
    pin = {"name": words[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"unexpected '{words[index]}'")
        key = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            port = new_port(pin)
        elif key == "LAYER":
            if port is None:
                port = new_port(pin)
            layer = words[index]
            index += 1
            if words[index:index + 1] == ["MASK"]:
                index += 2
            x0, y0, index = point(words, index)
            x1, y1, index = point(words, index)
            port["shapes"].append((layer, (x0, y0, x1, y1)))
        elif key in PLACEMENTS:
            if port is None:
                port = new_port(pin)
            x, y, index = point(words, index)
            port["placement"] = (x, y, words[index])
            index += 1
        else:
            raise ValueError(f"unknown keyword '+ {key}'")
    return pin


# Shapes are given about the placement point and turned by its orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def placed_shapes(port):
    if port["placement"] is None:
        raise ValueError("no placement")
    x, y, orientation = port["placement"]
    if orientation not in ORIENTATIONS:
        raise ValueError(f"unknown orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    shapes = []
    for layer, (x0, y0, x1, y1) in port["shapes"]:
        corners = [turn(x0, y0), turn(x1, y1)]
        xs = [x + cx for cx, _ in corners]
        ys = [y + cy for _, cy in corners]
        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touched = [edge for edge, hit in (("south", y0 == die[1]), ("north", y1 == die[3]),
                                      ("west", x0 == die[0]), ("east", x1 == die[2])) if hit]
    return touched


def read_pins(path):
    units, die, core, statements = def_sections(path)
    signals = []
    supplies = []
    for number, words in statements:
        try:
            pin = parse_pin(words)
            if pin["use"] in SUPPLY_USES:
                shapes = [shape for port in pin["ports"] for shape in placed_shapes(port)]
                if not shapes:
                    raise ValueError("no shapes")
                supplies.append((pin["name"], pin["use"], shapes))
                continue
            if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
                raise ValueError("a signal pin must have one port with one shape")
            (layer, box), = placed_shapes(pin["ports"][0])
        except IndexError:
            raise PinTableError(f"{path}:{number}: cannot parse pin {' '.join(words[:2])}: it ends early")
        except ValueError as error:
            raise PinTableError(f"{path}:{number}: cannot parse pin {' '.join(words[:2])}: {error}")
        edges = edge_of(box, die)
        if edges not in (["south"], ["north"]):
            where = "the " + " and ".join(edges) + " edge" if edges else "no edge"
            raise PinTableError(f"{path}:{number}: pin {pin['name']} is not on the north or south edge "
                                f"(it touches {where})")
        signals.append({"name": pin["name"], "edge": edges[0], "layer": layer,
                        "x": (box[0] + box[2]) / 2 - die[0]})
    return units, die, core, signals, supplies


# Order files

def read_order(path):
    names = []
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = ORDER_RANGE.match(line)
                if match:
                    bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                    step = 1 if last >= first else -1
                    names.extend(f"{bus}[{bit}]" for bit in range(first, last + step, step))
                elif ORDER_NAME.match(line):
                    names.append(line)
                else:
                    raise PinTableError(f"{path}:{number}: cannot parse '{line}'")
    except OSError as error:
        raise PinTableError(str(error))
    return names


def edge_order(signals, edge):
    pins = sorted((pin for pin in signals if pin["edge"] == edge), key=lambda pin: pin["x"])
    for before, after in zip(pins, pins[1:]):
        if before["x"] == after["x"]:
            raise PinTableError(f"pins {before['name']} and {after['name']} share one position on the {edge} edge")
    return pins


def compare_order(pins, expected, edge, order_path):
    found = [pin["name"] for pin in pins]
    if found == expected:
        return
    for index, (have, want) in enumerate(zip(found, expected)):
        if have != want:
            raise PinTableError(f"{edge} edge, pin {index + 1} from the west is {have}, "
                                f"{order_path} puts {want} there")
    raise PinTableError(f"{edge} edge holds {len(found)} pins, {order_path} lists {len(expected)}")


# Rows: a bus is cut into runs of consecutive bits at an even step in the order

def bus_rows(pins, edge):
    for index, pin in enumerate(pins, 1):
        pin["index"] = index
    buses = {}
    rows = []
    for pin in pins:
        match = BIT_NAME.match(pin["name"])
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), pin))
        else:
            rows.append((pin["name"], [pin]))
    for bus, bits in buses.items():
        run = []
        for bit, pin in bits:
            if len(run) >= 2:
                stride = run[1][1]["index"] - run[0][1]["index"]
                step = run[1][0] - run[0][0]
                joins = pin["index"] - run[-1][1]["index"] == stride and bit - run[-1][0] == step
            else:
                joins = len(run) == 1 and abs(bit - run[-1][0]) == 1
            if not joins and run:
                rows.append(run_row(bus, run))
                run = []
            run.append((bit, pin))
        rows.append(run_row(bus, run))
    rows.sort(key=lambda row: row[1][0]["index"])
    return [row_cells(name, members, edge) for name, members in rows]


def run_row(bus, run):
    if len(run) == 1:
        return f"{bus}[{run[0][0]}]", [run[0][1]]
    return f"{bus}[{run[0][0]}..{run[-1][0]}]", [pin for _, pin in run]


def row_cells(name, members, edge):
    first, last = members[0], members[-1]
    layers = []
    for pin in members:
        if pin["layer"] not in layers:
            layers.append(pin["layer"])
    if len(members) == 1:
        order = str(first["index"])
    else:
        order = f"{first['index']}..{last['index']}"
        stride = members[1]["index"] - first["index"]
        if stride > 1:
            order += f" step {stride}"
    return {"name": name, "edge": edge, "order": order, "layer": "/".join(layers),
            "first": first["x"], "last": last["x"], "count": len(members)}


# Output

def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def pin_table(rows, units):
    header = ["bus", "edge", "order", "layer", "first (um)", "last (um)", "pins", "pitch (um)"]
    cells = []
    for row in rows:
        pitch = ""
        if row["count"] > 1:
            pitch = f"{(row['last'] - row['first']) / (row['count'] - 1) / units:.3f}"
        cells.append([row["name"], row["edge"], row["order"], row["layer"],
                      f"{row['first'] / units:.3f}", f"{row['last'] / units:.3f}",
                      str(row["count"]), pitch])
    return simple_table(header, cells)


def supply_table(supplies, die, units):
    header = ["pin", "use", "layer", "straps", "width (um)", "first (um)", "last (um)", "pitch (um)",
              "from y (um)", "to y (um)"]
    cells = []
    for name, use, shapes in supplies:
        for layer in sorted({layer for layer, _ in shapes}):
            boxes = sorted((box for shape_layer, box in shapes if shape_layer == layer),
                           key=lambda box: box[0])
            centres = [(box[0] + box[2]) / 2 - die[0] for box in boxes]
            widths = {box[2] - box[0] for box in boxes}
            gaps = {round(b - a) for a, b in zip(centres, centres[1:])}
            width = "/".join(f"{value / units:.3f}" for value in sorted(widths))
            pitch = "/".join(f"{value / units:.3f}" for value in sorted(gaps))
            low = min(box[1] for box in boxes) - die[1]
            high = max(box[3] for box in boxes) - die[1]
            cells.append([name, use.lower(), layer, str(len(boxes)), width,
                          f"{centres[0] / units:.3f}", f"{centres[-1] / units:.3f}", pitch,
                          f"{low / units:.3f}", f"{high / units:.3f}"])
    return simple_table(header, cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the layout")
    parser.add_argument("--south", required=True, help="order file of the south edge")
    parser.add_argument("--north", required=True, help="order file of the north edge")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        units, die, core, signals, supplies = read_pins(args.def_file)
        rows = []
        for edge, order_path in (("south", args.south), ("north", args.north)):
            pins = edge_order(signals, edge)
            compare_order(pins, read_order(order_path), edge, order_path)
            rows.extend(bus_rows(pins, edge))
        if not supplies:
            raise PinTableError(f"{args.def_file} has no supply pins")
    except PinTableError as error:
        sys.exit(f"pin_table: FAIL: {error}")

    outline = f"Die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um"
    if core:
        outline += (f", core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um "
                    f"at ({(core[0] - die[0]) / units:.3f}, {(core[1] - die[1]) / units:.3f})")
    south = sum(1 for pin in signals if pin["edge"] == "south")
    north = len(signals) - south
    text = "\n".join([
        f".. Generated by make pin-table (scripts/pin_table.py) from {args.def_file}.",
        f"   The order comes from {args.south} and {args.north}. Do not edit.",
        "",
        textwrap.fill(f"{outline}. Signal pins: {south} on the south edge and {north} on the north edge, "
                      "counted from 1 at the west corner, with positions in um from the die's west edge.", 84),
        "",
        pin_table(rows, units),
        "",
        "Supply pins, positions of the strap centres in um from the die's west and south edges.",
        "",
        supply_table(supplies, die, units),
        "",
    ])
    try:
        with open(args.output, "w") as output:
            output.write(text)
    except OSError as error:
        sys.exit(f"pin_table: FAIL: {error}")
    print(f"pin_table: {len(signals)} signal pins in {len(rows)} rows, order matches "
          f"{args.south} and {args.north}; wrote {args.output}")


if __name__ == "__main__":
    main()

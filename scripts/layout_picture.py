"""Picture of the final layout for the README, with each macro labelled by
its function. Run with a Python that has the klayout module."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

LABELS = [
    (r"elastic_buffer\.lane_pair\\?\[(\d)\\?\]", "RX buffer\nlanes\n{0}-{1}"),
    (r"replay_buffer\.ram\.high_slots$", "replay buffer\nslots 2, 3"),
    (r"replay_buffer\.ram\.low_slots$", "replay buffer\nslots 0, 1"),
    (r"replay_buffer\.ram\.id_parity$", "ID,\nparity"),
    (r"tracker\.records\.regfile$", "tracker"),
]


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def macros(def_path, sizes):
    units = None
    found = []
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", line)
        if match and match.group(2) in sizes:
            if units is None:
                sys.exit("layout_picture: no UNITS line before the components")
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            found.append((match.group(1), x, y) + sizes[match.group(2)])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    placed = macros(args.def_path, macro_sizes(args.lef))
    if len(placed) != 8:
        sys.exit(f"layout_picture: {len(placed)} macros in {args.def_path}, 8 expected")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "4")
    view.set_config("text-font", "0")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    view.load_layer_props(args.lyp)

    # Only the routing layers below the supply straps are drawn, and the
    # names that the layout carries would cover the labels.
    for layer_index in layout.layer_indexes():
        layout.clear_layer(layer_index, db.Shapes.STexts)
    shown = {(number, 0) for number in (20, 30, 40, 50, 60, 70)}
    props_iter = view.begin_layers()
    while not props_iter.at_end():
        node = props_iter.current()
        node.visible = (node.source_layer, node.source_datatype) in shown
        props_iter.next()

    # The labels and the macro outlines go on a layer of their own
    mark = layout.layer(db.LayerInfo(255, 0, "labels"))
    dbu = layout.dbu
    for name, x, y, width, height in placed:
        for pattern, text in LABELS:
            match = re.match(pattern, name)
            if match:
                pair = [int(group) for group in match.groups()]
                label = text.format(*[lane for p in pair for lane in (2 * p, 2 * p + 1)])
                break
        else:
            sys.exit(f"layout_picture: no label for macro {name}")
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(mark).insert(db.Box(box.to_itype(dbu)))
        centre = box.center()
        lines = label.split("\n")
        for row, line in enumerate(lines):
            offset = (0.5 * (len(lines) - 1) - row) * 5.0
            text = db.DText(line, db.DTrans(centre.x, centre.y + offset))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(mark).insert(text.to_itype(dbu))
    props = lay.LayerPropertiesNode()
    props.source = "255/0@1"
    props.fill_color = 0xffffff
    props.frame_color = 0x000000
    props.dither_pattern = 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)

    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.save_image(args.output, args.width, height)
    print(f"layout_picture: {args.output}, {args.width} x {height} pixels, {len(placed)} macros labelled")


if __name__ == "__main__":
    main()

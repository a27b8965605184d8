"""Which of the die's windows each draw of the sign-off deck checked. Each
window's GDS holds the layout clipped to one cell of a 23 x 12 grid over the
die, with halos. Run with a Python that has the klayout module."""

import argparse
import collections
import glob
import json
import os
import re
import sys

import klayout.db as db

COLUMNS, ROWS = 23, 12

# the die outline and the straps reach past a window's clip
SKIPPED = {(235, 0), (50, 0), (70, 0), (80, 0), (90, 0)}


def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == (235, 0):
            die = box
        elif (info.layer, info.datatype) not in SKIPPED:
            boxes.append(box)
    if die is None or not boxes:
        sys.exit(f"FAIL drc_windows: no die outline or no shapes in {path}")
    width, height = die.width() / COLUMNS, die.height() / ROWS

    # A layer whose shapes fill the window is clipped to about one grid cell
    # with the cells that cross its edge. Over a macro only the upper metals
    # do, and a stray pin on a lower layer would pull the count elsewhere.
    clipped = [box for box in boxes if 0.4 * width <= box.width() <= 1.3 * width
               and 0.4 * height <= box.height() <= 1.3 * height]
    cells = collections.Counter((int(box.center().x // width), int(box.center().y // height))
                                for box in (clipped or boxes))
    (column, row), _ = cells.most_common(1)[0]
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER, the drc folder of a sign-off run")
    args = parser.parse_args()

    covered = {}
    for draw in args.draws:
        name, folder = draw.split("=", 1)
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            sys.exit(f"FAIL drc_windows: no window GDS in {folder}")
        for path in sorted(paths, key=lambda p: int(re.search(r"window(\d+)", p).group(1))):
            covered.setdefault(window_cell(path), []).append(name)
        cells = sorted(cell for cell, names in covered.items() if name in names)
        report = os.path.join(folder, os.pardir, "report.json")
        if not os.path.isfile(report):
            sys.exit(f"FAIL drc_windows: no report.json beside {folder}")
        check = json.load(open(report))["checks"]["drc"]
        figures = {key: value["value"] for key, value in check["figures"].items()}
        print(f"{name}: {check['status']}, {figures['drc_violations']} violations, "
              f"{figures['drc_stock_markers']} stock markers, {check['seconds']:.0f} s; "
              f"{len(paths)} windows, {len(cells)} distinct:",
              " ".join(f"{column},{row}" for column, row in cells))

    missing = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in covered]
    print(f"covered: {len(covered)} of {COLUMNS * ROWS} windows by {len(args.draws)} draws")
    print("never checked:", " ".join(f"{column},{row}" for column, row in missing) or "none")

    # map of the die, north up: each window shows how many draws checked it
    for row in reversed(range(ROWS)):
        print(f"{row:2d} " + "".join(str(min(len(covered.get((column, row), [])), 9)) for column in range(COLUMNS)))


if __name__ == "__main__":
    main()

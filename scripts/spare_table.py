#!/usr/bin/env python3
"""Table of the spare cells of a layout, read from its DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--source", help="how the layout was made, for the first line")
args = parser.parse_args()

units = None
rows = []
in_components = False
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as handle:
    pending = ""
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        text, pending = pending, ""
        if " spare_" not in text:
            continue
        match = component.match(text)
        if not match:
            sys.exit(f"spare_table: cannot parse component: {text.strip()}")
        name, cell, status, x, y, orient = match.groups()
        if not name.startswith("spare_"):
            continue
        parts = name.split("_")
        cluster = "_".join(parts[:3])
        rows.append((name, cell, int(x), int(y), orient, status, cluster))

if units is None:
    sys.exit("spare_table: no UNITS line")
if not rows:
    sys.exit("spare_table: the layout holds no spare cells")

with open(args.output, "w") as out:
    out.write("# spare cells of the layout, written by scripts/spare_table.py")
    if args.source:
        out.write(f" from {args.source}")
    out.write("\n")
    out.write("name,cell,x_um,y_um,orientation,status,cluster\n")
    for name, cell, x, y, orient, status, cluster in sorted(rows):
        out.write(f"{name},{cell},{x / units:.3f},{y / units:.3f},{orient},{status},{cluster}\n")
print(f"spare_table: {len(rows)} spare cells in {len({row[6] for row in rows})} clusters")

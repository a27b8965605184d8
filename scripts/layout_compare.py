"""Compare the layout files of two builds: checksums of the final DEF and
netlist, the SPEF of every corner and the abstract, and the GDS as a layout,
cell by cell and shape by shape. Run with a Python that has the klayout module."""

import argparse
import hashlib
import os
import sys

import klayout.db as db

RESULTS = "flow/results/asap7/cxl_llr/base"

# name, path in the build, and whether a header line carries the date of the run
FILES = [
    ("final DEF", f"{RESULTS}/6_final.def", False),
    ("final netlist", f"{RESULTS}/6_final.v", False),
    ("flow SPEF", f"{RESULTS}/6_final.spef", False),
    ("abstract", "views/base/cxl_llr.lef", False),
    ("view SPEF SS", "views/base/cxl_llr_SS.spef", False),
    ("view SPEF FF", "views/base/cxl_llr_FF.spef", False),
]
for config in ("cxl_llr", "cxl_llr_1250"):
    for corner in ("SS", "TT", "FF"):
        FILES.append((f"sign-off SPEF {corner} ({config})", f"signoff/{config}/parasitics/{corner}.spef", True))

GDS = f"{RESULTS}/6_final.gds"


def checksum(path, dated):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            # the SPEF writer stamps the time of the run into its header
            if dated and line.startswith(b"*DATE "):
                continue
            digest.update(line)
    return digest.hexdigest()


def same_layout(path, reference):
    first, second = db.Layout(), db.Layout()
    first.read(path)
    second.read(reference)
    differences = []
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in the build")
    diff.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in the reference")
    diff.on_polygon_in_a_only = lambda polygon, prop: differences.append(f"polygon {polygon} only in the build")
    diff.on_polygon_in_b_only = lambda polygon, prop: differences.append(f"polygon {polygon} only in the reference")
    diff.on_box_in_a_only = lambda box, prop: differences.append(f"box {box} only in the build")
    diff.on_box_in_b_only = lambda box, prop: differences.append(f"box {box} only in the reference")
    diff.on_path_in_a_only = lambda path, prop: differences.append(f"path {path} only in the build")
    diff.on_path_in_b_only = lambda path, prop: differences.append(f"path {path} only in the reference")
    diff.on_text_in_a_only = lambda text, prop: differences.append(f"text {text} only in the build")
    diff.on_text_in_b_only = lambda text, prop: differences.append(f"text {text} only in the reference")
    diff.on_instance_in_a_only = lambda instance, prop: differences.append(f"instance {instance} only in the build")
    diff.on_instance_in_b_only = lambda instance, prop: differences.append(f"instance {instance} only in the reference")
    equal = diff.compare(first, second, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)
    if equal and differences:
        equal = False
    return equal, differences, first.cells(), sum(1 for _ in first.top_cell().each_inst())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder to hold to the reference")
    parser.add_argument("--reference", required=True, help="the build folder of the reference")
    parser.add_argument("--name", default="build", help="the build's name in the table")
    parser.add_argument("--reference-name", default="reference", help="the reference's name in the table")
    parser.add_argument("-o", "--output", help="the table of checksums, as CSV")
    args = parser.parse_args()

    failed = 0
    rows = []
    for name, path, dated in FILES:
        paths = [os.path.join(args.build, path), os.path.join(args.reference, path)]
        missing = [p for p in paths if not os.path.isfile(p)]
        if missing:
            print(f"FAIL layout_compare: {name}: no file {missing[0]}")
            failed += 1
            continue
        sums = [checksum(p, dated) for p in paths]
        verdict = "equal" if sums[0] == sums[1] else "differ"
        rows.append((name, path, sums[0], sums[1], verdict + (" (date line left out)" if dated else "")))
        if sums[0] != sums[1]:
            print(f"FAIL layout_compare: {name} differs: {sums[0][:16]} against {sums[1][:16]}")
            failed += 1
        else:
            print(f"PASS layout_compare: {name} equal, sha256 {sums[0][:16]}")

    gds = [os.path.join(args.build, GDS), os.path.join(args.reference, GDS)]
    missing = [p for p in gds if not os.path.isfile(p)]
    if missing:
        print(f"FAIL layout_compare: GDS: no file {missing[0]}")
        failed += 1
    else:
        sums = [checksum(p, False) for p in gds]
        equal, differences, cells, instances = same_layout(*gds)
        rows.append(("GDS", GDS, sums[0], sums[1], "same layout" if equal else "layouts differ"))
        if equal:
            print(f"PASS layout_compare: GDS the same layout, {cells} cells, {instances} instances in the top cell"
                  + ("" if sums[0] == sums[1] else " (the files differ in their time stamps)"))
        else:
            print(f"FAIL layout_compare: GDS layouts differ in {len(differences)} places")
            for line in differences[:10]:
                print(f"  {line}")
            failed += 1

    if args.output:
        with open(args.output, "w") as table:
            table.write(f"# written by scripts/layout_compare.py\nfile,path,{args.name},{args.reference_name},verdict\n")
            for row in rows:
                table.write(",".join(row) + "\n")
    print(f"layout_compare: {len(FILES) + 1 - failed} of {len(FILES) + 1} equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

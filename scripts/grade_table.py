#!/usr/bin/env python3
"""Tables of the failing setup endpoints that scripts/grade_paths.tcl wrote for one stage."""

import argparse
import csv
import sys
from pathlib import Path

CLASSES = ["input", "register", "output", "macro", "crossing"]


def fail(message):
    print(f"FAIL grade_table: {message}")
    sys.exit(1)


def read_summary(path):
    if not path.is_file():
        fail(f"no file {path}")
    values = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        values[name] = value
    for name in ("period", "setup_wns", "setup_tns", "setup_failing", "hold_wns", "tx_window_low"):
        if name not in values:
            fail(f"{path} has no {name}")
    return values


def read_endpoints(path):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        if None in row.values() or row["class"] not in CLASSES:
            fail(f"cannot parse {path}: {row}")
        row["slack"] = float(row["slack_ps"])
        row["depth"] = int(row["depth"])
    return rows


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def grouped(rows, key):
    groups = {}
    for row in rows:
        groups.setdefault(row[key], []).append(row)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--stage", default="5_1_grt")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--run", required=True, help="run name for the table titles")
    args = parser.parse_args()

    tag = f"{args.stage}_{args.corner}"
    summary = read_summary(args.folder / f"summary_{tag}.txt")
    rows = read_endpoints(args.folder / f"setup_{tag}.tsv")
    if len(rows) != int(summary["setup_failing"]):
        fail(f"setup_{tag}.tsv has {len(rows)} endpoints, the summary {summary['setup_failing']}")

    by_unit = []
    for unit, members in sorted(grouped(rows, "unit").items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        classes = ", ".join(f"{name} {count}" for name in CLASSES
                            if (count := sum(r["class"] == name for r in members)))
        by_unit.append([unit, len(members), f"{worst['slack']:+.1f}", f"{sum(r['slack'] for r in members):.1f}",
                        worst["depth"], classes])
    by_class = []
    for name in CLASSES:
        members = [r for r in rows if r["class"] == name]
        if members:
            worst = min(r["slack"] for r in members)
            by_class.append([name, len(members), f"{worst:+.1f}", f"{sum(r['slack'] for r in members):.1f}"])

    print(table(f"Failing setup endpoints by unit, {args.stage} at {args.corner} (run {args.run}, ps)",
                ["unit", "endpoints", "worst", "total", "depth of worst", "classes"], by_unit))
    print(table(f"Failing setup endpoints by path class, {args.stage} at {args.corner} (run {args.run}, ps)",
                ["class", "endpoints", "worst", "total"], by_class))


if __name__ == "__main__":
    main()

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
    for name in ("period", "setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_failing",
                 "tx_late_minus_clock", "tx_early_minus_clock", "tx_window_limit", "tx_setup_slack", "tx_hold_slack"):
        if name not in values:
            fail(f"{path} has no {name}")
    return values


def power_mw(path):
    """Total and macro power of a report_power table, in mW."""
    if not path.is_file():
        return None
    totals = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("Macro", "Total"):
            try:
                totals[fields[0]] = 1e3 * float(fields[4])
            except (IndexError, ValueError):
                fail(f"cannot parse {path}: {line}")
    if set(totals) != {"Macro", "Total"}:
        fail(f"{path} has no Macro and Total rows")
    return totals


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


def tns(rows):
    return f"{sum(min(r['slack'], 0.0) for r in rows):.1f}"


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

    corners = []
    for corner in ("slow", "fast", "typical"):
        path = args.folder / f"summary_{args.stage}_{corner}.txt"
        if path.is_file():
            values = read_summary(path)
            values["power"] = power_mw(args.folder / f"power_{args.stage}_{corner}.txt")
            corners.append((corner, values))
    if not corners:
        fail(f"no summary of {args.stage} in {args.folder}")
    overview = []
    for corner, values in corners:
        power = values["power"]
        overview.append([corner, values["setup_wns"], values["setup_tns"], values["setup_failing"], values["hold_wns"],
                         values["hold_failing"], values["tx_late_minus_clock"].replace(" ", " to "),
                         values["tx_early_minus_clock"].replace(" ", " to "), values["tx_setup_slack"],
                         values["tx_hold_slack"],
                         "" if power is None else f"{power['Total']:.2f} ({power['Total'] - power['Macro']:.2f})"])
    limit = corners[0][1]["tx_window_limit"].replace(" ", " to ")
    print(table(f"{args.stage} at {corners[0][1]['period']} ps (run {args.run}; ps, mW; TX window {limit})",
                ["corner", "setup wns", "setup tns", "setup failing", "hold wns", "hold failing",
                 "TX late data minus clock", "TX early data minus clock", "TX setup slack", "TX hold slack",
                 "power (logic)"], overview))

    tag = f"{args.stage}_{args.corner}"
    summary = read_summary(args.folder / f"summary_{tag}.txt")
    rows = read_endpoints(args.folder / f"setup_{tag}.tsv")
    listed, _, under = summary.get("setup_listed", "").partition(" under ")
    if not listed or len(rows) != int(listed):
        fail(f"setup_{tag}.tsv has {len(rows)} endpoints, the summary {listed or 'none'}")
    what = "Failing setup endpoints" if float(under) == 0 else f"Setup endpoints under {float(under):g} ps"

    by_unit = []
    for unit, members in sorted(grouped(rows, "unit").items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        classes = ", ".join(f"{name} {count}" for name in CLASSES
                            if (count := sum(r["class"] == name for r in members)))
        by_unit.append([unit, len(members), f"{worst['slack']:+.1f}", tns(members), worst["depth"], classes])
    by_class = []
    for name in CLASSES:
        members = [r for r in rows if r["class"] == name]
        if members:
            worst = min(r["slack"] for r in members)
            by_class.append([name, len(members), f"{worst:+.1f}", tns(members)])

    if not rows:
        print(f"No setup endpoint under {float(under):g} ps at {args.corner}.")
        return
    print(table(f"{what} by unit, {args.stage} at {args.corner} (run {args.run}, ps)",
                ["unit", "endpoints", "worst", "tns", "depth of worst", "classes"], by_unit))
    print(table(f"{what} by path class, {args.stage} at {args.corner} (run {args.run}, ps)",
                ["class", "endpoints", "worst", "tns"], by_class))


if __name__ == "__main__":
    main()

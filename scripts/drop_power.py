#!/usr/bin/env python3
"""Per-instance power for the flow's drop analysis, from a sign-off power table.

The macros get the extra power that the limits file gives them under
[power] macro_mw, as sign-off's own drop check does.
"""
import argparse
import csv
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("limits", help="limits file with [power] macro_mw")
    parser.add_argument("output", help="table of instance and watts")
    parser.add_argument("--logic-only", action="store_true", help="give every macro zero power")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        extra_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not extra_mw:
        sys.exit(f"FAIL drop power: {args.limits} gives no [power] macro_mw")

    logic_w = 0.0
    macro_w = 0.0
    seen = set()
    rows = 0
    with open(args.instances, newline="") as handle, open(args.output, "w") as out:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            watts = float(row["total_w"])
            if row["cell"] in extra_mw:
                seen.add(row["cell"])
                watts = 0.0 if args.logic_only else watts + extra_mw[row["cell"]] / 1000
                macro_w += watts
            else:
                logic_w += watts
            out.write(f"{row['instance']}\t{watts:.6e}\n")

    if rows == 0:
        sys.exit(f"FAIL drop power: {args.instances} has no instances")
    missing = sorted(set(extra_mw) - seen)
    if missing:
        sys.exit(f"FAIL drop power: no instance of {', '.join(missing)}")
    print(f"drop power: {rows} instances, logic {logic_w * 1e3:.2f} mW, macros {macro_w * 1e3:.2f} mW, "
          f"total {(logic_w + macro_w) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Verdict of the flat timing of a final layout from the grade report's summaries."""
import argparse
import os
import sys

KEYS = ("setup_wns", "hold_wns", "tx_setup_slack", "tx_hold_slack")

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="grade report folders, one for each core_clk period")
parser.add_argument("--stage", default="6_final")
args = parser.parse_args()

failed = False
for folder in args.folders:
    for corner in ("slow", "fast", "typical"):
        path = os.path.join(folder, f"summary_{args.stage}_{corner}.txt")
        if not os.path.isfile(path):
            print(f"FAIL flat_timing: no file {path}")
            failed = True
            continue
        figures = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] in KEYS:
                    try:
                        figures[words[0]] = float(words[1])
                    except (IndexError, ValueError):
                        print(f"FAIL flat_timing: cannot parse '{line.strip()}' in {path}")
                        failed = True
        with open(path) as handle:
            period = next((line.split()[1] for line in handle if line.startswith("period ")), "?")
        missing = [key for key in KEYS if key not in figures]
        if missing:
            print(f"FAIL flat_timing: {path} has no {', '.join(missing)}")
            failed = True
            continue
        negative = [f"{key} {figures[key]:+.1f}" for key in KEYS if figures[key] < 0]
        where = f"{corner} at {period} ps"
        if negative:
            print(f"FAIL flat_timing: {where}: {', '.join(negative)} ps")
            failed = True
        else:
            print(f"PASS flat_timing: {where}: " + ", ".join(f"{key} {figures[key]:+.1f}" for key in KEYS) + " ps")

sys.exit(1 if failed else 0)

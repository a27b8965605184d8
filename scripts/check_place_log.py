#!/usr/bin/env python3
"""Fail on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply, from the logs of the placed design."""

import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_place_log.py CHECK_LOG [FLOW_LOG ...]")
    check_log, flow_logs = sys.argv[1], sys.argv[2:]
    text = open(check_log).read()
    faults = []

    if "check_place: done" not in text:
        faults.append(f"{check_log} did not finish")

    forwarded = set(re.findall(r"^forwarded clock port: (\S+)$", text, re.M))
    listing = None
    for line in text.splitlines():
        if re.match(r"Warning: There (is|are) \d+ unconstrained endpoints?\.", line):
            listing = []
            continue
        if listing is not None and line.startswith("  "):
            endpoint = line.strip()
            if endpoint not in forwarded:
                faults.append(f"unconstrained endpoint {endpoint}")
            continue
        listing = None

    faults += [line for line in text.splitlines() if line.startswith("FAIL ")]

    # warnings of the timer when the constraints are read at each stage
    unmatched = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
    for path in flow_logs:
        for line in open(path, errors="replace"):
            if unmatched.search(line):
                faults.append(f"{path}: {line.strip()}")

    for fault in dict.fromkeys(faults):
        print(f"check-place: {fault}")
    if faults:
        sys.exit(1)
    print(f"check-place: constraints, macros and supplies clean ({len(forwarded)} forwarded clock ports)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare the timing models of one layout written at the two grades' periods.

Every arc must be the same, to the writer's rounding of 0.01 ps. Only the
minimum_period values of the clock pins may differ more (the writer adds the
period's setup uncertainty to them), and each must be met at the faster grade's
period.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL compare_models: {message}")
    sys.exit(1)


NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?")
ROUNDING = 0.015


def rounding_only(left, right):
    """True where two lines differ only in numbers, each by the last digit."""
    if NUMBER.sub("#", left) != NUMBER.sub("#", right):
        return False
    pairs = zip(NUMBER.findall(left), NUMBER.findall(right))
    return all(abs(float(a) - float(b)) <= ROUNDING for a, b in pairs)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not any(line.strip().startswith("library") for line in lines):
        fail(f"{path} holds no library")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--period", type=float, required=True, help="the faster grade's period in ps")
    args = parser.parse_args()

    first = read(args.first)
    second = read(args.second)
    if len(first) != len(second):
        fail(f"{args.first} has {len(first)} lines, {args.second} {len(second)}")

    timing_type = None
    minimum_periods = []
    differing = 0
    rounded = 0
    compared = 0
    # the first line is the writer's comment, which names the run
    for number, (left, right) in enumerate(zip(first[1:], second[1:]), start=2):
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", left)
        if match:
            timing_type = match.group(1)
        compared += 1
        if left == right:
            continue
        if rounding_only(left, right):
            rounded += 1
            continue
        if timing_type == "minimum_period" and "values" in left and "values" in right:
            differing += 1
            for line in (left, right):
                minimum_periods += [float(value) for value in re.findall(r"[-0-9.]+", line.split("values", 1)[1])]
            continue
        fail(f"line {number} differs outside a minimum_period: {left.strip()} / {right.strip()}")

    worst = max(minimum_periods) if minimum_periods else None
    if worst is not None and worst > args.period:
        fail(f"a minimum_period of {worst:.1f} ps exceeds {args.period:.1f} ps")
    note = f", minimum_period up to {worst:.1f} ps" if worst is not None else ", no minimum_period differs"
    print(f"PASS compare_models: {compared} lines compared, {rounded} differ by rounding alone, "
          f"{differing} in minimum_period{note}, within {args.period:.1f} ps")


if __name__ == "__main__":
    main()

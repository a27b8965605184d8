#!/usr/bin/env python3
"""Check that a written SDC clocks core_clk at the period it must have."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL sdc_period: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--unit", choices=["ps", "ns"], required=True, help="time unit of the SDC")
    parser.add_argument("--clock", default="core_clk")
    expected = parser.add_mutually_exclusive_group(required=True)
    expected.add_argument("--period", type=float, help="period in ps")
    expected.add_argument("--design", help="design file whose first clock gives the period")
    args = parser.parse_args()

    if args.design:
        try:
            clocks = json.load(open(args.design))["clocks"]
            first = clocks[0]
            period_ps = float(first["period_ns"]) * 1000.0
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            fail(f"no first clock period in {args.design}: {error}")
        if first.get("port") != args.clock:
            fail(f"the first clock of {args.design} is {first.get('port')}, not {args.clock}")
        source = f"the first clock of {args.design}"
    else:
        period_ps = args.period
        source = "the flow's period"

    try:
        text = open(args.sdc).read()
    except OSError as error:
        fail(f"cannot read {args.sdc}: {error}")

    # write_sdc may break a command over lines with a backslash
    text = text.replace("\\\n", " ")
    periods = []
    for line in text.splitlines():
        if not re.match(r"\s*create_clock\b", line):
            continue
        name = re.search(r"-name\s+\{?([^\s}]+)\}?", line)
        if not name or name.group(1) != args.clock:
            continue
        period = re.search(r"-period\s+([-+0-9.eE]+)", line)
        if not period:
            fail(f"cannot read the period of {args.clock} in {args.sdc}: {line.strip()}")
        periods.append(float(period.group(1)) * (1000.0 if args.unit == "ns" else 1.0))

    if not periods:
        fail(f"{args.sdc} creates no clock {args.clock}")
    if len(periods) > 1:
        fail(f"{args.sdc} creates {args.clock} {len(periods)} times")
    found = periods[0]
    # write_sdc keeps six decimals of ns and single precision of ps
    if abs(found - period_ps) > 0.05:
        fail(f"{args.sdc} clocks {args.clock} at {found:.1f} ps, {source} is {period_ps:.1f} ps")
    print(f"PASS sdc_period: {args.sdc} clocks {args.clock} at {found:.1f} ps, as {source}")


if __name__ == "__main__":
    main()

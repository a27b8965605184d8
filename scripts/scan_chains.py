#!/usr/bin/env python3
"""Chain lengths from the stitching step's log, as plusargs for the scan shift testbench."""

import argparse
import re
import sys

CHAINS = 16
CHAIN_LINE = re.compile(r"^scan: chain (\d+) has (\d+) flops, (\S+) to (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the placement step that stitches the chains")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        sys.exit(f"scan_chains: {error}")

    lengths = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("scan: chain "):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            sys.exit(f"scan_chains: {args.log}:{number}: cannot parse '{line}'")
        chain, length = int(match.group(1)), int(match.group(2))
        if chain in lengths:
            sys.exit(f"scan_chains: {args.log}:{number}: chain {chain} reported twice")
        if length == 0:
            sys.exit(f"scan_chains: {args.log}:{number}: chain {chain} is empty")
        lengths[chain] = length

    if not lengths:
        sys.exit(f"scan_chains: {args.log} has no chain report")
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {args.log} reports chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    print(" ".join(f"+chain_length_{chain}={lengths[chain]}" for chain in range(CHAINS)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Design description of a patched copy of the RTL: the RTL paths of design.json moved under a prefix."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--prefix", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    target = os.path.join(args.prefix, path)
    if not os.path.exists(target):
        sys.exit(f"eco_design: {target} is missing in the patched copy")
    return target


# the bench and model stay those of the trunk
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

#!/usr/bin/env python3
"""Size the core from the synthesized netlist: 2:1, long edge south, 52% utilization."""

import argparse
import math
import re
import sys

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def netlist_masters(path, known):
    counts = {}
    ports = 0
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    port = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\])?")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
                continue
            match = port.match(line)
            if match:
                names = line.split("]")[-1] if match.group(2) else line.split(None, 1)[1]
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                ports += width * len([name for name in names.strip(" ;\n").split(",") if name.strip()])
    return counts, ports


def scan_twin(master):
    match = re.match(r"DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        return None
    edge, _, size, vt = match.groups()
    return f"SDF{edge}x{size}_ASAP7_75t_{vt}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=2.0, help="width over height")
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core, um")
    parser.add_argument("--growth", type=float, default=0.04,
                        help="share of cell area that placement repair adds")
    parser.add_argument("--tap-step", type=float, default=25.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts, ports = netlist_masters(args.netlist, sizes)
    if not counts:
        sys.exit(f"outline: no cells of the LEF files found in {args.netlist}")

    def area(master):
        width, height = sizes[master]
        return width * height

    macro_area = 0.0
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    for master, count in counts.items():
        if master.startswith("fake"):
            macro_area += count * area(master)
            continue
        cell_area += count * area(master)
        twin = scan_twin(master)
        if twin and twin in sizes:
            scan_area += count * (area(twin) - area(master))
            flops += count

    buffer_area = area("BUFx2_ASAP7_75t_L")
    # port buffers, and the scan_en tree at one buffer per 24 flops
    added = ports * buffer_area + flops / 24 * area("BUFx4f_ASAP7_75t_L")
    placed_cells = (cell_area + scan_area) * (1 + args.growth) + added

    # taps depend on the outline, so iterate
    tap_area = 0.0
    for _ in range(4):
        core_area = (placed_cells + tap_area + macro_area) / args.utilization
        height = math.ceil(math.sqrt(core_area / args.aspect) / ROW_HEIGHT) * ROW_HEIGHT
        width = round(args.aspect * height / SITE_WIDTH) * SITE_WIDTH
        rows = round(height / ROW_HEIGHT)
        tap_area = rows * (width / args.tap_step + 2) * area("TAPCELL_ASAP7_75t_L")

    used = placed_cells + tap_area + macro_area
    margin = args.margin
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    with open(args.output, "w") as out:
        out.write("# written by scripts/outline.py\n")
        out.write(f"# synthesized cells {cell_area:.1f} um2, {flops} flops, scan swap "
                  f"+{scan_area:.1f}, repair +{args.growth:.0%}, buffers +{added:.1f}, "
                  f"taps {tap_area:.1f}, macros {macro_area:.1f}\n")
        out.write(f"# core {width:.3f} x {height:.3f} um, {used / (width * height):.1%} expected\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
        out.write("export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die) + "\n")
    print(f"outline: core {width:.3f} x {height:.3f} um from {cell_area:.0f} um2 of cells "
          f"and {macro_area:.0f} um2 of macros")


if __name__ == "__main__":
    main()

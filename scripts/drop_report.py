#!/usr/bin/env python3
"""Worst static drop of VDD and VSS from the solver's voltage files, and a map of each net.

A map shows the worst drop in each 0.54 um tile (two rows), green at none and red at the
full scale or more; grey tiles hold no cell pin (macros, halos).
"""
import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy as np

TILE_UM = 0.54
ZOOM = 2


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_drops(path, supply):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            drop = abs(supply - float(row["Voltage"]))
            points.append((drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"])))
    if not points:
        sys.exit(f"FAIL drop report: {path} has no pins")
    return points


def draw(points, full_scale, die, path):
    columns = int(die[0] / TILE_UM) + 1
    rows = int(die[1] / TILE_UM) + 1
    tiles = np.full((rows, columns), -1.0)
    for drop, _, x, y in points:
        column, row = int(x / TILE_UM), int(y / TILE_UM + 0.5)
        if 0 <= column < columns and 0 <= row < rows:
            tiles[row, column] = max(tiles[row, column], drop)
    level = np.clip(tiles / full_scale, 0, 1)
    rgb = np.zeros((rows, columns, 3), dtype=np.uint8)
    rgb[..., 0] = (255 * np.clip(2 * level, 0, 1)).astype(np.uint8)
    rgb[..., 1] = (255 * np.clip(2 - 2 * level, 0, 1)).astype(np.uint8)
    rgb[..., 2] = 40
    rgb[tiles < 0] = (225, 225, 225)
    rgb = rgb[::-1].repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)
    write_png(path, np.ascontiguousarray(rgb))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with VDD.csv and VSS.csv")
    parser.add_argument("--volts", type=float, required=True, help="supply of VDD")
    parser.add_argument("--full-scale-mv", type=float, default=20.0)
    parser.add_argument("--die", type=float, nargs=2, default=(227.88, 116.1), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    lines = []
    for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
        points = read_drops(folder / f"{net}.csv", supply)
        worst = max(points)
        mean = sum(point[0] for point in points) / len(points)
        lines.append(f"{args.title}{net} worst {worst[0] * 1e3:.2f} mV ({100 * worst[0] / args.volts:.2f}%) "
                     f"at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f}), mean {mean * 1e3:.2f} mV")
        draw(points, args.full_scale_mv / 1000, args.die, folder / f"{net}.png")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

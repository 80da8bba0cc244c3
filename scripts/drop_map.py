#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
import re

# Colours from no drop to the limit, and past it.
STOPS = [(0.0, (20, 30, 90)), (0.5, (30, 150, 160)), (1.0, (250, 220, 60))]
OVER = (220, 30, 30)


def colour(share):
    if share > 1.0:
        return OVER
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return STOPS[-1][1]


def macro_boxes(def_path, lef_paths):
    """Places and sizes of the macros, so that a macro's one node colours its whole outline."""
    sizes = {}
    for lef in lef_paths:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
    boxes = {}
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, flags=re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name.replace("\\", "")] = (int(x) / scale, int(y) / scale, width, height)
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].astype(np.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the worst static drop in each square of the die from "
                                     "sign-off's node voltages (ir/NET.voltage.csv).")
    parser.add_argument("voltages")
    parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply drawn as the top colour")
    parser.add_argument("--die", type=float, nargs=2, default=(330.357, 166.259), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--step", type=float, default=1.0, help="um per square")
    parser.add_argument("--scale", type=int, default=3, help="pixels per square")
    parser.add_argument("--def", dest="def_file", help="the layout, to draw each macro over its outline")
    parser.add_argument("--lef", action="append", default=[], help="the macros' LEF, with --def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.step) + 1
    rows = int(args.die[1] / args.step) + 1
    drop = np.full((rows, columns), -1.0)
    count = 0
    try:
        boxes = macro_boxes(args.def_file, args.lef) if args.def_file else {}
        with open(args.voltages) as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[3:6] != ["X location", "Y location", "Voltage"]:
                raise ValueError(f"unexpected header {header}")
            for line, record in enumerate(reader, start=2):
                if len(record) != 6:
                    raise ValueError(f"line {line}: {len(record)} fields")
                x, y, volts = float(record[3]), float(record[4]), float(record[5])
                value = args.supply - volts if args.net == "VDD" else volts
                column, row = int(x / args.step), int(y / args.step)
                if not (0 <= column < columns and 0 <= row < rows):
                    raise ValueError(f"line {line}: node at {x}, {y} lies outside the die")
                box = boxes.get(record[0].replace("\\", ""))
                if box:
                    rows_in = slice(int(box[1] / args.step), int((box[1] + box[3]) / args.step) + 1)
                    columns_in = slice(int(box[0] / args.step), int((box[0] + box[2]) / args.step) + 1)
                    drop[rows_in, columns_in] = np.maximum(drop[rows_in, columns_in], value)
                else:
                    drop[row, column] = max(drop[row, column], value)
                count += 1
    except (OSError, ValueError, StopIteration, AttributeError) as error:
        print(f"FAIL: {args.voltages}: {error}")
        return 1
    if count == 0:
        print(f"FAIL: {args.voltages} holds no nodes")
        return 1

    limit = args.limit / 100 * args.supply
    pixels = np.zeros((rows, columns, 3))
    for row in range(rows):
        for column in range(columns):
            if drop[row, column] >= 0:
                pixels[row, column] = colour(drop[row, column] / limit)
    pixels = np.flipud(pixels).repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, pixels)
    worst = drop.max()
    print(f"{args.net}: {count} nodes, worst {1000 * worst:.1f} mV ({100 * worst / args.supply:.2f}%), "
          f"squares of {args.step} um, limit colour at {args.limit}%, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

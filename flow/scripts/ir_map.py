#!/usr/bin/env python3
"""Draws the static IR drop of one rail over the die as a PNG, from sign-off's per-pin voltage table.

Each pixel holds the worst drop among the supply pins in it: black for none, through red to
yellow at the worst drop. For VSS the drop is the rise above 0 V.
"""
import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="the rail's ideal voltage (0 for ground)")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    xs, ys, drops = [], [], []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(args.supply - float(row["Voltage"])))
    if not drops:
        sys.exit(f"ir_map: {args.voltages} has no rows")
    scale = args.width / args.die[0]
    height = int(round(args.die[1] * scale))
    worst = numpy.zeros((height, args.width))
    columns = numpy.clip((numpy.array(xs) * scale).astype(int), 0, args.width - 1)
    rows = numpy.clip(((args.die[1] - numpy.array(ys)) * scale).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), numpy.array(drops))
    share = worst / worst.max() if worst.max() > 0 else worst
    pixels = numpy.zeros((height, args.width, 3))
    pixels[..., 0] = 255 * numpy.clip(share * 2, 0, 1)
    pixels[..., 1] = 255 * numpy.clip(share * 2 - 1, 0, 1)
    write_png(args.png, pixels)
    print(f"ir_map: {args.png}, worst drop {max(drops) * 1000:.1f} mV over {len(drops)} pins")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draws the global router's congestion report over the die as a PNG, with the macros outlined."""
import argparse
import os
import re
import struct
import sys
import zlib

import numpy

MEMORY_FOLDERS = [
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef"),
    os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef"),
]


def macro_sizes(names):
    sizes = {}
    for name in names:
        for folder in MEMORY_FOLDERS:
            path = os.path.join(folder, name + ".lef")
            if os.path.exists(path):
                found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
                sizes[name] = (float(found.group(1)), float(found.group(2)))
                break
        else:
            sys.exit(f"congestion_map: no LEF for {name}")
    return sizes


def read_def(path):
    """Die box in microns and the placed macros as (x, y, master, orientation)."""
    units = 1000.0
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif line.lstrip().startswith("- ") and " RM_IHPSG13_" in line:
                found = re.search(r"- (\S+) (RM_\S+).*?\( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    macros.append((int(found.group(3)) / units, int(found.group(4)) / units,
                                   found.group(2), found.group(5)))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    return die, macros


def read_report(path):
    """(x1, y1, x2, y2, overflow) for each congested gcell of the report."""
    cells = []
    overflow = None
    with open(path) as handle:
        for line in handle:
            found = re.search(r"congestion:(-?\d+)", line)
            if found:
                overflow = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and overflow is not None:
                cells.append(tuple(float(value) for value in found.groups()) + (overflow,))
                overflow = None
    return cells


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("def_file", help="DEF of the same layout, for the die and the macros")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    cells = read_report(args.report)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    heat = numpy.zeros((height, args.width))
    for x1, y1, x2, y2, overflow in cells:
        columns = slice(int((x1 - die[0]) * scale), max(int((x2 - die[0]) * scale), int((x1 - die[0]) * scale) + 1))
        rows = slice(int((die[3] - y2) * scale), max(int((die[3] - y1) * scale), int((die[3] - y2) * scale) + 1))
        heat[rows, columns] += max(overflow, 0)

    # Grey die, overflow from yellow to red, macros outlined in blue
    pixels = numpy.full((height, args.width, 3), 40.0)
    top = heat.max() if heat.max() > 0 else 1.0
    share = numpy.clip(heat / top, 0.0, 1.0)
    marked = heat > 0
    pixels[marked, 0] = 255
    pixels[marked, 1] = 230 * (1.0 - share[marked])
    pixels[marked, 2] = 0
    sizes = macro_sizes(sorted({master for _, _, master, _ in macros}))
    for x, y, master, orientation in macros:
        width, tall = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left = int((x - die[0]) * scale)
        right = min(int((x + width - die[0]) * scale), args.width - 1)
        upper = int((die[3] - y - tall) * scale)
        lower = min(int((die[3] - y) * scale), height - 1)
        for row in (upper, lower):
            pixels[row, left:right + 1] = (60, 120, 255)
        for column in (left, right):
            pixels[upper:lower + 1, column] = (60, 120, 255)
    write_png(args.png, pixels)
    print(f"congestion_map: {len(cells)} congested gcell edges, {sum(cell[4] for cell in cells)} tracks over, "
          f"written to {args.png}")


if __name__ == "__main__":
    main()

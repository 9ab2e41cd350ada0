#!/usr/bin/env python3
"""Draws the spare groups of a DEF over the L outline, the macros and the density of the logic."""
import argparse
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MEMORIES, Unreadable, component_box, inside_polygon, lef_sizes, read_def  # noqa: E402

SPARE = "spare_"
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
OUTLINE = (0, 0, 0)
MACRO = (120, 140, 170)
BLOCKAGE = (235, 160, 60)
LOGIC = (90, 90, 90)
GROUP = (215, 25, 30)
BIN = 4


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(BACKGROUND) * width * height)

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * ((self.height - 1 - y) * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x1, y1, x2, y2, colour, filled=True):
        for y in range(max(0, y1), min(self.height, y2 + 1)):
            if filled or y in (y1, y2):
                for x in range(max(0, x1), min(self.width, x2 + 1)):
                    self.put(x, y, colour)
            else:
                self.put(x1, y, colour)
                self.put(x2, y, colour)

    def png(self, comment):
        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
                + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--comment", required=True, help="origin of the picture, kept in the PNG")
    args = parser.parse_args()

    try:
        sizes = lef_sizes()
        layout = read_def(args.def_file)
    except (Unreadable, KeyError, ValueError, OSError) as error:
        sys.exit(f"spare picture: {error}")
    die = layout["die"]
    left, bottom = min(x for x, _ in die), min(y for _, y in die)
    scale = args.width / (max(x for x, _ in die) - left)
    height = int(round((max(y for _, y in die) - bottom) * scale))
    canvas = Canvas(args.width, height)

    def pixel(x, y):
        return min(args.width - 1, int((x - left) * scale)), min(height - 1, int((y - bottom) * scale))

    # Outline
    for y in range(height):
        for x in range(args.width):
            if inside_polygon((x + 0.5) / scale + left, (y + 0.5) / scale + bottom, die):
                canvas.put(x, y, CORE)

    # Logic density, darker where more cells lie in a bin
    counts = {}
    groups = {}
    for name, component in layout["components"].items():
        if component["master"] in MEMORIES or component["status"] == "UNPLACED":
            continue
        x, y = pixel(component["x"], component["y"])
        if name.startswith(SPARE):
            groups.setdefault(name.split("_")[1], []).append((x, y))
            continue
        counts[(x // BIN, y // BIN)] = counts.get((x // BIN, y // BIN), 0) + 1
    if not groups:
        sys.exit(f"spare picture: {args.def_file} has no spare cells")
    full = max(counts.values())
    for (column, row), count in counts.items():
        share = min(1.0, count / (0.6 * full))
        colour = tuple(int(core + (logic - core) * share) for core, logic in zip(CORE, LOGIC))
        canvas.box(column * BIN, row * BIN, column * BIN + BIN - 1, row * BIN + BIN - 1, colour)

    # Macros and partial blockages
    for component in layout["components"].values():
        if component["master"] in MEMORIES and component["status"] != "UNPLACED":
            x1, y1, x2, y2 = component_box(component, sizes)
            canvas.box(*pixel(x1, y1), *pixel(x2, y2), MACRO)
    for _, x1, y1, x2, y2 in layout["blockages"]:
        canvas.box(*pixel(x1, y1), *pixel(x2, y2), BLOCKAGE, filled=False)

    # Die edge
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        (a, b), (c, d) = pixel(x1, y1), pixel(x2, y2)
        canvas.box(min(a, c), min(b, d), max(a, c), max(b, d), OUTLINE)

    # Spare groups, one square each at the centre of its cells
    for cells in groups.values():
        x = sum(cell[0] for cell in cells) // len(cells)
        y = sum(cell[1] for cell in cells) // len(cells)
        canvas.box(x - 4, y - 4, x + 4, y + 4, OUTLINE)
        canvas.box(x - 3, y - 3, x + 3, y + 3, GROUP)

    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    Path(args.png).write_bytes(canvas.png(args.comment))
    print(f"wrote {args.png}: {len(groups)} spare groups")


if __name__ == "__main__":
    sys.exit(main())

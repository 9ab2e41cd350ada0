#!/usr/bin/env python3
"""Writes the metal filler boxes of a filled GDS as 'LAYER x1 y1 x2 y2' lines in database units."""
import argparse
import sys

import klayout.db as db

METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
FILLER_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--dbu-per-um", type=int, default=1000, help="the database's units per micron")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill_boxes: {args.gds} has {len(tops)} top cells")
    scale = args.dbu_per_um * layout.dbu
    count = 0
    with open(args.out, "w") as out:
        for number, name in METALS.items():
            index = layout.find_layer(number, FILLER_DATATYPE)
            if index is None:
                continue
            for shape in tops[0].shapes(index).each():
                box = shape.bbox()
                if not shape.is_box():
                    sys.exit(f"fill_boxes: a {name} filler that is not a box at {box}")
                out.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                          f"{round(box.right * scale)} {round(box.top * scale)}\n")
                count += 1
    if count == 0:
        sys.exit(f"fill_boxes: no metal filler in {args.gds}")
    print(f"fill_boxes: {count} metal fillers")


if __name__ == "__main__":
    main()

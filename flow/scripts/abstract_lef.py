#!/usr/bin/env python3
"""Cuts the router's abstract of the block back to its L outline.

The router blocks every layer over the die's bounding box, the notch and TopMetal2 included. This
keeps its pins and antenna figures, and writes the blockage of Metal1 to TopMetal1 over the L only,
held off each pin of the layer by the layer's widest spacing, with the L itself on the OVERLAP layer.
"""
import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DBU = 1000


def read_die(def_file):
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                return [(x * DBU // units, y * DBU // units) for x, y in points]
            elif line.startswith("COMPONENTS"):
                break
    sys.exit(f"abstract_lef: no DIEAREA in {def_file}")


def layer_spacing(tech_lef):
    """The widest spacing that each routing layer's rules ask for, in microns."""
    spacing = {}
    layer = None
    in_table = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            in_table = False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "SPACINGTABLE":
            in_table = True
        elif layer and words[0] == "SPACING" and not in_table:
            spacing[layer] = max(spacing.get(layer, 0.0), float(words[1]))
        elif layer and in_table and words[0] == "WIDTH":
            values = [float(word) for word in words[2:] if word != ";"]
            spacing[layer] = max([spacing.get(layer, 0.0)] + values)
            if ";" in line:
                in_table = False
    return spacing


def micron(value):
    return int(round(float(value) * DBU))


def pin_shapes(macro_text):
    """Every pin's rectangles by layer, in database units."""
    shapes = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro_text, re.S | re.M):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = db.Box(*[micron(word) for word in words[1:5]])
                shapes.setdefault(layer, db.Region()).insert(box)
            elif words[:1] == ["POLYGON"]:
                sys.exit(f"abstract_lef: pin {name} has a polygon, which this script does not cut around")
    return shapes


def rectangles(region):
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                sys.exit("abstract_lef: the blockage has a shape that is not a rectangle")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def format_box(box):
    return " ".join(f"{value / DBU:g}" for value in (box.left, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("router_lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its outline")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--top", default="nidd_topo")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.router_lef).read()
    match = re.search(rf"^MACRO {re.escape(args.top)}\n(.*?)^END {re.escape(args.top)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"abstract_lef: no macro {args.top} in {args.router_lef}")
    macro = match.group(1)
    head = macro[:macro.find("  PIN ")]
    obstruction = re.search(r"^  OBS\n.*?^  END\n", macro, re.S | re.M)
    if "  PIN " not in macro or not obstruction:
        sys.exit(f"abstract_lef: {args.router_lef} has no pins or no blockage")
    pins = macro[len(head):obstruction.start()]

    die = read_die(args.def_file)
    outline = db.Region(db.Polygon([db.Point(x, y) for x, y in die]))
    size = outline.bbox()
    declared = re.search(r"SIZE (\S+) BY (\S+) ;", head)
    if not declared or (micron(declared.group(1)), micron(declared.group(2))) != (size.width(), size.height()):
        sys.exit(f"abstract_lef: the abstract's SIZE differs from the DEF's die of {size.width() / DBU:g} "
                 f"by {size.height() / DBU:g} um")

    spacing = layer_spacing(args.tech_lef)
    shapes = pin_shapes(pins)
    lines = ["  OBS", "    LAYER OVERLAP ;"]
    lines += [f"      RECT {format_box(box)} ;" for box in rectangles(outline)]
    counts = []
    for layer in BLOCKED_LAYERS:
        if layer not in spacing:
            sys.exit(f"abstract_lef: no spacing rule for {layer} in {args.tech_lef}")
        keep_off = micron(spacing[layer])
        blocked = outline - shapes.get(layer, db.Region()).sized(keep_off)
        boxes = rectangles(blocked)
        counts.append(f"{layer} {len(boxes)}")
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {format_box(box)} ;" for box in boxes]
    lines.append("  END")

    with open(args.output, "w") as target:
        target.write(f"# Generated by flow/scripts/abstract_lef.py from {os.path.basename(args.router_lef)}\n")
        target.write(text[:match.start()])
        target.write(f"MACRO {args.top}\n{head}{pins}")
        target.write("\n".join(lines) + "\n")
        target.write(f"END {args.top}\n")
        target.write(text[match.end():])
    print(f"abstract_lef: {args.output} with {pins.count('  PIN ')} pins, blockage rectangles: {', '.join(counts)}")


if __name__ == "__main__":
    main()

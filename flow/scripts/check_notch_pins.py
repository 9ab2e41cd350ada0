#!/usr/bin/env python3
"""Holds the tower pins of a routed stage to the notch edges, and accounts for every router marker there."""
import argparse
import copy
import json
import re
import sys
from pathlib import Path

TOWER = "twr_"
TOWER_LAYERS = {"Metal2", "Metal3"}


class Unreadable(Exception):
    pass


# Inputs

def read_def(path):
    """Reads the outline and the port shapes, in database units, and stops at the end of PINS."""
    path = Path(path)
    if not path.exists():
        raise Unreadable(f"no DEF {path}")
    header, pins, in_pins = [], [], False
    with path.open() as lines:
        for line in lines:
            if line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            (pins if in_pins else header).append(line)
    header, pins = "".join(header), "".join(pins)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA (.*?);", header, re.M)
    if not units or not die or not pins:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or PINS")
    outline = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]

    shapes = {}
    for block in re.split(r"\n\s*- ", pins)[1:]:
        name = block.split()[0].replace("\\", "")
        if not name.startswith(TOWER):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not place or len(layers) != 1:
            shapes[name] = None
            continue
        if place.group(3) != "N":
            raise Unreadable(f"{name} is placed {place.group(3)}, and only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        layer, x1, y1, x2, y2 = layers[0]
        shapes[name] = {"layer": layer, "box": (x + int(x1), y + int(y1), x + int(x2), y + int(y2))}
    return {"scale": int(units.group(1)), "outline": outline, "pins": shapes}


def read_markers(path):
    path = Path(path)
    if not path.exists():
        raise Unreadable(f"no router report {path}")
    markers = []
    for block in re.split(r"^violation type: ", path.read_text(), flags=re.M)[1:]:
        kind = block.splitlines()[0].strip()
        sources = re.search(r"srcs: (.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not sources or not box:
            raise Unreadable(f"a marker of {path} has no sources or box: {block[:80]!r}")
        markers.append({"kind": kind, "sources": sources.group(1).split(),
                        "box": tuple(float(value) for value in box.groups()[:4]), "layer": box.group(5)})
    return markers


# Geometry

def notch(outline):
    """The notch as the rectangle between its inner corner and the bounding box's upper right."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    inner = [(x, y) for x, y in outline if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    if len(outline) != 6 or len(inner) != 1:
        raise Unreadable(f"the outline {outline} is not an L with one inner corner")
    corner = inner[0]
    if (xs[-1], ys[-1]) in outline:
        raise Unreadable("the notch is not at the upper right of the outline")
    return {"bounds": (xs[0], ys[0], xs[-1], ys[-1]), "corner": corner,
            "open": (corner[0], corner[1], xs[-1], ys[-1])}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def notch_edge(box, shape):
    """Which inner edge of the notch the pin's outer edge lies on, or None."""
    corner_x, corner_y = shape["corner"]
    x1, y1, x2, y2 = box
    if x2 == corner_x and y1 >= corner_y:
        return "side"
    if y2 == corner_y and x1 >= corner_x:
        return "floor"
    return None


# Checks

def check_pins(layout, report):
    shape = notch(layout["outline"])
    pins = layout["pins"]
    missing = [name for name, pin in pins.items() if pin is None]
    report("tower_pins_read", pins and not missing,
           f"one shape missing or doubled: {missing[:5]}" if missing else f"{len(pins)} tower pins")

    outside, off_edge, layers = [], [], []
    scale = layout["scale"]
    for name, pin in sorted(pins.items()):
        if pin is None:
            continue
        box = pin["box"]
        left, bottom, right, top = shape["bounds"]
        if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top or overlaps(box, shape["open"]):
            outside.append(f"{name} ({', '.join(f'{value / scale:.3f}' for value in box)})")
        if notch_edge(box, shape) is None:
            off_edge.append(f"{name} ({box[2] / scale:.3f}, {box[3] / scale:.3f})")
        if pin["layer"] not in TOWER_LAYERS:
            layers.append(f"{name} on {pin['layer']}")
    report("tower_pins_inside", not outside, "; ".join(outside[:4]) or "every shape inside the L")
    report("tower_pins_on_edge", not off_edge,
           "outer corner away from the notch edges: " + "; ".join(off_edge[:4]) if off_edge else
           "every shape ends exactly on an inner edge of the notch")
    report("tower_pin_layers", not layers, "; ".join(layers[:4]) or "Metal2 and Metal3")


def explained(marker, layout, shape):
    """A marker is the router's notch obstruction touching a tower pin: a short, a line on the notch
    edge no thicker than two database units, within that pin on its layer."""
    if marker["kind"] != "Short" or len(marker["sources"]) != 2 or marker["sources"][1] != "obstruction:":
        return False
    net = marker["sources"][0].removeprefix("net:")
    pin = layout["pins"].get(net)
    if not net.startswith(TOWER) or pin is None or pin["layer"] != marker["layer"]:
        return False
    scale = layout["scale"]
    x1, y1, x2, y2 = (round(value * scale) for value in marker["box"])
    box = pin["box"]
    edge = notch_edge(box, shape)
    corner_x, corner_y = shape["corner"]
    if edge == "side":
        return x1 >= corner_x - 1 and x2 <= corner_x + 1 and y1 >= box[1] and y2 <= box[3]
    if edge == "floor":
        return y1 >= corner_y - 1 and y2 <= corner_y + 1 and x1 >= box[0] and x2 <= box[2]
    return False


def check_markers(layout, markers, report):
    shape = notch(layout["outline"])
    others = [marker for marker in markers if not explained(marker, layout, shape)]
    detail = [f"{marker['kind']} {' '.join(marker['sources'])} at {marker['box'][:2]} on {marker['layer']}"
              for marker in others[:4]]
    report("router_markers", not others,
           f"{len(others)} of {len(markers)} markers not explained by a tower pin on the notch edge: "
           + "; ".join(detail) if others else
           f"{len(markers)} markers, each a tower pin touching the notch edge")


# Faults

def apply_fault(case, layout, markers):
    """Plants one deliberate fault, described by a case file, in what was read."""
    edit = case["edit"]
    if edit == "move_pin_edge":
        pin = layout["pins"][case["pin"]]
        shape = notch(layout["outline"])
        x1, y1, x2, y2 = pin["box"]
        offset = round(case["offset_um"] * layout["scale"])
        if notch_edge(pin["box"], shape) == "side":
            pin["box"] = (x1, y1, x2 + offset, y2)
        else:
            pin["box"] = (x1, y1, x2, y2 + offset)
    elif edit == "add_marker":
        markers.append({"kind": case["kind"], "sources": case["sources"], "box": tuple(case["box"]),
                        "layer": case["layer"]})
    else:
        raise Unreadable(f"unknown fault edit {edit}")


def judge(layout, markers, fault=None):
    results = []

    def report(name, passed, detail):
        results.append((name, bool(passed), detail))

    layout, markers = copy.deepcopy(layout), copy.deepcopy(markers)
    if fault:
        apply_fault(fault, layout, markers)
    check_pins(layout, report)
    check_markers(layout, markers, report)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="routed", default="build/eco/nidd_topo.def")
    parser.add_argument("--report", default="build/eco/drc.rpt", help="the router's rule check of the same stage")
    parser.add_argument("--faults", help="folder of fault cases, each of which must fail the check it names")
    args = parser.parse_args()

    try:
        layout = read_def(args.routed)
        markers = read_markers(args.report)
        results = judge(layout, markers)
    except (Unreadable, KeyError, ValueError, OSError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1
    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed

    caught = missed = 0
    if args.faults:
        cases = sorted(Path(args.faults).glob("*.json"))
        if not cases:
            print(f"FAIL faults: no cases in {args.faults}")
            missed += 1
        for case_file in cases:
            case = json.loads(case_file.read_text())
            try:
                outcome = {name: passed for name, passed, _ in judge(layout, markers, case)}
            except (Unreadable, KeyError, ValueError) as error:
                print(f"FAIL fault {case_file.stem}: could not be planted ({error})")
                missed += 1
                continue
            if outcome.get(case["fails"]) is False:
                print(f"PASS fault {case_file.stem}: {case['fails']} fails as it must")
                caught += 1
            else:
                print(f"FAIL fault {case_file.stem}: {case['fails']} did not fail")
                missed += 1

    print(f"{len(results) - failed + caught} passed, {failed + missed} failed")
    return 1 if failed + missed else 0


if __name__ == "__main__":
    sys.exit(main())

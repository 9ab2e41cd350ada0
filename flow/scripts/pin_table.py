#!/usr/bin/env python3
"""Writes the pins of a layout's DEF as reStructuredText tables for the integration notes."""
import argparse
import os
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["bottom", "left", "notch, horizontal", "notch, vertical", "right", "top", "inside"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0]).removesuffix('.py')}: {message}")


def read_def(path):
    units = None
    die = None
    pins_text = []
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if in_pins:
                if stripped.startswith("END PINS"):
                    break
                pins_text.append(stripped)
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                die = points
            elif re.match(r"PINS\s+\d+\s*;", stripped):
                in_pins = True
        else:
            if in_pins:
                fail(f"{path} ends inside its PINS section")
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not die or len(die) < 4:
        fail(f"{path} has no usable DIEAREA")
    if not in_pins:
        fail(f"{path} has no PINS section")
    return units, die, " ".join(pins_text)


def transform(box, origin, orientation, dbu):
    """A pin shape relative to its placement, turned by the orientation and moved to the origin."""
    x1, y1, x2, y2 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = sorted(origin[0] + x for x, _ in corners)
    ys = sorted(origin[1] + y for _, y in corners)
    return tuple(value / dbu for value in (xs[0], ys[0], xs[1], ys[1]))


def parse_pins(text, dbu):
    pins = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            if statement:
                fail(f"cannot read the pin statement '{statement[:60]}'")
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if "+ POLYGON" in statement or re.search(r"\+ VIA\b", statement):
            fail(f"pin {name} has a polygon or via shape, which this table does not describe")
        if statement.count("+ PORT") > 1:
            fail(f"pin {name} has more than one port")
        if place is None:
            fail(f"pin {name} is not placed")
        orientation = place.group(3)
        if orientation not in ORIENTATIONS:
            fail(f"pin {name} has the orientation {orientation}")
        origin = (int(place.group(1)), int(place.group(2)))
        shapes = []
        for layer, *box in re.findall(
                r"\+ LAYER (\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            shapes.append((layer, transform(tuple(int(v) for v in box), origin, orientation, dbu)))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if not pins:
        fail("the PINS section holds no pin")
    return pins


def die_edges(die, dbu):
    points = [(x / dbu, y / dbu) for x, y in die]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2:
            kind = "bottom" if y1 == min(ys) else "top" if y1 == max(ys) else "notch, horizontal"
            edges.append((kind, "horizontal", y1, min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            kind = "left" if x1 == min(xs) else "right" if x1 == max(xs) else "notch, vertical"
            edges.append((kind, "vertical", x1, min(y1, y2), max(y1, y2)))
        else:
            fail("the die outline is not rectilinear")
    return edges


def edge_of(box, edges):
    x1, y1, x2, y2 = box
    for kind, direction, at, low, high in edges:
        if direction == "horizontal" and at in (y1, y2) and low <= x1 and x2 <= high:
            return kind
        if direction == "vertical" and at in (x1, x2) and low <= y1 and y2 <= high:
            return kind
    return "inside"


def microns(value):
    return f"{value:,.2f}"


def signal_rows(pins, edges):
    entries = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        layer, box = pin["shapes"][0]
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        entries.append({
            "base": base, "bit": bit, "direction": pin["direction"], "layer": layer,
            "edge": edge_of(box, edges),
            "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
            "size": (round(box[2] - box[0], 3), round(box[3] - box[1], 3)),
        })

    # Bits of one bus, consecutive and evenly spaced on one edge and layer, share a row
    groups = []
    by_bus = defaultdict(list)
    for entry in entries:
        if entry["bit"] is None:
            groups.append([entry])
        else:
            by_bus[entry["base"]].append(entry)
    for bits in by_bus.values():
        bits.sort(key=lambda entry: entry["bit"])
        run = [bits[0]]
        for entry in bits[1:]:
            last = run[-1]
            same = all(entry[key] == last[key] for key in ("direction", "layer", "edge", "size"))
            step = (round(entry["centre"][0] - last["centre"][0], 3), round(entry["centre"][1] - last["centre"][1], 3))
            if same and entry["bit"] == last["bit"] + 1 and (len(run) == 1 or step == run_step(run)):
                run.append(entry)
            else:
                groups.append(run)
                run = [entry]
        groups.append(run)

    rows = []
    for run in groups:
        first = run[0]
        step = run_step(run) if len(run) > 1 else None
        for index, entry in enumerate(run):
            expected = (first["centre"][0] + index * (step[0] if step else 0),
                        first["centre"][1] + index * (step[1] if step else 0))
            if abs(expected[0] - entry["centre"][0]) > 1e-6 or abs(expected[1] - entry["centre"][1]) > 1e-6:
                fail(f"grouping of {first['base']} does not reproduce bit {entry['bit']}")
        if first["bit"] is None:
            name = f"``{first['base']}``"
        elif len(run) == 1:
            name = f"``{first['base']}[{first['bit']}]``"
        else:
            name = f"``{first['base']}[{first['bit']}..{run[-1]['bit']}]``"
        if step is None:
            step_text = ""
        elif step[1] == 0:
            step_text = f"x {step[0]:+.2f}"
        elif step[0] == 0:
            step_text = f"y {step[1]:+.2f}"
        else:
            step_text = f"x {step[0]:+.2f}, y {step[1]:+.2f}"
        edge_index = EDGE_ORDER.index(first["edge"])
        along = first["centre"][0] if first["edge"] in ("bottom", "top", "notch, horizontal") else first["centre"][1]
        rows.append(((edge_index, along), [
            name, first["direction"], first["edge"], first["layer"],
            f"{microns(first['centre'][0])}, {microns(first['centre'][1])}", step_text,
            f"{first['size'][0]:.2f} x {first['size'][1]:.2f}", str(len(run)),
        ]))
    rows.sort(key=lambda row: row[0])
    return [cells for _, cells in rows], len(entries)


def run_step(run):
    return (round(run[1]["centre"][0] - run[0]["centre"][0], 3), round(run[1]["centre"][1] - run[0]["centre"][1], 3))


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        families = defaultdict(list)
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            upright = (y2 - y1) >= (x2 - x1)
            width = round(x2 - x1 if upright else y2 - y1, 3)
            span = (round(y1, 3), round(y2, 3)) if upright else (round(x1, 3), round(x2, 3))
            centre = round((x1 + x2) / 2 if upright else (y1 + y2) / 2, 3)
            families[(layer, upright, width, span)].append(centre)
        for (layer, upright, width, span), centres in sorted(families.items(), key=lambda item: (item[0][0], min(item[1]))):
            centres.sort()
            run = [centres[0]]
            for centre in centres[1:]:
                if len(run) == 1 or round(centre - run[-1], 3) == round(run[1] - run[0], 3):
                    run.append(centre)
                else:
                    rows.append(supply_row(pin["name"], layer, upright, width, span, run))
                    run = [centre]
            rows.append(supply_row(pin["name"], layer, upright, width, span, run))
    return rows


def supply_row(net, layer, upright, width, span, run):
    across, along = ("x", "y") if upright else ("y", "x")
    if len(run) == 1:
        where = f"{across} {microns(run[0])}"
    else:
        where = f"{across} {microns(run[0])} to {microns(run[-1])} every {run[1] - run[0]:.2f}"
    return [f"``{net}``", layer, str(len(run)), f"{width:.2f}", where,
            f"{along} {microns(span[0])} to {microns(span[1])}"]


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="the run whose layout the DEF is, named in the file's first line")
    args = parser.parse_args()

    dbu, die, text = read_def(args.def_file)
    pins = parse_pins(text, dbu)
    edges = die_edges(die, dbu)
    signals, count = signal_rows(pins, edges)
    supplies = supply_rows(pins)
    if not signals:
        fail("the DEF has no signal pin")

    lines = [f".. Generated by flow/scripts/pin_table.py from the DEF of run {args.run} ({args.def_file}), not edited by hand.", ""]
    lines += list_table(
        f"Signal pins of run {args.run} ({count} pins, centres and steps in um)",
        ["Ports", "Direction", "Edge", "Layer", "Centre of the first pin", "Step to the next bit", "Size", "Pins"],
        signals, [22, 9, 14, 9, 18, 12, 10, 6])
    if supplies:
        lines += list_table(
            f"Supply pins of run {args.run} (um)",
            ["Net", "Layer", "Shapes", "Width", "Centres", "Extent"],
            supplies, [10, 12, 8, 8, 34, 28])
    try:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    print(f"pin_table: {count} signal pins in {len(signals)} rows, {len(supplies)} supply rows, written to {args.output}")


if __name__ == "__main__":
    main()

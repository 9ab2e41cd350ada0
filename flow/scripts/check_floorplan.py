#!/usr/bin/env python3
"""Holds the placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import copy
import functools
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
            "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
MACRO_COUNTS = {"RM_IHPSG13_2P_256x32_c2_bm_bist": (8, 8), "RM_IHPSG13_2P_256x16_c2_bm_bist": (3, 5),
                "RM_IHPSG13_1P_512x64_c2_bm_bist": (2, 2), "RM_IHPSG13_1P_256x64_c2_bm_bist": (1, 1)}
UTILIZATION = 52.0
UTILIZATION_RANGE = (50.5, 53.5)
# A failing check may stand as a miss listed in the pending file under floorplan_<check>; it is
# still printed as a failure, and a listed check that passes fails the run.
LISTED_PREFIX = "floorplan_"
FACING_CHANNEL = 100.0
OTHER_GAP = 40.0
TOWER_REACH = 400.0
CHAINS = {"core_clk": range(0, 8), "hclk": range(8, 9), "tck": range(9, 10)}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_MASTERS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"^sg13g2_df")
# Spare flops are plain and stay off the chains, since their clocks are tied low.
SPARE = "spare_"
# Each SRAM has its signal pins on the bottom edge of its own outline.
PIN_EDGE = {"N": "bottom", "FS": "top"}
# DEF orientations as turns of a point about the origin
TURNS = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
         "FW": lambda x, y: (y, x)}


class Unreadable(Exception):
    pass


# Views

def kit_lefs():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    lefs = [platform / "sg13g2_stdcell.lef"]
    for memory in MEMORIES:
        lefs.append(next((path for path in (platform / f"{memory}.lef", sram / f"{memory}.lef") if path.exists()),
                         sram / f"{memory}.lef"))
    return lefs


@functools.lru_cache(maxsize=None)
def lef_pins():
    """Size, origin and pin rectangles of every kit macro, in microns."""
    views = {}
    for path in kit_lefs():
        if not path.exists():
            raise Unreadable(f"no LEF {path}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                pins[pin] = [tuple(float(value) for value in rect) for rect in
                             re.findall(r"RECT (?:MASK \d+ )?(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", pin_body)]
            views[name] = {"size": (float(size.group(1)), float(size.group(2))),
                           "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                           "pins": pins}
    return views


def lef_sizes():
    return {name: view["size"] for name, view in lef_pins().items()}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    path = Path(path)
    if not path.exists():
        raise Unreadable(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    layout = {"path": str(path), "scale": scale, "die": points, "components": {}, "pins": {}, "blockages": [],
              "rows": [], "supply_layers": set(), "nets": {}}

    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ [A-Z]+(?: \S+)?)*? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS"), re.M):
        layout["components"][name.replace("\\", "")] = {"master": master, "status": status, "x": float(x) / scale,
                                                        "y": float(y) / scale, "orient": orient}
    unplaced = re.findall(r"^\s*- (\S+) (\S+)(?: \+ [A-Z]+(?: \S+)?)*? ;", section(text, "COMPONENTS"), re.M)
    for name, master in unplaced:
        layout["components"].setdefault(name.replace("\\", ""), {"master": master, "status": "UNPLACED"})

    for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        use = re.search(r"\+ USE (\S+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not layer or not place:
            layout["pins"][name] = None
            continue
        x, y = float(place.group(1)), float(place.group(2))
        turn = TURNS.get(place.group(3))
        if turn is None:
            raise Unreadable(f"pin {name} has the orientation {place.group(3)}")
        corners = [turn(*point) for point in ((float(layer.group(2)), float(layer.group(3))),
                                              (float(layer.group(4)), float(layer.group(5))))]
        xs = sorted(corner[0] for corner in corners)
        ys = sorted(corner[1] for corner in corners)
        layout["pins"][name] = {"layer": layer.group(1),
                                "box": ((x + xs[0]) / scale, (y + ys[0]) / scale,
                                        (x + xs[1]) / scale, (y + ys[1]) / scale)}

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for kind, x1, y1, x2, y2 in re.findall(
                r"- (PLACEMENT|LAYER \S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            layout["blockages"].append((kind, float(x1) / scale, float(y1) / scale, float(x2) / scale,
                                        float(y2) / scale))

    for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M):
        layout["rows"].append((float(x) / scale, float(y) / scale))
    layout["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", section(text, "SPECIALNETS")))
    signal_routes = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section(text, "NETS")))
    layout["signal_layers"] = signal_routes

    layout["port_nets"] = {}
    for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        head = block.split()[0].replace("\\", "")
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        layout["nets"][head] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        for inst, pin in pins:
            if inst == "PIN":
                layout["port_nets"][pin] = head
    return layout


def read_settings():
    setup = ROOT / "flow" / "setup.tcl"
    macros = ROOT / "flow" / "macros.tcl"
    if not setup.exists() or not macros.exists():
        raise Unreadable("flow/setup.tcl or flow/macros.tcl is missing")
    layers = re.search(r"^set signal_layers (\S+)-(\S+)$", setup.read_text(), re.M)
    pin_layers = re.search(r"^set pin_layers \{([^}]*)\}$", setup.read_text(), re.M)
    halo = re.search(r"^set halo ([\d.]+)$", macros.read_text(), re.M)
    if not layers or not pin_layers or not halo:
        raise Unreadable("the flow's signal layers, pin layers or macro halo cannot be read")
    return {"signal_low": layers.group(1), "signal_high": layers.group(2), "pin_layers": pin_layers.group(1).split(),
            "halo": float(halo.group(1))}


def read_chains(path):
    path = Path(path)
    if not path.exists():
        raise Unreadable(f"no chain order {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "edge", "instance", "scan_in", "scan_out"]:
        raise Unreadable(f"{path} does not start with the chain order header")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unreadable(f"{path}:{number} is not a chain line")
        chains.setdefault(int(fields[0]), []).append(
            {"position": int(fields[1]), "clock": fields[2], "edge": fields[3], "instance": fields[4].replace("\\", ""),
             "scan_in": fields[5], "scan_out": fields[6]})
    return chains


# Geometry

def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def inside_polygon(x, y, points):
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def box_inside(box, points):
    x1, y1, x2, y2 = box
    shrink = 1e-3
    return all(inside_polygon(x, y, points) for x, y in
               ((x1 + shrink, y1 + shrink), (x2 - shrink, y1 + shrink), (x2 - shrink, y2 - shrink),
                (x1 + shrink, y2 - shrink)))


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def notch_corner(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    inner = [(x, y) for x, y in points if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    return inner[0] if len(inner) == 1 else None


def core_area(layout):
    # The core is the die less the row margins, found from the rows' extent against the die.
    die = layout["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if not layout["rows"]:
        return None
    left = min(x for x, _ in layout["rows"]) - min(xs)
    bottom = min(y for _, y in layout["rows"]) - min(ys)
    corner = notch_corner(die)
    if corner is None:
        return (max(xs) - min(xs) - 2 * left) * (max(ys) - min(ys) - 2 * bottom)
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    lower = (width - 2 * left) * (corner[1] - min(ys) - 2 * bottom)
    upper = (corner[0] - min(xs) - 2 * left) * (max(ys) - corner[1])
    return lower + upper


# Checks

def check_utilization(layout, sizes, report):
    if layout.get("cell_boxes") is None:
        report("utilization", False, "no floorplan DEF given")
        return
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in layout["cell_boxes"])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in layout["macro_boxes"])
    area = core_area(layout)
    if not area:
        report("utilization", False, "the floorplan has no rows")
        return
    percent = 100 * (cell_area + macro_area) / area
    low, high = UTILIZATION_RANGE
    report("utilization", low <= percent <= high,
           f"{percent:.1f}% of {area:.0f} um2 at the floorplan, planned {UTILIZATION}%, {low}% to {high}% allowed")


def macro_list(layout, sizes):
    macros = []
    for name, component in layout["components"].items():
        if component["master"] in MEMORIES:
            if component["status"] == "UNPLACED":
                macros.append((name, component, None))
            else:
                macros.append((name, component, component_box(component, sizes)))
    return macros


def check_macros(layout, sizes, report):
    macros = macro_list(layout, sizes)
    counts = {master: sum(1 for _, component, _ in macros if component["master"] == master) for master in MEMORIES}
    wrong = [f"{master} x{counts[master]}" for master, (low, high) in MACRO_COUNTS.items()
             if not low <= counts[master] <= high]
    report("macro_count", not wrong, ", ".join(wrong) or f"{len(macros)} macros")

    turned = [f"{name} {component['orient']}" for name, component, _ in macros if component["orient"] not in PIN_EDGE]
    report("macro_orientation", not turned, ", ".join(turned) or "every macro R0 or MX")

    loose = [name for name, component, box in macros if box is None or component["status"] not in ("FIXED", "FIRM")]
    outside = [name for name, _, box in macros if box and not box_inside(box, layout["die"])]
    report("macro_fixed_inside", not loose and not outside,
           "; ".join(filter(None, [loose and f"not fixed: {' '.join(loose)}",
                                   outside and f"outside the die: {' '.join(outside)}"])) or "fixed, inside the die")

    narrow = []
    placed = [(name, component, box) for name, component, box in macros if box]
    for index, (name_a, comp_a, a) in enumerate(placed):
        for name_b, comp_b, b in placed[index + 1:]:
            if overlap(a, b):
                narrow.append(f"{name_a} overlaps {name_b}")
                continue
            if a[0] < b[2] and b[0] < a[2]:
                low, high = (comp_a, a), (comp_b, b)
                if a[1] > b[1]:
                    low, high = high, low
                gap = high[1][1] - low[1][3]
                facing = PIN_EDGE.get(low[0]["orient"]) == "top" and PIN_EDGE.get(high[0]["orient"]) == "bottom"
                need = FACING_CHANNEL if facing else OTHER_GAP
                if gap < need - 1e-6:
                    narrow.append(f"{name_a} and {name_b} {gap:.1f} um apart, need {need:.0f}")
            elif a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                if gap < OTHER_GAP - 1e-6:
                    narrow.append(f"{name_a} and {name_b} {gap:.1f} um apart side by side, need {OTHER_GAP:.0f}")
    report("macro_channels", not narrow, "; ".join(narrow[:6]) or "facing pairs 100 um, other gaps 40 um")


def check_keepouts(layout, sizes, settings, report):
    halo = settings["halo"]
    macros = [box for _, _, box in macro_list(layout, sizes) if box]
    grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros]
    crowded, outside, unplaced = [], [], []
    for name, component in layout["components"].items():
        if component["master"] in MEMORIES:
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        box = component_box(component, sizes)
        if any(overlap(box, zone) for zone in grown):
            crowded.append(name)
        if not box_inside(box, layout["die"]):
            outside.append(name)
    report("cells_placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}" if unplaced
           else "every cell placed")
    report("macro_halo", not crowded, f"{len(crowded)} cells within {halo} um of a macro, such as {crowded[:3]}"
           if crowded else f"no cell within {halo} um of a macro")
    report("inside_outline", not outside, f"{len(outside)} cells outside the outline, such as {outside[:3]}"
           if outside else "every cell inside the outline, none in the notch")
    partial = [blockage for blockage in layout["blockages"] if blockage[0] == "PLACEMENT"]
    report("channel_blockages", len(partial) >= 2, f"{len(partial)} placement blockages at channel mouths")


def pin_side(box, die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    corner = notch_corner(die)
    tolerance = 0.01
    if abs(box[1] - min(ys)) < tolerance:
        return "bottom"
    if abs(box[0] - min(xs)) < tolerance:
        return "left"
    if abs(box[2] - max(xs)) < tolerance:
        return "right"
    if abs(box[3] - max(ys)) < tolerance:
        return "top"
    if corner and abs(box[2] - corner[0]) < tolerance and box[1] >= corner[1] - tolerance:
        return "notch"
    if corner and abs(box[3] - corner[1]) < tolerance and box[0] >= corner[0] - tolerance:
        return "notch"
    return "inside"


def check_pins(layout, settings, report):
    die = layout["die"]
    corner = notch_corner(die)
    wrong, unplaced, layers = [], [], []
    rules = [("twr_", "notch"), ("clu_", "left"), ("ahb_", "bottom"), ("jtag_", "bottom"), ("scan_", "bottom"),
             ("test_mode", "bottom"), ("core_clk", "bottom"), ("core_rst_n", "bottom"), ("hclk", "bottom"),
             ("hresetn", "bottom"), ("tck", "bottom"), ("trst_n", "bottom")]
    for name, pin in layout["pins"].items():
        if pin is None:
            unplaced.append(name)
            continue
        if pin["layer"] not in settings["pin_layers"] or pin["layer"] not in PIN_LAYERS:
            layers.append(f"{name} on {pin['layer']}")
        side = pin_side(pin["box"], die)
        want = next((edge for prefix, edge in rules if name.startswith(prefix)), None)
        if want and side != want:
            wrong.append(f"{name} on {side}, wanted {want}")
        elif want == "notch" and corner:
            centre = ((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
            distance = abs(centre[0] - corner[0]) + abs(centre[1] - corner[1])
            if distance > TOWER_REACH:
                wrong.append(f"{name} {distance:.0f} um from the notch corner")
    report("pins_placed", not unplaced, f"unplaced: {unplaced[:5]}" if unplaced else f"{len(layout['pins'])} pins")
    report("pin_sides", not wrong, "; ".join(wrong[:6]) or "tower at the notch corner, cluster left, the rest bottom")
    report("pin_layers", not layers, "; ".join(layers[:6]) or "Metal2 to Metal4")


def check_layers(layout, settings, report):
    low, high = settings["signal_low"], settings["signal_high"]
    bad = []
    if LAYER_ORDER.index(high) > LAYER_ORDER.index("Metal5") or LAYER_ORDER.index(low) < 0:
        bad.append(f"flow routes signals on {low}-{high}")
    above = sorted(layer for layer in layout["signal_layers"] if layer in LAYER_ORDER
                   and LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5"))
    if above:
        bad.append(f"signal wires on {' '.join(above)}")
    if "TopMetal2" in layout["supply_layers"]:
        bad.append("supply wires on TopMetal2")
    missing = {"Metal1", "Metal5", "TopMetal1"} - layout["supply_layers"]
    if missing:
        bad.append(f"no supply wires on {' '.join(sorted(missing))}")
    report("routing_layers", not bad, "; ".join(bad) or f"signals {low}-{high}, grid Metal1, Metal5, TopMetal1")


def check_chains(layout, chains, report):
    flops = {name for name, component in layout["components"].items() if SCAN_MASTERS.match(component["master"])}
    plain = [name for name, component in layout["components"].items() if PLAIN_FLOPS.match(component["master"])
             and not name.startswith(SPARE)]
    spares = [name for name, component in layout["components"].items() if PLAIN_FLOPS.match(component["master"])
              and name.startswith(SPARE)]
    report("scan_flops", not plain, f"{len(plain)} flops without scan, such as {plain[:3]}" if plain
           else f"{len(flops)} scan flops, {len(spares)} spare flops")

    expected = sorted(number for numbers in CHAINS.values() for number in numbers)
    problems = []
    if sorted(chains) != expected:
        problems.append(f"chains {sorted(chains)}, wanted {expected}")
    listed = [entry["instance"] for members in chains.values() for entry in members]
    if len(listed) != len(set(listed)):
        problems.append("a flop is listed twice")
    if set(listed) != flops:
        missing = flops - set(listed)
        extra = set(listed) - flops
        problems.append(f"{len(missing)} scan flops on no chain, {len(extra)} listed flops not in the layout")
    for clock, numbers in CHAINS.items():
        lengths = [len(chains.get(number, [])) for number in numbers]
        if lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"{clock} chains of {min(lengths)} to {max(lengths)} flops")
        for number in numbers:
            if any(entry["clock"] != clock for entry in chains.get(number, [])):
                problems.append(f"chain {number} leaves {clock}")
    report("chains_balanced", not problems, "; ".join(problems[:6]) or
           ", ".join(f"{clock} {len(chains.get(min(numbers), []))}" for clock, numbers in CHAINS.items()))

    # Stitching in the layout's nets, through any buffers that repair put in
    net_of = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def source(net, depth=0):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    return ("PIN", pin)
                continue
            master = layout["components"].get(inst, {}).get("master", "")
            if pin in ("Q", "Q_N") and SCAN_MASTERS.match(master):
                return (inst, pin)
            if depth < 64 and ((pin == "X" and "_buf_" in master) or (pin == "Y" and "_inv_" in master)):
                return source(net_of.get((inst, "A")), depth + 1)
        return None

    broken = []
    for number, members in sorted(chains.items()):
        members = sorted(members, key=lambda entry: entry["position"])
        previous = ("PIN", members[0]["scan_in"]) if members else None
        for entry in members:
            if source(net_of.get((entry["instance"], "SCD"))) != previous:
                broken.append(f"chain {number} at {entry['instance']}")
                break
            previous = (entry["instance"], "Q")
        else:
            if members and source(net_of.get(("PIN", members[-1]["scan_out"]))) != previous:
                broken.append(f"chain {number} does not reach {members[-1]['scan_out']}")
    report("chains_stitched", not broken, "; ".join(broken[:6]) or "every chain runs scan_in to scan_out")

    # No chain ends on a first synchronizer stage, a flop fed straight from another clock
    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            step = None
            for other, pin in layout["nets"].get(net, []):
                master = layout["components"].get(other, {}).get("master", "")
                if other == "PIN":
                    return pin
                if (pin == "X" and "_buf_" in master) or (pin == "Y" and "_inv_" in master):
                    step = net_of.get((other, "A"))
                elif pin == "GCLK" and "lgcp" in master:
                    step = net_of.get((other, "CLK"))
            if step is None:
                return None
            net = step
        return None

    def data_source(inst):
        net = net_of.get((inst, "D"))
        for _ in range(64):
            step = None
            for other, pin in layout["nets"].get(net, []):
                master = layout["components"].get(other, {}).get("master", "")
                if pin in ("Q", "Q_N") and SCAN_MASTERS.match(master):
                    return other
                if pin == "X" and "_buf_" in master:
                    step = net_of.get((other, "A"))
            if step is None:
                return None
            net = step
        return None

    if layout.get("plant_sync_end"):
        for members in chains.values():
            first = next((entry for entry in members if data_source(entry["instance"])
                          and clock_port(data_source(entry["instance"])) != clock_port(entry["instance"])), None)
            if first:
                first["position"] = max(entry["position"] for entry in members) + 1
                break

    ends = []
    for number, members in sorted(chains.items()):
        if not members:
            continue
        last = max(members, key=lambda entry: entry["position"])["instance"]
        feeder = data_source(last)
        if feeder and clock_port(feeder) not in (None, clock_port(last)):
            ends.append(f"chain {number} ends on {last}, fed from {clock_port(feeder)}")
    report("chain_ends", not ends, "; ".join(ends) or "no chain ends on a first synchronizer stage")


def port_cells(layout, name):
    return [member for member in layout["nets"].get(layout["port_nets"].get(name), []) if member[0] != "PIN"]


def port_buffer(layout, views, name):
    """The one cell on a port's net and its distance from the pin, or the reason it has none."""
    scale = layout["scale"]
    pin = layout["pins"].get(name)
    if pin is None:
        return None, "the pin is not placed"
    cells = port_cells(layout, name)
    if len(cells) != 1:
        return None, f"{len(cells)} cells on its net"
    instance, terminal = cells[0]
    component = layout["components"].get(instance)
    if component is None:
        return None, f"its cell {instance} is not in the layout"
    if component["status"] == "UNPLACED":
        return None, f"its cell {instance} is not placed"
    view = views.get(component["master"])
    if view is None or terminal not in view["pins"]:
        return None, f"no LEF view of pin {terminal} of {instance} ({component['master']})"

    # Measured in database units as the port table measures it: Manhattan distance from the centre
    # of the pin's box to the mean of the centres of the cell pin's shapes, both truncated.
    def units(value):
        return round(value * scale)

    turn = TURNS[component["orient"]]
    width, height = view["size"]
    outline = [turn(x, y) for x, y in ((0, 0), (units(width), units(height)))]
    shift = (units(component["x"]) - min(x for x, _ in outline), units(component["y"]) - min(y for _, y in outline))
    rects = view["pins"][terminal]
    if rects:
        sums = [0, 0]
        for rect in rects:
            for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
                x, y = turn(units(x + view["origin"][0]), units(y + view["origin"][1]))
                sums[0] += x + shift[0]
                sums[1] += y + shift[1]
        cell_x, cell_y = int(sums[0] / (2 * len(rects))), int(sums[1] / (2 * len(rects)))
    else:
        corners = [(x + shift[0], y + shift[1]) for x, y in outline]
        cell_x = (min(x for x, _ in corners) + max(x for x, _ in corners)) // 2
        cell_y = (min(y for _, y in corners) + max(y for _, y in corners)) // 2
    box = [units(value) for value in pin["box"]]
    pin_x, pin_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    exact = (abs(cell_x - pin_x) + abs(cell_y - pin_y)) / scale
    return {"instance": instance, "master": component["master"], "distance": float(f"{exact:.2f}"), "exact": exact,
            "pin_y": pin_y / scale, "cell_y": cell_y / scale}, None


def check_port_buffers(layout, views, ports, report):
    far, broken, near = [], [], []
    for name in sorted(layout["pins"]):
        if name in ports["clocks"]:
            continue
        if name in ports["unread"]:
            if port_cells(layout, name):
                broken.append(f"{name}: not read, but has a cell")
            continue
        buffer, problem = port_buffer(layout, views, name)
        if problem:
            broken.append(f"{name}: {problem}")
        elif buffer["distance"] > ports["reach"]:
            far.append((buffer["distance"], f"{name} at {buffer['distance']:.2f} um "
                                            f"({buffer['instance']}, {buffer['master']})"))
        else:
            near.append((buffer["distance"], name))
    far.sort(reverse=True)
    near.sort(reverse=True)
    farthest = ", ".join(f"{name} {distance:.2f} um" for distance, name in near[:3])
    summary = (f"{len(near)} of {len(near) + len(far) + len(broken)} ports within {ports['reach']:g} um of "
               f"their pins, the farthest {farthest or 'none'}")
    report("port_buffers", not far and not broken,
           "; ".join([text for _, text in far] + broken + [summary]))


# Faults

def apply_fault(case, layout, chains, settings, sizes, views):
    """Plants one deliberate fault, described by a case file, in what was read."""
    edit = case["edit"]
    if edit == "orient":
        name = next(name for name, component in sorted(layout["components"].items())
                    if component["master"] == case["master"])
        layout["components"][name]["orient"] = case["orient"]
    elif edit == "move_cell_into_halo":
        name, macro = next((name, component) for name, component in sorted(layout["components"].items())
                           if component["master"] == case["master"])
        box = component_box(macro, sizes)
        cell = next(name for name, component in sorted(layout["components"].items())
                    if component["master"] not in MEMORIES and component["status"] != "UNPLACED")
        layout["components"][cell].update(x=box[2] + 1.0, y=box[1])
    elif edit == "move_pin":
        pin = layout["pins"][case["pin"]]
        x1, y1, x2, y2 = pin["box"]
        pin["box"] = (case["x"], 0.0, case["x"] + (x2 - x1), y2 - y1)
    elif edit == "move_port_buffer":
        buffer, problem = port_buffer(layout, views, case["port"])
        if problem:
            raise Unreadable(f"{case['port']} has {problem}")
        step = case["distance"] - buffer["exact"]
        if step <= 0:
            raise Unreadable(f"the buffer of {case['port']} is already {buffer['distance']:.2f} um away")
        layout["components"][buffer["instance"]]["y"] += step if buffer["cell_y"] >= buffer["pin_y"] else -step
    elif edit == "drop_chain_member":
        chains[case["chain"]].pop()
    elif edit == "end_on_sync":
        layout["plant_sync_end"] = True
    elif edit == "signal_layers":
        settings["signal_high"] = case["high"]
    elif edit == "utilization":
        layout["cell_boxes"] = layout["cell_boxes"][: int(len(layout["cell_boxes"]) * case["keep"])]
    else:
        raise Unreadable(f"unknown fault edit {edit}")


@functools.lru_cache(maxsize=None)
def read_inputs(placed_def, floorplan_def, chain_file):
    return lef_sizes(), read_settings(), read_def(placed_def), read_chains(chain_file), read_def(floorplan_def)


def judge(placed_def, floorplan_def, chain_file, ports, fault=None):
    results = []

    def report(name, passed, detail):
        results.append((name, passed, detail))

    sizes, settings, layout, chains, floorplan = copy.deepcopy(read_inputs(placed_def, floorplan_def, chain_file))
    views = lef_pins()
    floorplan["macro_boxes"] = [box for _, _, box in macro_list(floorplan, sizes) if box]
    floorplan["cell_boxes"] = [component_box(component, sizes) if component["status"] != "UNPLACED" else
                               (0, 0, *sizes[component["master"]])
                               for component in floorplan["components"].values()
                               if component["master"] not in MEMORIES]
    if fault:
        apply_fault(fault, layout if fault["edit"] != "utilization" else floorplan, chains, settings, sizes, views)

    check_utilization(floorplan, sizes, report)
    check_macros(layout, sizes, report)
    check_keepouts(layout, sizes, settings, report)
    check_pins(layout, settings, report)
    check_layers(layout, settings, report)
    check_chains(layout, chains, report)
    check_port_buffers(layout, views, ports, report)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", default="build/place/nidd_topo.def")
    parser.add_argument("--floorplan", default="build/floorplan/nidd_topo.def")
    parser.add_argument("--chains", default="build/place/scan_chains.tsv")
    parser.add_argument("--faults", help="folder of fault cases, each of which must fail the check it names")
    parser.add_argument("--listed", help="pending file whose floorplan_<check> keys list known misses")
    parser.add_argument("--port-reach", type=float, required=True, help="largest distance of a port buffer from its pin, um")
    parser.add_argument("--clock-port", action="append", required=True,
                        help="a clock port, whose buffer comes after the clock tree")
    parser.add_argument("--unread", action="append", default=[], help="an input that the logic does not read")
    args = parser.parse_args()
    ports = {"reach": args.port_reach, "clocks": set(args.clock_port), "unread": set(args.unread)}

    listed = set()
    if args.listed:
        try:
            for line in Path(args.listed).read_text().splitlines():
                key = line.split(maxsplit=1)[0] if line.strip() else ""
                if key.startswith(LISTED_PREFIX):
                    listed.add(key[len(LISTED_PREFIX):])
        except OSError as error:
            print(f"FAIL read: {error}")
            print("0 passed, 1 failed")
            return 1

    try:
        results = judge(args.placed, args.floorplan, args.chains, ports)
    except (Unreadable, KeyError, ValueError, OSError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1
    failed = misses = 0
    names = {name for name, _, _ in results}
    for name, passed, detail in results:
        if passed:
            print(f"PASS {name}: {detail}")
        elif name in listed:
            print(f"FAIL {name}: {detail} (listed miss {LISTED_PREFIX}{name})")
            misses += 1
        else:
            print(f"FAIL {name}: {detail}")
            failed += 1
    for name in sorted(listed):
        if name not in names:
            print(f"FAIL listed: {LISTED_PREFIX}{name} names no check")
            failed += 1
        elif all(passed for check, passed, _ in results if check == name):
            print(f"FAIL listed: {LISTED_PREFIX}{name} is listed as a miss, but the check passes")
            failed += 1

    caught = missed = 0
    if args.faults:
        cases = sorted(Path(args.faults).glob("*.json"))
        if not cases:
            print(f"FAIL faults: no cases in {args.faults}")
            missed += 1
        for case_file in cases:
            case = json.loads(case_file.read_text())
            try:
                outcome = {name: (passed, detail) for name, passed, detail in
                           judge(args.placed, args.floorplan, args.chains, ports, case)}
            except (Unreadable, KeyError, ValueError, StopIteration) as error:
                print(f"FAIL fault {case_file.stem}: could not be planted ({error})")
                missed += 1
                continue
            passed, detail = outcome.get(case["fails"], (None, ""))
            if passed is False and case.get("names", "") in detail:
                print(f"PASS fault {case_file.stem}: {case['fails']} fails as it must"
                      + (f", naming {case['names']}" if "names" in case else ""))
                caught += 1
            elif passed is False:
                print(f"FAIL fault {case_file.stem}: {case['fails']} fails, but not on {case['names']}")
                missed += 1
            else:
                print(f"FAIL fault {case_file.stem}: {case['fails']} did not fail")
                missed += 1

    passed = len(results) - failed - misses + caught
    print(f"{passed} passed, {failed + missed} failed, {misses} listed misses")
    return 1 if failed + missed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds the hand-off views to the layout: ports, pin edges, blockage, supply taps, antenna data and port timing."""
import argparse
import bisect
import copy
import json
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
            "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

EDGE_RULES = [("twr_", "notch"), ("clu_", "left"), ("ahb_", "bottom"), ("jtag_", "bottom"), ("scan_", "bottom"),
              ("test_mode", "bottom"), ("core_clk", "bottom"), ("core_rst_n", "bottom"), ("hclk", "bottom"),
              ("hresetn", "bottom"), ("tck", "bottom"), ("trst_n", "bottom")]
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
# The blockage is held off every pin of its layer by no more than TopMetal1's spacing of 1.64 um, and
# nothing else of the L may stay open.
KEEP_OFF_UM = 2.0
OPEN_SHARE = 1e-4
ANTENNA_TOLERANCE = 1e-4
# The model against flat timing, at each corner: 15 ps for the model's tables, on top of the
# rounding of the flat report, whose figures keep four digits (5 ps each past 10 ns).
TIMING_TOLERANCE_NS = 0.015
# The model's clock-to-output arcs carry no derate, so they are judged as the chip's timer sees them,
# scaled by the block's own cell and net derates.
CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
DBU = 1000


class Unreadable(Exception):
    pass


# Readers

def read_abstract(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\n", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no macro {top} in {path}")
    macro = match.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro, re.M)
    if not size:
        raise Unreadable(f"no SIZE in {path}")
    abstract = {"size": (micron(size.group(1)), micron(size.group(2))), "pins": {}, "obstructions": {}}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro, re.S | re.M):
        pin = {"direction": None, "use": "SIGNAL", "antenna": {}, "shapes": []}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                pin["antenna"][words[0]] = pin["antenna"].get(words[0], 0.0) + float(words[1])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, box_of(words[1:5])))
            elif words[0] == "POLYGON":
                raise Unreadable(f"pin {name} has a polygon")
        abstract["pins"][name] = pin
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", macro, re.S | re.M)
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            abstract["obstructions"].setdefault(layer, []).append(box_of(words[1:5]))
        elif words[:1] == ["POLYGON"]:
            raise Unreadable("the blockage has a polygon")
    return abstract


def micron(value):
    return int(round(float(value) * DBU))


def box_of(words):
    return tuple(micron(word) for word in words)


def read_ports(path, top):
    """Port names, one a bit, with their directions, from the module's header."""
    ports = {}
    started = False
    with open(path) as source:
        for line in source:
            if not started:
                started = line.startswith(f"module {top} ")
                continue
            words = line.replace(";", " ").split()
            if not words or words[0] in (")", ");") or line.lstrip().startswith(("(", ".")) or words[0].endswith(","):
                continue
            if words[0] not in ("input", "output", "inout"):
                if words[0] in ("wire", "endmodule") or words[0].startswith("sg13g2_") or words[0].startswith("RM_"):
                    break
                continue
            direction = words[0]
            bus = re.match(r"\[(\d+):(\d+)\]", words[1])
            names = words[2:] if bus else words[1:]
            for name in names:
                name = name.rstrip(",")
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
    if not started:
        raise Unreadable(f"no module {top} in {path}")
    return ports


def read_layout(path):
    """Die outline, and each port net's instance pins with the instances' masters."""
    die = None
    units = None
    masters = {}
    port_nets = {}
    section = None
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[1]] = words[2]
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = {"pins": [], "open": True}
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                if current is None or not current["open"]:
                    continue
                head = stripped.split(" + ")[0] if not stripped.startswith("+") else ""
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance == "PIN":
                        port_nets[pin] = current
                    else:
                        current["pins"].append((instance, pin))
                if stripped.startswith("+") or " + " in stripped or stripped.endswith(";"):
                    current["open"] = False
    if die is None or units is None:
        raise Unreadable(f"no DIEAREA or UNITS in {path}")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    die = [(x * DBU // units, y * DBU // units) for x, y in die]
    connections = {port: [(instance, masters.get(instance), pin) for instance, pin in net["pins"]]
                   for port, net in port_nets.items()}
    return {"die": die, "connections": connections}


def read_cell_antennas():
    """ANTENNAGATEAREA and ANTENNADIFFAREA of every cell pin in the kit's LEFs."""
    files = [PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    for memory in MEMORIES:
        files.append(next((folder / f"{memory}.lef" for folder in (PLATFORM / "lef", SRAM / "lef")
                           if (folder / f"{memory}.lef").exists()), None))
    areas = {}
    for path in files:
        if path is None:
            raise Unreadable("an SRAM has no LEF in the kit")
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[:1] and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                entry = areas.setdefault((macro, pin), {})
                entry[words[0]] = entry.get(words[0], 0.0) + float(words[1])
    return areas


def read_sources(path):
    sources = []
    for line in Path(path).read_text().splitlines()[1:]:
        net, place, layer, x, y = line.split("\t")
        sources.append((net, place, layer, micron(x), micron(y)))
    if not sources:
        raise Unreadable(f"no feed points in {path}")
    return sources


def read_liberty(path):
    """Groups as {'kind', 'name', 'attributes', 'groups'}; tables keep their values as text."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;]?)|([A-Za-z_][\w.]*)\s*:\s*([^;]*);)')
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise Unreadable(f"{path}: cannot read near {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
        elif match.group(2) and match.group(4) == "{":
            group = {"kind": match.group(2), "name": match.group(3).strip().strip('"'), "attributes": {},
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(2):
            stack[-1]["attributes"][match.group(2)] = match.group(3)
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip().strip('"')
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_reports(path):
    records = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            records.append(json.loads(line))
    if not records:
        raise Unreadable(f"no port reports in {path}")
    return records


def read_derates(path):
    """Late and early derates of the corner session's constraints, which must treat cells and nets alike."""
    derates = {}
    for side, kind, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+(\S+)",
                                        Path(path).read_text(), re.M):
        derates.setdefault(side, {})[kind] = float(value)
    for side in ("early", "late"):
        values = set(derates.get(side, {}).values())
        if len(values) != 1 or len(derates[side]) != 2:
            raise Unreadable(f"{path}: the {side} derates of cells and nets are {derates.get(side)}, not one figure")
    return {side: derates[side]["cell_delay"] for side in ("early", "late")}


def read_inputs(args):
    inputs = {
        "abstract": read_abstract(Path(args.views) / f"{args.top}.lef", args.top),
        "ports": read_ports(Path(args.views) / f"{args.top}.v", args.top),
        "supply_ports": read_ports(Path(args.views) / f"{args.top}.supply.v", args.top),
        "layout": read_layout(args.def_file),
        "cell_antennas": read_cell_antennas(),
        "sources": read_sources(args.power_sources),
        "timing": {},
    }
    for entry in args.timing:
        corner, files = entry.split("=", 1)
        library, reports = files.split(",")
        inputs["timing"][corner] = {"library": read_liberty(library), "reports": read_reports(reports),
                                    "derates": read_derates(Path(reports).parent / f"{args.top}.sdc"),
                                    "router_library": Path(reports).parent / f"{args.top}.router.lib"}
    return inputs


# Geometry

def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*box))
    return region


def notch_corner(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    inner = [(x, y) for x, y in points if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    return inner[0] if len(inner) == 1 else None


def pin_edge(box, die):
    """The edge of the outline that the pin shape touches from inside, or None."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    corner = notch_corner(die)
    x1, y1, x2, y2 = box
    if y1 == min(ys):
        return "bottom"
    if x1 == min(xs):
        return "left"
    if x2 == max(xs):
        return "right"
    if y2 == max(ys):
        return "top"
    if corner and x2 == corner[0] and y1 >= corner[1]:
        return "notch"
    if corner and y2 == corner[1] and x1 >= corner[0]:
        return "notch"
    return None


# Checks

def check_ports(inputs, report):
    pins = inputs["abstract"]["pins"]
    signals = {name: pin["direction"].lower() for name, pin in pins.items() if pin["use"] not in SUPPLY.values()}
    ports = inputs["ports"]
    faults = [f"{name} only in the LEF" for name in sorted(set(signals) - set(ports))]
    faults += [f"{name} only in the netlist" for name in sorted(set(ports) - set(signals))]
    faults += [f"{name} is {signals[name]} in the LEF and {ports[name]} in the netlist"
               for name in sorted(set(ports) & set(signals)) if signals[name] != ports[name]]
    supply_ports = inputs["supply_ports"]
    faults += [f"{name} missing from the supply netlist" for name in sorted(set(pins) - set(supply_ports))]
    faults += [f"{name} only in the supply netlist" for name in sorted(set(supply_ports) - set(pins))]
    report("ports", not faults and ports,
           "; ".join(faults[:6]) or f"{len(signals)} signal pins equal the netlist's ports, and VDD and VSS "
                                     f"stand in the supply netlist")


def check_pin_edges(inputs, report):
    die = inputs["layout"]["die"]
    outline = db.Region(db.Polygon([db.Point(x, y) for x, y in die]))
    faults = []
    sides = {}
    for name, pin in sorted(inputs["abstract"]["pins"].items()):
        if pin["use"] in SUPPLY.values():
            continue
        want = next((edge for prefix, edge in EDGE_RULES if name.startswith(prefix)), None)
        if want is None:
            faults.append(f"{name} has no edge in the specification")
            continue
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            edge = pin_edge(box, die)
            if layer not in PIN_LAYERS:
                faults.append(f"{name} on {layer}")
            if not (region_of([box]) - outline).is_empty():
                faults.append(f"{name} reaches outside the L")
            elif edge != want:
                faults.append(f"{name} on the {edge or 'inside'}, wanted the {want} edge")
            sides[want] = sides.get(want, 0) + 1
    report("pin_edges", not faults,
           "; ".join(faults[:6]) or ", ".join(f"{count} on the {side}" for side, count in sorted(sides.items())))


def check_obstructions(inputs, report):
    abstract = inputs["abstract"]
    die = inputs["layout"]["die"]
    outline = db.Region(db.Polygon([db.Point(x, y) for x, y in die]))
    faults = []
    bounds = outline.bbox()
    if abstract["size"] != (bounds.width(), bounds.height()):
        faults.append(f"SIZE {abstract['size'][0] / DBU:g} by {abstract['size'][1] / DBU:g} is not the die's box")
    layers = abstract["obstructions"]
    overlap = region_of(layers.get("OVERLAP", []))
    if not (overlap ^ outline).is_empty():
        faults.append("the OVERLAP shapes are not the L")
    for layer in sorted(set(layers) - set(BLOCKED_LAYERS) - {"OVERLAP"}):
        faults.append(f"blockage on {layer}")
    keep_off = micron(KEEP_OFF_UM)
    for layer in BLOCKED_LAYERS:
        blocked = region_of(layers.get(layer, []))
        if not (blocked - outline).is_empty():
            faults.append(f"{layer} blocked outside the L")
        pins = region_of([box for pin in abstract["pins"].values() for shape_layer, box in pin["shapes"]
                          if shape_layer == layer])
        share = (outline - blocked - pins.sized(keep_off)).area() / outline.area()
        if share > OPEN_SHARE:
            faults.append(f"{layer} leaves {100 * share:.2f}% of the L open away from its pins")
    for name, pin in abstract["pins"].items():
        for layer, box in pin["shapes"]:
            if layer not in BLOCKED_LAYERS:
                faults.append(f"{name} has a shape on {layer}")
    report("obstructions", not faults,
           "; ".join(faults[:6]) or "Metal1 to TopMetal1 blocked over the L but at their pins, the notch and "
                                    "TopMetal2 free")


def check_supply(inputs, report):
    pins = inputs["abstract"]["pins"]
    faults = []
    regions = {}
    for net, use in SUPPLY.items():
        pin = pins.get(net)
        if pin is None:
            faults.append(f"no pin {net}")
            continue
        if pin["use"] != use:
            faults.append(f"{net} is USE {pin['use']}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"{net} on {', '.join(sorted(layers)) or 'no layer'}")
        regions[net] = region_of([box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER])
    if len(regions) == 2 and not (regions["VDD"] & regions["VSS"]).is_empty():
        faults.append("VDD and VSS shapes overlap")
    for net, place, layer, x, y in inputs["sources"]:
        if layer != SUPPLY_LAYER or net not in regions or \
                not regions[net].interacting(db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))).count():
            faults.append(f"the {place} tap of {net} at ({x / DBU:g}, {y / DBU:g}) is on no {net} pin shape")
    report("supply_pins", not faults,
           "; ".join(faults[:6]) or f"{len(inputs['sources'])} taps on the TopMetal1 straps of their nets")


def check_antennas(inputs, report):
    pins = inputs["abstract"]["pins"]
    cells = inputs["cell_antennas"]
    connections = inputs["layout"]["connections"]
    faults = []
    no_gate = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in SUPPLY.values():
            continue
        if name not in connections:
            faults.append(f"{name} has no net in the layout")
            continue
        gate = diff = 0.0
        for instance, master, cell_pin in connections[name]:
            entry = cells.get((master, cell_pin), {})
            gate += entry.get("ANTENNAGATEAREA", 0.0)
            diff += entry.get("ANTENNADIFFAREA", 0.0)
        written = pin["antenna"]
        if pin["direction"] == "INPUT":
            if gate == 0.0:
                no_gate.append(name)
            elif "ANTENNAGATEAREA" not in written:
                faults.append(f"{name} has no ANTENNAGATEAREA ({gate:.4f} um2 behind it)")
        if pin["direction"] == "OUTPUT" and "ANTENNADIFFAREA" not in written:
            faults.append(f"{name} has no ANTENNADIFFAREA ({diff:.4f} um2 in its driver)")
        for keyword, value in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diff)):
            if keyword in written and abs(written[keyword] - value) > ANTENNA_TOLERANCE:
                faults.append(f"{name} {keyword} {written[keyword]:.4f}, the cells give {value:.4f}")
    detail = "every input's gate area and every output's diffusion area as the cells give them"
    if no_gate:
        detail += f"; no gate behind {', '.join(no_gate)}"
    report("antenna", not faults, "; ".join(faults[:6]) or detail)


# Timing

def table_value(table, templates, queries):
    template = templates.get(table["name"], {"attributes": {}})
    attributes = dict(template["attributes"], **table["attributes"])
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', attributes["values"])]
    if table["name"] == "scalar":
        return values[0][0]
    axes = []
    for index in ("1", "2"):
        if f"variable_{index}" in attributes:
            axes.append((numbers(attributes[f"index_{index}"]), queries[attributes[f"variable_{index}"]]))
    if len(axes) == 1:
        values = [[value] for value in values[0]]
        axes.append(([0.0], 0.0))

    def weights(axis, x):
        if len(axis) == 1:
            return [(0, 1.0)]
        i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        t = (x - axis[i]) / (axis[i + 1] - axis[i])
        return [(i, 1.0 - t), (i + 1, t)]

    return sum(w1 * w2 * values[i][j] for i, w1 in weights(*axes[0]) for j, w2 in weights(*axes[1]))


def rounding(*figures):
    """Half a unit of the last of the four digits that the flat report keeps, summed over the figures, in ns."""
    return sum(0.5 * 10 ** (math.floor(math.log10(abs(figure))) - 3) for figure in figures if figure) * 1e9


def flat_checks(records):
    """The flat block's figure for each port arc, in ns, as the model states it: setup and hold at an
    input against the clock edge at the clock port, without uncertainty, and clock to output."""
    found = {}
    skipped = set()
    for record in records:
        port, edge, side = record["port"], record["edge"], record["side"]
        for check in record["report"].get("checks", []):
            if check["type"] == "path_delay":
                skipped.add(f"{port} to {check['endpoint']}")
                continue
            if record["direction"] == "input":
                clock_path = check["target_clock_path"]
                clock = clock_path[0]["pin"]
                clock_edge = "rising" if check["target_clock_edge"] == "rise" else "falling"
                start = check["source_path"][0]
                latency = clock_path[-1]["arrival"] - clock_path[0]["arrival"]
                arrival = check["data_arrival_time"]
                if side == "max":
                    kind = f"setup_{clock_edge}"
                    value = arrival - start["arrival"] - latency - check["crpr"] + check["margin"]
                else:
                    kind = f"hold_{clock_edge}"
                    value = start["arrival"] - arrival + latency - check["crpr"] - check["margin"]
                error = rounding(arrival, start["arrival"], clock_path[-1]["arrival"], clock_path[0]["arrival"],
                                 check["crpr"], check["margin"])
                queries = {"related_pin_transition": clock_path[0]["slew"] * 1e9,
                           "constrained_pin_transition": start["slew"] * 1e9}
                table = f"{edge}_constraint"
                late = True
            else:
                clock_path = check["source_clock_path"]
                clock = clock_path[0]["pin"]
                kind = "rising_edge" if check["source_clock_edge"] == "rise" else "falling_edge"
                value = check["data_arrival_time"] - clock_path[0]["arrival"]
                error = rounding(check["data_arrival_time"], clock_path[0]["arrival"])
                queries = {"input_net_transition": clock_path[0]["slew"] * 1e9,
                           "total_output_net_capacitance": record["load_pf"]}
                table = f"cell_{edge}"
                late = side == "max"
            key = (record["direction"], port, clock, kind, table, late)
            value *= 1e9
            if key not in found or (value > found[key][0] if late else value < found[key][0]):
                found[key] = (value, queries, error)
    return found, skipped


def check_timing(corner, timing, report):
    library = timing["library"]
    faults = []
    voltage, temperature = CONDITIONS[corner]
    attributes = library["attributes"]
    if abs(float(attributes.get("nom_voltage", "nan")) - voltage) > 1e-3 or \
            abs(float(attributes.get("nom_temperature", "nan")) - temperature) > 1e-3:
        faults.append(f"the model is at {attributes.get('nom_voltage')} V and {attributes.get('nom_temperature')} C, "
                      f"not {voltage:g} V and {temperature:g} C")
    templates = {group["name"]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        report(f"timing_{corner}", False, f"{len(cells)} cells in the model")
        return
    model_pins = {group["name"]: group for group in walk(cells[0]) if group["kind"] == "pin"}

    found, skipped = flat_checks(timing["reports"])
    worst = {"input": 0.0, "output_late": 0.0, "output_early": 0.0}
    compared = {side: 0 for side in worst}
    for (direction, port, clock, kind, table_name, late), (flat, queries, error) in sorted(found.items()):
        pin = model_pins.get(port)
        arcs = [group for group in (pin["groups"] if pin else []) if group["kind"] == "timing"
                and group["attributes"].get("related_pin") == clock
                and group["attributes"].get("timing_type") == kind
                and ("sdf_cond" not in group["attributes"]) == late]
        tables = [table for arc in arcs for table in arc["groups"] if table["kind"] == table_name]
        if not tables:
            faults.append(f"no {kind} {table_name} of {port} to {clock} in the model")
            continue
        values = [table_value(table, templates, queries) for table in tables]
        model = max(values) if late else min(values)
        if direction == "output":
            side = "output_late" if late else "output_early"
            model *= timing["derates"]["late" if late else "early"]
        else:
            side = "input"
        difference = model - flat
        compared[side] += 1
        worst[side] = difference if abs(difference) > abs(worst[side]) else worst[side]
        if abs(difference) > TIMING_TOLERANCE_NS + error:
            faults.append(f"{port} {kind} {table_name}{'' if late else ' early'}: model {model:.3f} ns, "
                          f"flat {flat:.3f} ns")
    if not compared["input"] or not compared["output_late"]:
        faults.append("no setup, hold or output arc compared")
    detail = (f"{compared['input']} setup and hold arcs and "
              f"{compared['output_late'] + compared['output_early']} clock-to-output arcs within "
              f"{1000 * TIMING_TOLERANCE_NS:.0f} ps of flat timing and the report's rounding, worst "
              f"{1000 * worst['input']:+.1f} ps at the inputs, {1000 * worst['output_late']:+.1f} ps late and "
              f"{1000 * worst['output_early']:+.1f} ps early at the outputs")
    if skipped:
        detail += f"; exceptions the model leaves out: {', '.join(sorted(skipped))}"
    report(f"timing_{corner}", not faults, f"{len(faults)} faults: " + "; ".join(faults[:6]) if faults else detail)


# Fault cases

def apply_fault(case, inputs):
    edit = case["edit"]
    pins = inputs["abstract"]["pins"]
    if edit == "move_pin":
        pin = pins[case["pin"]]
        layer, box = pin["shapes"][0]
        x, y = micron(case["x"]), micron(case["y"])
        pin["shapes"] = [(layer, (x, y, x + box[2] - box[0], y + box[3] - box[1]))]
    elif edit == "drop_pin":
        del pins[case["pin"]]
    elif edit == "add_blockage":
        inputs["abstract"]["obstructions"].setdefault(case["layer"], []).append(box_of(case["rect"]))
    elif edit == "drop_supply_shape":
        x, y = next((x, y) for net, place, _, x, y in inputs["sources"]
                    if net == case["net"] and place == case["place"])
        pin = pins[case["net"]]
        kept = [(layer, box) for layer, box in pin["shapes"]
                if not (box[0] <= x <= box[2] and box[1] <= y <= box[3])]
        if len(kept) == len(pin["shapes"]):
            raise KeyError(f"no {case['net']} shape at the point")
        pin["shapes"] = kept
    elif edit == "drop_antenna":
        del pins[case["pin"]]["antenna"][case["keyword"]]
    elif edit == "shift_model":
        library = inputs["timing"][case["corner"]]["library"]
        cell = next(group for group in library["groups"] if group["kind"] == "cell")
        pin = next(group for group in walk(cell) if group["kind"] == "pin" and group["name"] == case["pin"])
        shifted = 0
        for arc in pin["groups"]:
            if arc["kind"] == "timing" and arc["attributes"].get("timing_type") == case["timing_type"]:
                for table in arc["groups"]:
                    if "values" in table["attributes"]:
                        rows = re.findall(r'"([^"]*)"', table["attributes"]["values"])
                        table["attributes"]["values"] = ", ".join(
                            '"' + ",".join(f"{value + case['ns']:g}" for value in numbers(row)) + '"'
                            for row in rows)
                        shifted += 1
        if not shifted:
            raise KeyError(f"no {case['timing_type']} table of {case['pin']}")
    elif edit == "router_model":
        timing = inputs["timing"][case["corner"]]
        timing["library"] = read_liberty(timing["router_library"])
    elif edit == "swap_model":
        inputs["timing"][case["corner"]]["library"] = copy.deepcopy(inputs["timing"][case["from"]]["library"])
    else:
        raise KeyError(f"unknown edit {edit}")


def walk(group):
    for child in group["groups"]:
        yield child
        yield from walk(child)


def judge(inputs, fault=None):
    results = []

    def report(name, passed, detail):
        results.append((name, bool(passed), detail))

    inputs = copy.deepcopy(inputs) if fault else inputs
    if fault:
        apply_fault(fault, inputs)
    check_ports(inputs, report)
    check_pin_edges(inputs, report)
    check_obstructions(inputs, report)
    check_supply(inputs, report)
    check_antennas(inputs, report)
    for corner, timing in sorted(inputs["timing"].items()):
        check_timing(corner, timing, report)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--top", default="nidd_topo")
    parser.add_argument("--def", dest="def_file", default="build/eco/nidd_topo.def")
    parser.add_argument("--power-sources", default="build/floorplan/power_sources.tsv")
    parser.add_argument("--timing", action="append", default=[], metavar="CORNER=LIBERTY,PORT_REPORTS")
    parser.add_argument("--faults", help="folder of fault cases, each of which must fail the check it names")
    args = parser.parse_args()

    try:
        inputs = read_inputs(args)
        if set(inputs["timing"]) != set(CONDITIONS):
            raise Unreadable(f"timing views of {', '.join(sorted(inputs['timing'])) or 'no corner'}, "
                             f"not of {', '.join(sorted(CONDITIONS))}")
        results = judge(inputs)
    except (Unreadable, KeyError, ValueError, OSError, json.JSONDecodeError) as error:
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
                outcome = {name: (passed, detail) for name, passed, detail in judge(inputs, case)}
            except (KeyError, ValueError, StopIteration) as error:
                print(f"FAIL fault {case_file.stem}: could not be planted ({error})")
                missed += 1
                continue
            passed, detail = outcome.get(case["fails"], (None, ""))
            if passed is False:
                print(f"PASS fault {case_file.stem}: {case['fails']} fails as it must ({detail[:100]})")
                caught += 1
            else:
                print(f"FAIL fault {case_file.stem}: {case['fails']} did not fail")
                missed += 1

    passed = len(results) - failed + caught
    print(f"{passed} passed, {failed + missed} failed")
    return 1 if failed + missed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Maps every placed standard cell of a DEF to its design unit and sets each unit against its floorplan region."""
import argparse
import re
import struct
import sys
import time
import traceback
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow" / "scripts"))
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import Unreadable, kit_lefs, lef_sizes, notch_corner  # noqa: E402
from shrink_picture import chunk, filtered_rows  # noqa: E402

BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_256x16_c2_bm_bist"
ADJACENCY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
NOISE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MACROS = (BANK, FIFO, ADJACENCY, NOISE)
MAX_PINS = 32
TREE_PINS = {"clock": {"CLK", "GCLK"}, "reset": {"RESET_B", "SET_B"}, "scan": {"SCE"}}
TREE_PORTS = {"clock": re.compile(r"^(core_clk|hclk|tck)$"), "reset": re.compile(r"^(core_rst_n|hresetn|trst_n)$"),
              "scan": re.compile(r"^(scan_en|test_mode|scan_in|scan_out)\b")}
CLOCK_GATES = re.compile(r"^sg13g2_(slgcp|lgcp)")
REGISTERS = re.compile(r"^sg13g2_(s?df|dlh|dll)")
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIES = {"L_HI", "L_LO"}

# Register names by unit, first match wins. The tower input registers at the top feed ingest
# and the cluster output registers are the record unit's last stage.
UNIT_NAMES = [
    (re.compile(r"u_growth\.g_engine\[(\d+)\]\."), "engine {}"),
    (re.compile(r"u_growth\.g_bank\[(\d+)\]\."), "bank {}"),
    (re.compile(r"u_growth\.u_crossbar\."), "crossbar"),
    (re.compile(r"u_growth\.u_drain\."), "drain"),
    (re.compile(r"u_growth\.u_seed_issue\."), "seed issue"),
    (re.compile(r"u_growth\.u_adjacency\."), "adjacency"),
    (re.compile(r"u_growth\."), "growth timing"),
    (re.compile(r"(u_ingest\.|twr_)"), "ingest"),
    (re.compile(r"u_seed_queue\."), "seed queue"),
    (re.compile(r"u_cluster_table\."), "cluster tables"),
    (re.compile(r"(u_record\.|clu_)"), "record"),
    (re.compile(r"(u_event_ctrl|u_regs|u_ahb_slave)\."), "control"),
    (re.compile(r"(u_tap|u_mbist)\."), "test"),
]
UNIT_ORDER = ([f"engine {index}" for index in range(4)] + [f"bank {index}" for index in range(8)]
              + ["crossbar", "drain", "seed issue", "adjacency", "growth timing", "ingest", "seed queue",
                 "cluster tables", "record", "control", "test", "scan", "reset", "clock", "spare", "unassigned"])
REPAIR_NAMES = re.compile(r"^(_\d+_|ANTENNA|rebuffer|hold|fanout|load_slew|max_cap|input|output|port_buffer|buf|gate_buffer|split|wire)")

COLOURS = {"engine 0": 0xd7191c, "engine 1": 0xfd8d3c, "engine 2": 0x9e2fbf, "engine 3": 0xe7298a,
           "bank": 0x2c7bb6, "crossbar": 0x17becf, "drain": 0x8c564b, "seed issue": 0x808000,
           "adjacency": 0x1a9641, "growth timing": 0xaaffc3, "ingest": 0xffe119, "seed queue": 0xdcbeff,
           "cluster tables": 0x006d2c, "record": 0x08306b, "control": 0x469990, "test": 0x252525,
           "scan": 0xbdbdbd, "reset": 0xbdbdbd, "clock": 0xd9d9d9, "spare": 0x969696, "unassigned": 0x000000}


# DEF

def read_layout(path):
    """Die, components and nets of a DEF, read line by line because routed DEFs are large."""
    path = Path(path)
    if not path.exists():
        raise Unreadable(f"no DEF {path}")
    component_line = re.compile(
        r"^\s*- (\S+) (\S+)(?: \+ [A-Z]+(?: \S+)?)*? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    pin_pair = re.compile(r"\( (\S+) (\S+) \)")
    scale, die = None, None
    names, masters, xs, ys, orients = [], [], [], [], []
    nets = []
    section, declared = None, {}
    net, collecting = None, False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                    declared[section] = int(line.split()[1])
                continue
            if line.startswith("END "):
                if net is not None:
                    nets.append(net)
                    net = None
                section = None
                continue
            stripped = line.lstrip()
            if section == "COMPONENTS":
                if not stripped.startswith("- "):
                    continue
                found = component_line.match(line)
                if not found:
                    raise Unreadable(f"{path}: component line not understood: {line.strip()[:120]}")
                names.append(found.group(1).replace("\\", ""))
                masters.append(found.group(2))
                xs.append(int(found.group(4)) / scale)
                ys.append(int(found.group(5)) / scale)
                orients.append(found.group(6))
                continue
            if stripped.startswith("- "):
                if net is not None:
                    nets.append(net)
                head = stripped.split(None, 2)
                net = {"name": head[1].replace("\\", ""), "use": "SIGNAL", "pins": []}
                stripped = head[2] if len(head) > 2 else ""
                collecting = True
            if net is None:
                continue
            if collecting:
                end = len(stripped)
                for mark in ("+", ";"):
                    at = stripped.find(mark)
                    if 0 <= at < end:
                        end = at
                        collecting = False
                net["pins"].extend((inst.replace("\\", ""), pin) for inst, pin in pin_pair.findall(stripped[:end]))
            if "+ USE " in line:
                net["use"] = line.split("+ USE ", 1)[1].split()[0]
    if scale is None or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    if declared.get("COMPONENTS") != len(names) or declared.get("NETS") != len(nets):
        raise Unreadable(f"{path}: read {len(names)} components and {len(nets)} nets, the DEF declares "
                         f"{declared.get('COMPONENTS')} and {declared.get('NETS')}")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return {"path": str(path), "die": die, "names": names, "masters": masters, "x": xs, "y": ys,
            "orients": orients, "nets": nets}


# Floorplan regions

def macro_boxes(layout, sizes, master, index_pattern):
    """Boxes of one kind of macro by the index in their names, with their orientation."""
    boxes = {}
    for position, name in enumerate(layout["names"]):
        if layout["masters"][position] != master:
            continue
        found = re.search(index_pattern, name) if index_pattern else None
        if index_pattern and not found:
            raise Unreadable(f"macro {name} has no index")
        width, height = sizes[master]
        x, y = layout["x"][position], layout["y"][position]
        boxes[int(found.group(1)) if found else len(boxes)] = ((x, y, x + width, y + height),
                                                               layout["orients"][position])
    return boxes


def facing_channels(boxes):
    """Channel between a macro facing up (DEF FS) and the one above it facing down (N), by member index."""
    columns = defaultdict(list)
    for index, (box, orient) in boxes.items():
        columns[round(box[0], 2)].append((box[1], index, box, orient))
    channels = {}
    for column in columns.values():
        column.sort()
        for (_, lower, lower_box, lower_orient), (_, upper, upper_box, upper_orient) in zip(column, column[1:]):
            if lower_orient == "FS" and upper_orient == "N":
                channel = (lower_box[0], lower_box[3], lower_box[2], upper_box[1])
                channels[lower] = channels[upper] = channel
    return channels


def floorplan_regions(layout, sizes):
    """Named boxes of the floorplan, found from the outline and the macros."""
    banks = macro_boxes(layout, sizes, BANK, r"g_bank\[(\d+)\]")
    fifos = macro_boxes(layout, sizes, FIFO, r"g_engine\[(\d+)\]")
    adjacency = macro_boxes(layout, sizes, ADJACENCY, r"g_macro\[(\d+)\]")
    noise = [box for box, _ in macro_boxes(layout, sizes, NOISE, None).values()]
    corner = notch_corner(layout["die"])
    if len(banks) != 8 or not 1 <= len(fifos) <= 4 or len(adjacency) != 2 or len(noise) != 1 or corner is None:
        raise Unreadable(f"expected 8 claim banks, 1 to 4 FIFOs, 2 adjacency tables, 1 noise table and an L, found "
                         f"{len(banks)}, {len(fifos)}, {len(adjacency)}, {len(noise)}")
    die_left = min(x for x, _ in layout["die"])
    die_right = max(x for x, _ in layout["die"])
    die_bottom = min(y for _, y in layout["die"])
    die_top = max(y for _, y in layout["die"])
    notch_x, notch_y = corner
    noise = noise[0]

    bank_channels = facing_channels(banks)
    fifo_channels = facing_channels(fifos)
    adjacency_channels = facing_channels(adjacency)
    if len(bank_channels) != 8 or len(adjacency_channels) != 2:
        raise Unreadable("the claim banks or adjacency tables are not in facing pairs")
    columns = sorted({box[0] for box, _ in banks.values()})
    if len(columns) != 2:
        raise Unreadable(f"the claim banks stand in {len(columns)} columns, not 2")
    column_boxes = [(left, left + sizes[BANK][0]) for left in columns]
    fifo_left = min(box[0] for box, _ in fifos.values())
    fifo_right = max(box[2] for box, _ in fifos.values())
    adjacency_left = min(box[0] for box, _ in adjacency.values())
    adjacency_right = max(box[2] for box, _ in adjacency.values())
    adjacency_bottom = min(box[1] for box, _ in adjacency.values())
    bank_top = max(box[3] for box, _ in banks.values())

    regions = {}
    for index in sorted(banks):
        box = bank_channels[index]
        side = "left" if box[0] == columns[0] else "right"
        level = "lower" if box[1] < min(channel[1] for channel in bank_channels.values()) + 1 else "upper"
        regions.setdefault(f"{side} column {level} channel", [box])
    for side, (left, right) in zip(("left", "right"), column_boxes):
        column = sorted(box for box, _ in banks.values() if box[0] == left)
        for lower, upper in zip(column[1::2], column[2::2]):
            regions[f"{side} column pair gap"] = [(left, lower[3], right, upper[1])]
    for level, box in zip(("lower", "upper"), sorted(set(fifo_channels.values()), key=lambda box: box[1])):
        regions[f"{level} FIFO channel"] = [box]
    regions["adjacency channel"] = [next(iter(adjacency_channels.values()))]
    regions["notch corner"] = [(noise[0], bank_top, notch_x, noise[3])]
    regions["short leg left"] = [(die_left, notch_y, noise[0], die_top)]
    regions["short leg upper right"] = [(noise[0], noise[3], notch_x, die_top)]
    regions["left margin"] = [(die_left, die_bottom, column_boxes[0][0], notch_y)]
    regions["column gap"] = [(column_boxes[0][1], die_bottom, column_boxes[1][0], notch_y)]
    regions["crossbar gap"] = [(column_boxes[1][1], die_bottom, fifo_left, notch_y)]
    regions["engine gap"] = [(fifo_right, die_bottom, adjacency_left, notch_y)]
    regions["right margin"] = [(adjacency_right, die_bottom, die_right, notch_y)]
    for side, (left, right) in zip(("left", "right"), column_boxes):
        regions[f"{side} column ends"] = [(left, die_bottom, right, notch_y)]
    regions["FIFO column ends"] = [(fifo_left, die_bottom, fifo_right, notch_y)]
    regions["adjacency column ends"] = [(adjacency_left, die_bottom, adjacency_right, notch_y)]
    # Each cell counts in the first of these that holds it
    partition = list(regions)

    # Wider regions, for the plan and for guided units, outside the partition
    regions["bank channels"] = [box for name in partition if name.endswith("column lower channel")
                                or name.endswith("column upper channel") for box in regions[name]]
    regions["long leg right"] = [(fifo_left, die_bottom, die_right, notch_y)]
    regions["bottom right"] = [(fifo_left, die_bottom, die_right, adjacency_bottom)]

    def bank_region(index):
        return next(name for name in partition if regions[name] == [bank_channels[index]])

    # Plan of the floorplan chapter's table of regions. A bank's logic lies in the channel its SRAM
    # faces, and an engine's in the crossbar gap or the channel of its own FIFO.
    planned = {f"bank {index}": [bank_region(index)] for index in banks}
    planned["crossbar"] = ["crossbar gap", "bank channels"]
    for index in range(4):
        planned[f"engine {index}"] = ["crossbar gap"]
        if index in fifo_channels:
            planned[f"engine {index}"].append(
                next(name for name in partition if regions[name] == [fifo_channels[index]]))
    for unit in ("adjacency", "control", "test"):
        planned[unit] = ["long leg right"]
    for unit in ("ingest", "seed queue"):
        planned[unit] = ["notch corner"]
    for unit in ("cluster tables", "record"):
        planned[unit] = ["short leg left"]
    macros = [box for group in (banks, fifos, adjacency) for box, _ in group.values()] + [noise]
    return regions, partition, planned, macros


# Units

def unit_of_name(name):
    for pattern, unit in UNIT_NAMES:
        found = pattern.match(name)
        if found:
            return unit.format(*found.groups())
    return None


def cell_pins():
    """Signal pins of every cell and macro of the kit, with their direction."""
    pins = {}
    for path in kit_lefs():
        if not path.exists():
            raise Unreadable(f"no LEF {path}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", path.read_text(), re.S | re.M):
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"USE (\S+)\s*;", pin_body)
                direction = re.search(r"DIRECTION (\S+)\s*;", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise Unreadable(f"pin {pin} of {name} has no direction")
                pins[name][pin] = direction.group(1)
    return pins


def net_kinds(layout, cells, pins_of):
    """Kind of every net (signal, clock, reset, scan or tie), with the trees traced through buffers."""
    names, masters, nets = layout["names"], layout["masters"], layout["nets"]

    def is_output(inst, pin):
        return inst != "PIN" and pins_of[masters[cells[inst]]].get(pin) == "OUTPUT"

    kinds, loads = [], []
    for net in nets:
        strangers = [inst for inst, _ in net["pins"] if inst != "PIN" and inst not in cells]
        if strangers:
            raise Unreadable(f"net {net['name']} names {strangers[0]}, which the DEF does not place")
        pins = {pin for inst, pin in net["pins"] if inst != "PIN"}
        ports = {pin for inst, pin in net["pins"] if inst == "PIN"}
        net_loads = [(inst, pin) for inst, pin in net["pins"] if not is_output(inst, pin)]
        kind = next((tree for tree in TREE_PINS if pins & TREE_PINS[tree] or any(TREE_PORTS[tree].match(port)
                                                                               for port in ports)), "signal")
        if net["use"] == "CLOCK":
            kind = "clock"
        elif kind == "signal" and pins & TIES:
            kind = "tie"
        elif kind == "signal" and net_loads and all(pin == "SCD" for _, pin in net_loads):
            kind = "scan"
        kinds.append(kind)
        loads.append(net_loads)

    # A buffer passes the kind of its input net on to the net it drives, and takes the kind of the
    # net it drives back to its input when every load there is in the same tree.
    buffers = {}
    for number, net in enumerate(nets):
        for inst, pin in net["pins"]:
            if inst != "PIN" and BUFFERS.match(masters[cells[inst]]) and not names[cells[inst]].startswith("spare_"):
                buffers.setdefault(inst, [None, None])[is_output(inst, pin)] = number

    def in_tree(load, tree):
        inst, pin = load
        if inst == "PIN":
            return bool(TREE_PORTS[tree].match(pin))
        if pin in TREE_PINS[tree] or (tree == "scan" and pin == "SCD"):
            return True
        return inst in buffers and buffers[inst][1] is not None and kinds[buffers[inst][1]] == tree

    changed = True
    while changed:
        changed = False
        for source, target in buffers.values():
            if source is None or target is None:
                continue
            if kinds[source] in TREE_PINS and kinds[target] == "signal":
                kinds[target] = kinds[source]
                changed = True
            elif kinds[target] in TREE_PINS and kinds[source] == "signal" and all(
                    in_tree(load, kinds[target]) for load in loads[source]):
                kinds[source] = kinds[target]
                changed = True
    return kinds


def assign_units(layout, sizes, pins_of):
    """Unit of every standard cell, and each one's distance in nets from a named register."""
    names, masters, nets = layout["names"], layout["masters"], layout["nets"]
    cells = {name: position for position, name in enumerate(names)}
    units = [None] * len(names)
    hops = [None] * len(names)
    free, unknown = set(), []
    for position, name in enumerate(names):
        master = masters[position]
        if master in MACROS:
            continue
        if master not in sizes or master not in pins_of:
            raise Unreadable(f"no LEF size or pins for {master} ({name})")
        if not pins_of[master]:
            continue
        if name.startswith("spare_"):
            units[position] = "spare"
        elif CLOCK_GATES.match(master) or name.startswith(("clkbuf", "clockgate", "clock_port_buffer")):
            units[position] = "clock"
        elif unit_of_name(name):
            units[position] = unit_of_name(name)
            hops[position] = 0
        elif REPAIR_NAMES.match(name):
            free.add(position)
        else:
            unknown.append(name)
    if unknown:
        raise Unreadable(f"{len(unknown)} cells named for no unit or repair step, such as {', '.join(unknown[:4])}")

    kinds = net_kinds(layout, cells, pins_of)
    driven = defaultdict(set)
    for number, net in enumerate(nets):
        for inst, pin in net["pins"]:
            if inst != "PIN" and pins_of[masters[cells[inst]]].get(pin) == "OUTPUT":
                driven[cells[inst]].add(kinds[number])
    for position in list(free):
        tree = driven.get(position, set())
        if len(tree) == 1 and next(iter(tree)) in TREE_PINS:
            units[position] = next(iter(tree))
            free.discard(position)

    # An unnamed or repair cell takes the unit of the named registers nearest to it over signal
    # nets, searched from all registers at once. Clock, reset, scan, tie and wide nets (over 32
    # pins) and scan inputs are left out, because they join units that share no logic. A cell
    # reached from two units in the same step goes to the unit it has more links to.
    links = defaultdict(list)
    for number, net in enumerate(nets):
        if kinds[number] != "signal" or len(net["pins"]) > MAX_PINS:
            continue
        members = [cells[inst] for inst, pin in net["pins"] if inst != "PIN" and pin != "SCD"]
        members = [member for member in members if member in free or hops[member] == 0]
        for member in members:
            links[member].extend(other for other in members if other != member and other in free)
    frontier = [position for position, distance in enumerate(hops) if distance == 0]
    level = 0
    while frontier:
        level += 1
        votes = defaultdict(Counter)
        for position in frontier:
            for other in links.get(position, ()):
                if other in free:
                    votes[other][units[position]] += 1
        for position, counts in votes.items():
            best = max(counts.values())
            units[position] = min(unit for unit, count in counts.items() if count == best)
            hops[position] = level
            free.discard(position)
        frontier = list(votes)
    for position in free:
        units[position] = "unassigned"
    return units, hops, kinds, cells


# Tables

def centres(layout, sizes, positions):
    xs = numpy.array([layout["x"][position] + sizes[layout["masters"][position]][0] / 2 for position in positions])
    ys = numpy.array([layout["y"][position] + sizes[layout["masters"][position]][1] / 2 for position in positions])
    return xs, ys


def region_of_cells(xs, ys, regions, partition):
    names = numpy.full(len(xs), "elsewhere", dtype=object)
    for name in reversed(partition):
        mask = numpy.zeros(len(xs), dtype=bool)
        for x1, y1, x2, y2 in regions[name]:
            mask |= (xs >= x1) & (xs < x2) & (ys >= y1) & (ys < y2)
        names[mask] = name
    return names


def inside_share(xs, ys, regions, names):
    mask = numpy.zeros(len(xs), dtype=bool)
    for name in names:
        for x1, y1, x2, y2 in regions[name]:
            mask |= (xs >= x1) & (xs < x2) & (ys >= y1) & (ys < y2)
    return float(mask.mean()) if len(xs) else 0.0


def unit_rows(layout, sizes, units, hops, regions, partition, planned):
    members = defaultdict(list)
    for position, unit in enumerate(units):
        if unit is not None:
            members[unit].append(position)
    rows = []
    for unit in UNIT_ORDER + sorted(set(members) - set(UNIT_ORDER)):
        positions = members.get(unit, [])
        if not positions:
            continue
        xs, ys = centres(layout, sizes, positions)
        placed = Counter(region_of_cells(xs, ys, regions, partition))
        main, main_count = placed.most_common(1)[0]
        distances = [hops[position] for position in positions if hops[position] is not None]
        rows.append({
            "unit": unit, "cells": len(positions),
            "registers": sum(1 for position in positions if REGISTERS.match(layout["masters"][position])),
            "area": sum(sizes[layout["masters"][position]][0] * sizes[layout["masters"][position]][1]
                        for position in positions),
            "centre": (float(xs.mean()), float(ys.mean())),
            "box": tuple(float(value) for value in (numpy.percentile(xs, 5), numpy.percentile(ys, 5),
                                                    numpy.percentile(xs, 95), numpy.percentile(ys, 95))),
            "planned": planned.get(unit, []),
            "share": inside_share(xs, ys, regions, planned[unit]) if unit in planned else None,
            "main": main, "main_share": main_count / len(positions),
            "hops": float(numpy.median(distances)) if distances else None,
            "regions": placed})
    return rows


def write_tsv(path, rows):
    lines = ["\t".join(["unit", "cells", "registers", "area_um2", "centre_x", "centre_y", "x_5", "y_5", "x_95",
                        "y_95", "planned", "planned_share", "main_region", "main_share", "median_hops"])]
    for row in rows:
        lines.append("\t".join([row["unit"], str(row["cells"]), str(row["registers"]), f"{row['area']:.1f}",
                                f"{row['centre'][0]:.1f}", f"{row['centre'][1]:.1f}",
                                *(f"{value:.1f}" for value in row["box"]), " + ".join(row["planned"]) or "-",
                                "-" if row["share"] is None else f"{row['share']:.3f}", row["main"],
                                f"{row['main_share']:.3f}", "-" if row["hops"] is None else f"{row['hops']:.0f}"]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_region_tsv(path, rows, regions, partition):
    lines = ["unit\tregion\tcells\tshare"]
    for row in rows:
        for name, count in row["regions"].most_common():
            lines.append(f"{row['unit']}\t{name}\t{count}\t{count / row['cells']:.3f}")
    lines += ["", "region\tx1\ty1\tx2\ty2\tpartition"]
    for name, boxes in regions.items():
        for box in boxes:
            lines.append("\t".join([name, *(f"{value:.2f}" for value in box), "yes" if name in partition else "no"]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_rst(path, rows, run, stage):
    lines = [f".. Generated by scripts/unit_map.py --run {run} from the {stage} DEF, not edited by hand.", "",
             f".. list-table:: Standard cells by unit, run {run}, {stage} stage (um, um2)",
             "   :header-rows: 1", "   :widths: 14 8 10 11 20 22 8 17", "",
             "   * - Unit", "     - Cells", "     - Area", "     - Centre", "     - 90% of cells",
             "     - Planned region", "     - Inside", "     - Most cells in"]
    for row in rows:
        x1, y1, x2, y2 = row["box"]
        lines += [f"   * - {row['unit']}", f"     - {row['cells']:,}", f"     - {row['area']:,.0f}",
                  f"     - {row['centre'][0]:,.0f}, {row['centre'][1]:,.0f}",
                  f"     - {x1:,.0f} to {x2:,.0f}, {y1:,.0f} to {y2:,.0f}",
                  f"     - {', '.join(row['planned']) or 'none'}",
                  "     - " + ("" if row["share"] is None else f"{100 * row['share']:.0f}%"),
                  f"     - {row['main']} ({100 * row['main_share']:.0f}%)"]
    Path(path).write_text("\n".join(lines) + "\n")


# Links of a unit's cells in one region

def bus_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def macro_label(name, master):
    return f"{unit_of_name(name) or name} {'FIFO' if master == FIFO else 'SRAM'}"


def write_links(path, layout, sizes, pins_of, units, kinds, cells, regions, partition, unit, region):
    """Where the signal nets of a unit's cells in one region lead: their direct neighbours, and the
    registers, macro pins and ports that end the logic cones through them."""
    names, masters, nets = layout["names"], layout["masters"], layout["nets"]
    placed = [position for position, owner in enumerate(units) if owner is not None]
    xs, ys = centres(layout, sizes, placed)
    where = dict(zip(placed, region_of_cells(xs, ys, regions, partition)))
    window = {position for position in placed if units[position] == unit and where[position] == region}
    if not window:
        Path(path).write_text(f"# no cell of {unit} lies in {region}\n")
        return 0

    drivers, loads = {}, defaultdict(list)
    inputs, outputs = defaultdict(list), defaultdict(list)
    for number, net in enumerate(nets):
        if kinds[number] != "signal" or len(net["pins"]) > MAX_PINS:
            continue
        for inst, pin in net["pins"]:
            if inst == "PIN":
                key = ("PIN", pin)
                direction = "INPUT" if any(pins_of[masters[cells[other]]].get(other_pin) == "OUTPUT"
                                           for other, other_pin in net["pins"] if other != "PIN") else "OUTPUT"
            else:
                key = (cells[inst], pin)
                direction = pins_of.get(masters[cells[inst]], {}).get(pin, "INPUT")
            if pin == "SCD":
                continue
            if direction == "OUTPUT":
                drivers[number] = key
                if inst != "PIN":
                    outputs[cells[inst]].append(number)
            else:
                loads[number].append(key)
                if inst != "PIN":
                    inputs[cells[inst]].append(number)

    def describe(key):
        position, pin = key
        if position == "PIN":
            return ("port", "-", bus_of(pin), "-")
        if masters[position] in MACROS:
            return ("macro pin", macro_label(names[position], masters[position]), bus_of(pin), "-")
        if REGISTERS.match(masters[position]) and unit_of_name(names[position]):
            return ("register", units[position], bus_of(names[position]), where.get(position, "-"))
        return None

    cut = Counter()

    def cone(start, forward, limit=4000):
        ends, seen = set(), {start}
        stack = list(outputs[start] if forward else inputs[start])
        while stack:
            if len(seen) >= limit:
                cut["fan-out" if forward else "fan-in"] += 1
                break
            number = stack.pop()
            for key in (loads[number] if forward else [drivers[number]] if number in drivers else []):
                end = describe(key)
                if end:
                    ends.add((end, key))
                elif key[0] not in seen and key[0] != "PIN":
                    seen.add(key[0])
                    stack.extend(outputs[key[0]] if forward else inputs[key[0]])
        return ends

    neighbours = Counter()
    for position in window:
        for number in inputs[position] + outputs[position]:
            keys = loads[number] + ([drivers[number]] if number in drivers else [])
            for key in keys:
                if key[0] in window:
                    continue
                end = describe(key)
                if end is None:
                    end = ("logic", units[key[0]], "-", where.get(key[0], "-"))
                neighbours[("from window" if number in outputs[position] else "into window", *end)] += 1

    reach, pins_reached = Counter(), defaultdict(set)
    for position in window:
        for forward in (False, True):
            groups = {}
            for end, key in cone(position, forward):
                groups.setdefault(end, set()).add(key)
            for end, keys in groups.items():
                group = ("fan-out" if forward else "fan-in", *end)
                reach[group] += 1
                pins_reached[group] |= keys

    registers = Counter(bus_of(names[position]) for position in window if REGISTERS.match(masters[position]))
    lines = [f"# {len(window)} cells of {unit} in {region}, {sum(registers.values())} of them registers"]
    lines += [f"# {cut[side]} {side} cones stopped at 4000 cells, so their ends are incomplete"
              for side in ("fan-in", "fan-out") if cut[side]]
    lines += [f"# register bus in the window: {bus} ({count})" for bus, count in registers.most_common()]
    lines += ["", "link\tend\towner\tpin_or_bus\tend_region\tpins"]
    lines += ["\t".join([*key, str(count)]) for key, count in sorted(neighbours.items(), key=lambda item: -item[1])]
    lines += ["", "cone\tend\towner\tpin_or_bus\tend_region\twindow_cells\tend_pins"]
    lines += ["\t".join([*key, str(count), str(len(pins_reached[key]))])
              for key, count in sorted(reach.items(), key=lambda item: -item[1])]
    Path(path).write_text("\n".join(lines) + "\n")
    return len(window)


# Picture

def colour_of(unit):
    return COLOURS["bank"] if unit.startswith("bank ") else COLOURS.get(unit, 0x000000)


def draw(path, layout, sizes, units, rows, macros, width, comment):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    cellview = view.create_layout(True)
    picture = view.cellview(cellview).layout()
    picture.dbu = 0.001
    top = picture.create_cell("UNITS")
    layer_numbers = {}

    def layer(key, fill, frame, solid=True, line=1):
        if key not in layer_numbers:
            number = len(layer_numbers) + 1
            layer_numbers[key] = picture.layer(number, 0)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0 if solid else 1
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        return top.shapes(layer_numbers[key])

    # Cells first, then outline and macros, then each unit's box and centre on top
    groups = defaultdict(list)
    for position, unit in enumerate(units):
        if unit is not None:
            groups[unit].append(position)
    background = ["clock", "reset", "scan", "spare", "unassigned"]
    order = background + [row["unit"] for row in rows if row["unit"] not in background
                          and not row["unit"].startswith("engine ")]
    order += [row["unit"] for row in rows if row["unit"].startswith("engine ")]
    for unit in order:
        shapes = layer(("cells", unit), colour_of(unit), colour_of(unit))
        for position in groups.get(unit, []):
            cell_width, cell_height = sizes[layout["masters"][position]]
            x, y = layout["x"][position], layout["y"][position]
            shapes.insert(db.DBox(x, y, x + max(cell_width, 2.5), y + cell_height))
    layer("outline", 0x000000, 0x000000, solid=False, line=2).insert(
        db.DPolygon([db.DPoint(x, y) for x, y in layout["die"]]))
    macro_shapes = layer("macros", 0xd0d0d0, 0x707070)
    for box in macros:
        macro_shapes.insert(db.DBox(*box))

    labels = layer("labels", 0x000000, 0x000000)

    def text(string, x, y, size=34):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.size = size
        return label

    for row in rows:
        if row["unit"] in ("clock", "reset", "scan", "spare", "unassigned"):
            continue
        colour = colour_of(row["unit"])
        layer(("box", colour), colour, colour, solid=False, line=2).insert(db.DBox(*row["box"]))
        x, y = row["centre"]
        labels.insert(db.DBox(x - 6, y - 6, x + 6, y + 6))
        labels.insert(text(row["unit"], x + 10, y + 4))

    # Legend in the notch
    corner_x, corner_y = notch_corner(layout["die"])
    legend = [row["unit"] for row in rows if not row["unit"].startswith("bank ")] + ["bank 0 to 7"]
    for line, unit in enumerate(legend):
        x, y = corner_x + 80, max(y for _, y in layout["die"]) - 60 - 38 * line
        colour = colour_of("bank 0" if unit.startswith("bank") else unit)
        layer(("cells", unit if not unit.startswith("bank") else "bank 0"), colour, colour).insert(
            db.DBox(x, y, x + 28, y + 28))
        labels.insert(text(unit, x + 45, y + 4))
    labels.insert(text(comment, corner_x + 80, corner_y + 30, 28))

    view.select_cell(top.cell_index(), cellview)
    view.max_hier()
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    margin = 20.0
    box = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    height = int(round(width * box.height() / box.width()))
    view.zoom_box(box)
    raw = str(path) + ".raw.png"
    view.save_image(raw, width, height)
    image = lay.PixelBuffer.read_png(raw)
    Path(raw).unlink()
    pixels = numpy.frombuffer(image.to_bytes()[8:], dtype=numpy.uint8).reshape(image.height(), image.width(), 4)
    pixels = numpy.ascontiguousarray(pixels[:, :, 2::-1])

    # The picture has a few flat colours, so a palette keeps the file small
    palette, indices = numpy.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True)
    if len(palette) <= 256:
        rows = indices.astype(numpy.uint8).reshape(image.height(), image.width())
        header = struct.pack(">IIBBBBB", image.width(), image.height(), 8, 3, 0, 0, 0)
        body = chunk(b"PLTE", palette.astype(numpy.uint8).tobytes())
        data = b"".join(b"\x00" + row.tobytes() for row in rows)
    else:
        header = struct.pack(">IIBBBBB", image.width(), image.height(), 8, 2, 0, 0, 0)
        body = b""
        data = filtered_rows(pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + body)
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(data, 9)))
        handle.write(chunk(b"IEND", b""))


# Guided units

def parse_guided(texts, regions, planned, rows):
    known = {row["unit"] for row in rows}
    guided = []
    for text in texts:
        unit, _, region = text.partition("=")
        unit = unit.strip()
        names = [name.strip() for name in region.split("+")] if region.strip() else planned.get(unit, [])
        if unit not in known:
            raise Unreadable(f"--guided names {unit!r}, which is no unit of this layout")
        if not names:
            raise Unreadable(f"--guided {unit!r} names no region and the plan gives it none")
        missing = [name for name in names if name not in regions]
        if missing:
            raise Unreadable(f"--guided {unit!r} names {missing[0]!r}, which is no region; regions: "
                             + ", ".join(regions))
        guided.append((unit, names))
    return guided


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="folder for the tables, the picture and the links")
    parser.add_argument("--run", help="run named in the table's first line and the picture")
    parser.add_argument("--stage", default="eco", help="stage named with the run")
    parser.add_argument("--rst", help="list-table to write, besides the TSVs in --out")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--cells", action="store_true", help="also write every cell's unit to cells.tsv")
    parser.add_argument("--links", action="append", default=[], metavar="UNIT@REGION",
                        help="write where the nets of a unit's cells in a region lead")
    parser.add_argument("--check", action="store_true", help="fail unless each guided unit keeps its share")
    parser.add_argument("--guided", action="append", default=[], metavar="UNIT=REGION[+REGION]",
                        help="unit held to a region, or to its planned region when none is given")
    parser.add_argument("--share", type=float, default=0.5, help="least share of a guided unit's cells in its region")
    args = parser.parse_args()
    if (args.rst or args.png) and not args.run:
        parser.error("--rst and --png need --run")
    if bool(args.check) != bool(args.guided):
        parser.error("--check and --guided go together")

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sizes = lef_sizes()
    pins_of = cell_pins()
    layout = read_layout(args.def_file)
    regions, partition, planned, macros = floorplan_regions(layout, sizes)
    units, hops, kinds, cells = assign_units(layout, sizes, pins_of)
    rows = unit_rows(layout, sizes, units, hops, regions, partition, planned)
    guided = parse_guided(args.guided, regions, planned, rows)

    write_tsv(out / "units.tsv", rows)
    write_region_tsv(out / "unit_regions.tsv", rows, regions, partition)
    if args.rst:
        write_rst(args.rst, rows, args.run, args.stage)
    if args.cells:
        names, masters = layout["names"], layout["masters"]
        placed = [position for position, unit in enumerate(units) if unit is not None]
        xs, ys = centres(layout, sizes, placed)
        where = region_of_cells(xs, ys, regions, partition)
        lines = ["instance\tcell\tx\ty\tunit\thops\tregion"]
        lines += [f"{names[position]}\t{masters[position]}\t{x:.2f}\t{y:.2f}\t{units[position]}\t"
                  f"{'-' if hops[position] is None else hops[position]}\t{place}"
                  for position, x, y, place in zip(placed, xs, ys, where)]
        (out / "cells.tsv").write_text("\n".join(lines) + "\n")
    if args.png:
        draw(args.png, layout, sizes, units, rows, macros, args.width,
             f"Generated by scripts/unit_map.py from the {args.stage} DEF of run {args.run}")
    unassigned = sum(row["cells"] for row in rows if row["unit"] == "unassigned")
    print(f"unit_map: {sum(row['cells'] for row in rows)} standard cells of {args.def_file} in {len(rows)} classes, "
          f"{unassigned} unassigned, {time.time() - started:.0f} s")

    for text in args.links:
        unit, _, region = text.partition("@")
        if region not in partition:
            raise Unreadable(f"--links {text!r}: {region!r} is no region of the partition")
        target = out / f"links_{unit.replace(' ', '_')}_{region.replace(' ', '_')}.tsv"
        count = write_links(target, layout, sizes, pins_of, units, kinds, cells, regions, partition, unit, region)
        print(f"wrote {target}: nets of {count} cells of {unit} in {region}")

    failed = 0
    for unit, names in guided:
        row = next(row for row in rows if row["unit"] == unit)
        xs, ys = centres(layout, sizes, [position for position, owner in enumerate(units) if owner == unit])
        share = inside_share(xs, ys, regions, names)
        passed = share >= args.share
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} guided {unit}: {100 * share:.1f}% of {row['cells']} cells in "
              f"{' + '.join(names)}, {100 * args.share:.0f}% wanted; most in {row['main']} "
              f"({100 * row['main_share']:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    # Anything that stops the map ends with 2, so that it never reads as a guided unit that failed (1)
    try:
        sys.exit(main())
    except (Unreadable, KeyError, ValueError, OSError) as error:
        print(f"FAIL unit_map: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)

#!/usr/bin/env python3
"""Cells, area and power that hold repair added at each layout stage, and the endpoints behind them."""
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ("synth", "place", "cts", "grt", "route", "finish", "eco")
REPAIR_STAGES = ("cts", "grt", "route", "eco")
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_MASTER = re.compile(r"sg13g2_dlygate")
CHAIN_MASTER = re.compile(r"sg13g2_(buf|dlygate)")
PHYSICAL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
PIN_CLASSES = {"D": "data", "SCD": "scan data", "SCE": "scan enable", "RESET_B": "reset", "SET_B": "set",
               "GATE": "clock gate enable"}
POWER_FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")
UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}


class Unusable(Exception):
    pass


def plain(name):
    """Escaped Verilog names lose their backslash, as the power table writes them."""
    return name.strip().lstrip("\\").replace("\\", "")


# Kit views

def lef_macros(path):
    """SIZE and signal pin directions of every MACRO of one LEF."""
    if not path.exists():
        raise Unusable(f"no LEF {path}")
    macros = {}
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", path.read_text(), re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not size:
            raise Unusable(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            pins[pin] = direction.group(1).lower() if direction else "unknown"
        macros[name] = {"area": float(size.group(1)) * float(size.group(2)), "pins": pins}
    if not macros:
        raise Unusable(f"{path} holds no MACRO")
    return macros


def groups_named(text, keyword):
    """Name and body of every Liberty group keyword (NAME) { ... }, braces balanced."""
    for match in re.finditer(r'^\s*' + keyword + r'\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', text, re.M):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise Unusable(f"unbalanced Liberty group {keyword} ({match.group(1)})")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def liberty_cells(path):
    """Pin directions, clock pins, sequential kind and leakage of every cell of one Liberty file."""
    if not path.exists():
        raise Unusable(f"no Liberty file {path}")
    text = path.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    if not unit or unit.group(1) not in UNITS:
        raise Unusable(f"{path}: no leakage power unit that can be read")
    scale = UNITS[unit.group(1)]
    starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M))
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        clocks = set()
        for pin, pin_body in groups_named(body, "pin"):
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            pins[pin] = direction.group(1) if direction else "unknown"
            if re.search(r'^\s*clock\s*:\s*"?true', pin_body, re.M):
                clocks.add(pin)
        sequential = bool(re.search(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell',
                                    body, re.M))
        leakage = re.search(r'^\s*cell_leakage_power\s*:\s*"?([0-9.eE+-]+)', body, re.M)
        cells[match.group(1)] = {"pins": pins, "clocks": clocks, "sequential": sequential,
                                 "leakage_w": float(leakage.group(1)) * scale if leakage else None}
    if not cells:
        raise Unusable(f"{path} holds no cell")
    return cells


class Kit:
    def __init__(self, root):
        self.root = Path(root)
        self.lef = lef_macros(self.root / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef")
        self.liberty = liberty_cells(self.root / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
        self.memories = {}

    def is_memory(self, master):
        if master in self.lef:
            return False
        if master not in self.memories:
            path = self.root / "sg13g2_sram" / "lef" / f"{master}.lef"
            if not path.exists():
                raise Unusable(f"cell {master} is neither a standard cell nor a memory of the kit")
            self.memories[master] = lef_macros(path)[master]
        return True

    def area(self, master):
        if self.is_memory(master):
            return self.memories[master]["area"]
        return self.lef[master]["area"]

    def cell(self, master):
        if master not in self.liberty:
            raise Unusable(f"cell {master} has no Liberty view")
        return self.liberty[master]


# Netlists

def instance_masters(path, top):
    """Instance name -> master of a flat netlist, read quickly for the stage comparison."""
    if not path.exists():
        raise Unusable(f"no netlist {path}")
    text = path.read_text()
    if not re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M):
        raise Unusable(f"{path} has no module {top}")
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) in KEYWORDS:
            continue
        name = plain(match.group(2))
        if name in masters:
            raise Unusable(f"{path}: instance {name} appears twice")
        masters[name] = match.group(1)
    if not masters:
        raise Unusable(f"{path} holds no instance")
    return masters


def port_bits(declaration):
    match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", declaration, re.S)
    if not match:
        raise Unusable(f"unreadable port declaration: {declaration[:80]}")
    names = [plain(name) for name in match.group(4).split(",")]
    if match.group(2) is None:
        return match.group(1), names
    high, low = int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return match.group(1), [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]


def connectivity(path, top):
    """Every instance's pins and nets, and the output ports, of a flat netlist."""
    text = path.read_text()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Unusable(f"{path} has no module {top}")
    instances = {}
    outputs = set()
    aliases = []
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            direction, bits = port_bits(statement)
            if direction != "input":
                outputs.update(bits)
            continue
        if word == "wire":
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not match:
                raise Unusable(f"{path}: unreadable assignment: {statement[:80]}")
            aliases.append((plain(match.group(2)), plain(match.group(1))))
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unusable(f"{path}: unreadable statement: {statement[:80]}")
        body = match.group(3)
        pins = []
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                width = len(parts)
                pins += [(f"{pin}[{width - 1 - index}]", plain(part)) for index, part in enumerate(parts) if part]
            elif value:
                pins.append((pin, plain(value)))
        if body.strip() and not pins and body.count("."):
            raise Unusable(f"{path}: unreadable connections of {match.group(2)}")
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, outputs, aliases


# Stage comparison

def compare_stages(build, top, stages, repair_stages):
    """Hold cells that each stage added, and the cells that it resized into delay cells."""
    added = {}
    removed = {}
    resized = {}
    previous = None
    for stage in stages:
        current = instance_masters(build / stage / f"{top}.v", top)
        if previous is not None:
            new = [name for name in current if name not in previous]
            added[stage] = {name: current[name] for name in new
                            if HOLD_NAME.match(name) or DELAY_MASTER.match(current[name])}
            removed[stage] = {name for name in previous
                              if name not in current and (HOLD_NAME.match(name) or DELAY_MASTER.match(previous[name]))}
            resized[stage] = {name: (previous[name], current[name]) for name in current
                              if name in previous and not HOLD_NAME.match(name) and previous[name] != current[name]
                              and DELAY_MASTER.match(current[name])}
            named = sum(1 for name in added[stage] if HOLD_NAME.match(name))
            if stage in repair_stages and not named:
                raise Unusable(f"stage {stage} repairs hold but adds no cell named hold*: its hold cells are "
                               "renamed or absent, or the netlist is not that stage's")
        previous = current
    return added, removed, resized, previous


# Power

def read_power(path, final):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell") + POWER_FIELDS:
            if field not in (reader.fieldnames or []):
                raise Unusable(f"{path} has no column {field}")
        for number, row in enumerate(reader, start=2):
            try:
                power[plain(row["instance"])] = (row["cell"], *(float(row[field]) for field in POWER_FIELDS))
            except (TypeError, ValueError):
                raise Unusable(f"{path}:{number}: unreadable row")
    missing = [name for name in final if name not in power]
    extra = [name for name in power if name not in final]
    if missing or extra:
        example = (missing or extra)[0]
        raise Unusable(f"{path} is not the final layout's table: {len(missing)} instances of the netlist are "
                       f"missing from it and {len(extra)} rows name no instance (such as {example})")
    wrong = [name for name in final if power[name][0] != final[name]]
    if wrong:
        raise Unusable(f"{path}: {len(wrong)} instances have another cell than in the netlist, such as {wrong[0]}")
    return power


def liberty_power(final, kit):
    power = {}
    for name, master in final.items():
        if kit.is_memory(master):
            continue
        leakage = kit.cell(master)["leakage_w"]
        if leakage is None:
            raise Unusable(f"cell {master} has no leakage in the Liberty file")
        power[name] = (master, None, None, leakage, None)
    return power


# Endpoints

class Tracer:
    def __init__(self, instances, outputs, aliases, kit):
        self.kit = kit
        self.instances = instances
        self.outputs = outputs
        self.loads = defaultdict(list)
        self.memo = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins:
                if self.direction(master, pin) in ("input", "inout"):
                    self.loads[net].append((name, pin))
        for source, target in aliases:
            self.loads[source].append(("=", target))

    def direction(self, master, pin):
        if self.kit.is_memory(master):
            direction = self.kit.memories[master]["pins"].get(pin)
        else:
            direction = self.kit.cell(master)["pins"].get(pin)
        if direction is None:
            raise Unusable(f"cell {master} has no pin {pin}")
        return direction

    def output_nets(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins if self.direction(master, pin) == "output"]

    def endpoints(self, net, through):
        """Endpoints in the forward cone of a net, through every combinational cell or through the
        buffers and delay cells alone."""
        key = (net, through)
        if key in self.memo:
            cached = self.memo[key]
            if cached is None:
                raise Unusable(f"combinational loop through net {net}")
            return cached
        self.memo[key] = None
        found = set()
        if net in self.outputs:
            found.add(("port", net))
        for name, pin in self.loads.get(net, ()):
            if name == "=":
                found |= self.endpoints(pin, through)
                continue
            master = self.instances[name][0]
            if self.kit.is_memory(master):
                found.add((name, pin))
                continue
            cell = self.kit.cell(master)
            if cell["sequential"]:
                if pin not in cell["clocks"]:
                    found.add((name, pin))
                continue
            if through == "chain" and not CHAIN_MASTER.match(master):
                continue
            for out in self.output_nets(name):
                found |= self.endpoints(out, through)
        result = frozenset(found)
        self.memo[key] = result
        return result

    def cone(self, name, through="logic"):
        cone = set()
        for net in self.output_nets(name):
            cone |= self.endpoints(net, through)
        return cone


def pin_class(tracer, endpoint):
    name, pin = endpoint
    if name == "port":
        return "output port"
    if tracer.kit.is_memory(tracer.instances[name][0]):
        return "SRAM input"
    return PIN_CLASSES.get(pin, f"pin {pin}")


def endpoint_group(endpoint):
    """A register or port group: the name with every index as [*], without the flop suffix and bit."""
    name, pin = endpoint
    if name == "port":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    group = re.sub(r"\[\d+\]", "[*]", name)
    return group + "/" + re.sub(r"\[\d+\]$", "", pin)


# Report

def totals(names, power, kit, masters, base=None):
    area = sum(kit.area(masters[name]) - (kit.area(base[name]) if base else 0.0) for name in names)
    sample = next(iter(power.values()))
    sums = []
    for index in range(1, 5):
        values = [power[name][index] for name in names if name in power]
        sums.append(None if sample[index] is None or None in values else sum(values))
    return area, sums


def as_watts(value):
    return "n/a" if value is None else f"{value:.4e}"


def fmt(value, scale=1e6, digits=1):
    return "n/a" if value is None else f"{value * scale:.{digits}f}"


def analyse(args):
    build = Path(args.build)
    kit = Kit(args.kit)
    stages = STAGES
    added, removed, resized, final = compare_stages(build, args.top, stages, REPAIR_STAGES)

    origin = {}
    for stage in stages[1:]:
        for name in added[stage]:
            origin[name] = stage
    surviving = {name: stage for name, stage in origin.items() if name in final}
    if not surviving:
        raise Unusable("the final netlist holds no hold cell")
    for stage in stages[1:]:
        stray = [name for name in removed[stage] if HOLD_NAME.match(name) and name not in origin]
        if stray:
            raise Unusable(f"stage {stage} removes hold cells that no stage added, such as {stray[0]}")

    # Buffers that a stage turned into delay cells and that stayed so
    first_master = {}
    resized_at = {}
    for stage in stages[1:]:
        for name, (before, _) in resized[stage].items():
            first_master.setdefault(name, before)
            resized_at.setdefault(name, stage)
    turned = {name: stage for name, stage in resized_at.items()
              if name in final and DELAY_MASTER.match(final[name]) and not DELAY_MASTER.match(first_master[name])}

    table = args.power or build / "signoff" / "power" / "instances.tsv"
    if args.power or table.exists():
        args.power = table
        power = read_power(table, final)
        power_source = f"instance power table {args.power}"
    else:
        power = liberty_power(final, kit)
        power_source = "Liberty leakage at the typical corner (no power table, so no switching or internal power)"

    block = [name for name, master in final.items() if not kit.is_memory(master) and not PHYSICAL_MASTER.match(master)]
    memories = [name for name, master in final.items() if kit.is_memory(master)]
    block_area = sum(kit.area(final[name]) for name in block)
    memory_area = sum(kit.area(final[name]) for name in memories)
    block_power = totals(block + memories, power, kit, final)[1] if args.power else totals(block, power, kit, final)[1]

    instances, outputs, aliases = connectivity(build / stages[-1] / f"{args.top}.v", args.top)
    if set(instances) != set(final):
        raise Unusable("the final netlist reads differently in its two passes")
    tracer = Tracer(instances, outputs, aliases, kit)
    cones = {}
    chains = {}
    for name in list(surviving) + list(turned):
        cones[name] = tracer.cone(name)
        chains[name] = tracer.cone(name, "chain")
        if not cones[name]:
            raise Unusable(f"hold cell {name} reaches no endpoint")

    # Per stage and master
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    stage_rows = []
    for stage in stages[1:]:
        names = [name for name, origin_stage in surviving.items() if origin_stage == stage]
        turned_here = [name for name, origin_stage in turned.items() if origin_stage == stage]
        for master, count in sorted(Counter(final[name] for name in names).items()):
            area, sums = totals([name for name in names if final[name] == master], power, kit, final)
            rows.append([stage, "added", master, count, f"{area:.1f}", *[as_watts(value) for value in sums]])
        if turned_here:
            # The table holds a resized cell's whole power, not what the resize added to it
            area = totals(turned_here, power, kit, final, first_master)[0]
            rows.append([stage, "resized", "delay cells", len(turned_here), f"{area:.1f}", "n/a", "n/a", "n/a", "n/a"])
        area, sums = totals(names, power, kit, final)
        stage_rows.append({"stage": stage, "cells": len(names), "removed_later": len(added[stage]) - len(names),
                           "area": area, "power": sums,
                           "endpoints": len(set().union(*(cones[name] for name in names))) if names else 0,
                           "turned": len(turned_here),
                           "turned_area": totals(turned_here, power, kit, final, first_master)[0]})

    every = list(surviving)
    area, sums = totals(every, power, kit, final)
    rows.append(["total", "added", "all", len(every), f"{area:.1f}", *[as_watts(value) for value in sums]])
    turned_area, turned_power = totals(list(turned), power, kit, final, first_master)
    if turned:
        rows.append(["total", "resized", "delay cells", len(turned), f"{turned_area:.1f}", "n/a", "n/a", "n/a", "n/a"])
    ends = set().union(*(cones[name] for name in every))
    direct = set().union(*(chains[name] for name in every))
    turned_ends = set().union(*(cones[name] for name in turned)) if turned else set()

    with open(out / "hold_cost.tsv", "w") as handle:
        handle.write("stage\tkind\tmaster\tcells\tarea_um2\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")

    # Endpoint groups, each hold cell shared evenly among the endpoints of its cone
    share = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_stage = defaultdict(lambda: defaultdict(float))
    for name in every:
        part = 1.0 / len(cones[name])
        watts = power[name][4] if power[name][4] is not None else power[name][3]
        for endpoint in cones[name]:
            share[endpoint][0] += part
            share[endpoint][1] += kit.area(final[name]) * part
            share[endpoint][2] += watts * part
            by_stage[endpoint][surviving[name]] += part
    with open(out / "endpoints.tsv", "w") as handle:
        handle.write("endpoint\tpin_class\tgroup\thold_cells\tarea_um2\tpower_w\tstages\tpadded_by_chain\n")
        for endpoint in sorted(ends):
            label = endpoint[1] if endpoint[0] == "port" else f"{endpoint[0]}/{endpoint[1]}"
            stages_here = ",".join(f"{stage}:{cells:.2f}" for stage, cells in sorted(by_stage[endpoint].items()))
            handle.write(f"{label}\t{pin_class(tracer, endpoint)}\t{endpoint_group(endpoint)}\t"
                         f"{share[endpoint][0]:.3f}\t{share[endpoint][1]:.2f}\t{share[endpoint][2]:.3e}\t"
                         f"{stages_here}\t{'yes' if endpoint in direct else 'no'}\n")

    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    class_stage = defaultdict(lambda: defaultdict(float))
    for endpoint in ends:
        kind = pin_class(tracer, endpoint)
        for table, key in ((classes, kind), (groups, endpoint_group(endpoint))):
            table[key][0] += 1
            for index in range(3):
                table[key][index + 1] += share[endpoint][index]
        for stage, cells in by_stage[endpoint].items():
            class_stage[kind][stage] += cells
    widest = max((len(cones[name]), name) for name in every)

    # Summary
    watts_label = "total uW" if sums[3] is not None else "leakage uW"
    lines = [f"hold repair cost of run {args.run} from {build} (stage netlists {', '.join(stages)})",
             f"power: {power_source}", "",
             "stage   cells  removed later  area um2  leakage uW  switching uW  internal uW  total uW  endpoints"]
    for row in stage_rows:
        lines.append(f"{row['stage']:7} {row['cells']:5d} {row['removed_later']:14d} {row['area']:9.1f} "
                     f"{fmt(row['power'][2], 1e6, 3):>11} {fmt(row['power'][1], 1e6, 1):>13} "
                     f"{fmt(row['power'][0], 1e6, 1):>12} {fmt(row['power'][3], 1e6, 1):>9} {row['endpoints']:10d}")
    lines.append(f"total   {len(every):5d} {'':14} {area:9.1f} {fmt(sums[2], 1e6, 3):>11} {fmt(sums[1], 1e6, 1):>13} "
                 f"{fmt(sums[0], 1e6, 1):>12} {fmt(sums[3], 1e6, 1):>9} {len(ends):10d}")
    lines.append("")
    lines.append(f"block: {len(block)} standard cells without filler and decap, {block_area:.0f} um2 of them and "
                 f"{memory_area:.0f} um2 of {len(memories)} SRAMs, power {fmt(block_power[3], 1e3, 2)} mW, "
                 f"leakage {fmt(block_power[2], 1e6, 1)} uW" + ("" if args.power else " (standard cells alone)"))
    lines.append(f"share of the block: {100 * len(every) / len(block):.2f}% of the cells, "
                 f"{100 * area / block_area:.2f}% of the standard-cell area "
                 f"({100 * area / (block_area + memory_area):.2f}% with the SRAMs), "
                 + (f"{100 * sums[3] / block_power[3]:.3f}% of the power, " if sums[3] is not None else "")
                 + f"{100 * sums[2] / block_power[2]:.2f}% of the leakage")
    lines.append(f"endpoints: {len(ends)} in the cones of the hold cells, {len(direct)} of them reached through "
                 f"buffers and delay cells alone; the widest cone is {widest[1]}'s, {widest[0]} endpoints")
    lines.append(f"resized: {len(turned)} buffers became delay cells and stayed so, +{turned_area:.1f} um2, "
                 f"{len(turned_ends)} endpoints in their cones, {len(turned_ends - ends)} of them beyond the hold "
                 f"cells' own; their whole power is {fmt(turned_power[3] if sums[3] is not None else turned_power[2], 1e6, 1)} "
                 f"uW ({'total' if sums[3] is not None else 'leakage'}). Other resizes of a stage cannot be told from "
                 "its setup and slew repair's, and are not counted.")
    lines.append("")
    columns = [stage for stage in stages[1:] if any(class_stage[kind][stage] for kind in class_stage)]
    lines.append(f"{'endpoints by pin':20} endpoints  hold cells  area um2  {watts_label}   "
                 + "  ".join(f"{stage:>6}" for stage in columns))
    for key, (count, cells, cell_area, watts) in sorted(classes.items(), key=lambda item: -item[1][1]):
        lines.append(f"{key:20} {count:9d} {cells:11.1f} {cell_area:9.1f} {watts * 1e6:9.2f}   "
                     + "  ".join(f"{class_stage[key][stage]:6.0f}" for stage in columns))
    lines.append("")
    lines.append(f"the {args.groups} endpoint groups with most hold cells (cells, area, {watts_label}, endpoints)")
    for key, (count, cells, cell_area, watts) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        lines.append(f"{cells:8.1f} {cell_area:8.1f} {watts * 1e6:7.2f} {count:5d}  {key}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Table for the run record
    power_note = ("power at the typical corner with the virus workload's activity" if args.power else
                  "leakage from the typical Liberty file alone")
    rst = [f".. Generated by scripts/hold_cost.py (make hold-cost) from the stage netlists of run {args.run}, "
           "not edited by hand.", "",
           f".. list-table:: Hold cells of run {args.run} by the stage that added them, as they stand in the "
           f"final layout ({power_note})",
           "   :header-rows: 1", "", "   * - Stage", "     - Cells", "     - Removed later", "     - Area (um2)",
           "     - Leakage (uW)", "     - Switching (uW)", "     - Internal (uW)", "     - Total (uW)",
           "     - Endpoints"]
    for row in stage_rows:
        rst += [f"   * - {row['stage']}", f"     - {row['cells']:,}", f"     - {row['removed_later']}",
                f"     - {row['area']:,.0f}", f"     - {fmt(row['power'][2], 1e6, 3)}",
                f"     - {fmt(row['power'][1], 1e6, 1)}", f"     - {fmt(row['power'][0], 1e6, 1)}",
                f"     - {fmt(row['power'][3], 1e6, 1)}", f"     - {row['endpoints']:,}"]
    rst += ["   * - all", f"     - {len(every):,}", f"     - {sum(row['removed_later'] for row in stage_rows)}",
            f"     - {area:,.0f}", f"     - {fmt(sums[2], 1e6, 3)}", f"     - {fmt(sums[1], 1e6, 1)}",
            f"     - {fmt(sums[0], 1e6, 1)}", f"     - {fmt(sums[3], 1e6, 1)}", f"     - {len(ends):,}",
            "   * - share of the block", f"     - {100 * len(every) / len(block):.2f}%", "     -",
            f"     - {100 * area / block_area:.2f}%", f"     - {100 * sums[2] / block_power[2]:.2f}%"]
    for index in (1, 0, 3):
        rst.append("     - " + (f"{100 * sums[index] / block_power[index]:.3f}%" if sums[index] is not None else "n/a"))
    rst += ["     -", ""]
    (out / "hold_cost.rst").write_text("\n".join(rst) + "\n")


# Planted faults

def plant(case, build, folder, top, power):
    """A copy of the build that links every stage netlist but the one that the case changes."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for stage in STAGES:
        (folder / stage).mkdir(exist_ok=True)
        source = build / stage / f"{top}.v"
        target = folder / stage / f"{top}.v"
        if case["edit"] == "drop_stage" and case["stage"] == stage:
            continue
        if case.get("stage") != stage or case["edit"] in ("none", "strip_power"):
            target.symlink_to(source.resolve())
            continue
        text = source.read_text()
        if case["edit"] == "rename_hold":
            text = re.sub(r"^(\s*\w+\s+)hold(\d+)(\s*\()", r"\1pad\2\3", text, flags=re.M)
        elif case["edit"] == "drop_hold":
            before = instance_masters(build / STAGES[STAGES.index(stage) - 1] / f"{top}.v", top)
            def keep(match):
                return "" if HOLD_NAME.match(match.group(2)) and match.group(2) not in before else match.group(0)
            text = re.sub(r"^\s*(\w+)\s+(hold\d+)\s*\([^;]*;\n", keep, text, flags=re.M)
        else:
            raise Unusable(f"unknown fault edit {case['edit']}")
        if text == source.read_text():
            raise Unusable(f"the edit {case['edit']} changes nothing in the {stage} netlist")
        target.write_text(text)
    table = None
    if power:
        table = folder / "instances.tsv"
        if case["edit"] == "strip_power":
            with open(power) as source, open(table, "w") as target:
                for line in source:
                    if not line.startswith("hold"):
                        target.write(line)
        else:
            table.symlink_to(Path(power).resolve())
    return table


def run_faults(args):
    build = Path(args.build)
    cases = sorted(Path(args.faults).glob("*.json"))
    if not cases:
        print(f"FAIL faults: no cases in {args.faults}")
        return 1
    power = args.power
    if not power and (build / "signoff" / "power" / "instances.tsv").exists():
        power = build / "signoff" / "power" / "instances.tsv"
    missed = 0
    for case_file in cases:
        case = json.loads(case_file.read_text())
        folder = Path(args.out) / case_file.stem
        try:
            table = plant(case, build, folder, args.top, power)
        except (Unusable, OSError) as error:
            print(f"FAIL fault {case_file.stem}: could not be planted ({error})")
            missed += 1
            continue
        command = [sys.executable, __file__, str(folder), "--run", "fault", "--out", str(folder / "out"),
                   "--kit", args.kit, "--top", args.top] + (["--power", str(table)] if table else [])
        result = subprocess.run(command, capture_output=True, text=True)
        message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
        if "fails" not in case:
            if result.returncode == 0:
                print(f"PASS case {case_file.stem}: passes as it must")
            else:
                print(f"FAIL case {case_file.stem}: exit {result.returncode} on an unchanged build: {message}")
                missed += 1
        elif result.returncode != 0 and message.startswith("hold_cost:") and case["fails"] in message:
            print(f"PASS fault {case_file.stem}: fails as it must ({message})")
        else:
            print(f"FAIL fault {case_file.stem}: exit {result.returncode}, wanted a failure naming "
                  f"'{case['fails']}', got: {message or 'no message'}")
            missed += 1
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder with a netlist of every stage")
    parser.add_argument("--run", help="run named in the table")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--power", help="instance power table of the last whole sign-off run on the final layout, by default "
                        "signoff/power/instances.tsv of the build; without one, leakage comes from the Liberty file")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--top", default="nidd_topo")
    parser.add_argument("--groups", type=int, default=15, help="endpoint groups listed")
    parser.add_argument("--faults", help="folder of fault cases, each of which must fail")
    args = parser.parse_args()

    if not args.faults and not args.run:
        parser.error("name the run with --run")
    sys.setrecursionlimit(100000)
    if args.faults:
        return run_faults(args)
    try:
        analyse(args)
    except (Unusable, OSError) as error:
        sys.exit(f"hold_cost: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

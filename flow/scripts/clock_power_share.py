#!/usr/bin/env python3
"""Clock cells' share of the workload power around each rail's worst pin, from a sign-off run."""
import argparse
import csv
import math
import re
import sys

CLOCK_MASTERS = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|clkbuf|clkinv)_")


def fail(message):
    sys.exit(f"clock_power_share: {message}")


def plain(name):
    """The DEF and the drop tables escape brackets (u_a\\[3\\]); the power table does not."""
    return name.replace("\\", "")


def clock_nets(def_path):
    """Instance pins on every net that the DEF marks USE CLOCK."""
    pins = set()
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            head = text.split("+ ROUTED")[0].split("+ USE")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst != "PIN":
                    pins.add(plain(inst))
    if not in_nets:
        fail(f"{def_path} has no NETS section")
    if not pins:
        fail(f"{def_path} marks no net USE CLOCK")
    return pins


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column {field}")
        for row in reader:
            try:
                power[plain(row["instance"])] = (row["cell"], float(row["total_w"]))
            except (TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_voltages(path):
    positions = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column {field}")
        for row in reader:
            try:
                x, y = float(row["X location"]), float(row["Y location"])
                float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
            positions.setdefault(plain(row["Instance"]), []).append((x, y))
    if not positions:
        fail(f"{path} holds no pin")
    return positions


def locate(power, positions):
    """Each instance's points: its own pins, or a macro's grid nodes, named INSTANCE_NUMBER."""
    nodes = {}
    for name, points in positions.items():
        base, _, number = name.rpartition("_")
        if number.isdigit() and base in power and base not in positions:
            nodes.setdefault(base, []).extend(points)
    located = {}
    for name in power:
        located[name] = positions.get(name) or nodes.get(name) or []
    return located


def worst_pin(path, ground):
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else -volts
            if worst is None or drop > worst[0]:
                worst = (drop, float(row["X location"]), float(row["Y location"]), row["Instance"], volts)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of the run")
    parser.add_argument("--voltage", required=True, nargs=2, action="append", metavar=("NET", "CSV"),
                        help="ir/NET.voltage.csv of the run, once for each rail")
    parser.add_argument("--ground", action="append", default=[], help="nets whose drop is a rise (VSS)")
    parser.add_argument("--radius", type=float, default=200.0)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--without", help="write a copy of the power table with the clock cells near "
                        "any worst pin at zero, the most that spreading them could take away")
    args = parser.parse_args()

    clocked = clock_nets(args.def_path)
    power = read_power(args.power)
    clock_cells = {name for name in clocked if name in power and CLOCK_MASTERS.match(power[name][0])}
    if not clock_cells:
        fail("no clock buffer, inverter or gate has power in the run")
    total_all = sum(watts for _, watts in power.values())
    clock_all = sum(power[name][1] for name in clock_cells)

    print(f"whole block: {total_all * 1e3:.2f} mW, clock cells {clock_all * 1e3:.2f} mW "
          f"({100 * clock_all / total_all:.1f}%) in {len(clock_cells)} cells")
    print("| rail | worst pin (um) | drop (mV) | power within radius (mW) | clock cells (mW) | share | clock cells |")
    print("|---|---|---|---|---|---|---|")
    removed = set()
    for net, path in args.voltage:
        located = locate(power, read_voltages(path))
        missing = sum(watts for name, (_, watts) in power.items() if not located[name])
        if missing > 0.01 * total_all:
            fail(f"{net}: {missing * 1e3:.2f} mW of the power table has no position in {path}")
        ground = net in args.ground
        drop, x, y, instance, volts = worst_pin(path, ground)
        near_total = 0.0
        near_clock = 0.0
        near_count = 0
        for name, (cell, points) in ((name, (power[name][0], located[name])) for name in power):
            if not points:
                continue
            # A macro counts by the share of its grid nodes within the radius
            inside = sum(1 for px, py in points if math.hypot(px - x, py - y) <= args.radius)
            if not inside:
                continue
            watts = power[name][1] * inside / len(points)
            near_total += watts
            if name in clock_cells:
                near_clock += watts
                near_count += 1
                removed.add(name)
        if near_total <= 0:
            fail(f"{net}: no powered instance within {args.radius} um of ({x}, {y})")
        drop_mv = 1e3 * (volts if ground else args.supply - volts)
        print(f"| {net} | ({x:.1f}, {y:.1f}) {instance} | {drop_mv:.1f} | {near_total * 1e3:.2f} | "
              f"{near_clock * 1e3:.3f} | {100 * near_clock / near_total:.1f}% | {near_count} |")

    if args.without:
        with open(args.power) as source, open(args.without, "w") as target:
            reader = csv.DictReader(source, delimiter="\t")
            writer = csv.DictWriter(target, reader.fieldnames, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            for row in reader:
                if plain(row["instance"]) in removed:
                    for field in ("internal_w", "switching_w", "leakage_w", "total_w"):
                        if field in row:
                            row[field] = "0.0"
                writer.writerow(row)
        print(f"{len(removed)} clock cells set to zero in {args.without}")


if __name__ == "__main__":
    main()

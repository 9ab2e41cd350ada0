#!/usr/bin/env python3
"""Chain table for the scan shift bench, from the chain order and the netlist."""
import argparse
import math
import re
import sys
from pathlib import Path

# Shift timing of scan_tb.sv
PERIOD_NS = 40.0
DRIVE_NS = 1.0
SAMPLE_NS = 1.0
CLOCK_CHAINS = {"core_clk": range(0, 8), "hclk": range(8, 9), "tck": range(9, 10)}
HEADER = ["chain", "position", "clock", "edge", "instance", "scan_in", "scan_out"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


class Broken(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    cells = {}
    drivers = {}
    text = Path(path).read_text()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        name = net_name(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if not cells:
        raise Broken(f"no cells read from {path}")
    return cells, drivers


def read_order(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Broken(f"{path} does not start with the chain order header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
            raise Broken(f"{path}:{number} is not a chain line")
        entry = dict(zip(HEADER, fields))
        entry["instance"] = entry["instance"].replace("\\", "")
        members = chains.setdefault(int(entry["chain"]), [])
        if int(entry["position"]) != len(members):
            raise Broken(f"{path}:{number} gives position {entry['position']}, expected {len(members)}")
        members.append(entry)
    return chains


def trace(net, cells, drivers, stop):
    """Walks back from a net through buffers, delay cells and inverters; returns the source and the inversion."""
    inverted = False
    for _ in range(64):
        if stop(net):
            return net, inverted
        if net not in drivers:
            return None, inverted
        name, pin = drivers[net]
        master, pins = cells[name]
        if BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            net = pins.get("A", "")
            inverted = not inverted
        else:
            return (name, pin), inverted
    return None, inverted


def describe(source):
    if source is None:
        return "no buffer, inverter or flop"
    if isinstance(source, str):
        return f"port {source}"
    return f"pin {source[1]} of {source[0]}"


def clock_of(name, cells, drivers):
    """Port and edge of a flop's clock, through buffers, inverters and clock gates."""
    net = cells[name][1].get("CLK", "")
    inverted = False
    for _ in range(64):
        if net in CLOCK_CHAINS:
            return net, "fall" if inverted else "rise"
        source, flipped = trace(net, cells, drivers, lambda item: item in CLOCK_CHAINS)
        inverted ^= flipped
        if source is None:
            return None, None
        if isinstance(source, str):
            net = source
            continue
        master, pins = cells[source[0]]
        if "lgcp" not in master:
            return None, None
        net = pins.get("CLK", "")
    return None, None


def chain_table(chains, cells, drivers):
    problems = []
    table = []
    if sorted(chains) != list(range(10)):
        raise Broken(f"chains {sorted(chains)} in the order, expected 0 to 9")
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    listed = [entry["instance"] for members in chains.values() for entry in members]
    missing = flops - set(listed)
    unknown = set(listed) - flops
    if missing or unknown or len(listed) != len(set(listed)):
        problems.append(f"{len(missing)} scan flops of the netlist on no chain, {len(unknown)} listed "
                        f"flops not in the netlist, {len(listed) - len(set(listed))} listed twice")

    for chain in range(10):
        members = chains[chain]
        clock = next(name for name, numbers in CLOCK_CHAINS.items() if chain in numbers)
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        previous = port_in
        inverted = False
        time = DRIVE_NS / PERIOD_NS
        for entry in members:
            name = entry["instance"]
            if name not in cells:
                problems.append(f"chain {chain} position {entry['position']}: {name} is not in the netlist")
                break
            if entry["clock"] != clock or entry["scan_in"] != port_in or entry["scan_out"] != port_out:
                problems.append(f"chain {chain} position {entry['position']}: listed on {entry['clock']}, "
                                f"{entry['scan_in']} to {entry['scan_out']}")
            port, edge = clock_of(name, cells, drivers)
            if port != clock or edge != entry["edge"]:
                problems.append(f"chain {chain} position {entry['position']}: {name} is clocked by the "
                                f"{edge} edge of {port}, listed as {entry['edge']} of {clock}")

            # Link from the previous member
            source, flipped = trace(cells[name][1].get("SCD", ""), cells, drivers, lambda net: net == port_in)
            wanted = [port_in] if previous == port_in else [(previous, "Q"), (previous, "Q_N")]
            if source not in wanted:
                problems.append(f"chain {chain} position {entry['position']}: SCD of {name} comes from "
                                f"{describe(source)}, not from {describe(wanted[0])}")
                break
            if isinstance(source, tuple) and source[1] == "Q_N":
                flipped = not flipped
            inverted ^= flipped

            # Capture time in clock periods from the drive of scan_in
            if edge == "rise":
                time = math.floor(time) + 1.0
            else:
                time = math.floor(time + 0.5) + 0.5
            previous = name
        else:
            source, flipped = trace(port_out, cells, drivers, lambda net: False)
            if source not in [(previous, "Q"), (previous, "Q_N")]:
                problems.append(f"chain {chain}: {port_out} comes from {describe(source)}, not from {previous}")
            else:
                inverted ^= flipped ^ (source[1] == "Q_N")
                latency = math.floor(time + SAMPLE_NS / PERIOD_NS) + 1
                table.append((chain, clock, len(members), latency, int(inverted)))
    if problems:
        raise Broken("; ".join(problems[:8]) + (f"; and {len(problems) - 8} more" if len(problems) > 8 else ""))
    return table


def write_include(path, table, sources):
    lines = [f"// Generated by tests/netlist/scan_chains.py from {sources}",
             f"localparam int CHAIN_COUNT = {len(table)};",
             "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(row[2]) for row in table) + "};",
             "localparam int CHAIN_LATENCY [CHAIN_COUNT] = '{" + ", ".join(str(row[3]) for row in table) + "};",
             "localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{" + ", ".join(str(row[4]) for row in table) + "};",
             f"localparam int LONGEST_CHAIN = {max(row[2] for row in table)};",
             f"localparam int LONGEST_LATENCY = {max(row[3] for row in table)};"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()
    try:
        cells, drivers = read_netlist(args.netlist)
        table = chain_table(read_order(args.chains), cells, drivers)
    except (Broken, OSError) as problem:
        print(f"chain table: {problem}")
        return 1
    write_include(args.out, table, f"{args.chains} and {args.netlist}")
    print("chain  clock     flops  latency  inverted")
    for chain, clock, length, latency, inverted in table:
        print(f"{chain:5d}  {clock:8s}  {length:5d}  {latency:7d}  {'yes' if inverted else 'no'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

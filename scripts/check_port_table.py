#!/usr/bin/env python3
"""Judges the port table: one fixed, dont_touch cell beside every signal pin, on a short wire."""
import argparse
import re
import sys
from collections import Counter, defaultdict

CORNERS = ("slow", "typ", "fast")
COLUMNS = ["port", "direction", "row", "pin_x_um", "pin_y_um", "pin_layer", "edge", "cells", "instance", "master",
           "role", "status", "dont_touch", "distance_um", "wire_um"] \
    + [f"load_ff_{corner}" for corner in CORNERS] + [f"transition_ns_{corner}" for corner in CORNERS]
STATUSES = {"NONE", "UNPLACED", "SUGGESTED", "PLACED", "LOCKED", "FIRM", "COVER", "FIXED"}
# The database's FIRM and LOCKED are both written FIXED in DEF, and no placement step moves them.
FIXED_STATUSES = {"FIRM", "LOCKED", "FIXED"}
SUPPLY_PORTS = {"VDD", "VSS"}


class TableError(Exception):
    pass


def number(text, what, line_number, blank=False):
    if blank and text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"line {line_number}: {what} is '{text}', not a number") from None


def read_table(path):
    """Rows of the table by port, in file order, with the numbers parsed; raises TableError."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}") from None
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise TableError(f"{path} does not end with a line break")

    header = None
    rows = []
    ended = False
    for line_number, line in enumerate(lines, 1):
        if ended:
            raise TableError(f"line {line_number}: text after the end line")
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            missing = [column for column in COLUMNS if column not in fields]
            if missing:
                raise TableError(f"the header lacks the columns {', '.join(missing)}")
            header = fields
            continue
        if fields[0] == "end":
            if len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) != len(rows):
                raise TableError(f"line {line_number}: the end line '{line}' does not count {len(rows)} rows")
            ended = True
            continue
        if len(fields) != len(header):
            raise TableError(f"line {line_number}: {len(fields)} fields where the header has {len(header)}")
        rows.append(parse_row(dict(zip(header, fields)), line_number))
    if header is None:
        raise TableError(f"{path} has no header")
    if not ended:
        raise TableError(f"{path} ends without its end line, after {len(rows)} rows")
    if not rows:
        raise TableError(f"{path} holds no port")

    ports = defaultdict(list)
    for row in rows:
        ports[row["port"]].append(row)
    for name, port_rows in ports.items():
        cells = [row for row in port_rows if row["row"] == "cell"]
        counts = {row["cells"] for row in port_rows}
        if len(counts) != 1:
            raise TableError(f"{name}: its rows disagree on the cell count")
        count = counts.pop()
        if len(cells) != max(count, 1) or (count == 0 and cells[0]["instance"] != "-"):
            raise TableError(f"{name}: {len(cells)} cell rows for {count} cells")
        if len({(row["direction"], row["pin_x_um"], row["pin_y_um"], row["wire_um"]) for row in port_rows}) != 1:
            raise TableError(f"{name}: its rows disagree on the pin or the wire")
        if sum(row["row"] == "root" for row in port_rows) > 1:
            raise TableError(f"{name}: more than one tree root row")
    return ports


def parse_row(row, line_number):
    if not row["port"]:
        raise TableError(f"line {line_number}: no port name")
    if row["direction"] not in ("input", "output", "inout"):
        raise TableError(f"line {line_number}: direction '{row['direction']}'")
    if row["row"] not in ("cell", "root"):
        raise TableError(f"line {line_number}: row kind '{row['row']}'")
    for column in ("pin_x_um", "pin_y_um"):
        row[column] = number(row[column], column, line_number)
    if not row["cells"].isdigit():
        raise TableError(f"line {line_number}: cell count '{row['cells']}'")
    row["cells"] = int(row["cells"])
    placed = row["instance"] != "-"
    if placed:
        if row["status"] not in STATUSES:
            raise TableError(f"line {line_number}: placement status '{row['status']}'")
        if row["dont_touch"] not in ("yes", "no"):
            raise TableError(f"line {line_number}: dont_touch '{row['dont_touch']}'")
        if row["role"] not in ("load", "driver", "other"):
            raise TableError(f"line {line_number}: role '{row['role']}'")
        row["distance_um"] = number(row["distance_um"], "distance_um", line_number)
    elif any(row[column] != "-" for column in ("master", "role", "status", "dont_touch", "distance_um")):
        raise TableError(f"line {line_number}: cell facts without an instance")
    else:
        row["distance_um"] = None
    row["wire_um"] = None if row["wire_um"] == "none" else number(row["wire_um"], "wire_um", line_number)

    # Loads of inputs and transitions of outputs at every corner; the tree root rows carry neither
    for corner in CORNERS:
        for kind in ("load_ff", "transition_ns"):
            column = f"{kind}_{corner}"
            wanted = row["row"] == "cell" and (kind == "load_ff") == (row["direction"] == "input")
            if wanted:
                row[column] = number(row[column], column, line_number, blank=not placed)
            elif row[column] != "-":
                raise TableError(f"line {line_number}: {column} is '{row[column]}' where none belongs")
            else:
                row[column] = None
    return row


def netlist_ports(path, top):
    """Signal ports of the top module of a flat netlist, one name a bit."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}") from None
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise TableError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             body, re.MULTILINE):
        _, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            name = name.lstrip("\\")
            if not name:
                continue
            if high is None:
                ports.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add(f"{name}[{bit}]")
    ports -= SUPPLY_PORTS
    if not ports:
        raise TableError(f"{path} declares no port in module {top}")
    return ports


def judge(ports, expected, clocks, max_distance, max_wire, unread):
    failures = []
    for name in sorted(unread - expected):
        failures.append((name, "missing", "named as an unread input but not in the netlist"))
    for name in sorted(expected - ports.keys()):
        failures.append((name, "missing", "in the netlist but not in the table"))
    for name in sorted(ports.keys() - expected):
        failures.append((name, "missing", "in the table but not in the netlist"))

    for name in sorted(ports.keys() & expected):
        port_rows = ports[name]
        cells = [row for row in port_rows if row["row"] == "cell" and row["instance"] != "-"]
        if name in unread:
            if cells or port_rows[0]["direction"] != "input":
                failures.append((name, "cells", "named as an unread input, but it is an output or has a cell"))
            continue
        if len(cells) != 1:
            listed = ", ".join(f"{row['instance']} ({row['role']})" for row in cells)
            failures.append((name, "cells", f"{len(cells)} cells on its net" + (f": {listed}" if listed else "")))
        for row in cells:
            cell = f"{row['instance']} ({row['master']})"
            if row["distance_um"] > max_distance:
                failures.append((name, "distance",
                                 f"{cell} is {row['distance_um']:.2f} um from the pin, over {max_distance:g} um"))
            if row["status"] not in FIXED_STATUSES:
                failures.append((name, "status", f"{cell} is {row['status']}, not fixed"))
            if row["dont_touch"] != "yes":
                failures.append((name, "dont_touch", f"{cell} is not dont_touch"))
        wire = port_rows[0]["wire_um"]
        if wire is None:
            failures.append((name, "wire", "no routed wire on its net"))
        elif wire > max_wire:
            failures.append((name, "wire", f"routed port wire {wire:.2f} um, over {max_wire:g} um"))
        if name in clocks:
            roots = [row for row in port_rows if row["row"] == "root" and row["instance"] != "-"]
            if not roots:
                failures.append((name, "root", f"no tree root buffer clkbuf_0_{name} in the table"))
        elif any(row["row"] == "root" for row in port_rows):
            failures.append((name, "root", "a tree root row on a port that is not a clock"))
    for name in sorted(set(clocks) - ports.keys() - expected):
        failures.append((name, "missing", "a clock port that neither the netlist nor the table holds"))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="port table of scripts/port_table.tcl")
    parser.add_argument("--netlist", required=True, help="netlist of the same stage, for its port list")
    parser.add_argument("--top", default="nidd_topo")
    parser.add_argument("--max-distance", type=float, default=25.0, help="pin to cell pin, Manhattan, um")
    parser.add_argument("--max-wire", type=float, default=40.0, help="routed wire of the port net, um")
    parser.add_argument("--clock", action="append", help="clock port with a tree root row (default: core_clk, hclk, tck)")
    parser.add_argument("--unread", action="append", default=[], help="input that the logic does not read: no cell")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk", "hclk", "tck"]

    try:
        ports = read_table(args.table)
        expected = netlist_ports(args.netlist, args.top)
    except TableError as error:
        print(f"FAIL port_table: table: {error}")
        print("FAIL")
        return 1

    failures = judge(ports, expected, clocks, args.max_distance, args.max_wire, set(args.unread))
    for name, _, reason in failures:
        print(f"FAIL port_table: {name}: {reason}")

    failing = {name for name, _, _ in failures}
    by_reason = Counter()
    for reason in sorted({(name, kind) for name, kind, _ in failures}):
        by_reason[reason[1]] += 1
    roots = []
    for name in clocks:
        for row in ports.get(name, []):
            if row["row"] == "root" and row["distance_um"] is not None:
                roots.append(f"{name} {row['distance_um']:.2f} um")
    counts = ", ".join(f"{kind} {count}" for kind, count in sorted(by_reason.items())) or "none"
    print(f"port_table summary: {len(ports)} ports in the table, {len(expected)} in the netlist, "
          f"{len(failing)} failing (ports by reason: {counts}), limits {args.max_distance:g} um to the cell and "
          f"{args.max_wire:g} um of wire, tree roots from the pin: {', '.join(roots) or 'none'}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

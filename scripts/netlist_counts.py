#!/usr/bin/env python3
"""Cell counts and area of a flat structural Verilog netlist, classified by the Liberty files."""

import argparse
import re
import sys


def read_liberty(path, cells):
    """Adds each cell of one Liberty file to cells: name -> dict(area, kind)."""
    with open(path) as handle:
        text = handle.read()
    starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
    if not starts:
        raise SystemExit(f"{path}: no cells found")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        name = match.group(1)
        area = re.search(r'^\s*area\s*:\s*([0-9.eE+-]+)', body, re.M)
        if not area:
            raise SystemExit(f"{path}: cell {name} has no area")
        inputs = re.findall(r'direction\s*:\s*"?input', body)
        functions = re.findall(r'function\s*:\s*"([^"]*)"', body)
        if re.search(r'^\s*is_macro_cell\s*:\s*true|^\s*memory\s*\(', body, re.M):
            kind = "macro"
        elif "clock_gating_integrated_cell" in body:
            kind = "clock_gate"
        elif re.search(r'^\s*ff\s*\(', body, re.M):
            kind = "flop"
        elif re.search(r'^\s*latch\s*\(', body, re.M):
            kind = "latch"
        elif not functions:
            kind = "physical"
        elif not inputs:
            kind = "tie"
        elif len(inputs) == 1 and len(functions) == 1 and re.fullmatch(r'\(?\s*\w+\s*\)?', functions[0]):
            kind = "buffer"
        elif len(inputs) == 1 and len(functions) == 1 and re.fullmatch(r'!\s*\(?\s*\w+\s*\)?|\(\s*!\s*\w+\s*\)', functions[0]):
            kind = "inverter"
        else:
            kind = "logic"
        cells[name] = {"area": float(area.group(1)), "kind": kind}


def instances(path, top):
    """Yields the cell name of every instance in module top."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    module = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module {top}")
    body = module.group(1)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r'([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(', statement, re.S)
        if match and match.group(1) not in keywords:
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file; repeat")
    parser.add_argument("--out", help="also write the figures to this file")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)

    count = {}
    area = {}
    unknown = set()
    for name in instances(args.netlist, args.top):
        if name not in cells:
            unknown.add(name)
            continue
        kind = cells[name]["kind"]
        count[kind] = count.get(kind, 0) + 1
        area[kind] = area.get(kind, 0.0) + cells[name]["area"]
    if unknown:
        raise SystemExit(f"{args.netlist}: cells missing from the Liberty files: {' '.join(sorted(unknown))}")

    standard = [kind for kind in count if kind != "macro"]
    figures = [
        ("cells", sum(count.get(kind, 0) for kind in standard)),
        ("logic_cells", sum(count.get(kind, 0) for kind in standard if kind not in ("buffer", "tie", "physical"))),
        ("buffers", count.get("buffer", 0)),
        ("inverters", count.get("inverter", 0)),
        ("flops", count.get("flop", 0)),
        ("latches", count.get("latch", 0)),
        ("clock_gates", count.get("clock_gate", 0)),
        ("ties", count.get("tie", 0)),
        ("macros", count.get("macro", 0)),
        ("cell_area_um2", round(sum(area.get(kind, 0.0) for kind in standard), 1)),
        ("flop_area_um2", round(area.get("flop", 0.0), 1)),
        ("macro_area_um2", round(area.get("macro", 0.0), 1)),
    ]
    if figures[0][1] == 0:
        raise SystemExit(f"{args.netlist}: no standard cells found in {args.top}")
    text = "".join(f"{name:16s} {value}\n" for name, value in figures)
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()

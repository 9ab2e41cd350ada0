#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports of its top turned into plain wires, and
optionally with the clock gates of synthesis turned back into hold multiplexers."""

import argparse
import re
import sys

# pins of the kit's clock gate and two-input multiplexer
GATE_PINS = ("GCLK", "CLK", "GATE")
HOLD_PINS = ("X", "A0", "A1", "S")

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) *\(\n((?:    \.\w+\([^()]*\),?\n)*)  \);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def remove_ports(text, top, ports, path):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{path}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"{path}: {top} has no port {port}")
        names.remove(port)
    text = text[:header.start(1)] + "\n    " + ",\n    ".join(names) + "\n" + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"{path}: no output declaration of {port}")
    return text


def instance_text(cell, name, pins):
    body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    return f"  {cell} {name} (\n{body}\n  );\n"


def gates_as_enables(text, prefix, hold_cell, path):
    """Each flip-flop behind a gate named PREFIX* takes the ungated clock and a multiplexer that
    holds its output while the gate's enable is low."""
    if len(re.findall(r"^module\b", text, re.M)) != 1:
        raise SystemExit(f"{path}: clock gates are taken back in a netlist of one module only")
    gates = {}
    flops = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        pins = dict(PIN.findall(match.group(3)))
        if name.startswith(prefix):
            if not all(pin in pins for pin in GATE_PINS):
                raise SystemExit(f"{path}: gate {name} lacks one of the pins {', '.join(GATE_PINS)}")
            gates[pins["GCLK"].strip()] = (match, pins)
        elif "CLK" in pins and "D" in pins:
            flops.append((match, pins))

    edits = []
    declarations = []
    for match, pins in flops:
        gated = pins["CLK"].strip()
        if gated not in gates:
            continue
        if "Q" not in pins:
            raise SystemExit(f"{path}: {match.group(2).strip()} behind a clock gate has no Q pin")
        _, gate = gates[gated]
        hold = f"_hold_{len(declarations)}_"
        declarations.append(f"  wire {hold};\n")
        hold_pins = dict(zip(HOLD_PINS, (hold, pins["Q"], pins["D"], gate["GATE"])))
        multiplexer = instance_text(hold_cell, f"{hold}mux", hold_pins)
        pins = dict(pins, CLK=gate["CLK"], D=hold)
        edits.append((match.start(), match.end(), multiplexer + instance_text(match.group(1), match.group(2), pins)))
    for match, _ in gates.values():
        edits.append((match.start(), match.end(), ""))

    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    # A gated clock that still drives anything is no plain enable.
    for gated in gates:
        if re.search(r"\(\s*" + re.escape(gated) + r"\s*\)", text):
            raise SystemExit(f"{path}: the gated clock {gated} drives more than flip-flops")
    first_wire = text.find("\n  wire ")
    if first_wire < 0:
        raise SystemExit(f"{path}: no wire declarations")
    first_wire += 1
    text = text[:first_wire] + "".join(declarations) + text[first_wire:]
    print(f"{len(gates)} clock gates turned into enables of {len(declarations)} flip-flops", file=sys.stderr)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port to remove; repeat")
    parser.add_argument("--gates", metavar="PREFIX", help="clock gates to take back, by the start of their instance names")
    parser.add_argument("--hold-cell", default="sg13g2_mux2_1", help="multiplexer that holds a flip-flop")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.port:
        text = remove_ports(text, args.top, args.port, args.netlist)
    if args.gates:
        text = gates_as_enables(text, args.gates, args.hold_cell, args.netlist)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove; repeat")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{args.netlist}: no module {args.top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            raise SystemExit(f"{args.netlist}: {args.top} has no port {port}")
        names.remove(port)
    text = text[:header.start(1)] + "\n    " + ",\n    ".join(names) + "\n" + text[header.end(1):]
    for port in args.port:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"{args.netlist}: no output declaration of {port}")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the eqcheck job that proves a netlist equal to the reference of the RTL.

Paths are written relative to the job's folder, where eqcheck runs, and the inputs must lie in a
folder below it. With three clocks the pulse and crossing guards (control_rule) are off, so
glitches and crossings are left to sign-off's own checks. Where the reference's findings show
values that the RTL leaves open (x, undriven nets, full_case or parallel_case), an x of the
reference may match any value of the netlist (golden_x: dont_care); otherwise it may not.
"""

import argparse
import os
import sys

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eqcheck_job.yaml.in")


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="where the job runs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--findings", required=True, help="findings file of the reference")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE; repeat")
    parser.add_argument("--reset", action="append", default=[], help="PORT=LEVEL held at the start; repeat")
    parser.add_argument("--reset-cycles", type=int, default=2, help="clock ticks for which the reset is held")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)

    def inside(path):
        real = os.path.realpath(path)
        relative = os.path.relpath(real, folder)
        if relative.startswith("..") or os.sep not in relative:
            raise SystemExit(f"{path} must lie in a folder below {folder}")
        return relative

    def levels(pairs):
        result = []
        for pair in pairs:
            port, _, value = pair.partition("=")
            if value not in ("0", "1"):
                raise SystemExit(f"{pair}: the value must be 0 or 1")
            result.append(f"{port}: {value}")
        return ", ".join(result)

    with open(args.findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}
    if not 1 <= args.threads <= 8:
        raise SystemExit("threads must be 1 to 8")

    with open(TEMPLATE) as handle:
        text = handle.read()
    values = {
        "@REFERENCE@": inside(args.reference),
        "@BOXES@": inside(args.reference + ".boxes"),
        "@NETLIST@": inside(args.netlist),
        "@TOP@": args.top,
        "@LIBERTY@": quoted(os.path.realpath(path) for path in args.lib),
        "@CLOCKS@": quoted(args.clock),
        "@GOLDEN_X@": "dont_care" if open_values else "free",
        "@CONSTANTS@": levels(args.constant),
        "@RESET@": levels(args.reset),
        "@RESET_CYCLES@": str(args.reset_cycles),
        "@HINTS@": quoted(inside(path) for path in args.hints),
        "@WALL@": str(args.wall),
        "@THREADS@": str(args.threads),
    }
    for key, value in values.items():
        text = text.replace(key, value)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())

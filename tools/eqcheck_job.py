#!/usr/bin/env python3
"""Writes an eqcheck job: the RTL's reference against a netlist, or one netlist against a later one."""

import argparse
import os
import sys

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eqcheck_job.yaml.in")
NEEDS = "# the job needs "


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def levels(pairs):
    result = []
    for pair in pairs:
        port, _, value = pair.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"{pair}: the value must be 0 or 1")
        result.append(f"{port}: {value}")
    return ", ".join(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="where the job runs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="reference of the RTL, or the earlier netlist")
    parser.add_argument("--candidate", required=True, help="netlist to prove")
    parser.add_argument("--findings", help="findings of the reference; given only when the golden is the RTL's")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE; repeat")
    parser.add_argument("--reset", action="append", default=[], help="PORT=LEVEL held at the start; repeat")
    parser.add_argument("--reset-cycles", type=int, default=2, help="clock ticks for which the reset is held")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="the candidate holds clock gates where the golden holds hold multiplexers")
    parser.add_argument("--wall", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--report", default="report.json", help="report, in the job's folder")
    parser.add_argument("--log", default="eqcheck.log", help="detailed log, in the job's folder")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)

    def inside(path):
        real = os.path.realpath(path)
        relative = os.path.relpath(real, folder)
        if relative.startswith("..") or os.sep not in relative:
            raise SystemExit(f"{path} must lie in a folder below {folder}")
        if not os.path.exists(real):
            raise SystemExit(f"{path} does not exist")
        return relative

    if not 1 <= args.threads <= 8:
        raise SystemExit("threads must be 1 to 8")

    # RTL against a netlist
    # Registers are free under mode replace, because the reference keeps bits that synthesis
    # drops as unread (the multipliers' low partial products) and a paired claim refuses those.
    # An x of the reference may match any value only where its findings show that the RTL
    # leaves values open.
    if args.findings:
        if args.gates_as_enables:
            raise SystemExit("clock gates are taken for enables only between two netlists")
        with open(args.findings) as handle:
            kinds = {line.split()[0] for line in handle if line.strip()}
        open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}
        boxes = inside(args.golden + ".boxes")
        golden = quoted([inside(args.golden), boxes])
        candidate = quoted([inside(args.candidate), boxes])
        claim = "mode: replace"
        golden_x = "dont_care" if open_values else "free"
        coarse_cells = "true"
        reset = f"reset: {{{levels(args.reset)}}}\nreset_cycles: {args.reset_cycles}" if args.reset else ""

    # netlist against a later netlist
    # Layout keeps every register under its name and swaps flip-flops for scan flip-flops, so
    # the registers pair one to one from the first frame, and no reset is needed.
    else:
        if args.reset:
            raise SystemExit("a reset applies only against the RTL's reference")
        golden = quoted([inside(args.golden)])
        candidate = quoted([inside(args.candidate)])
        claim = "registers: paired"
        golden_x = "free"
        coarse_cells = "false"
        reset = ""

    # Inferred clock gates are proved against their hold multiplexers in this small paired job, and
    # the RTL proof reads the netlist with multiplexers: one proof over the gates ran out of time.
    # A gate then stands for the enable of its flip-flops, which takes its latch as glitch-free.
    needed = {"clock_gates": "as_enables"} if args.gates_as_enables else {}

    # keys that synthesis names in the first lines of hints.lec, such as clock_gates: as_enables
    for path in args.hints:
        lec = os.path.join(path, "hints.lec")
        if not os.path.exists(lec):
            continue
        with open(lec) as handle:
            for line in handle:
                if not line.startswith("#"):
                    break
                if line.startswith(NEEDS):
                    for pair in line[len(NEEDS):].strip().split(", "):
                        key, separator, value = pair.partition(": ")
                        if not separator:
                            raise SystemExit(f"{lec}: unread key {pair!r}")
                        needed[key.strip()] = value.strip()

    with open(TEMPLATE) as handle:
        text = handle.read()
    values = {
        "@GOLDEN@": golden,
        "@CANDIDATE@": candidate,
        "@TOP@": args.top,
        "@LIBERTY@": quoted(os.path.realpath(path) for path in args.lib),
        "@CLAIM@": claim,
        "@GOLDEN_X@": golden_x,
        "@COARSE_CELLS@": coarse_cells,
        "@CLOCKS@": quoted(args.clock),
        "@CONSTANTS@": levels(args.constant),
        "@RESET@": reset,
        "@HINTS@": quoted(inside(path) for path in args.hints),
        "@WALL@": str(args.wall),
        "@THREADS@": str(args.threads),
        "@REPORT@": args.report,
        "@LOG@": args.log,
    }
    for key, value in values.items():
        text = text.replace(key, value)
    lines = [line for line in text.splitlines() if line.strip()]
    for key, value in needed.items():
        line = f"{key}: {value}"
        keys = [existing.partition(":")[0] for existing in lines]
        if key in keys:
            lines[keys.index(key)] = line
        else:
            lines.insert(keys.index("hints"), line)
    text = "".join(line + "\n" for line in lines)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())

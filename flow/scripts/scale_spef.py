#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by one factor.

The kit's extraction rules are nominal only. Sign-off reads the slow corner at 1.12 times their
capacitance and the fast corner at 0.88 times, so the flow scales its own extraction the same way.
"""
import argparse
import sys


def scale(source, target, factor):
    in_cap = False
    nets = 0
    for line in source:
        if line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"scale_spef: cannot read the net header: {line.strip()}")
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            nets += 1
            in_cap = False
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                sys.exit(f"scale_spef: cannot read the capacitance line: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        target.write(line)
    if nets == 0:
        sys.exit("scale_spef: the file holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    with open(args.spef) as source, open(args.output, "w") as target:
        nets = scale(source, target, args.factor)
    print(f"scale_spef: {nets} nets, capacitance times {args.factor}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Worst setup and hold paths over every mode and corner of a sign-off run's timing reports."""
import argparse
import os
import re
import sys

CHECK = re.compile(r"\((\w+) check against (rising|falling)-edge clock (\S+)\)")
GATING = re.compile(r"\((?:(?:rising|falling) )?clock gating[- ](?:(?:setup|hold) )?check")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def read_report(path, kind, mode, corner):
    paths = []
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("Startpoint: "):
            if current is not None:
                fail(f"{path}:{number + 1}: the path from {current['start']} has no slack before the next one")
            current = {"mode": mode, "corner": corner, "start": line.split(": ", 1)[1].split(" (")[0],
                       "end": None, "check": None, "group": None}
        elif current is None:
            continue
        elif line.startswith("Endpoint: "):
            current["end"] = line.split(": ", 1)[1].split(" (")[0].strip()
            text = line + " " + (lines[number + 1] if number + 1 < len(lines) else "")
            found = CHECK.search(text)
            if found:
                current["check"] = found.group(1)
            elif GATING.search(text):
                current["check"] = f"clock gating {kind}"
            elif "output port" in text:
                current["check"] = "output"
        elif line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1]
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            current["slack"] = float(line.split()[0])
            if current["end"] is None:
                fail(f"{path}: a path with no endpoint")
            if current["check"] is None:
                current["check"] = "data"
            paths.append(current)
            current = None
    if current is not None:
        fail(f"{path}: the last path has no slack")
    if not paths:
        fail(f"{path}: no paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the run's timing folder: MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    found = {"setup": [], "hold": []}
    if not os.path.isdir(args.timing):
        fail(f"no folder {args.timing}")
    for mode in sorted(os.listdir(args.timing)):
        for corner in sorted(os.listdir(os.path.join(args.timing, mode))):
            folder = os.path.join(args.timing, mode, corner)
            for kind in found:
                report = os.path.join(folder, f"{kind}.rpt")
                if not os.path.isfile(report):
                    fail(f"no {kind} report in {folder}")
                found[kind].extend(read_report(report, kind, mode, corner))
    for kind, paths in found.items():
        if not paths:
            fail(f"no {kind} path in {args.timing}")
        paths.sort(key=lambda path: path["slack"])
        groups = {}
        for path in paths:
            key = (path["start"], path["end"])
            groups.setdefault(key, []).append(path)
        ranked = sorted(groups.values(), key=lambda group: group[0]["slack"])
        print(f"\n{kind}: the {args.count} worst of {len(groups)} distinct reported paths")
        print("| slack (ns) | check | modes | corner | start | end |")
        print("|---|---|---|---|---|---|")
        for group in ranked[:args.count]:
            worst = group[0]
            modes = sorted({path["mode"] for path in group
                            if path["corner"] == worst["corner"] and abs(path["slack"] - worst["slack"]) < 5e-4})
            print(f"| {worst['slack']:+.3f} | {worst['check']} | {' '.join(modes)} | {worst['corner']} | "
                  f"{worst['start']} | {worst['end']} |")

if __name__ == "__main__":
    main()

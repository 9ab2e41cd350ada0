#!/usr/bin/env python3
"""Checks that stop the CI flow after placement: every endpoint constrained, every constraint
matching something, macros placed legally and every supply pin connected.

Each mode's SDC is read on the placed DEF by flow_checks.tcl, run by the router; the first mode
also gets the layout sections. A missing section, an unparsed line or a failed run is a failure.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.?$")
ITEM = re.compile(r"^\s+\S")
INFO = re.compile(r"^\[INFO [A-Z]+-\d+\] ")
MACRO = re.compile(r"^macro (\{[^}]*\}|\S+) (\S+) (\S+) (-?\d+) (-?\d+) (\S+)$")
COUNT = re.compile(r"^count (\d+)$")
SUPPLY = re.compile(r"^(open|wrong_net) (\{[^}]*\}|\S+) (\S+)(?: (\S+))?$")


def read_sections(path):
    """Returns {name: [lines]} of a report, or raises ValueError on a malformed one."""
    sections = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if current is None:
                match = re.fullmatch(r"begin (\S+)", line)
                if not match:
                    raise ValueError(f"{path}:{number}: line outside a section: {line!r}")
                current = match.group(1)
                if current in sections:
                    raise ValueError(f"{path}:{number}: section {current} twice")
                sections[current] = []
            elif line == f"end {current}":
                current = None
            else:
                sections[current].append(line)
    if current is not None:
        raise ValueError(f"{path}: section {current} has no end")
    return sections


def judge_printed(lines):
    """Any printed line but a note of the [INFO CODE] form is a finding."""
    lines = [line for line in lines if not INFO.match(line)]
    return [f"{len(lines)} lines printed"] + lines[:10] if lines else []


def tied_spare_clocks(lines):
    """Clock pins of spare flops that a tie-low cell drives, from the spare_clocks section."""
    tied = set()
    for line in lines:
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"unparsed spare clock line: {line!r}")
        if fields[1] == "sg13g2_tielo":
            tied.add(fields[0])
    return tied


def judge_check_setup(lines, tied_spares=frozenset()):
    """Spare flops' clocks are tied low on purpose, so those pins alone may stand unclocked."""
    groups = []
    findings = []
    for line in lines:
        if INFO.match(line):
            continue
        match = HEADER.match(line)
        if match:
            groups.append([int(match.group(1)), match.group(2), []])
        elif ITEM.match(line) and groups:
            groups[-1][2].append(line.strip())
        else:
            findings.append(f"unparsed line: {line!r}")
    for count, kind, items in groups:
        if kind == "unclocked register/latch pins" and items and len(items) == count:
            items = [item for item in items if item not in tied_spares]
            if not items:
                continue
            count = len(items)
        findings.append(f"{count} {kind}")
        findings.extend("  " + item for item in items[:20])
    return findings


def judge_macros(lines):
    if not lines or not COUNT.match(lines[0]):
        return ["no macro count"]
    count = int(COUNT.match(lines[0]).group(1))
    findings = []
    if count == 0:
        findings.append("no macros in the layout")
    rows = lines[1:]
    if len(rows) != count:
        findings.append(f"{count} macros counted but {len(rows)} listed")
    for line in rows:
        match = MACRO.match(line)
        if not match:
            findings.append(f"unparsed line: {line!r}")
        elif match.group(6) != "ok":
            findings.append(f"{match.group(1).strip('{}')} ({match.group(2)} {match.group(3)} at {match.group(4)},{match.group(5)}): {match.group(6)}")
    return findings


def judge_supply(lines):
    if not lines or not COUNT.match(lines[0]):
        return ["no supply pin count"]
    findings = []
    if int(COUNT.match(lines[0]).group(1)) == 0:
        findings.append("no supply pins found")
    for line in lines[1:]:
        match = SUPPLY.match(line)
        if not match:
            findings.append(f"unparsed line: {line!r}")
        elif match.group(1) == "open":
            findings.append(f"{match.group(2).strip('{}')}/{match.group(3)} is on no net")
        else:
            findings.append(f"{match.group(2).strip('{}')}/{match.group(3)} is on signal net {match.group(4)}")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--out", required=True, help="folder for reports and logs")
    parser.add_argument("--edit", default="", help="Tcl script that damages the layout before the checks")
    parser.add_argument("--sdc", default="", help="one SDC in place of every mode's (a fault case)")
    parser.add_argument("modes", nargs="+", help="MODE=SDC; the first mode also gets the layout checks")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    results = []
    for index, pair in enumerate(args.modes):
        mode, _, sdc = pair.partition("=")
        if args.sdc:
            sdc = args.sdc
        layout = index == 0
        report = os.path.join(args.out, f"{mode}.txt")
        log = os.path.join(args.out, f"{mode}.log")
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, FLOW_CHECK_DEF=args.layout, FLOW_CHECK_SDC=sdc, FLOW_CHECK_REPORT=report,
                           FLOW_CHECK_LAYOUT="1" if layout else "0", FLOW_CHECK_EDIT=args.edit)
        command = shlex.split(args.router) + [os.path.join(HERE, "flow_checks.tcl")]
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            results.append((f"run:{mode}", [f"router exited {status}, see {log}"]))

        expected = {"sdc": (f"constraints:{mode}", judge_printed),
                    "check_setup": (f"endpoints:{mode}", judge_check_setup)}
        if layout:
            expected.update({"macros": ("macros", judge_macros),
                             "supply": ("supply", judge_supply),
                             "grid_VDD": ("grid:VDD", judge_printed),
                             "grid_VSS": ("grid:VSS", judge_printed)})
        try:
            sections = read_sections(report)
        except (OSError, ValueError) as error:
            sections = {}
            results.append((f"report:{mode}", [str(error)]))
        tied_spares = set()
        if "spare_clocks" not in sections:
            results.append((f"spares:{mode}", [f"section spare_clocks missing from {report}"]))
        else:
            try:
                tied_spares = tied_spare_clocks(sections["spare_clocks"])
            except ValueError as error:
                results.append((f"spares:{mode}", [str(error)]))
        for section, (name, judge) in expected.items():
            if section not in sections:
                results.append((name, [f"section {section} missing from {report}"]))
            elif section == "check_setup":
                results.append((name, judge(sections[section], tied_spares)))
            else:
                results.append((name, judge(sections[section])))

    failed = 0
    for name, findings in results:
        if findings:
            failed += 1
            print(f"FAIL {name}")
            for finding in findings:
                print(f"    {finding}")
        else:
            print(f"PASS {name}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

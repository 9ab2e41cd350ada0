#!/usr/bin/env python3
"""Runs the CI flow checks on each deliberately bad input and expects the named check to fail.

Each case's first line ends in 'expected to fail: CHECK'. That check must pass in the clean run
(its output is given with --baseline) and fail on the bad input, or the case fails.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="folder of .sdc and .tcl fault cases")
    parser.add_argument("--baseline", required=True, help="output of the clean run of ci_flow_checks.py")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--sdc", required=True, help="the functional SDC")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.baseline) as handle:
        baseline = handle.read()
    cases = sorted(glob.glob(os.path.join(args.cases, "*.sdc")) + glob.glob(os.path.join(args.cases, "*.tcl")))
    if not cases:
        print(f"no fault cases in {args.cases}")
        return 1

    failed = 0
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        with open(case) as handle:
            match = re.search(r"expected to fail: (\S+)", handle.readline())
        if not match:
            print(f"FAIL {name}: first line names no expected check")
            failed += 1
            continue
        check = match.group(1)
        if not re.search(rf"^PASS {re.escape(check)}$", baseline, re.M):
            print(f"FAIL {name}: {check} does not pass in the clean run, so this case shows nothing")
            failed += 1
            continue

        command = [sys.executable, os.path.join(HERE, "ci_flow_checks.py"), "--def", args.layout,
                   "--router", args.router, "--out", os.path.join(args.out, name)]
        command += ["--sdc", case] if case.endswith(".sdc") else ["--edit", case]
        command.append(f"func={args.sdc}")
        run = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.txt"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        # A crash or a missing section is no catch: the check itself must have found the fault.
        findings = re.search(rf"^FAIL {re.escape(check)}\n    (.*)$", run.stdout, re.M)
        broken = re.search(r"^FAIL (run|report):", run.stdout, re.M)
        caught = run.returncode == 1 and findings and not findings.group(1).startswith("section ") and not broken
        if caught:
            print(f"PASS {name}: {check} fails as it should")
        else:
            print(f"FAIL {name}: {check} was not failed (exit {run.returncode}), see {args.out}/{name}.txt")
            failed += 1

    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the integration checks in order and closes with a pass and fail count."""

import argparse
import subprocess
import sys
import time

STEPS = [
    ("tools", ["make", "tools-check"]),
    ("model self-test", ["python3", "model/bert_model.py", "--selftest"]),
    ("cases rebuilt", ["make", "cases-check"]),
    ("unit benches", ["make", "unit"]),
    ("no control output unknown after reset", ["make", "check-x"]),
    ("unknown-output check fails on a bad copy", ["make", "check-x-selftest"]),
    ("sign-off lock, design, bench", ["make", "signoff-ci"]),
    ("release 1.1 sources and cases", ["make", "eco-source"]),
    ("release 1.1: no control output unknown after reset", ["make", "eco-check-x"]),
    ("release 1.1 sign-off lock, design, bench, mutants, coverage", ["make", "signoff-ci-1-1"]),
    ("flow through placement", ["make", "place"]),
    ("placed-design checks", ["make", "check-place"]),
    ("equivalence of the placed netlist", ["make", "equivalence-place"]),
    ("sign-off early on the placed layout", ["make", "signoff-early"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("floorplan check fails on a bad layout", ["make", "check-floorplan-selftest"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keep-going", action="store_true", help="run every step even after a failure")
    parser.add_argument("steps", nargs="*", help="names of steps to run (default: all)")
    args = parser.parse_args()

    chosen = [step for step in STEPS if not args.steps or step[0] in args.steps]
    passed = 0
    failed = 0
    for name, command in chosen:
        start = time.monotonic()
        print(f"== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        seconds = time.monotonic() - start
        if result.returncode == 0:
            passed += 1
            print(f"== PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"== FAIL {name} ({seconds:.0f} s, exit {result.returncode})", flush=True)
            if not args.keep_going:
                break
    skipped = len(chosen) - passed - failed
    if skipped:
        print(f"{skipped} steps not run after the first failure")
        failed += skipped
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the integration checks and closes with a pass and fail count.

The first steps run in order, the patched sources of releases 1.1, 2.0.1 and 2.0.2 among
them, since two lanes read them. The release checks, release 1.0's layout checks and release
2.0.2's layout checks then run side by side as three lanes, each in its own order, since
none reads what another builds; each lane uses at most four sign-off threads or the flow's
own. Each step's output goes to build/ci/ and is printed whole when the step ends, so that
the lanes' lines do not mix.
"""

import argparse
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

PRELUDE = [
    ("tools", ["make", "tools-check"]),
    ("model self-test", ["python3", "model/bert_model.py", "--selftest"]),
    ("cases rebuilt", ["make", "cases-check"]),
    ("unit benches", ["make", "unit"]),
    ("no control output unknown after reset", ["make", "check-x"]),
    ("unknown-output check fails on a bad copy", ["make", "check-x-selftest"]),
    ("release 1.1 sources and cases", ["make", "eco-source"]),
    ("release 2.0.1 sources and cases", ["make", "fix-source"]),
    ("release 2.0.2 sources and cases", ["make", "pause-source"]),
    ("release 2.0.2 unit benches", ["make", "pause-unit"]),
]

LANES = [
    [
        ("sign-off lock, design, bench", ["make", "signoff-ci"]),
        ("release 2.0.2: no control output unknown after reset", ["make", "pause-check-x"]),
        ("release 2.0.2 sign-off lock, design, bench, mutants, coverage", ["make", "signoff-ci-2-0-2"]),
    ],
    [
        ("flow through placement", ["make", "place"]),
        ("placed-design checks", ["make", "check-place"]),
        ("equivalence of the placed netlist", ["make", "equivalence-place"]),
        ("sign-off early on the placed layout", ["make", "signoff-early"]),
        ("floorplan and scan targets", ["make", "check-floorplan"]),
        ("floorplan check fails on a bad layout", ["make", "check-floorplan-selftest"]),
    ],
    [
        ("release 2.0.2 flow through placement", ["make", "r202-place"]),
        ("release 2.0.2 placed-design checks", ["make", "r202-check-place"]),
        ("release 2.0.2 equivalence of the placed netlist", ["make", "r202-equivalence-place"]),
        ("release 2.0.2 sign-off early on the placed layout", ["make", "r202-signoff-early"]),
        ("release 2.0.2 floorplan and scan targets", ["make", "r202-check-floorplan"]),
        ("release 2.0.2 floorplan check fails on a bad layout", ["make", "r202-check-floorplan-selftest"]),
    ],
]

LOG_DIR = Path("build/ci")


class Runner:
    def __init__(self, keep_going):
        self.keep_going = keep_going
        self.lock = threading.Lock()
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def step(self, name, command):
        """Runs one step with its output in a log, then prints the log and the verdict."""
        log = LOG_DIR / (re.sub(r"[^a-z0-9]+", "-", name.lower()).strip("-") + ".log")
        start = time.monotonic()
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        with self.lock:
            print(f"== {name}: {' '.join(command)}", flush=True)
            sys.stdout.write(log.read_text(errors="replace"))
            if result.returncode == 0:
                self.passed += 1
                print(f"== PASS {name} ({seconds:.0f} s)", flush=True)
            else:
                self.failed += 1
                print(f"== FAIL {name} ({seconds:.0f} s, exit {result.returncode})", flush=True)
        return result.returncode == 0

    def lane(self, steps):
        """Runs steps in order; after a failure the rest of the lane is skipped unless kept going."""
        for index, (name, command) in enumerate(steps):
            if not self.step(name, command) and not self.keep_going:
                with self.lock:
                    self.skipped += len(steps) - index - 1
                return False
        return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--keep-going", action="store_true", help="run every step even after a failure")
    parser.add_argument("--serial", action="store_true", help="run the lanes one after the other")
    parser.add_argument("steps", nargs="*", help="names of steps to run (default: all)")
    args = parser.parse_args()

    def chosen(steps):
        return [step for step in steps if not args.steps or step[0] in args.steps]

    prelude = chosen(PRELUDE)
    lanes = [lane for lane in (chosen(steps) for steps in LANES) if lane]
    known = {name for name, _ in PRELUDE} | {name for steps in LANES for name, _ in steps}
    unknown = [name for name in args.steps if name not in known]
    if unknown:
        print(f"unknown steps: {', '.join(unknown)}")
        return 2

    LOG_DIR.mkdir(parents=True, exist_ok=True)
    runner = Runner(args.keep_going)
    go_on = runner.lane(prelude)
    if go_on:
        if args.serial:
            for steps in lanes:
                if not runner.lane(steps) and not args.keep_going:
                    runner.skipped += sum(len(rest) for rest in lanes[lanes.index(steps) + 1:])
                    break
        else:
            threads = [threading.Thread(target=runner.lane, args=(steps,)) for steps in lanes]
            for thread in threads:
                thread.start()
            for thread in threads:
                thread.join()
    else:
        runner.skipped += sum(len(steps) for steps in lanes)

    failed = runner.failed + runner.skipped
    if runner.skipped:
        print(f"{runner.skipped} steps not run after a failure")
    print(f"{runner.passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the per-lane capture table for the PHY owner from the routed clock dumps, and judges each lane."""

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_clocks import CAPTURE_FLOPS, INSERTION_LIMIT, LANES, SKEW_LIMIT, DumpError, read_dump  # noqa: E402

CORNER_NAMES = {"slow": "SS", "fast": "FF"}
# PHY data change after the rx_clkN edge at the pin, in ps, as the lane input delays of the constraints
EARLIEST_CHANGE = 150.0
LATEST_CHANGE = 450.0

INTRODUCTION = f"""\
PHY lane capture timing
=======================

Each lane's 64 data pins are sampled by 64 capture flops on the lane's own forwarded
clock, next to the pins on the west edge. The first table gives, for each lane and
corner, the worst setup and hold slack of the paths from the lane's data pins to its
capture flops, the capture skew across those flops and the latest clock arrival at them
from the ``rx_clkN`` pin. The figures come from the routed layout with extracted
parasitics, in the functional mode, with the data changing {EARLIEST_CHANGE:.0f} to {LATEST_CHANGE:.0f} ps after the
rising edge of ``rx_clkN`` at the pin, 30 ps of setup and 10 ps of hold uncertainty and
5% on-chip variation. Skew is the spread of the clock arrivals midway between early and
late.

A lane is within budget when both slacks are at least zero, the capture skew is at most
{SKEW_LIMIT:.0f} ps and the insertion at most {INSERTION_LIMIT:.0f} ps.
"""

WINDOW = f"""\
Data window at the pins
-----------------------

The second table gives the window in which the block needs each lane's data to stand
still at its pins. The data launched after one rising edge of ``rx_clkN`` must be stable
from A ps after that edge until B ps after the next edge. A slack moves one for one with
the time at which the data changes, so A is {LATEST_CHANGE:.0f} ps plus the lane's worst setup slack
and B is {EARLIEST_CHANGE:.0f} ps less its worst hold slack, both taken over SS and FF. The margin left
to the PHY is A less {LATEST_CHANGE:.0f} ps on the late side and {EARLIEST_CHANGE:.0f} ps less B on the early side.
For example, a lane with 500 ps of setup and 80 ps of hold slack needs its data from
950 ps after one edge until 70 ps after the next. The setup slack is taken at the
999.6 ps period of the constraints, so at 32 GT/s, where the period doubles, A moves one
period later and stays at the same place before the next edge.
"""


def layout_source(database, sources):
    """The routed database and the last commit that changed the files it is built from."""
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", *sources], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", *sources],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = ""
    if not commit:
        sys.exit(f"no commit found for the sources of {database}; give --run or --sources inside the repository")
    local = " with local changes" if changed else ""
    return f"the routed database {database}, built from the sources of commit {commit}{local}"


def lane_rows(path):
    """Corner, database and one (lane, setup, hold, skew, insertion) row per lane from one routed dump."""
    header, sinks, lanes = read_dump(path)
    if not header["parasitics"].startswith("spef"):
        raise DumpError(f"{path}: the table needs extracted parasitics, not {header['parasitics']}")
    rows = []
    for lane in range(LANES):
        arrivals = [(middle, late) for clock, group, _, middle, late in sinks
                    if clock == f"rx_clk{lane}" and group == "capture"]
        if len(arrivals) != CAPTURE_FLOPS:
            raise DumpError(f"{path}: {len(arrivals)} capture flops on rx_clk{lane}, not {CAPTURE_FLOPS}")
        slacks = []
        for check in ("setup", "hold"):
            if (lane, check) not in lanes:
                raise DumpError(f"{path}: no {check} slack of lane {lane}")
            slack, endpoints = lanes[(lane, check)]
            if endpoints != CAPTURE_FLOPS:
                raise DumpError(f"{path}: lane {lane} {check} paths end on {endpoints} flops, not {CAPTURE_FLOPS}")
            slacks.append(slack)
        middles = [middle for middle, _ in arrivals]
        rows.append((lane, slacks[0], slacks[1], max(middles) - min(middles), max(late for _, late in arrivals)))
    return header["corner"], header["database"], rows


def list_table(titles, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [titles] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_table(paths, out, run, sources):
    """Writes the document and returns the lanes out of budget."""
    tables = {}
    databases = set()
    for path in paths:
        corner, database, rows = lane_rows(path)
        if corner in tables:
            raise DumpError(f"two dumps of the {corner} corner")
        tables[corner] = rows
        databases.add(database)
    missing = [corner for corner in CORNER_NAMES if corner not in tables]
    if missing:
        raise DumpError(f"no dump of the {', '.join(missing)} corner")
    if len(databases) != 1:
        raise DumpError(f"the dumps come from different databases: {', '.join(sorted(databases))}")

    # budgets by lane and corner
    budget_rows = []
    misses = []
    for lane in range(LANES):
        for corner, name in CORNER_NAMES.items():
            _, setup, hold, skew, insertion = tables[corner][lane]
            within = setup >= 0.0 and hold >= 0.0 and skew <= SKEW_LIMIT and insertion <= INSERTION_LIMIT
            if not within:
                misses.append(f"lane {lane} at {name}: setup {setup:.1f} ps, hold {hold:.1f} ps, "
                              f"skew {skew:.1f} ps, insertion {insertion:.1f} ps")
            budget_rows.append([lane, name, f"{setup:.1f}", f"{hold:.1f}", f"{skew:.1f}", f"{insertion:.1f}",
                                "yes" if within else "no"])

    # window at the pins over both corners
    window_rows = []
    for lane in range(LANES):
        setup = min(tables[corner][lane][1] for corner in CORNER_NAMES)
        hold = min(tables[corner][lane][2] for corner in CORNER_NAMES)
        window_rows.append([lane, f"{LATEST_CHANGE + setup:.1f}", f"{setup:.1f}", f"{EARLIEST_CHANGE - hold:.1f}",
                            f"{hold:.1f}"])

    lines = [f".. Generated by scripts/phy_table.py from {run or layout_source(databases.pop(), sources)}. Do not edit.", "",
             INTRODUCTION]
    lines += list_table(["Lane", "Corner", "Setup slack (ps, at least 0)", "Hold slack (ps, at least 0)",
                         f"Capture skew (ps, at most {SKEW_LIMIT:.0f})",
                         f"Insertion (ps, at most {INSERTION_LIMIT:.0f})", "Within budget"], budget_rows)
    lines += [WINDOW]
    lines += list_table(["Lane", "Stable from A (ps after the edge)", "Late-side margin (ps)",
                         "Stable until B (ps after the next edge)", "Early-side margin (ps)"], window_rows)
    Path(out).write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"{out} written")
    return misses


def report(paths, out, run, sources):
    misses = write_table(paths, out, run, sources)
    for miss in misses:
        print(f"FAIL phy: {miss}")
    if not misses:
        print(f"PASS phy: all {LANES} lanes within budget at {' and '.join(CORNER_NAMES.values())}")
    return not misses


def selftest(paths, folder):
    """Each damaged copy of the SS dump must fail, and on the damaged lane."""
    folder.mkdir(parents=True, exist_ok=True)
    slow = next(path for path in paths if read_dump(path)[0]["corner"] == "slow")
    others = [path for path in paths if path != slow]
    text = Path(slow).read_text().splitlines(keepends=True)

    def slack_miss(lane, check):
        def change(line):
            if line.startswith(f"lane {lane} {check} "):
                return f"lane {lane} {check} -4.00 {CAPTURE_FLOPS}\n"
            return line
        return change

    def later_capture(lane, added, every):
        seen = []

        def change(line):
            if line.startswith(f"sink rx_clk{lane} capture ") and (every or not seen):
                seen.append(line)
                words = line.split()
                later = [f"{float(words[4]) + added:.2f}", f"{float(words[5]) + added:.2f}"]
                return " ".join(words[:4] + later) + "\n"
            return line
        return change

    # A late tree moves every capture flop of the lane alike, so only its insertion breaks the budget.
    cases = {"hold_miss": (1, slack_miss(1, "hold")),
             "setup_miss": (2, slack_miss(2, "setup")),
             "late_flop": (3, later_capture(3, SKEW_LIMIT + 10.0, every=False)),
             "late_tree": (0, later_capture(0, INSERTION_LIMIT, every=True))}
    caught = 0
    for name, (lane, change) in cases.items():
        damaged = folder / f"{name}.txt"
        damaged.write_text("".join(change(line) for line in text))
        misses = write_table([damaged] + others, folder / f"{name}.rst", "a damaged copy", [])
        for miss in misses:
            print(f"  {miss}")
        failed = any(miss.startswith(f"lane {lane} at SS") for miss in misses)
        verdict = "failed as it should" if failed else "PASSED, which it must not"
        print(f"selftest {name} on lane {lane}: {verdict}")
        caught += failed
    if caught != len(cases):
        print(f"FAIL selftest: {len(cases) - caught} of {len(cases)} damaged dumps were not caught")
        return False
    print(f"PASS selftest: all {len(cases)} damaged dumps failed")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="dumps of the routed database at SS and FF, from flow/clock_dump.tcl")
    parser.add_argument("--out", default="doc/phy_lanes.rst", help="document to write")
    parser.add_argument("--run", help="what the first line names as the source (default: database and commit)")
    parser.add_argument("--sources", nargs="+", default=["rtl", "constraints", "flow"],
                        help="files and folders the layout is built from, whose last commit names it")
    parser.add_argument("--selftest", type=Path, metavar="FOLDER",
                        help="write damaged copies of the SS dump into FOLDER and expect each to fail")
    args = parser.parse_args()
    try:
        if args.selftest:
            passed = selftest(args.dumps, args.selftest)
        else:
            passed = report(args.dumps, args.out, args.run, args.sources)
    except (OSError, DumpError, StopIteration) as error:
        print(f"FAIL phy: {error or 'no dump of the slow corner'}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

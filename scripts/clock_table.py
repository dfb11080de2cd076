#!/usr/bin/env python3
"""Writes the clock insertion table for chip integration from the routed clock dumps at SS, TT and FF."""

import argparse
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_clocks import SKEW_LIMIT, DumpError, read_dump  # noqa: E402

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ("core_clk", "cfg_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3")
# 11 SRAMs and the read clocks of the 4 lane FIFOs on core_clk, each lane FIFO's write clock on its rx_clk
SRAM_PINS = {"core_clk": 15, "cfg_clk": 0, "rx_clk0": 1, "rx_clk1": 1, "rx_clk2": 1, "rx_clk3": 1}

INTRODUCTION = """\
The figures come from {run}, with its extracted parasitics, in the functional mode, each
corner timed in a session of its own. TT is timed on the SS parasitics, because the kit
has one set of extraction rules. An arrival is taken midway between the early and the
late arrival that the 5% on-chip variation gives, and counts from the rising edge at the
block's clock pin. Clock gates are not sinks, because the tree reaches them early on
purpose. Each entry gives the mean arrival and, in parentheses, the earliest and the
latest.
"""

SRAMS = """\
cfg_clk reaches no SRAM. The lane FIFOs are read on core_clk and written on their own
lane clock, so each rx_clkN reaches one SRAM clock pin. The SRAM views are typical only,
so every figure at an SRAM clock pin is an estimate.
"""

DIFFERENCE = """\
core_clk and cfg_clk are timed as synchronous clocks with their edges aligned at the
pins. The difference is the core_clk arrival less the cfg_clk arrival at the registers,
as a mean and for the pair of registers furthest apart. The offset window is the range
of cfg_clk edge times at its pin, relative to the core_clk edge at its pin, over which
the spread of all sinks of both clocks, SRAM clock pins included, stays within the
{limit:.0f} ps skew limit. A positive offset means a late cfg_clk. The paths between the
two clocks were timed with aligned edges, so any offset also comes off their slack.
"""


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=88) + "\n"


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


def sink_groups(path):
    """Corner, database and {clock: (registers, srams)}, each a list of arrivals in ps, from one routed dump."""
    header, sinks, _ = read_dump(path)
    if not header["parasitics"].startswith("spef"):
        raise DumpError(f"{path}: the table needs extracted parasitics, not {header['parasitics']}")
    groups = {clock: ([], []) for clock in CLOCKS}
    for clock, group, _, middle, _ in sinks:
        if clock not in groups:
            raise DumpError(f"{path}: sink of an unknown clock {clock}")
        groups[clock][1 if group == "sram" else 0].append(middle)
    for clock, (registers, srams) in groups.items():
        if not registers:
            raise DumpError(f"{path}: no register on {clock}")
        if len(srams) != SRAM_PINS[clock]:
            raise DumpError(f"{path}: {len(srams)} SRAM clock pins on {clock}, not {SRAM_PINS[clock]}")
    return header["corner"], header["database"], groups


def entry(arrivals):
    """Mean, earliest and latest arrival, or the one arrival of a single pin."""
    if len(arrivals) == 1:
        return f"{arrivals[0]:.1f}"
    return f"{sum(arrivals) / len(arrivals):.1f} ({min(arrivals):.1f} to {max(arrivals):.1f})"


def list_table(title, columns, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {value}" for value in row[1:]]
    return lines + [""]


def offset_window(core, cfg):
    """Range of cfg_clk offsets at the pin that keeps the spread of both clocks' sinks within the limit."""
    if max(core) - min(core) > SKEW_LIMIT or max(cfg) - min(cfg) > SKEW_LIMIT:
        return None
    return max(core) - min(cfg) - SKEW_LIMIT, SKEW_LIMIT - max(cfg) + min(core)


def difference(groups):
    """Mean and worst-pair core_clk less cfg_clk arrival at the registers, and the window of cfg_clk offsets."""
    core_registers, core_srams = groups["core_clk"]
    cfg_registers, cfg_srams = groups["cfg_clk"]
    mean = sum(core_registers) / len(core_registers) - sum(cfg_registers) / len(cfg_registers)
    worst = max(max(core_registers) - min(cfg_registers), min(core_registers) - max(cfg_registers), key=abs)
    window = offset_window(core_registers + core_srams, cfg_registers + cfg_srams)
    # The window rests on an SRAM view when the SRAM clock pins move it.
    estimate = window != offset_window(core_registers, cfg_registers)
    return mean, worst, window, estimate


def write_table(paths, out, run, sources):
    tables = {}
    databases = set()
    for path in paths:
        corner, database, groups = sink_groups(path)
        if corner in tables:
            raise DumpError(f"two dumps of the {corner} corner")
        tables[corner] = groups
        databases.add(database)
    missing = [corner for corner in CORNER_NAMES if corner not in tables]
    if missing:
        raise DumpError(f"no dump of the {', '.join(missing)} corner")
    if len(databases) != 1:
        raise DumpError(f"the dumps come from different databases: {', '.join(sorted(databases))}")
    database = databases.pop()
    source = run or layout_source(database, sources)
    lines = [f".. Generated by scripts/clock_table.py from {source}. Do not edit.", "",
             paragraph(INTRODUCTION.format(run=source))]

    rows = [[f"``{clock}``", f"{len(tables['slow'][clock][0]):,}"] +
            [entry(tables[corner][clock][0]) for corner in CORNER_NAMES] for clock in CLOCKS]
    lines += list_table("Insertion delay from the clock pin to the registers (ps)",
                        ["Clock pin", "Registers"] + list(CORNER_NAMES.values()), rows)

    lines += [paragraph(SRAMS)]
    rows = [[f"``{clock}``", f"{SRAM_PINS[clock]}"] + [entry(tables[corner][clock][1]) for corner in CORNER_NAMES]
            for clock in CLOCKS if SRAM_PINS[clock]]
    lines += list_table("Insertion delay from the clock pin to the SRAM clock pins (ps, estimates)",
                        ["Clock pin", "SRAM clock pins"] + list(CORNER_NAMES.values()), rows)

    lines += [paragraph(DIFFERENCE.format(limit=SKEW_LIMIT))]
    rows = []
    windows = []
    for corner, name in CORNER_NAMES.items():
        mean, worst, window, estimate = difference(tables[corner])
        windows.append(window)
        text = f"{window[0]:.1f} to {window[1]:.1f}" if window else "none"
        rows.append([name, f"{mean:.1f}", f"{worst:.1f}", text + (" (estimate)" if estimate else "")])
    lines += list_table("core_clk arrival less cfg_clk arrival (ps)",
                        ["Corner", "Mean difference", "Worst pair", "cfg_clk offset window"], rows)
    if all(windows) and max(low for low, _ in windows) <= min(high for _, high in windows):
        lines += [paragraph(f"At all three corners the spread stays within the limit for a cfg_clk offset from "
                            f"{max(low for low, _ in windows):.1f} to {min(high for _, high in windows):.1f} ps.")]
    else:
        lines += [paragraph("No cfg_clk offset keeps the spread within the limit at all three corners, because "
                            "at least one corner leaves no window.")]
    Path(out).write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"{out} written from {database}")


def selftest(paths, folder):
    """A missing corner, a lost FIFO write clock and dumps of two databases must each stop the table."""
    folder.mkdir(parents=True, exist_ok=True)
    typical = next(path for path in paths if read_dump(path)[0]["corner"] == "typical")
    others = [path for path in paths if path != typical]
    text = Path(typical).read_text()

    lost_clock = folder / "lost_write_clock.txt"
    lost_clock.write_text("".join(line for line in text.splitlines(keepends=True)
                                  if not line.startswith("sink rx_clk2 sram ")))
    other_database = folder / "other_database.txt"
    other_database.write_text(text.replace("# database ", "# database other/", 1))
    cases = {"missing_corner": others, "lost_write_clock": [lost_clock] + others,
             "other_database": [other_database] + others}

    caught = 0
    for name, case in cases.items():
        try:
            write_table(case, folder / f"{name}.rst", "a damaged copy", [])
            stopped = False
        except DumpError as error:
            print(f"FAIL clock table: {error}")
            stopped = True
        print(f"selftest {name}: {'stopped as it should' if stopped else 'WROTE A TABLE, which it must not'}")
        caught += stopped
    shutil.copy(typical, folder / "original.txt")
    if caught != len(cases):
        print(f"FAIL selftest: {len(cases) - caught} of {len(cases)} damaged sets gave a table")
        return False
    print(f"PASS selftest: all {len(cases)} damaged sets stopped the table")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+",
                        help="dumps of the routed database at SS, TT and FF, from flow/clock_dump.tcl")
    parser.add_argument("--out", default="doc/clock_insertion.rst", help="document to write")
    parser.add_argument("--run", help="what the document names as the source (default: the database and the commit)")
    parser.add_argument("--sources", nargs="+", default=["rtl", "constraints", "flow"],
                        help="files and folders the layout is built from, whose last commit names it")
    parser.add_argument("--selftest", type=Path, metavar="FOLDER",
                        help="write damaged copies of the TT dump into FOLDER and expect each set to stop the table")
    args = parser.parse_args()
    try:
        if args.selftest:
            passed = selftest(args.dumps, args.selftest)
        else:
            write_table(args.dumps, args.out, args.run, args.sources)
            passed = True
    except (OSError, DumpError, StopIteration) as error:
        print(f"FAIL clock table: {error or 'no dump of the typical corner'}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Judges clock insertion and skew of the bert_rx trees from the clock arrival dumps of the layout."""

import argparse
import shutil
import sys
from collections import defaultdict
from pathlib import Path

# Limits of the specification and the plan's targets, in ps.
INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
TARGETS = {"core": (300.0, 60.0), "rx": (110.0, 50.0)}
CORNERS = ("slow", "typical", "fast")
LANES = 4
CAPTURE_FLOPS = 64
# 11 SRAMs on core_clk and the read clocks of the 4 lane FIFOs
CORE_SRAM_PINS = 15


class DumpError(Exception):
    pass


def read_dump(path):
    """Header fields, sinks as (clock, group, pin, middle, late), and lane slacks {(lane, check): (slack, ends)}."""
    header = {}
    sinks = []
    lanes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "#":
                    if len(words) >= 3 and words[1] in ("database", "corner", "parasitics", "constraints"):
                        header[words[1]] = " ".join(words[2:])
                    elif words[1:] == ["end"]:
                        header["end"] = number
                elif words[0] == "sink" and len(words) == 6:
                    sinks.append((words[1], words[2], words[3], float(words[4]), float(words[5])))
                elif words[0] == "lane" and len(words) == 5:
                    lanes[(int(words[1]), words[2])] = (float(words[3]), int(words[4]))
                else:
                    raise ValueError
            except ValueError:
                raise DumpError(f"{path}:{number}: line not understood: {line.strip()}")
    for field in ("database", "corner", "parasitics"):
        if field not in header:
            raise DumpError(f"{path}: no {field} in the header")
    if "end" not in header:
        raise DumpError(f"{path}: cut short, no end line")
    if header["corner"] not in CORNERS:
        raise DumpError(f"{path}: corner {header['corner']} is none of {', '.join(CORNERS)}")
    return header, sinks, lanes


def groups_of(sinks, path):
    """Sink groups that the limits bind, each a list of (middle, late)."""
    by_clock = defaultdict(list)
    srams = 0
    capture = defaultdict(list)
    for clock, group, _, middle, late in sinks:
        if clock in ("core_clk", "cfg_clk"):
            by_clock[clock].append((middle, late))
            if group == "sram" and clock == "core_clk":
                srams += 1
        elif clock.startswith("rx_clk") and group == "capture":
            capture[clock].append((middle, late))
    for clock in ("core_clk", "cfg_clk"):
        if not by_clock[clock]:
            raise DumpError(f"{path}: no sink of {clock}")
    if srams != CORE_SRAM_PINS:
        raise DumpError(f"{path}: {srams} SRAM clock pins on core_clk, not {CORE_SRAM_PINS}")
    for lane in range(LANES):
        found = len(capture[f"rx_clk{lane}"])
        if found != CAPTURE_FLOPS:
            raise DumpError(f"{path}: {found} capture flops on rx_clk{lane}, not {CAPTURE_FLOPS}")

    groups = [("core_clk", "core", by_clock["core_clk"]),
              ("cfg_clk", "core", by_clock["cfg_clk"]),
              ("core_clk and cfg_clk", "core", by_clock["core_clk"] + by_clock["cfg_clk"])]
    groups += [(f"rx_clk{lane} capture", "rx", capture[f"rx_clk{lane}"]) for lane in range(LANES)]
    return groups


def judge(paths, table_path=None):
    """Prints one row per dump and sink group; returns True when every row is within the limits."""
    rows = []
    failures = []
    for path in paths:
        header, sinks, _ = read_dump(path)
        for name, kind, arrivals in groups_of(sinks, path):
            insertion = max(late for _, late in arrivals)
            middles = [middle for middle, _ in arrivals]
            skew = max(middles) - min(middles)
            target_insertion, target_skew = TARGETS[kind]
            verdict = "PASS" if insertion <= INSERTION_LIMIT and skew <= SKEW_LIMIT else "FAIL"
            notes = []
            if insertion > target_insertion:
                notes.append(f"insertion over the {target_insertion:.0f} ps target")
            if skew > target_skew:
                notes.append(f"skew over the {target_skew:.0f} ps target")
            rows.append((Path(path).stem, header["corner"], name, len(arrivals), insertion, skew, verdict,
                         ", ".join(notes)))
            if verdict == "FAIL":
                failures.append(f"{Path(path).stem} {name}: insertion {insertion:.1f} ps, skew {skew:.1f} ps")

    lines = [f"{'dump':<12} {'corner':<6} {'sinks':<22} {'count':>6} {'insertion_ps':>12} {'skew_ps':>8} "
             f"{'verdict':<7} note"]
    for row in rows:
        lines.append("{:<12} {:<6} {:<22} {:>6} {:>12.1f} {:>8.1f} {:<7} {}".format(*row).rstrip())
    lines.append(f"limits: insertion {INSERTION_LIMIT:.0f} ps (late arrival), skew {SKEW_LIMIT:.0f} ps "
                 "(spread of the arrivals midway between early and late)")
    text = "\n".join(lines)
    print(text)
    if table_path:
        Path(table_path).write_text(text + "\n")
    for failure in failures:
        print(f"FAIL clocks: {failure}")
    if not failures:
        print(f"PASS clocks: {len(rows)} groups in {len(paths)} dumps within the limits")
    return not failures


def damage(source, target, clock, group, added, every=False):
    """Copy of a dump with the first sink, or every sink, of one clock and group arriving later by added ps."""
    done = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if (every or not done) and words[:3] == ["sink", clock, group]:
                words[4] = f"{float(words[4]) + added:.2f}"
                words[5] = f"{float(words[5]) + added:.2f}"
                line = " ".join(words) + "\n"
                done += 1
            out.write(line)
    if not done:
        raise DumpError(f"{source}: no {group} sink of {clock} to damage")


def selftest(source, folder):
    """Each damaged copy of one dump must fail, and the dump itself must pass."""
    folder.mkdir(parents=True, exist_ok=True)
    # A dump that fails already would let every damaged copy fail for the wrong reason.
    if not judge([source]):
        print("FAIL selftest: the undamaged dump fails already, so its damaged copies would show nothing")
        return False
    cases = {
        "core_skew": lambda target: damage(source, target, "core_clk", "register", 100.0),
        "cfg_late": lambda target: damage(source, target, "cfg_clk", "register", 200.0),
        "cfg_apart": lambda target: damage(source, target, "cfg_clk", "register", 90.0, every=True),
        "capture_skew": lambda target: damage(source, target, "rx_clk2", "capture", 90.0),
        "lost_sram": lambda target: target.write_text(
            "".join(line for line in open(source) if " sram " not in line)),
        "cut_short": lambda target: target.write_text(
            "".join(open(source).readlines()[:5000])),
    }
    caught = 0
    for name, make in cases.items():
        target = folder / f"{name}.txt"
        make(target)
        try:
            failed = not judge([target])
        except DumpError as error:
            print(f"FAIL clocks: {error}")
            failed = True
        print(f"selftest {name}: {'failed as it should' if failed else 'PASSED, which it must not'}")
        caught += failed
    shutil.copy(source, folder / "original.txt")
    if caught != len(cases):
        print(f"FAIL selftest: {len(cases) - caught} of {len(cases)} damaged dumps passed")
        return False
    print(f"PASS selftest: all {len(cases)} damaged dumps failed")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="arrival dumps written by flow/clock_dump.tcl")
    parser.add_argument("--table", help="file that takes the table")
    parser.add_argument("--selftest", type=Path, metavar="FOLDER",
                        help="write damaged copies of the first dump into FOLDER and expect each to fail")
    args = parser.parse_args()
    try:
        passed = selftest(args.dumps[0], args.selftest) if args.selftest else judge(args.dumps, args.table)
    except (OSError, DumpError) as error:
        print(f"FAIL clocks: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds the frozen-placement exceptions of the 1.1 sign-off configuration to the cells that the ECO removed."""

import argparse
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"^# removed cells\nexcept = \[\n(?P<names>(?:  \"[^\"]+\",\n)*)\]\n", re.M)


def committed(config_text):
    match = BLOCK.search(config_text)
    if not match:
        return None, None
    return re.findall(r'"([^"]+)"', match.group("names")), match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", type=Path, help="the ECO's list of removed cells, one a line")
    parser.add_argument("config", type=Path, help="sign-off configuration whose [frozen] except list it must equal")
    parser.add_argument("--write", action="store_true", help="write the list into the configuration")
    args = parser.parse_args()

    removed = [line.strip() for line in args.removed.read_text().splitlines() if line.strip()]
    if not removed:
        sys.exit(f"removed_cells: {args.removed} lists no cell")
    text = args.config.read_text()
    names, match = committed(text)
    if match is None:
        sys.exit(f"removed_cells: no '# removed cells' except list in {args.config}")

    if args.write:
        block = "# removed cells\nexcept = [\n" + "".join(f'  "{name}",\n' for name in removed) + "]\n"
        args.config.write_text(text[:match.start()] + block + text[match.end():])
        print(f"removed_cells: wrote {len(removed)} names into {args.config}")
        return 0

    missing = sorted(set(removed) - set(names))
    extra = sorted(set(names) - set(removed))
    if missing or extra or len(names) != len(set(names)):
        for name in missing:
            print(f"removed_cells: {name} was removed but is not excepted in {args.config}")
        for name in extra:
            print(f"removed_cells: {name} is excepted in {args.config} but was not removed")
        print(f"FAIL removed_cells: the except list of {args.config} does not match {args.removed}; "
              f"rewrite it with --write and commit it")
        return 1
    print(f"PASS removed_cells: the {len(names)} excepted cells are exactly those the ECO removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

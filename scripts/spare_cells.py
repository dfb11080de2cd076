#!/usr/bin/env python3
"""Writes the list of spare cells of a placed or routed DEF, for metal-only changes."""

import argparse
import re
import sys
from collections import defaultdict

GROUP = ["nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "buf_0", "aoi22_0", "flop_0", "tie_0"]


def spares_of(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare_cells: no COMPONENTS in {path}")
    spares = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (spare_\d+_\w+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            sys.exit(f"spare_cells: {name} is not placed")
        spares.append((name, master, place.group(1), float(place.group(2)) / scale, float(place.group(3)) / scale,
                       place.group(4)))
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="DEF of the layout")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--source", required=True, help="name of the layout, for the header")
    args = parser.parse_args()

    spares = spares_of(args.def_path)
    groups = defaultdict(list)
    for spare in spares:
        group, kind = re.match(r"(spare_\d+)_(\w+)", spare[0]).groups()
        groups[group].append(kind)
    incomplete = [group for group, kinds in groups.items() if sorted(kinds) != sorted(GROUP)]
    loose = [spare[0] for spare in spares if spare[2] != "FIXED"]
    if not groups or incomplete or loose:
        sys.exit(f"spare_cells: {len(groups)} groups, incomplete {incomplete[:3]}, not fixed {loose[:3]}")

    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.source}, written by scripts/spare_cells.py; do not edit.\n")
        out.write("# Place is the lower-left corner in um from the die origin. Every spare input is tied to the\n")
        out.write("# group's tie-low cell, gate outputs are open, and the flop is on a core_clk scan chain.\n")
        out.write("group,instance,cell,x_um,y_um,orientation\n")
        for name, master, _, x, y, orient in sorted(spares):
            out.write(f"{name[:8]},{name},{master},{x:.3f},{y:.3f},{orient}\n")
    print(f"spare_cells: {len(groups)} groups, {len(spares)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

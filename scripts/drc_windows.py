#!/usr/bin/env python3
"""Counts which of the die's DRC windows the sign-off drc runs checked, and fails while any is left.

The drc check of a die this large runs the deck on a fifth of its windows, drawn by the run's seed,
and leaves one clipped GDS file for each window it ran in its drc folder. The die is cut into equal
windows of at most 10 um a side, 16 x 26 for the 416 of release 1.0's die and 15 x 23 for the 345 of
release 2.0's. A clip keeps whole the wires and cells that reach into its window, but its vias only
within about 0.6 um of it, so the vias place it.
"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
# V1 to V4 in the kit's GDS layer map
VIA_LAYERS = (21, 25, 35, 45)
MARGIN_UM = 0.7


def die_size(def_path):
    text = Path(def_path).read_text(errors="replace")[:20000]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not area:
        raise ValueError(f"no UNITS or DIEAREA line in {def_path}")
    scale = float(units.group(1))
    return float(area.group(1)) / scale, float(area.group(2)) / scale


def grid(width, height):
    """Columns and rows of windows on a die of this size."""
    return math.ceil(width / WINDOW_UM - 1e-9), math.ceil(height / WINDOW_UM - 1e-9)


# cells that carry no logic: fill, decap and well taps
NON_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def window_contents(def_path, width, height):
    """For each window, the number of logic cells whose origin lies in it and the share of it under
    SRAM macros (sizes from the macros' LEF in the flow's platform)."""
    sizes = {}
    for lef in sorted((Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef").glob("fake*.lef")):
        text = lef.read_text(errors="replace")
        for name, w, h in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(w), float(h))
    text = Path(def_path).read_text(errors="replace")
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        raise ValueError(f"no COMPONENTS in {def_path}")
    columns, rows = grid(width, height)
    step_x = width / columns
    step_y = height / rows
    logic = {}
    covered = {}
    parsed = 0
    for master, x, y in re.findall(r"^\s*- \S+ (\S+)[^;]*?\( (-?\d+) (-?\d+) \)[^;]*;", block.group(1), re.M):
        parsed += 1
        x, y = float(x) / scale, float(y) / scale
        if master in sizes:
            w, h = sizes[master]
            for c in range(columns):
                for r in range(rows):
                    dx = min(x + w, (c + 1) * step_x) - max(x, c * step_x)
                    dy = min(y + h, (r + 1) * step_y) - max(y, r * step_y)
                    if dx > 0 and dy > 0:
                        covered[(c, r)] = covered.get((c, r), 0.0) + dx * dy / (step_x * step_y)
        elif not NON_LOGIC.match(master):
            key = (min(int(x / step_x), columns - 1), min(int(y / step_y), rows - 1))
            logic[key] = logic.get(key, 0) + 1
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    if parsed != count:
        raise ValueError(f"{def_path}: read {parsed} of its {count} components")
    return logic, covered


def window_of(gds_path, width, height):
    """The (column, row) of the window whose clip this file is."""
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    box = db.DBox()
    for number in VIA_LAYERS:
        layer = layout.find_layer(number, 0)
        if layer is not None:
            box += db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
    if box.empty():
        raise ValueError(f"{gds_path} holds no via to place it by")

    # exactly one window, grown by the margin, must hold every via
    columns, rows = grid(width, height)
    step_x = width / columns
    step_y = height / rows
    fitting_columns = [c for c in range(columns)
                       if box.left >= c * step_x - MARGIN_UM and box.right <= (c + 1) * step_x + MARGIN_UM]
    fitting_rows = [r for r in range(rows)
                    if box.bottom >= r * step_y - MARGIN_UM and box.top <= (r + 1) * step_y + MARGIN_UM]
    if len(fitting_columns) != 1 or len(fitting_rows) != 1:
        raise ValueError(f"the vias of {gds_path} ({box}) fit no single window")
    return fitting_columns[0], fitting_rows[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs (OUT/drc)")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for the die size")
    parser.add_argument("--map", type=Path, help="file that takes a map of the windows, north up")
    parser.add_argument("--describe", action="store_true",
                        help="list each unchecked window with its logic cells and its share under SRAM macros")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, rows = grid(width, height)
    checked = {}
    for folder in args.folders:
        files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        reports = list(folder.glob("window*.lyrdb"))
        if not files:
            print(f"FAIL drc_windows: {folder} holds no window file")
            return 1
        if len(reports) != len(files):
            print(f"FAIL drc_windows: {folder} has {len(files)} windows but {len(reports)} deck reports, "
                  f"so its run did not finish")
            return 1
        try:
            windows = {window_of(path, width, height) for path in files}
        except ValueError as error:
            print(f"FAIL drc_windows: {error}")
            return 1
        if len(windows) != len(files):
            print(f"FAIL drc_windows: {len(files)} files of {folder} fall into only {len(windows)} windows")
            return 1
        new = windows - set(checked)
        for window in windows:
            checked.setdefault(window, folder)
        print(f"{folder}: {len(windows)} windows, {len(new)} not in an earlier folder")

    if args.map:
        lines = []
        for row in reversed(range(rows)):
            lines.append(f"{row:2d} " + "".join("#" if (column, row) in checked else "." for column in range(columns)))
        lines.append("   " + "".join(str(column % 10) for column in range(columns)))
        args.map.write_text("\n".join(lines) + "\n")

    if args.describe:
        try:
            logic, covered = window_contents(args.def_path, width, height)
        except (ValueError, KeyError) as error:
            print(f"FAIL drc_windows: {error}")
            return 1
        for column in range(columns):
            for row in range(rows):
                if (column, row) not in checked:
                    print(f"unchecked ({column},{row}): {logic.get((column, row), 0)} logic cells, "
                          f"{100 * min(covered.get((column, row), 0.0), 1.0):.0f}% under SRAM")

    total = columns * rows
    if len(checked) < total:
        print(f"FAIL drc_windows: {len(checked)} of {total} windows checked, {total - len(checked)} never")
        return 1
    print(f"PASS drc_windows: all {total} windows checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())

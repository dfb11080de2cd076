#!/usr/bin/env python3
"""Summarizes a routing congestion heatmap and draws it as a PNG, with the macros outlined."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")


def macro_boxes(def_path):
    sizes = {}
    for macro in MACROS:
        text = open(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", f"{macro}.lef")).read()
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
        sizes[macro] = (float(width), float(height))
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                       text).groups()]
    boxes = []
    for master, x, y, orient in re.findall(r"- \S+ (fakeram_256x64|fakeram_256x128|fakeregfile_64x64)"
                                           r" \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = float(x) / scale, float(y) / scale
        boxes.append((x0, y0, x0 + width, y0 + height))
    if len(boxes) != 15:
        sys.exit(f"congestion_map: {len(boxes)} macros in {def_path}, 15 expected")
    return die, boxes


def inside(x, y, boxes):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(value):
    """Blue below 50%, through green and yellow to red at 100% and over."""
    share = max(0.0, min(1.0, (value - 50.0) / 50.0))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)) if share < 1 else 255, int(255 * (2 - 2 * share)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap", help="CSV of the routing heatmap (x0, y0, x1, y1, value in %)")
    parser.add_argument("def_path", help="DEF of the same stage, for the die and the macros")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixel", type=float, default=0.57, help="um a pixel")
    parser.add_argument("--square", type=float, default=5.13, help="side of the squares for the mean, in um")
    args = parser.parse_args()

    die, boxes = macro_boxes(args.def_path)
    cells = []
    with open(args.heatmap) as handle:
        reader = csv.reader(handle)
        if next(reader)[:4] != ["x0", "y0", "x1", "y1"]:
            sys.exit("congestion_map: the heatmap has no x0,y0,x1,y1 header")
        for row in reader:
            x0, y0, x1, y1, value = (float(field) for field in row)
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit("congestion_map: the heatmap is empty")

    logic = [cell for cell in cells if not inside((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2, boxes)]
    worst = max(logic, key=lambda cell: cell[4])
    full = sum(1 for cell in logic if cell[4] >= 90.0)
    mean = sum(cell[4] for cell in logic) / len(logic)
    print(f"congestion: {len(logic)} routing cells outside the macros, mean {mean:.1f}%, "
          f"{full} at 90% or more ({100 * full / len(logic):.2f}%), tightest {worst[4]:.1f}% at "
          f"x {worst[0]:.1f} to {worst[2]:.1f} um, y {worst[1]:.1f} to {worst[3]:.1f} um")

    # Single cells are small, so the tightest area is also given as the mean over squares of about 5 um
    # that lie wholly outside the macros.
    squares = {}
    for x0, y0, x1, y1, value in cells:
        key = (int(x0 // args.square), int(y0 // args.square))
        squares.setdefault(key, []).append((value, inside((x0 + x1) / 2, (y0 + y1) / 2, boxes)))
    means = {key: sum(value for value, _ in entries) / len(entries) for key, entries in squares.items()
             if not any(covered for _, covered in entries)}
    key = max(means, key=means.get)
    print(f"congestion: tightest {args.square:.1f} um square outside the macros {means[key]:.1f}% at "
          f"x {key[0] * args.square:.1f}, y {key[1] * args.square:.1f} um")

    width = int(round((die[2] - die[0]) / args.pixel))
    height = int(round((die[3] - die[1]) / args.pixel))
    pixels = bytearray(width * height * 3)
    for x0, y0, x1, y1, value in cells:
        red, green, blue = colour(value)
        for row in range(int(y0 / args.pixel), min(height, int(y1 / args.pixel + 0.5))):
            for column in range(int(x0 / args.pixel), min(width, int(x1 / args.pixel + 0.5))):
                index = ((height - 1 - row) * width + column) * 3
                pixels[index:index + 3] = bytes((red, green, blue))
    for x0, y0, x1, y1 in boxes:
        for column in range(int(x0 / args.pixel), min(width, int(x1 / args.pixel) + 1)):
            for row in (int(y0 / args.pixel), min(height - 1, int(y1 / args.pixel))):
                index = ((height - 1 - row) * width + column) * 3
                pixels[index:index + 3] = b"\xff\xff\xff"
        for row in range(int(y0 / args.pixel), min(height, int(y1 / args.pixel) + 1)):
            for column in (int(x0 / args.pixel), min(width - 1, int(x1 / args.pixel))):
                index = ((height - 1 - row) * width + column) * 3
                pixels[index:index + 3] = b"\xff\xff\xff"
    write_png(args.png, pixels, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Lists the supply pin ports and obstructions of the block abstract by layer, and fails where they fall short."""

import argparse
import sys
from collections import Counter

# the chip's grid lands on the M9 straps
SUPPLY_LAYERS = ("M9",)
METAL_LAYERS = tuple(f"M{number}" for number in range(1, 10))


def read_abstract(path):
    """Shapes of each supply pin by layer, and the obstructed layers, of the one macro in a LEF file."""
    pins = {"VDD": Counter(), "VSS": Counter()}
    obstructed = set()
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                section = words[1]
            elif words[0] == "OBS":
                section = "OBS"
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "END" and section == "OBS" and len(words) == 1:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and section in pins:
                pins[section][layer] += 1
            elif words[0] in ("RECT", "POLYGON") and section == "OBS":
                obstructed.add(layer)
    return pins, obstructed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the routed block")
    args = parser.parse_args()
    try:
        pins, obstructed = read_abstract(args.lef)
    except OSError as error:
        print(f"FAIL abstract: {error}")
        sys.exit(1)

    misses = []
    for net, layers in pins.items():
        print(f"{net} pin shapes: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                                       or "none"))
        misses += [f"no {net} pin on {layer}" for layer in SUPPLY_LAYERS if not layers[layer]]
    print(f"obstructed layers: {' '.join(sorted(obstructed)) or 'none'}")
    misses += [f"no obstruction on {layer}" for layer in METAL_LAYERS if layer not in obstructed]

    for miss in misses:
        print(f"FAIL abstract: {miss}")
    if not misses:
        print(f"PASS abstract: VDD and VSS pins on {' and '.join(SUPPLY_LAYERS)}, obstructions on M1 to M9")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

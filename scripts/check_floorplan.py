#!/usr/bin/env python3
"""Holds the bert_rx layout to its floorplan and scan targets."""

import argparse
import gzip
import os
import re
import sys
import tomllib
from collections import defaultdict
from typing import NamedTuple


class Release(NamedTuple):
    name: str
    utilization: float
    die: tuple
    core: tuple
    fifo_inset: tuple
    flow: tuple
    spare_cells: bool


# outlines agreed with chip integration, die and core in um
RELEASES = {
    "1.0": Release(name="1.0", utilization=48.0, die=(156.978, 251.10), core=(152.658, 246.78),
                   fifo_inset=(7.5, 17.0), flow=("flow/setup.tcl", "flow/floorplan.tcl"), spare_cells=False),
    "2.0": Release(name="2.0", utilization=60.0, die=(140.832, 225.18), core=(136.512, 220.86),
                   fifo_inset=(8.0, 17.0), flow=("flow/setup.tcl", "flow/floorplan_2_0.tcl"), spare_cells=True),
}
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
OUTLINE_TOLERANCE = 0.001
ROW_HEIGHT = 0.27
PIN_CHANNEL = 8.0
LANES = 4
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
EDGE_PORTS = {
    "west": re.compile(r"^(rx_data\d|rx_clk\d|rx_rst_n\d)"),
    "east": re.compile(r"^(s_axi_|irq$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)"),
    "north": re.compile(r"^trig_"),
    "south": re.compile(r"^(scan_|test_mode$)"),
}
# pin edge of a macro whose pins lie on its west side in R0, for each DEF orientation
WEST_PINS_FACE = {"N": "west", "FS": "west", "S": "east", "FN": "east", "W": "south", "FW": "north",
                  "E": "north", "FE": "south"}
FLOP = re.compile(r"^(DFF|SDF)")
ASYNC_FLOP = re.compile(r"^DFFASR")
CLOCK_PASS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}
# scan chains: one for each lane, one for cfg_clk, the rest on core_clk
LANE_CHAINS = 4
CFG_CHAIN = 4
MAX_CHAIN = 700
# spare cells of release 2.0, one group for every 400 um2 of the core without the macros
SPARE = re.compile(r"^(spare_\d+)_")
SPARE_AREA = 400.0
SPARE_COUNT_TOLERANCE = 0.1
SPARE_GROUP = {"NAND2x": 2, "NOR2x": 2, "INVx": 2, "BUFx": 1, "AOI22x": 1, "SDF": 1, "TIELOx": 1}


class Failures:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """{macro: {"size": (w, h), "class": str, "pins": {pin: [(x0, y0, x1, y1)]}, "use": {pin: use}}}"""
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": defaultdict(list), "use": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin:
                    macro["use"][pin] = words[1].rstrip(";")
                elif words[0] == "RECT" and pin:
                    macro["pins"][pin].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                       text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / scale, float(y) / scale, int(count_x), int(count_y), float(step_x) / scale))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for statement in statements(section("COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in statements(section("PINS")):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
        }
    nets = {}
    wired_layers = defaultdict(set)
    for statement in statements(section("NETS")):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        body = match.group(2)
        nets[name] = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body)
                      if not re.match(r"-?\d+$", instance)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
            wired_layers[layer].add(name)

    # vertical supply straps by net and layer, at their center x
    straps = defaultdict(list)
    for statement in statements(section("SPECIALNETS")):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        for layer, x, other_x in re.findall(r"(?:ROUTED|NEW) (\S+) [1-9]\d* \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) "
                                            r"\( (\*|-?\d+) -?\d+ \)", match.group(2)):
            if other_x in ("*", x):
                straps[(match.group(1), layer)].append(float(x) / scale)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wired_layers": wired_layers, "straps": straps}


def core_box(design):
    rows = design["rows"]
    if not rows:
        sys.exit("check_floorplan: the DEF has no rows")
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = max(row[1] + ROW_HEIGHT * row[3] for row in rows)
    return x0, y0, x1, y1


def boxes_of_macros(design, lef):
    boxes = {}
    for name, component in design["components"].items():
        cell = lef.get(component["master"])
        if cell and cell["class"] == "BLOCK" and component["x"] is not None:
            width, height = cell["size"]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def macro_pin_edge(cell, orient):
    """The side on which all the macro's signal pins lie after orientation, or None if they spread."""
    width, _ = cell["size"]
    xs = [rect[0] for pin, rects in cell["pins"].items() if cell["use"].get(pin) not in ("POWER", "GROUND")
          for rect in rects]
    if xs and max(xs) < 0.5:
        return WEST_PINS_FACE.get(orient)
    if xs and min(xs) > width - 0.5:
        return {"west": "east", "east": "west", "south": "north", "north": "south"}[WEST_PINS_FACE[orient]]
    return None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def lane_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def check_utilization(result, design, lef, release):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    missing = set()
    for component in design["components"].values():
        cell = lef.get(component["master"])
        if cell is None:
            missing.add(component["master"])
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"] == "BLOCK":
            macros += area
        elif not component["master"].startswith("TAPCELL"):
            cells += area
    result.check("lef", not missing, f"{len(missing)} masters without a LEF view {sorted(missing)[:5]}")
    utilization = 100 * (cells + macros) / core_area
    plain = [name for name, component in design["components"].items()
             if FLOP.match(component["master"]) and not component["master"].startswith("SDF")
             and not ASYNC_FLOP.match(component["master"])]
    result.check("utilization", abs(utilization - release.utilization) <= UTILIZATION_TOLERANCE and not plain,
                 f"{utilization:.2f}% of the {core_area:.0f} um2 core ({cells:.0f} um2 of cells, {macros:.0f} um2 "
                 f"of macros; {len(plain)} flops not yet scan flops), target {release.utilization}%")


def check_outline(result, design, release):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = height / width
    result.check("outline", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE and height > width,
                 f"{width:.2f} x {height:.2f} um, height over width {ratio:.3f}, target {ASPECT} with the long edge west")
    core = core_box(design)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    fixed = all(abs(value - target) <= OUTLINE_TOLERANCE
                for value, target in zip((width, height, core_width, core_height), release.die + release.core))
    result.check("outline figures", fixed,
                 f"die {width:.3f} x {height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, agreed die "
                 f"{release.die[0]} x {release.die[1]} um and core {release.core[0]} x {release.core[1]} um")


def in_lane_strip(name, box, core):
    lane = lane_of(name)
    strip = (core[3] - core[1]) / LANES
    center_y = (box[1] + box[3]) / 2
    return lane, lane is not None and core[1] + lane * strip <= center_y <= core[1] + (lane + 1) * strip


def check_lane_fifo(result, name, box, edge, design, release):
    lane, in_strip = in_lane_strip(name, box, core_box(design))
    inset = box[0] - design["die"][0]
    low, high = release.fifo_inset
    result.check(f"macro {name}", edge == "east" and in_strip and low <= inset <= high,
                 f"lane FIFO, pins face {edge} (east wanted), {inset:.1f} um in from the west edge, "
                 f"{'in' if in_strip else 'outside'} the strip of lane {lane}")


def check_capture_ram(result, name, box, edge, design):
    lane, in_strip = in_lane_strip(name, box, core_box(design))
    result.check(f"macro {name}", edge == "west" and in_strip,
                 f"capture SRAM, pins face {edge} (west wanted), "
                 f"{'in' if in_strip else 'outside'} the strip of lane {lane}")


def check_macros(result, design, lef, release):
    core = core_box(design)
    boxes = boxes_of_macros(design, lef)
    result.check("macro count", len(boxes) == 15, f"{len(boxes)} macros placed, 15 planned")
    if release.name == "1.0":
        check_places_1_0(result, design, lef, boxes, release)
    else:
        check_places_2_0(result, design, lef, boxes, release)

    # a channel in front of every pin edge, inside the core and clear of other macros
    for name, box in sorted(boxes.items()):
        component = design["components"][name]
        edge = macro_pin_edge(lef[component["master"]], component["orient"])
        channel = {
            "west": (box[0] - PIN_CHANNEL, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + PIN_CHANNEL, box[3]),
            "south": (box[0], box[1] - PIN_CHANNEL, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + PIN_CHANNEL),
        }.get(edge)
        if channel is None:
            result.check(f"channel {name}", False, "pins not on one edge")
            continue
        inside = channel[0] >= core[0] - 1e-3 and channel[2] <= core[2] + 1e-3 \
            and channel[1] >= core[1] - 1e-3 and channel[3] <= core[3] + 1e-3
        others = [other for other, other_box in boxes.items() if other != name and overlaps(channel, other_box)]
        result.check(f"channel {name}", inside and not others,
                     f"{PIN_CHANNEL} um at the {edge} pin edge, {'inside' if inside else 'outside'} the core, "
                     f"blocked by {others}")

    # no cell on a macro
    cells_on_macros = 0
    for name, component in design["components"].items():
        cell = lef.get(component["master"])
        if cell is None or cell["class"] == "BLOCK" or component["x"] is None:
            continue
        box = (component["x"], component["y"], component["x"] + cell["size"][0], component["y"] + cell["size"][1])
        if any(overlaps(box, macro) for macro in boxes.values()):
            cells_on_macros += 1
    result.check("keep-outs", cells_on_macros == 0, f"{cells_on_macros} cells overlap a macro")


def east_pins(design):
    return {name: pin for name, pin in design["pins"].items()
            if pin["y"] is not None and name not in ("VDD", "VSS") and EDGE_PORTS["east"].match(name)}


def check_places_1_0(result, design, lef, boxes, release):
    core = core_box(design)
    die = design["die"]
    column_x = set()
    lane_macro_east = 0.0
    for name, box in sorted(boxes.items()):
        component = design["components"][name]
        master = component["master"]
        edge = macro_pin_edge(lef[master], component["orient"])
        if master == "fakeregfile_64x64":
            check_lane_fifo(result, name, box, edge, design, release)
            lane_macro_east = max(lane_macro_east, box[2])
        elif master == "fakeram_256x64" and name.startswith("u_trigger"):
            check_capture_ram(result, name, box, edge, design)
            lane_macro_east = max(lane_macro_east, box[2])
        elif master == "fakeram_256x64":
            column_x.add(round(box[0], 3))
            result.check(f"macro {name}", edge == "west" and box[0] > (die[0] + die[2]) / 2,
                         f"reference or log column, pins face {edge} (west wanted), x {box[0]:.1f} um")
        elif master == "fakeram_256x128":
            east = abs(box[2] - core[2]) < 1.0
            corner = abs(box[1] - core[1]) < 1.0 or abs(box[3] - core[3]) < 1.0
            result.check(f"macro {name}", edge == "west" and east and corner,
                         f"error log, pins face {edge} (west wanted), "
                         f"{'in' if east and corner else 'not in'} an east corner")
        else:
            result.check(f"macro {name}", False, f"{master} has no planned place")
    result.check("reference column", len(column_x) == 1 and min(column_x, default=0) > lane_macro_east,
                 f"column at x {sorted(column_x)}, east of the lane macros ending at {lane_macro_east:.1f} um")

    # the east pins' stretch stays free of macros
    east = [pin["y"] for pin in east_pins(design).values()]
    stretch = (core[2] - 20.0, min(east, default=0), core[2], max(east, default=0))
    blocking = [name for name, box in boxes.items() if overlaps(box, stretch)]
    result.check("east middle", bool(east) and not blocking,
                 f"macros within 20 um of the east pins from y {stretch[1]:.1f} to {stretch[3]:.1f} um: {blocking}")


def check_places_2_0(result, design, lef, boxes, release):
    core = core_box(design)
    lane_macro_east = 0.0
    reference = []
    log = []
    for name, box in sorted(boxes.items()):
        component = design["components"][name]
        master = component["master"]
        edge = macro_pin_edge(lef[master], component["orient"])
        if master == "fakeregfile_64x64":
            check_lane_fifo(result, name, box, edge, design, release)
            lane_macro_east = max(lane_macro_east, box[2])
        elif master == "fakeram_256x64" and name.startswith("u_trigger"):
            check_capture_ram(result, name, box, edge, design)
            lane_macro_east = max(lane_macro_east, box[2])
        elif master == "fakeram_256x64" and name.startswith("u_checker"):
            reference.append(box)
            result.check(f"macro {name}", edge == "east", f"reference SRAM, pins face {edge} (east wanted)")
        elif master in ("fakeram_256x64", "fakeram_256x128") and name.startswith("u_error_log"):
            log.append((box, master))
            result.check(f"macro {name}", edge == "west", f"error log SRAM, pins face {edge} (west wanted)")
        else:
            result.check(f"macro {name}", False, f"{master} has no planned place")

    # reference column, two SRAMs stacked from each end with the gap between
    reference.sort(key=lambda box: box[1])
    reference_x = sorted({round(box[0], 3) for box in reference})
    stacked = len(reference) == 4 and abs(reference[0][1] - core[1]) < 1.0 and abs(reference[3][3] - core[3]) < 1.0 \
        and 0 <= reference[1][1] - reference[0][3] < 1.0 and 0 <= reference[3][1] - reference[2][3] < 1.0
    gap = reference[2][1] - reference[1][3] if len(reference) == 4 else 0.0
    result.check("reference column",
                 len(reference_x) == 1 and stacked and gap > 0 and reference_x[0] > lane_macro_east,
                 f"{len(reference)} SRAMs at x {reference_x}, {'two' if stacked else 'not two'} stacked from each "
                 f"end with a {gap:.1f} um gap between, east of the lane macros ending at {lane_macro_east:.1f} um")

    # log column on the east edge, 256x128 at the ends and 256x64 between
    log.sort(key=lambda entry: entry[0][1])
    log_x = sorted({round(box[0], 3) for box, _ in log})
    order = [master for _, master in log]
    on_edge = bool(log) and all(abs(box[2] - core[2]) < 1.0 for box, _ in log)
    ends = len(log) == 3 and abs(log[0][0][1] - core[1]) < 1.0 and abs(log[2][0][3] - core[3]) < 1.0
    between = len(log) == 3 and log[0][0][3] <= log[1][0][1] and log[1][0][3] <= log[2][0][1]
    result.check("log column",
                 len(log_x) == 1 and on_edge and ends and between
                 and order == ["fakeram_256x128", "fakeram_256x64", "fakeram_256x128"],
                 f"{', '.join(order)} from south to north at x {log_x}, {'on' if on_edge else 'off'} the east core "
                 f"edge, {'reaching' if ends else 'not reaching'} both ends, "
                 f"{'apart' if between else 'overlapping'}")

    # one channel shared by the reference pins and the log pins
    reference_east = max((box[2] for box in reference), default=0.0)
    log_west = min((box[0] for box, _ in log), default=0.0)
    shared = log_west - reference_east
    result.check("shared channel", bool(reference) and bool(log) and shared >= PIN_CHANNEL,
                 f"{shared:.1f} um between the reference column and the log column, at least {PIN_CHANNEL} um")

    # east pins over the 64-bit log SRAM and the gaps beside it
    # They must be on M6, so that their wires cross the SRAM above its obstructions, which stop at M4.
    pins = east_pins(design)
    wide = [box for box, master in log if master == "fakeram_256x128"]
    low = min((box[3] for box in wide), default=core[3])
    high = max((box[1] for box in wide), default=core[1])
    outside = sorted(name for name, pin in pins.items() if not low < pin["y"] < high)
    off_layer = sorted(name for name, pin in pins.items() if pin["layer"] != "M6")
    ys = [pin["y"] for pin in pins.values()]
    result.check("east pins", bool(pins) and not outside and not off_layer,
                 f"{len(pins)} pins from y {min(ys, default=0):.1f} to {max(ys, default=0):.1f} um, between the "
                 f"256x128 log SRAMs at {low:.1f} and {high:.1f} um, outside {outside[:3]}, not on M6 {off_layer[:3]}")

    # supply pairs over the macros
    uncovered = []
    for name, box in sorted(boxes.items()):
        nets = [net for net in ("VDD", "VSS")
                if any(box[0] < x < box[2] for x in design["straps"].get((net, "M9"), []))]
        if len(nets) < 2:
            uncovered.append(name)
    result.check("M9 pairs", bool(boxes) and not uncovered,
                 f"{len(boxes) - len(uncovered)} of {len(boxes)} macros under a VDD and a VSS strap on M9, "
                 f"not {uncovered[:3]}")


def edge_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    return min(distances, key=distances.get)


def check_pins(result, design):
    die = design["die"]
    core = core_box(design)
    wrong = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(pin, die)
        wanted = [side for side, pattern in EDGE_PORTS.items() if pattern.match(name)]
        if wanted != [edge]:
            wrong.append(f"{name} on {edge}")
        elif pin["layer"] not in EDGE_LAYERS[edge]:
            wrong.append(f"{name} on {pin['layer']}")
    result.check("pin sides and layers", not wrong, f"{len(wrong)} misplaced {wrong[:6]}")

    strip = (core[3] - core[1]) / LANES
    for lane in range(LANES):
        lane_pins = sorted((pin["y"], name) for name, pin in design["pins"].items()
                           if pin["y"] is not None and re.match(rf"^(rx_data{lane}\[|rx_clk{lane}$|rx_rst_n{lane}$)", name))
        order = [name for _, name in lane_pins]
        low = core[1] + lane * strip
        in_strip = all(low - 1 <= y <= low + strip + 1 for y, _ in lane_pins)
        clock = order.index(f"rx_clk{lane}") if f"rx_clk{lane}" in order else -1
        reset = order.index(f"rx_rst_n{lane}") if f"rx_rst_n{lane}" in order else -1
        result.check(f"lane {lane} pins", len(order) == 66 and in_strip and clock in (32, 33) and abs(clock - reset) == 1,
                     f"{len(order)} pins {'in' if in_strip else 'outside'} strip {lane}, clock at place {clock} "
                     f"of 66, reset at {reset}")

    third = (die[3] - die[1]) / 3
    middle = [name for name in ("core_clk", "cfg_clk")
              if design["pins"].get(name, {}).get("y") is not None
              and die[1] + third <= design["pins"][name]["y"] <= die[3] - third]
    result.check("east clocks", len(middle) == 2, f"{middle} in the middle third of the east edge")


def check_layers(result, design, flow_files, limits):
    top = tomllib.load(open(limits, "rb"))["routing"]["top_layer"]
    settings = []
    for path in flow_files:
        with open(path) as script:
            settings += re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", script.read())
    ok = bool(settings) and all(1 <= int(low) and f"M{high}" == top for low, high in settings)
    result.check("routing layers", ok, f"signal layers {['M%s-M%s' % pair for pair in settings]} in the flow, "
                                        f"top layer {top} in the limits")
    signal_nets = set(design["nets"])
    above = {layer: len(nets & signal_nets) for layer, nets in design["wired_layers"].items()
             if re.match(r"M(\d+)$", layer) and int(layer[1:]) > int(top[1:]) and nets & signal_nets}
    result.check("signal wires", not above, f"signal nets wired above {top}: {above}")


def drivers(design):
    """{net: [(instance, pin)]} and the reverse map of every instance pin to its net."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    return pin_net


def pass_through(master):
    for prefix, pins in CLOCK_PASS.items():
        if master.startswith(prefix):
            return pins
    return None


def trace(design, pin_net, start_net, through):
    """Instance pins reached from a net through buffers, inverters and clock gates."""
    reached = set()
    seen = set()
    pending = [start_net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                continue
            master = design["components"].get(instance, {}).get("master", "")
            pins = pass_through(master) if through else None
            if pins and pin == pins[0]:
                out = pin_net.get((instance, pins[1]))
                if out:
                    pending.append(out)
            else:
                reached.add((instance, pin))
    return reached


def chain_clock(index):
    return f"rx_clk{index}" if index < LANE_CHAINS else "cfg_clk" if index == CFG_CHAIN else "core_clk"


def check_scan(result, design):
    flops = {name: component["master"] for name, component in design["components"].items()
             if FLOP.match(component["master"])}
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDF"))
    unexpected = [name for name in plain if not (ASYNC_FLOP.match(flops[name]) and "reset" in name)]
    result.check("scan flops", bool(flops) and not unexpected,
                 f"{len(flops) - len(plain)} scan flops, {len(plain)} reset synchronizer flops kept, "
                 f"other flops without scan {unexpected[:5]}")

    pin_net = drivers(design)
    scan_enable = design["pins"].get("scan_en", {}).get("net")
    enabled = {instance for instance, pin in trace(design, pin_net, scan_enable, through=True) if pin == "SE"} \
        if scan_enable else set()
    scan_flops = {name for name, master in flops.items() if master.startswith("SDF")}
    loose = sorted(scan_flops - enabled)
    result.check("scan enable", bool(scan_flops) and not loose,
                 f"{len(scan_flops & enabled)} of {len(scan_flops)} scan enables on scan_en {loose[:3]}")

    stitched = [name for name in scan_flops if (name, "SI") in pin_net]
    result.check("stitched", bool(stitched), f"{len(stitched)} of {len(scan_flops)} scan inputs connected")
    if not stitched:
        return {}

    domains = {}
    for port, pin in design["pins"].items():
        if re.match(r"^(core_clk|cfg_clk|rx_clk\d)$", port):
            for instance, clock_pin in trace(design, pin_net, pin["net"], through=True):
                if clock_pin == "CLK" and instance in flops:
                    domains[instance] = port
    chains = sorted((port for port in design["pins"] if port.startswith("scan_in")),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    wrong_clock = []
    members_by_clock = defaultdict(set)
    lengths = []
    long_chains = []
    bad_ends = []
    for port in chains:
        index = int(re.search(r"\d+", port).group())
        wanted = chain_clock(index)
        members = [instance for instance, pin in trace(design, pin_net, design["pins"][port]["net"], through=True)
                   if pin == "SI"]
        chain = []
        out = None
        while len(members) == 1 and members[0] not in chain:
            chain.append(members[0])
            out = pin_net.get((members[0], "QN"))
            members = [instance for instance, pin in trace(design, pin_net, out, through=True) if pin == "SI"] \
                if out else []
        lengths.append(len(chain))
        members_by_clock[wanted].update(chain)
        if len(chain) > MAX_CHAIN:
            long_chains.append(f"{port} {len(chain)}")
        if {domains.get(flop) for flop in chain} != {wanted}:
            wrong_clock.append(f"{port} {sorted(str(domain) for domain in {domains.get(flop) for flop in chain})}")
        # the chain must reach its own scan output, and not from a synchronizer's first stage
        reached = reached_ports(design, pin_net, out) if out else set()
        scan_outputs = {port for port in reached if port.startswith("scan_out")}
        if not chain or scan_outputs != {f"scan_out[{index}]"} or "sync_stage1" in chain[-1]:
            bad_ends.append(f"{port} ends at {chain[-1] if chain else 'nothing'} into {sorted(reached)}")
    covered = sum(lengths)
    result.check("chains", covered == len(scan_flops),
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops cover "
                 f"{covered} of {len(scan_flops)} scan flops")
    result.check("chain clocks", not wrong_clock,
                 f"chains on another clock than their port's, or on several: {wrong_clock[:3]}")
    result.check("chain lengths", not long_chains, f"chains over {MAX_CHAIN} flops: {long_chains[:3]}")
    result.check("chain ends", not bad_ends, f"chains that miss their scan output: {bad_ends[:3]}")
    return members_by_clock


def spare_kinds(members):
    kinds = defaultdict(int)
    for component in members:
        kind = next((prefix for prefix in SPARE_GROUP if component["master"].startswith(prefix)), component["master"])
        kinds[kind] += 1
    return dict(kinds)


def check_spares(result, design, lef, chain_members):
    spares = {name: component for name, component in design["components"].items() if SPARE.match(name)}
    groups = defaultdict(list)
    for name, component in spares.items():
        groups[SPARE.match(name).group(1)].append(component)

    # group count against the standard-cell area
    core = core_box(design)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes_of_macros(design, lef).values())
    cell_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    wanted = cell_area / SPARE_AREA
    complete = [group for group, members in groups.items() if spare_kinds(members) == SPARE_GROUP]
    result.check("spare groups",
                 abs(len(groups) - wanted) <= SPARE_COUNT_TOLERANCE * wanted and len(complete) == len(groups),
                 f"{len(groups)} groups, {len(complete)} of them complete, for {cell_area:.0f} um2 of standard-cell "
                 f"area, {wanted:.1f} wanted within {SPARE_COUNT_TOLERANCE:.0%}")

    loose = sorted(f"{name} {component['status']}" for name, component in spares.items()
                   if component["status"] != "FIXED")
    result.check("spare cells fixed", bool(spares) and not loose,
                 f"{len(spares) - len(loose)} of {len(spares)} spare cells FIXED, not {loose[:3]}")

    flops = sorted(name for name, component in spares.items() if component["master"].startswith("SDF"))
    outside = [name for name in flops if name not in chain_members.get("core_clk", set())]
    result.check("spare flops", bool(flops) and not outside,
                 f"{len(flops) - len(outside)} of {len(flops)} spare flops in core_clk chains, not {outside[:3]}")


def reached_ports(design, pin_net, start_net):
    """Output ports reached from a net through buffers and inverters."""
    ports = set()
    pending = [start_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                ports.add(pin)
                continue
            pins = pass_through(design["components"].get(instance, {}).get("master", ""))
            if pins and pins != CLOCK_PASS["ICG"] and pin == pins[0]:
                out = pin_net.get((instance, pins[1]))
                if out:
                    pending.append(out)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", required=True, help="DEF of the scan stage, before placement")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.0", help="release whose targets apply")
    parser.add_argument("--flow", nargs="+", help="flow scripts that set the routing layers, the release's by default")
    parser.add_argument("--limits", default="signoff/bert_rx.limits.toml")
    args = parser.parse_args()
    release = RELEASES[args.release]

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef = read_lef([os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
                   + [os.path.join(platform, f"{macro}.lef")
                      for macro in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")])
    result = Failures()
    floorplan = read_def(args.floorplan)
    check_utilization(result, floorplan, lef, release)
    placed = read_def(args.placed)
    unplaced = [name for name, component in placed["components"].items() if component["status"] == "UNPLACED"]
    result.check("placed", not unplaced, f"{len(unplaced)} unplaced components {unplaced[:3]}")
    check_outline(result, placed, release)
    check_macros(result, placed, lef, release)
    check_pins(result, placed)
    check_layers(result, placed, args.flow or release.flow, args.limits)
    chain_members = check_scan(result, placed)
    if release.spare_cells:
        check_spares(result, placed, lef, chain_members)
    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())

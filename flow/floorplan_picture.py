"""Draws the placed bert_rx cells coloured by unit, with the SRAM macros outlined and named, in KLayout."""

import os
import re
import sys
from collections import Counter, deque

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")
lef_paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]

# unit colours, in legend order
UNITS = {
    "lane_front": ("lane_front", 0xe15759),
    "lane_fifo": ("lane_fifo", 0xf28e2b),
    "lane_decoder": ("lane_decoder", 0xedc948),
    "deskew": ("deskew", 0x9c755f),
    "flit_aligner": ("flit_aligner", 0xff9da7),
    "checker": ("checker (CRC, FEC, histograms)", 0x4e79a7),
    "error_log": ("error_log", 0x59a14f),
    "trigger_unit": ("trigger_unit", 0x76b7b2),
    "axi_regs": ("axi_regs", 0xb07aa1),
    "other": ("clock tree, repair buffers, resets", 0xa0a0a0),
}
UNIT_OF_NAME = [
    (re.compile(r"^g_lane\[\d\]\.u_(front|rx_reset)\."), "lane_front"),
    (re.compile(r"^g_lane\[\d\]\.u_fifo\."), "lane_fifo"),
    (re.compile(r"^g_lane\[\d\]\.u_decoder\."), "lane_decoder"),
    (re.compile(r"^u_deskew\."), "deskew"),
    (re.compile(r"^u_aligner\."), "flit_aligner"),
    (re.compile(r"^u_checker\."), "checker"),
    (re.compile(r"^u_error_log\."), "error_log"),
    (re.compile(r"^u_trigger\."), "trigger_unit"),
    (re.compile(r"^u_regs\."), "axi_regs"),
    (re.compile(r"^u_(core|cfg)_reset\."), "other"),
]
MACRO_LABELS = [
    (re.compile(r"^g_lane\[(\d)\]\.u_fifo\."), "FIFO {}"),
    (re.compile(r"^u_trigger\.g_ram\[(\d)\]\.u_capture\."), "capture {}"),
    (re.compile(r"^u_checker\.g_reference\[(\d)\]\.u_reference\."), "reference {}"),
    (re.compile(r"^u_error_log\.u_log_(\w+)\."), "log {}"),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SYNTHESIZED = re.compile(r"^_\d+_$")
# Clock and scan pins join units that the data flow keeps apart.
NOT_FOLLOWED = {"CLK", "clk", "rclk", "wclk", "SI", "SE"}


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so the status is given as a number.
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Size and output pins of every cell: {name: (width, height, outputs)} in um."""
    cells = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = [0.0, 0.0, set()]
                elif name and words[0] == "SIZE":
                    cells[name][0] = float(words[1])
                    cells[name][1] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    cells[name][2].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    """Units, die box, components {name: (master, x, y, orientation)} and nets as lists of (instance, pin)."""
    components = {}
    nets = []
    scale = 1000
    die = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += words
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    name = statement[1].replace("\\", "")
                    if "PLACED" in statement or "FIXED" in statement:
                        at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                        components[name] = (statement[2], int(statement[at + 2]), int(statement[at + 3]),
                                            statement[at + 5])
                else:
                    end = statement.index("+") if "+" in statement else len(statement)
                    words_in = statement[2:end]
                    nets.append([(words_in[index + 1].replace("\\", ""), words_in[index + 2])
                                 for index in range(0, len(words_in) - 3, 4) if words_in[index] == "("])
                statement = []
    if die is None or not components:
        fail(f"{path} has no die area or no placed components")
    return scale, die, components, nets


def unit_of(name):
    for pattern, unit in UNIT_OF_NAME:
        if pattern.match(name):
            return unit
    return None


# design
cells = read_lefs(lef_paths)
scale, die, components, nets = read_def(globals()["def"])
unknown = sorted({master for master, *_ in components.values() if master not in cells})
if unknown:
    fail(f"cells without a LEF: {' '.join(unknown[:10])}")

# units of named cells
# Registers, clock gates and macros keep their unit's instance path. Synthesized and restructured logic
# does not, and buffers that the layout inserted belong to no unit.
unit = {}
carried = {}
logic = set()
for name, (master, *_) in components.items():
    if PHYSICAL.match(master):
        continue
    if "." in name:
        found = unit_of(name)
        if found is None:
            fail(f"{name} belongs to no known unit")
        unit[name] = carried[name] = found
    elif BUFFER.match(master) and not SYNTHESIZED.match(name):
        unit[name] = "other"
    else:
        logic.add(name)

# connectivity
drivers = {}
inputs = {}
for pins in nets:
    driver = next((instance for instance, pin in pins
                   if instance in components and pin in cells[components[instance][0]][2]), None)
    for instance, pin in pins:
        if instance == "PIN" or instance not in components or instance == driver:
            continue
        if pin in cells[components[instance][0]][2]:
            continue
        inputs.setdefault(instance, []).append(pin)
        if driver is not None and pin not in NOT_FOLLOWED:
            drivers.setdefault(instance, []).append(driver)

# Logic takes the unit of the nearest register or macro that it feeds. Inserted buffers on the way
# pass the unit on but stay grey.
queue = deque(carried)
while queue:
    name = queue.popleft()
    for driver in drivers.get(name, ()):
        if driver in carried or (driver not in logic and unit.get(driver) != "other"):
            continue
        carried[driver] = carried[name]
        if driver in logic:
            unit[driver] = carried[name]
        queue.append(driver)

# Logic that feeds no register takes the unit of the logic that drives it, and the rest is grey.
changed = True
while changed:
    changed = False
    for name in logic:
        if name not in unit:
            found = next((unit[driver] for driver in drivers.get(name, ()) if unit.get(driver) not in (None, "other")),
                         None)
            if found:
                unit[name] = found
                changed = True
unplaced = [name for name in logic if name not in unit]
for name in unplaced:
    unit[name] = "other"
counts = Counter(unit[name] for name in unit if components[name][0] not in macros)
print("floorplan_picture: " + ", ".join(f"{key} {counts[key]}" for key in UNITS) +
      f"; {len(unplaced)} logic cells reached no unit")

# drawing
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("bert_rx")
layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(UNITS)}
macro_layer = layout.layer(20, 0)
outline_layer = layout.layer(21, 0)
text_layer = layout.layer(22, 0)


def box_of(master, x, y, orientation):
    width, height = (round(value * scale) for value in cells[master][:2])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


def label(text, x, y, size, rotated=False, centered=True):
    shape = pya.Text(text, pya.Trans(pya.Trans.R90 if rotated else pya.Trans.R0, round(x * scale), round(y * scale)))
    shape.size = round(size * scale)
    shape.halign = pya.Text.HAlignCenter if centered else pya.Text.HAlignLeft
    shape.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(shape)


for name, key in unit.items():
    master, x, y, orientation = components[name]
    if master not in macros:
        top.shapes(layers[key]).insert(box_of(master, x, y, orientation))

# macros
named = 0
for name, (master, x, y, orientation) in components.items():
    if master not in macros:
        continue
    text = next((form.format(match.group(1)) for pattern, form in MACRO_LABELS for match in [pattern.match(name)]
                 if match), None)
    if text is None:
        fail(f"macro {name} has no label")
    box = box_of(master, x, y, orientation)
    top.shapes(macro_layer).insert(box)
    center = box.center()
    label(text, center.x / scale, center.y / scale, 3.0, rotated=True)
    named += 1
if named != 15:
    fail(f"{named} macros, not the 15 of the floorplan")
print(f"floorplan_picture: {named} macros named")

# die, edges and legend
die_box = pya.Box(*die)
top.shapes(outline_layer).insert(pya.Path([pya.Point(die[0], die[1]), pya.Point(die[2], die[1]),
                                           pya.Point(die[2], die[3]), pya.Point(die[0], die[3]),
                                           pya.Point(die[0], die[1])], round(0.4 * scale)))
width = (die[2] - die[0]) / scale
height = (die[3] - die[1]) / scale
label("PHY lanes, lane 0 at the south", -3.5, height / 2, 3.5, rotated=True)
label("AXI4-Lite, clocks, resets", width + 3.5, height / 2, 3.5, rotated=True)
label("trigger outputs", width / 2, height + 3.5, 3.5)
label("scan ports", width / 2, -3.5, 3.5)

legend_x = width + 10.0
row = height - 8.0
for key, (text, _) in UNITS.items():
    top.shapes(layers[key]).insert(pya.Box(round(legend_x * scale), round(row * scale),
                                           round((legend_x + 5.0) * scale), round((row + 5.0) * scale)))
    label(text, legend_x + 7.0, row + 2.5, 3.5, centered=False)
    row -= 8.0
top.shapes(macro_layer).insert(pya.Box(round(legend_x * scale), round(row * scale),
                                       round((legend_x + 5.0) * scale), round((row + 5.0) * scale)))
label("SRAM macro", legend_x + 7.0, row + 2.5, 3.5, centered=False)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.clear_layers()
styles = [(layers[key], color, color) for key, (_, color) in UNITS.items()]
# The text layer's frame colour draws a dot at each text origin, so it takes the macro fill.
styles += [(macro_layer, 0xf4f4f4, 0x202020), (outline_layer, 0x202020, 0x202020), (text_layer, 0xf4f4f4, 0xf4f4f4)]
for index, fill, frame in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 2 if index == macro_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

pixels_per_um = 3.0
area = pya.DBox(-7.0, -7.0, legend_x + 110.0, height + 7.0)
pixels = (round(area.width() * pixels_per_um), round(area.height() * pixels_per_um))
view.save_image_with_options(globals()["png"], pixels[0], pixels[1], 0, 1, 0, area, False)
print(f"floorplan_picture: wrote {globals()['png']}")

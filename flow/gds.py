"""Streams the routed bert_rx DEF to GDS with the cells' own layouts, in KLayout."""

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")

# The platform's technology gives the layer map of wires, vias and pins. Its LEF paths count from the DEF's
# folder, so we name every LEF with its full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

def_path = globals()["def"]
gds_path = globals()["gds"]
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cells from the LEF hold only their abstracts: we empty them and read the kit's layouts over them, which
# fill each cell of the same name. The SRAM macros have no layout, so they stay empty cells.
library_cell = re.compile(r"_ASAP7_75t_(L|R|SL)$|^(" + "|".join(macros) + ")$")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and library_cell.search(cell.name):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Only the design's own tree goes out, not the rest of the cell libraries.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell()
               if cell.is_empty() and cell.name not in macros and cell.cell_index() != result_top.cell_index())
# KLayout ends with status 0 on sys.exit with a message, so the status is given as a number.
if empty:
    print(f"gds: cells without a layout: {' '.join(empty[:10])}", file=sys.stderr)
    sys.exit(1)
macro_cells = sorted(cell.name for cell in result.each_cell() if cell.name in macros)
print(f"gds: {sum(1 for _ in result.each_cell())} cells, SRAM macros kept empty: {' '.join(macro_cells)}")
# no dates in the file, so that a rebuild gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_path, save_options)
print(f"gds: wrote {gds_path}")

# ============================================================================
# stream.py
# DEF to GDS with the kit's cell layouts
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("output")
parser.add_argument("top_name")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--abstract", action="append", default=[])
arguments = parser.parse_args()
definition = arguments.definition
output = arguments.output
top_name = arguments.top_name
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ---------------------------------------------------------------- layer map
# The kit's technology file gives the layer map. Its LEF paths are relative
# and would be resolved from the DEF's folder, so they are given here in full.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + arguments.lef

# ---------------------------------------------------------------- read DEF
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {definition}")

# ---------------------------------------------------------------- cell layouts
# The LEF abstracts are cleared and the kit's layouts read over them by name.
# Vias keep the geometry made from the DEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" not in library:
        layout.read(library)
for library in arguments.gds:
    layout.read(library)

# ---------------------------------------------------------------- top only
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.cell_index() != result_top.cell_index() and cell.is_empty():
        if cell.name in arguments.abstract:
            print(f"stream: {cell.name} has no layout and stays an empty cell")
            continue
        print(f"stream: {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is an orphan")
        errors += 1

# ---------------------------------------------------------------- pins
# Every top pin shape must also be on the pin datatype (251) of its metal.
pins = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype == 251:
        pins += result_top.shapes(index).size()
print(f"stream: {pins} pin shapes on datatype 251")
if pins == 0:
    errors += 1

result.write(output)
print(f"stream: wrote {output}, {errors} errors")
sys.exit(1 if errors else 0)

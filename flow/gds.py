import os
import re
import sys

import pya

level_dir = os.environ["LEVEL_DIR"]
top = os.environ["SYNTH_TOP"]
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# LAYER MAP
# The kit's KLayout technology gives the layer map for DEF. Its LEF paths
# count from the folder that KLayout runs in, so the LEFs are named here by
# their full paths, or the DEF's vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.environ["GDS_LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in
                                   [os.environ["KIT_TECH_LEF"]] + os.environ["KIT_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
options.lefdef_config.macro_resolution_mode = 1

# DEF
layout = pya.Layout()
layout.read(os.path.join(level_dir, "6_final.def"), options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# Every cell but the top and the vias is emptied of its LEF view and filled
# from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

# CHECKS
# A cell left empty is an error unless it is a macro without a layout of its
# own, and so is a cell that nothing places.
errors = []
for cell in output.each_cell():
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"empty by design: {cell.name}")
        else:
            errors.append(f"no layout for {cell.name}")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")

output.write(os.path.join(level_dir, "6_final.gds"))
print(f"{top}: {sum(1 for _ in output.each_cell())} cells written")
for error in errors:
    print(f"ERROR {error}")
sys.exit(1 if errors else 0)

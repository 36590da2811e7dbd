# ============================================================================
# stream.py : GDS of the final DEF with the kit's cell layouts
# ============================================================================
import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The LEF paths are given whole, because the technology file would look for
# them from the folder of the DEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells read from the LEF hold only pins and obstructions. They are emptied
# so that the kit's GDS fills them, while the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in gds_files.split():
    layout.read(gds)

# ----------------------------------------------------------------------------
# Top cell and its tree alone
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The macros have no layout in the kit and stay as empty cells
allowed = re.compile(allow_empty)
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: {cell.name} has no layout in the kit's GDS")
            errors += 1
for cell in result.top_cells():
    if cell.name != design:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
result.write(out_file)
print(f"stream: {out_file} written")

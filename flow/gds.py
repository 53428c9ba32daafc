import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from the DEF hold only their LEF views: clear them, so that the kit's GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds.split():
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.parent_cells() > 0:
        if re.fullmatch(allow_empty, cell.name):
            print(f"no layout for {cell.name}, kept empty")
        else:
            missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# Cells that nothing instantiates came with the kit's libraries and are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print(f"wrote {gds_file} with {layout.cells()} cells")

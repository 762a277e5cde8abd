import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

# the routed layout, with each cell as a placeholder
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# cells and partitions from their own layouts, merged by name, so that every cell of the
# kit stays one cell however many layouts bring it
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts.split():
    layout.read(path, merge)

# the libraries bring every cell they have, and only those that the design places stay
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# a cell left empty is a fault unless it is an abstract macro
empty_allowed = re.compile(allow_empty)
missing = []
for cell in layout.each_cell():
    if cell.name.startswith("VIA") or cell.cell_index() == top.cell_index():
        continue
    if cell.bbox().empty() and not empty_allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    print("gds: cells merged under new names: " + " ".join(sorted(renamed)))
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(output, writer)
print(f"gds: {output}, {layout.cells()} cells")

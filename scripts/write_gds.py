import re
import sys

import pya

# LAYOUT FROM THE DEF
# The LEF files are given by absolute path, so the signal vias are kept
# wherever the DEF lies. Layer numbers come from the platform's layer map.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# CELL VIEWS
# The abstracts from the LEF are emptied and filled again from the cell
# libraries' GDS. The SRAM macros have no GDS and stay empty black boxes.
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA"):
        continue
    cell.clear()
for file in gds_files.split():
    layout.read(file)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
black_boxes = re.compile(black_box)
for cell in result.each_cell():
    if cell.is_empty() and not black_boxes.fullmatch(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {design}")
        errors += 1

result.write(gds)
print(f"Wrote {gds} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

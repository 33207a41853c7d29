import fnmatch
import sys

import pya

tech = pya.Technology()
tech.load(technology_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells made from LEF abstracts are emptied, and the cells' own GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# only the design's own tree is kept, not the rest of the libraries
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

failures = []
for cell in merged.each_cell():
    if cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in no_layout.split()):
            print(f"no layout for {cell.name}, kept as an empty cell")
        else:
            failures.append(f"no layout for {cell.name}")
    if cell.name != design and cell.parent_cells() == 0:
        failures.append(f"{cell.name} is not placed in {design}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)

merged.write(output)
print(f"wrote {output}: {sum(1 for cell in merged.each_cell())} cells")

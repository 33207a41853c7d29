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

# Cells made from LEF abstracts are emptied and marked as ghosts, which a later read fills. Each
# later read skips cells that an earlier one filled, so the partitions' copies of the kit cells and
# the kit's own library never add up in one cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# the partitions' own layouts first, then the kit's cells
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in macro_gds.split() + gds.split():
    layout.read(path, merge)

# A mirrored partition is placed by its abstract, which was empty when the DEF was read, so
# its origin stands at the DEF location instead of the mirrored corner. Each such copy is moved
# so that its lower left corner lands on the DEF location.
partitions = set()
for path in macro_gds.split():
    partition_layout = pya.Layout()
    partition_layout.read(path)
    partitions.update(cell.name for cell in partition_layout.top_cells())
units = 1000
locations = set()
with open(def_file) as file:
    for line in file:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if len(words) > 2 and words[0] == "-" and words[2] in partitions and "(" in words:
            at = words.index("(")
            locations.add((round(int(words[at + 1]) / units / layout.dbu),
                           round(int(words[at + 2]) / units / layout.dbu)))
for instance in list(top.each_inst()):
    cell = layout.cell(instance.cell_index)
    if cell.name not in partitions or instance.trans.rot == 0 and not instance.trans.is_mirror():
        continue
    origin = (instance.trans.disp.x, instance.trans.disp.y)
    turned = cell.bbox().transformed(pya.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0))
    if origin in locations and (turned.left, turned.bottom) != (0, 0):
        instance.transform(pya.Trans(-turned.left, -turned.bottom))
        print(f"{cell.name} at {origin[0] * layout.dbu:.3f} {origin[1] * layout.dbu:.3f} um moved to its mirrored corner")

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

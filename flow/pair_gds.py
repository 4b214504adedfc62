import os

import pya

technology = pya.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options

# LEF files are found from the DEF's folder, and one that goes missing loses the vias with no more
# than a warning, so every file is given with its full path.
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["MACRO_LEF"]]
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.macro_layout_files = [os.path.abspath(gds) for gds in os.environ["CELL_GDS"].split()]

layout = pya.Layout()
layout.read(os.environ["DEF"], options)

# each copy's cell is taken whole from the macro's own GDS
macro = pya.LoadLayoutOptions()
macro.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(os.environ["BLOCK_GDS"], macro)

top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"the merged layout has {len(top)} top cells: {[cell.name for cell in top]}")
for index in top[0].each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        raise SystemExit(f"cell {cell.name} has no layout")

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["GDS"], save)
print(f"gds: {top[0].name} with {top[0].child_instances()} instances written to {os.environ['GDS']}")

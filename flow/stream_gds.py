import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# Cells come from the kit's own layouts, which the LEF macros name as FOREIGN; the SRAM
# has none and stays an empty cell. The fences are placement data, not mask layers. Only the
# LEF files named here are read, none that happen to lie beside the DEF.
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files.split()
config.macro_layout_files = gds_files.split()
config.macro_resolution_mode = 0
config.produce_regions = False
config.produce_placement_blockages = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# no dates in the stream, so that a rebuild gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)

top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.child_instances() == 0)
print(f"{gds_file}: top cell {top.name}, {layout.cells()} cells, without layout: {' '.join(empty)}")

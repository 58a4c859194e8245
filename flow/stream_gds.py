import os

import pya

# arguments from klayout -rd
top_name = globals()["top"]
def_file = globals()["def_file"]
out_file = globals()["out_file"]
platform = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()

# the platform's layer map, with the LEFs given in full, since the
# technology file names them relative to the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# faults raise an error, because KLayout ends with 0 on sys.exit with a
# message
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"stream: no cell {top_name} in {def_file}")

# cells keep their names and take their layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# pin shapes of the ports also as drawn metal, so wires of the top that end
# on a pin meet metal
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(layout.layer(info)))

# only the design's tree, with no cell left empty
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
if empty:
    raise RuntimeError(f"stream: {len(empty)} cells have no layout, such as {empty[0]}")
orphans = [cell.name for cell in stream.top_cells() if cell.name != top_name]
if orphans:
    raise RuntimeError(f"stream: {len(orphans)} cells are outside {top_name}, such as {orphans[0]}")

# no time stamps, so the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
stream.write(out_file, save)
print(f"stream: {out_file}, {sum(1 for _ in stream.each_cell())} cells")

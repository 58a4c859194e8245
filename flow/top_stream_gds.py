import os
import re

import pya

# arguments from klayout -rd
top_name = globals()["top"]
def_file = globals()["def_file"]
out_file = globals()["out_file"]
block_name = globals()["block"]
block_gds = globals()["block_gds"]
platform = os.environ["PLATFORM_DIR"]
lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [globals()["block_lef"]]]
cell_gds = os.environ["CELL_GDS"].split()

# Faults raise an error, because KLayout ends with 0 on sys.exit with a
# message.

# the platform's layer map, with the LEFs given in full, since the
# technology file names them relative to the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"stream: no cell {top_name} in {def_file}")
abstract = layout.cell(block_name)
if abstract is None:
    raise RuntimeError(f"stream: no instance of {block_name} in {def_file}")

# outlines of the block's copies from the size in its LEF, to hold its
# layout to
with open(globals()["block_lef"]) as lef:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.M)
if size is None:
    raise RuntimeError(f"stream: no SIZE in {globals()['block_lef']}")
extent = pya.Box(0, 0, round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu))
outlines = [extent.transformed(instance.trans) for instance in top.each_inst()
            if instance.cell_index == abstract.cell_index()]

# cells keep their names and take their layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
kit_cells = set()
for path in cell_gds:
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(path)

# The block's own layout replaces its abstract. Its cells other than the
# kit's get the block's name ahead of theirs, so none can meet a via or cell
# of the top, and its kit cells are the ones already read.
block = pya.Layout()
block.read(block_gds)
if block.cell(block_name) is None:
    raise RuntimeError(f"stream: no cell {block_name} in {block_gds}")
if block.dbu != layout.dbu:
    raise RuntimeError(f"stream: {block_gds} has a grid of {block.dbu} um, the top {layout.dbu} um")
for cell in list(block.each_cell()):
    if cell.name != block_name and cell.name not in kit_cells:
        block.rename_cell(cell.cell_index(), f"{block_name}_{cell.name}")
unknown = [cell.name for cell in block.each_cell() if cell.is_empty() and cell.name not in kit_cells]
if unknown:
    raise RuntimeError(f"stream: {len(unknown)} cells of {block_gds} are empty, such as {unknown[0]}")
block_copy = f"{out_file}.{block_name}.gds"
block.write(block_copy)
abstract_index = abstract.cell_index()
layout.rename_cell(abstract_index, f"{block_name}_abstract")
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(block_copy, block_options)
os.remove(block_copy)
target = layout.cell(block_name)
if target is None or target.is_empty():
    raise RuntimeError(f"stream: {block_name} came out empty from {block_gds}")
# each copy must cover its abstract's outline exactly, whatever its orientation
placed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract_index:
        instance.cell_index = target.cell_index()
        if instance.bbox() != outlines[placed]:
            raise RuntimeError(f"stream: {block_name} at {outlines[placed]} lands at {instance.bbox()}")
        placed += 1
if placed == 0:
    raise RuntimeError(f"stream: {def_file} places no {block_name}")
layout.delete_cell(abstract_index)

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
names = [cell.name for cell in stream.each_cell()]
if len(names) != len(set(names)):
    raise RuntimeError("stream: two cells share a name")
if stream.cell(block_name) is None:
    raise RuntimeError(f"stream: {block_name} is missing from the stream")

# no time stamps, as in the tile's stream
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
stream.write(out_file, save)
print(f"stream: {out_file}, {len(names)} cells, {placed} instances of {block_name}")

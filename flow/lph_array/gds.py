"""Stream the routed lph_array DEF to GDS, with the cells' and the block's own layouts."""

import os
import sys

import klayout.db as db

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
views = os.path.abspath(os.environ["LPH_VIEWS"])
def_file, block_gds, gds_file = (os.path.abspath(path) for path in sys.argv[1:4])

# Reader setup
# The kit's stream map gives every LEF and DEF purpose its layer and datatype, pin labels included.
# Paths are absolute, because the reader takes relative ones from the DEF's folder.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(views, "lph.lef"),
]

# Standard cells take their layout from the kit's GDS, never from their LEF view. The block is left
# empty here and filled below.
config.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
config.macro_resolution_mode = 2

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != "lph_array":
    sys.exit(f"top cell is {top.name}, not lph_array")

# Block layout
# The block's GDS brings its own copies of the standard cells. A cell that the array already holds under
# the same name is the same kit cell, so the block's instances point at it instead of a renamed copy.
source = db.Layout()
source.read(block_gds)
layer_of = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
copied = {}


def copy_cell(cell):
    if cell.cell_index() in copied:
        return copied[cell.cell_index()]
    target = layout.cell(cell.name)
    if target is not None and not target.is_ghost_cell() and cell.name != "lph":
        copied[cell.cell_index()] = target.cell_index()
        return target.cell_index()
    if target is None:
        target = layout.create_cell(cell.name)
    target.clear()
    target.ghost_cell = False
    copied[cell.cell_index()] = target.cell_index()
    for index, layer in layer_of.items():
        target.shapes(layer).insert(cell.shapes(index))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copy_cell(source.cell(instance.cell_index))
        target.insert(array)
    return target.cell_index()


block = source.cell("lph")
if block is None:
    sys.exit(f"{block_gds} holds no cell lph")
copy_cell(block)

# Check that every master has a layout
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit("cells without a layout: " + ", ".join(sorted(missing)[:10]))

# Without time stamps the same layout always gives the same file, so a rebuilt block keeps the
# checksum under which it was signed off.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"wrote {gds_file}: {sum(1 for _ in layout.each_cell())} cells")

"""Streams the final lph layout to GDS, with the kit's cell and SRAM layouts merged in."""

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ.get("BUILD_DIR", "build/lph")
design = "lph"
sram = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
def_file = f"{build}/final/{design}.def"
gds_file = f"{build}/final/{design}.gds"

lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/{sram}.lef",
]
cell_layouts = [
    f"{platform}/gds/sg13g2_stdcell.gds",
    f"{platform}/gds/{sram}.gds",
]

# DEF with the kit's layer map
# Paths in the technology file count from the DEF's folder, so the LEF files and the map are given in full.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# Cell layouts
# The DEF reader gives each cell its LEF abstract. Those are emptied and the kit's own layouts are read
# into them by name.
library_names = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    library_names.update(cell.name for cell in library.each_cell())

abstracts = [cell for cell in layout.each_cell() if cell.name in library_names]
for cell in abstracts:
    cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_layouts:
    layout.read(path, merge)

# Everything else that the libraries brought along becomes a top cell of its own and is removed.
for cell_index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    layout.delete_cell_rec(cell_index)

missing = [cell.name for cell in abstracts if cell.is_empty()]
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {missing[0]}")

# Layers without a GDS number (outlines, blockages, regions) are drawing aids of the DEF reader.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer < 0:
        layout.delete_layer(layer_index)

# Without time stamps the same layout always gives the same file, so a rebuilt block keeps the
# checksum under which it was signed off.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"wrote {gds_file}: {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um, "
      f"{len(abstracts)} cell layouts merged")

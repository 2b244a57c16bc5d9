"""Picture of the ECO'd block from its GDS, with the ECO's cells marked, in KLayout."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, report_file, image_file = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyp"))

# Active area and cell outlines only, so that the SRAMs and the logic between them stand out
shown = {(1, 0), (189, 4)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

# Each added cell of the ECO stage's record (database units of 1 nm) gets a marker box of 12 um around its origin, so that a
# cell of a few microns still shows at this scale.
# The markers are kept in a list, since a marker leaves the view when its object goes.
markers = []
for line in open(report_file):
    fields = line.split()
    if fields and fields[0] == "added":
        x, y = (int(value) / 1000.0 for value in fields[3:5])
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 6, y - 6, x + 6, y + 6))
        marker.color = 0xFF2000
        marker.frame_color = 0xFF2000
        marker.line_width = 2
        marker.dither_pattern = 0
        marker.vertex_size = 0
        markers.append(marker)

view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1800, 900)
print(f"{image_file}: {len(markers)} added cells marked")

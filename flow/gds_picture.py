import sys

import klayout.db as db
import klayout.lay as lay

# Usage: gds_picture.py GDS PNG [WIDTH]
gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# METAL LAYERS
# ASAP7 GDS numbers of M1 to M9 and the cell boundary.
METALS = {19: "#1f77b4", 20: "#ff7f0e", 30: "#2ca02c", 40: "#d62728", 50: "#9467bd",
          60: "#8c564b", 70: "#e377c2", 80: "#7f7f7f", 90: "#bcbd22"}
BOUNDARY = 100

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.clear_layers()
for number, colour in METALS.items():
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"{BOUNDARY}/0@{index + 1}"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
top = layout.top_cell().bbox()
height = int(width * top.height() / max(top.width(), 1))
view.save_image(png, width, height)

import sys

import klayout.db as db
import klayout.lay as lay

# Usage: picture.py SHAPES PNG [WIDTH]
shapes_file, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

PALETTE = ["#9ecae1", "#a1d99b", "#fdae6b", "#bcbddc", "#fc9272", "#c7e9c0",
           "#fdd0a2", "#d9d9d9", "#9e9ac8", "#74c476", "#6baed6", "#fd8d3c"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
groups = {}
centres = {}


def layer_for(kind):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0)
    return layers[kind]


with open(shapes_file) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        if kind.startswith("cell:"):
            groups.setdefault(kind, len(groups))
            total = centres.setdefault(kind, [0, 0, 0])
            total[0] += (int(x0) + int(x1)) // 2
            total[1] += (int(y0) + int(y1)) // 2
            total[2] += 1
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "pin":
            box = box.enlarged(400, 400)
        top.shapes(layer_for(kind)).insert(box)

# LABELS
# Each unit with at least 3% of the cells is named at the centre of its cells.
labels = layout.layer(100, 0)
cells = sum(total[2] for total in centres.values())
for kind, (x, y, count) in centres.items():
    if count >= 0.03 * cells and kind != "cell:top":
        top.shapes(labels).insert(db.Text(kind[5:], db.Trans(x // count, y // count)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.set_config("text-font", "1")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"

# STYLE
# Cells by group in pale colours, macros dark, blockages hatched red, pins red.
styles = {"die": ("#000000", 1), "macro": ("#404040", 0), "blockage": ("#e04040", 5),
          "obstruction": ("#b00000", 0), "pin": ("#e00000", 0)}
view.clear_layers()
order = sorted(layers, key=lambda kind: (kind.startswith("cell:"), kind), reverse=True)
for kind in order:
    if kind.startswith("cell:"):
        colour, pattern = PALETTE[groups[kind] % len(PALETTE)], 0
    else:
        colour, pattern = styles[kind]
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % (list(layers).index(kind) + 1)
    props.frame_color = int(colour[1:], 16)
    props.fill_color = int(colour[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

props = lay.LayerPropertiesNode()
props.source = "100/0@1"
props.frame_color = 0x000000
view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(width * box.height() / max(box.width(), 1))
view.save_image(png, width, height)

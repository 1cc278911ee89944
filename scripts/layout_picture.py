import sys

import klayout.db as db
import klayout.lay as lay

boxes, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# colours by kind of box
style = {"die": "#000000", "hard": "#ff0000", "soft": "#ffa500", "macro": "#3050c0", "tap": "#aaaaaa",
         "logic": "#40a040", "flop": "#c04040", "gate": "#ff00ff", "buffer": "#e0c000", "clock": "#00c0c0",
         "pin": "#000000"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(style)}

# boxes in database units; pins are widened so that they show
for line in open(boxes):
    kind, *corners = line.split()
    x0, y0, x1, y1 = map(int, corners)
    if kind == "pin":
        x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
    top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "TOP"

# solid macros, hatched soft blockages, outlines for the rest
for number, (kind, colour) in enumerate(style.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = {"macro": 0, "hard": 0, "soft": 5}.get(kind, 1)
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
bbox = top.bbox()
height = int(width * bbox.height() / max(bbox.width(), 1))
view.save_image(png, width, max(height, 200))

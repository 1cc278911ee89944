import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# gds numbers as in the platform's klayout layer properties
metals = [
    ("M2", 20, 0x3a6fe0),
    ("M3", 30, 0x3cb44b),
    ("M4", 40, 0xe6194b),
    ("M5", 50, 0xf0a030),
    ("M6", 60, 0x30c8d8),
    ("M7", 70, 0xe070c0),
]
routing_numbers = [20, 30, 40, 50, 60, 70, 80, 90]
outline_spec = (235, 0)
power_nets = {"VDD", "VSS"}
net_key = 1

source = db.Layout()
source.read(gds)
top = source.top_cell()

picture = db.Layout()
picture.dbu = source.dbu
signal_layers = {number: picture.layer(number, 0) for name, number, colour in metals}
power_layer = picture.layer(1000, 0)
outline_layer = picture.layer(*outline_spec)
label_layer = picture.layer(1001, 0)

# only the wires of the top and partition cells are copied, because vias and cell
# bodies are far below a pixel. supply wires share one dim layer, since the top's
# m8 and m9 grid would otherwise cover the whole die.
def copy_wires(source_cell, target_cell):
    for number in routing_numbers:
        index = source.find_layer(number, 0)
        if index is None:
            continue
        for shape in source_cell.shapes(index).each():
            net = dict(source.properties(shape.prop_id)).get(net_key) if shape.prop_id else None
            if net in power_nets:
                target_cell.shapes(power_layer).insert(shape.polygon)
            elif number in signal_layers:
                target_cell.shapes(signal_layers[number]).insert(shape.polygon)
    index = source.find_layer(*outline_spec)
    if index is not None:
        target_cell.shapes(outline_layer).insert(source_cell.shapes(index))

picture_top = picture.create_cell(top.name)
copy_wires(top, picture_top)

partitions = {}
for instance in top.each_inst():
    child = instance.cell
    if not child.name.startswith("tbl_"):
        continue
    if child.cell_index() not in partitions:
        partitions[child.cell_index()] = picture.create_cell(child.name)
        copy_wires(child, partitions[child.cell_index()])
    picture_top.insert(db.CellInstArray(partitions[child.cell_index()].cell_index(), instance.trans))

# legend row below the die
die = picture_top.dbbox()
margin = die.width() * 0.01
legend_height = die.height() * 0.07
keys = [(name, signal_layers[number]) for name, number, colour in metals] + [("VDD/VSS", power_layer)]
pitch = die.width() / len(keys)
swatch = legend_height * 0.5
for position, (name, layer) in enumerate(keys):
    x = die.left + pitch * position + pitch * 0.3
    y = die.bottom - margin - legend_height * 0.75
    picture_top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
    picture_top.shapes(label_layer).insert(db.DText(name, db.DTrans(db.DVector(x + swatch * 1.5, y))))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = top.name

def add_layer(layer, colour, dither, frame_width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/{picture.get_info(layer).datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)

# later entries are drawn over earlier ones
add_layer(power_layer, 0x404040, 0)
for name, number, colour in metals:
    add_layer(signal_layers[number], colour, 0)
add_layer(outline_layer, 0xffffff, 1, 1)
add_layer(label_layer, 0xffffff, 1)

view.max_hier()
frame = die.enlarged(margin, margin)
frame.bottom = die.bottom - margin - legend_height
height = int(width * frame.height() / frame.width())
view.save_image_with_options(png, width, height, 0, 3, 0, frame, False)

"""Placement picture from the boxes that scripts/dump_placement.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["core", "cell", "flop", "macro"], 1)}
with open(boxes) as lines:
    for line in lines:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(n) for n in numbers)
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.load_layout_into = None
index = view.show_layout(layout, False)
view.max_hier()
colours = {"core": 0x404040, "cell": 0x3070c0, "flop": 0x40b040, "macro": 0xd08020}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name != "core" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(picture, 900, 660)

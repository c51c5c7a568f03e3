"""Draws the placement picture from the boxes that save_image.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

# Layer and colour of each kind of box
kinds = {
    "die": (0, 0x000000, False),
    "fence": (1, 0x000000, False),
    "west": (10, 0x3b7dd8, True),
    "channel": (11, 0x2ca02c, True),
    "union": (12, 0xd62728, True),
    "east": (13, 0x9467bd, True),
    "free": (14, 0x8c8c8c, True),
    "sram": (20, 0xff9f1c, True),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dtc_engine")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (number, colour, filled) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 820)

"""Draws the spare-cell picture from the boxes that save_spares_image.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

# Layer, colour, fill and frame width of each kind, bottom to top
# Fill 0 is solid, 1 hollow, and the higher dither patterns give the pale
# shading of the reach and the gaps it leaves.
kinds = {
    "cell": (1, 0xd9d9d9, 0, 0),
    "sram": (2, 0xe8d7bd, 0, 1),
    "reach": (3, 0x7fb3e6, 5, 0),
    "gap": (4, 0xe0115f, 2, 1),
    "core": (5, 0x8c8c8c, 1, 1),
    "die": (6, 0x404040, 1, 1),
    "island": (7, 0xc00000, 1, 3),
    "tie": (8, 0x1e7b1e, 0, 1),
    "spare": (9, 0xd62728, 0, 1),
    "label": (10, 0x000000, 1, 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dtc_engine")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in kinds.items()}

# Reach of each island is its box grown by the radius with round corners.
# Island frames are drawn 1 um out, so that a one-row island still shows.
reach = db.Region()
core = db.Region()
keepouts = db.Region()
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *fields = line.split()
        box = db.Box(*map(int, fields[:4]))
        if kind == "reach":
            radius = int(fields[4])
            reach.insert(db.Polygon(box.enlarged(radius, radius)).round_corners(0, radius, 128))
        elif kind == "keepout":
            keepouts.insert(box)
        elif kind == "island":
            top.shapes(layers[kind]).insert(box.enlarged(1000, 1000))
            top.shapes(layers["label"]).insert(db.Text(fields[4], box.right + 1400, box.top + 1000))
        else:
            top.shapes(layers[kind]).insert(box)
            if kind == "core":
                core.insert(box)
if reach.is_empty():
    sys.exit(f"no island in {boxes_file}")

reach = (reach.merged() & core) - keepouts
top.shapes(layers["reach"]).insert(reach)
top.shapes(layers["gap"]).insert(core - keepouts - reach)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-font", "1")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (number, colour, dither, width) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 820)

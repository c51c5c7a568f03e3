"""Draws the wiring a metal-only ECO changed in a window, from the base and ECO GDS."""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 8:
    sys.exit("usage: save_eco_image.py BASE_GDS ECO_GDS X0 Y0 X1 Y1 IMAGE (um)")
base_file, eco_file = sys.argv[1], sys.argv[2]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
image_file = sys.argv[7]

METALS = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
BOUNDARY = (100, 0)


def shapes(layout, layer, window):
    """Flat region of one layer inside the window."""
    index = layout.find_layer(layer, 0) if isinstance(layer, int) else layout.find_layer(*layer)
    if index is None:
        return db.Region()
    top = layout.top_cell()
    return db.Region(top.begin_shapes_rec_overlapping(index, window)) & db.Region(window)


base = db.Layout()
base.read(base_file)
eco = db.Layout()
eco.read(eco_file)
if base.dbu != eco.dbu:
    sys.exit("the two GDS files have different database units")
window = db.DBox(x0, y0, x1, y1).to_itype(base.dbu)

# Picture layout: cells, untouched wires, removed and added wires
picture = db.Layout()
picture.dbu = base.dbu
top = picture.create_cell("eco")
cells = picture.layer(1, 0)
kept = picture.layer(2, 0)
removed = picture.layer(3, 0)
added = picture.layer(4, 0)
top.shapes(cells).insert(shapes(eco, BOUNDARY, window))
changed = 0
for number in METALS:
    before = shapes(base, number, window)
    after = shapes(eco, number, window)
    top.shapes(kept).insert(before & after)
    top.shapes(removed).insert(before - after)
    top.shapes(added).insert(after - before)
    changed += (after ^ before).count()
top.shapes(cells).insert(window)
if not changed:
    sys.exit("no wire differs in the window")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
for layer, colour, pattern in ((cells, 0xb0b0b0, 1), (kept, 0xd0d0d0, 0), (removed, 0x1f4fd8, 0), (added, 0xd8261f, 0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(image_file, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print(f"{image_file}: {changed} changed wire shapes between {base_file} and {eco_file}")

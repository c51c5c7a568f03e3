"""Draws the routed layout from the GDS with the platform's layer colours."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
if not os.path.isfile(gds_file):
    sys.exit(f"no GDS {gds_file}")
if not os.path.isfile(layer_properties):
    sys.exit(f"no layer properties {layer_properties}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)

# Routing layers only
# The cells' own shapes would hide the wiring, so only the drawing layers of
# M2 to M7 stay visible.
# The platform's colours are pale at this scale, so each layer gets a strong
# colour of its own, drawn solid.
shown = re.compile(r"\b(M[2-7]) drawing$")
colours = {"M2": 0x1f4fd8, "M3": 0xd8261f, "M4": 0x1e9e3a, "M5": 0xe08a00, "M6": 0x8a2be2, "M7": 0x008b8b}
visible = 0
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    match = shown.search(node.name or "")
    node.visible = bool(match)
    if match:
        node.fill_color = node.frame_color = colours[match.group(1)]
        node.dither_pattern = 0
        visible += 1
    layers.next()
if visible != 6:
    sys.exit(f"found {visible} of the six routing layers in {layer_properties}")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 820)

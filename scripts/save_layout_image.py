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
shown = re.compile(r"\bM[2-7] drawing$")
visible = 0
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = bool(shown.search(node.name or ""))
    visible += node.visible
    layers.next()
if visible != 6:
    sys.exit(f"found {visible} of the six routing layers in {layer_properties}")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 820)

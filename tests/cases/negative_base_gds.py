"""Copy of a GDS changed in one known way, for the base layer check."""
import os
import re
import sys

import klayout.db as db

source, output, change = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
site = round(0.054 / dbu)

# First standard cell of the top cell, by master name and location
standard = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")
instances = [instance for instance in top.each_inst() if standard.match(instance.cell.name)]
if not instances:
    sys.exit(f"no standard cell in {top.name}")
instances.sort(key=lambda instance: (instance.cell.name, instance.trans.disp.x, instance.trans.disp.y))
first = instances[0]
where = f"{first.cell.name} at ({first.trans.disp.x * dbu:.3f}, {first.trans.disp.y * dbu:.3f})"
box = top.bbox()

if change == "moved":
    first.transform(db.Trans(site, 0))
    print(f"moved: {where} by one site ({site * dbu:.3f} um) to the east")

elif change == "swapped":
    # The twin comes from the platform's GDS of the other flavour when the
    # layout has no cell of that name yet.
    stem, flavour = standard.match(first.cell.name).groups()
    twin_flavour = "R" if flavour == "L" else "L"
    twin_name = stem + twin_flavour
    if not layout.has_cell(twin_name):
        library = db.Layout()
        library.read(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/gds",
                                  f"asap7sc7p5t_28_{twin_flavour}_220121a.gds"))
        twin = layout.create_cell(twin_name)
        twin.copy_tree(library.cell(twin_name))
    first.cell_index = layout.cell(twin_name).cell_index()
    print(f"swapped: {where} to {twin_name}")

elif change == "added":
    gate = layout.layer(7, 0)
    x, y = box.center().x, box.center().y
    top.shapes(gate).insert(db.Box(x, y, x + 64, y + 400))
    print(f"added: gate shape 0.016 x 0.100 um at ({x * dbu:.3f}, {y * dbu:.3f}) in {top.name}")

elif change == "metal":
    x, y = box.center().x, box.center().y
    top.shapes(layout.layer(20, 0)).insert(db.Box(x - 2000, y - 36, x + 2000, y + 36))
    top.shapes(layout.layer(30, 0)).insert(db.Box(x - 36, y - 2000, x + 36, y + 2000))
    top.shapes(layout.layer(25, 0)).insert(db.Box(x - 36, y - 36, x + 36, y + 36))
    print(f"metal: M2 and M3 wires of 1 um and a V2 cut at ({x * dbu:.3f}, {y * dbu:.3f}) in {top.name}")

elif change == "unknown":
    top.shapes(layout.layer(63, 0)).insert(db.Box(box.left, box.bottom, box.left + 400, box.bottom + 400))
    print(f"unknown: shape on layer 63/0 at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) in {top.name}")

else:
    sys.exit(f"unknown change {change}: moved, swapped, added, metal or unknown")

layout.write(output)

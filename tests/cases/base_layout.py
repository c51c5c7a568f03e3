"""Small routed layout of ASAP7 cells, a stand-in base GDS for the base layer check."""
import os
import sys

import klayout.db as db

output = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

library = db.Layout()
for flavour in ("L", "R"):
    library.read(os.path.join(platform, f"gds/asap7sc7p5t_28_{flavour}_220121a.gds"))
dbu = library.dbu
row_height = round(0.27 / dbu)
boundary = library.layer(100, 0)

# Four rows of ten cells, every second row flipped
masters = ["TAPCELL_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L",
           "BUFx2_ASAP7_75t_R", "NOR2x1_ASAP7_75t_L", "AND2x2_ASAP7_75t_R", "XOR2xp5_ASAP7_75t_L",
           "FILLER_ASAP7_75t_L", "INVx2_ASAP7_75t_R"]
top = library.create_cell("base_layout")
width = 0
for row in range(4):
    x = 0
    for column in range(10):
        cell = library.cell(masters[(row + column) % len(masters)])
        cell_width = cell.bbox_per_layer(boundary).width()
        if row % 2:
            placement = db.Trans(db.Trans.M0, x, (row + 1) * row_height)
        else:
            placement = db.Trans(db.Trans.R0, x, row * row_height)
        top.insert(db.CellInstArray(cell.cell_index(), placement))
        x += cell_width
    width = max(width, x)
height = 4 * row_height

# Routing over the rows
# A via cell is placed like the via cells of the flow's GDS.
m2, v2, m3 = (library.layer(number, 0) for number in (20, 25, 30))
via = library.create_cell("VIA_VIA23")
via.shapes(m2).insert(db.Box(-36, -36, 36, 36))
via.shapes(v2).insert(db.Box(-36, -36, 36, 36))
via.shapes(m3).insert(db.Box(-36, -36, 36, 36))
for track in range(3):
    y = 144 + track * 2 * 144
    top.shapes(m2).insert(db.Box(0, y - 36, width, y + 36))
for track in range(4):
    x = 500 + track * 1000
    top.shapes(m3).insert(db.Box(x - 36, 0, x + 36, height))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 144)))
top.shapes(library.layer(20, 251)).insert(db.Text("clk", db.Trans(500, 144)))
top.shapes(library.layer(235, 0)).insert(db.Box(0, 0, width, height))

# The top cell's tree alone
layout = db.Layout()
layout.dbu = dbu
layout.create_cell("base_layout").copy_tree(top)
layout.write(output)
print(f"{output}: {len(list(layout.each_cell())) - 1} cells under base_layout, {width * dbu:.3f} x {height * dbu:.3f} um")

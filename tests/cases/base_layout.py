"""Routed layout of ASAP7 cells, a stand-in base GDS for the base layer check."""
import os
import sys

import klayout.db as db

output = sys.argv[1]
rows, columns = (int(value) for value in sys.argv[2:4]) if len(sys.argv) > 3 else (4, 10)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

library = db.Layout()
for flavour in ("L", "R"):
    library.read(os.path.join(platform, f"gds/asap7sc7p5t_28_{flavour}_220121a.gds"))
dbu = library.dbu
row_height = round(0.27 / dbu)
boundary = library.layer(100, 0)

# Rows of cells, every second row flipped
masters = ["TAPCELL_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L",
           "BUFx2_ASAP7_75t_R", "NOR2x1_ASAP7_75t_L", "AND2x2_ASAP7_75t_R", "XOR2xp5_ASAP7_75t_L",
           "FILLER_ASAP7_75t_L", "INVx2_ASAP7_75t_R"]
widths = {name: library.cell(name).bbox_per_layer(boundary).width() for name in masters}
top = library.create_cell("base_layout")
width = 0
for row in range(rows):
    x = 0
    for column in range(columns):
        name = masters[(row + column) % len(masters)]
        cell = library.cell(name)
        if row % 2:
            placement = db.Trans(db.Trans.M0, x, (row + 1) * row_height)
        else:
            placement = db.Trans(db.Trans.R0, x, row * row_height)
        top.insert(db.CellInstArray(cell.cell_index(), placement))
        x += widths[name]
    width = max(width, x)
height = rows * row_height

# Routing over the rows
# A via cell is placed like the via cells of the flow's GDS.
m2, v2, m3 = (library.layer(number, 0) for number in (20, 25, 30))
via = library.create_cell("VIA_VIA23")
via.shapes(m2).insert(db.Box(-36, -36, 36, 36))
via.shapes(v2).insert(db.Box(-36, -36, 36, 36))
via.shapes(m3).insert(db.Box(-36, -36, 36, 36))
for track in range(height // 288):
    y = 144 + track * 288
    top.shapes(m2).insert(db.Box(0, y - 36, width, y + 36))
for track in range(width // 1000):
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

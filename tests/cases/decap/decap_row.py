"""Rows of the kit's decap cells under Metal1 rails as the power grid draws them.

usage: python3 decap_row.py OUT.gds
"""

import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
ROW_HEIGHT = 3.78
RAIL_WIDTH = 0.44  # followpins width of the power grid
RAIL_OVERHANG = 5.0  # rail beyond the last cell, as at a row end
ROW = ["sg13g2_decap_8", "sg13g2_decap_4", "sg13g2_decap_4", "sg13g2_decap_8",
       "sg13g2_fill_2", "sg13g2_decap_4", "sg13g2_fill_1", "sg13g2_decap_8"]
ROWS = 4

out_path = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
layout.read(KIT_GDS)
top = layout.create_cell("decap_row")
metal1 = layout.layer(8, 0)
boundary = layout.layer(189, 4)  # prBoundary, the cell's placement outline

# CELLS
# Rows alternate R0 and MX so that neighbouring rows share a rail, as the
# flow's rows do. The upper two rows also mirror every cell in x, so that
# each edge of a decap cell meets the others.
row_width = 0.0
for row in range(ROWS):
    x = 0.0
    mirror_x = row >= 2
    for name in ROW:
        cell = layout.cell(name)
        width = cell.dbbox_per_layer(boundary).width()
        if row % 2:
            trans = db.DCplxTrans(1, 180 if mirror_x else 0, not mirror_x,
                                  x + width if mirror_x else x, (row + 1) * ROW_HEIGHT)
        else:
            trans = db.DCplxTrans(1, 180 if mirror_x else 0, mirror_x,
                                  x + width if mirror_x else x, row * ROW_HEIGHT)
        top.insert(db.DCellInstArray(cell.cell_index(), trans))
        x += width
    row_width = x

# RAILS
for rail in range(ROWS + 1):
    y = rail * ROW_HEIGHT
    top.shapes(metal1).insert(db.DBox(-RAIL_OVERHANG, y - RAIL_WIDTH / 2,
                                      row_width + RAIL_OVERHANG, y + RAIL_WIDTH / 2))

# Keep only the cells used, so the deck checks nothing else of the library.
for cell_index in [c.cell_index() for c in layout.each_cell() if c.is_top() and c.name != "decap_row"]:
    layout.delete_cell_rec(cell_index)
layout.write(out_path)
print(f"{out_path}: {ROWS} rows of {row_width:.2f} um")

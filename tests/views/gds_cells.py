# Top cells of a GDS and the extent of named cells, in um
# klayout -b -rd gds=FILE -rd cells="NAME ..." -r gds_cells.py

import pya

layout = pya.Layout()
layout.read(gds)
for cell in layout.top_cells():
    print("top", cell.name)
for name in cells.split():
    cell = layout.cell(name)
    if cell is None:
        print("cell", name, "missing")
        continue
    box = cell.dbbox()
    print("cell", name, f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

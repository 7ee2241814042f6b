# Widest N-well overhang of the kit's standard cells beyond their outline, in um: x then y
import sys

import pya

layout = pya.Layout()
layout.read(gds)
nwell = layout.layer(31, 0)
boundary = layout.layer(189, 4)
reach_x = 0
reach_y = 0
cells = 0
for cell in layout.each_cell():
    outline = cell.bbox_per_layer(boundary)
    well = cell.bbox_per_layer(nwell)
    if outline.empty() or well.empty():
        continue
    cells += 1
    reach_x = max(reach_x, outline.left - well.left, well.right - outline.right)
    reach_y = max(reach_y, outline.bottom - well.bottom, well.top - outline.top)
if cells == 0:
    sys.exit(f"no cell with an outline and N-well in {gds}")
print(f"{reach_x * layout.dbu:.3f} {reach_y * layout.dbu:.3f} {cells}")

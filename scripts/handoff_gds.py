import re
import sys

import klayout.db as kdb

level, gds, lef = sys.argv[1:4]

layout = kdb.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"FIGURE top_cells {' '.join(tops)}")
if tops != [level]:
    sys.exit(0)
top = layout.cell(level)

# LAYERS
used = []
for index in layout.layer_indexes():
    if not top.bbox_per_layer(index).empty():
        info = layout.get_info(index)
        used.append(f"{info.layer}/{info.datatype}")
print(f"FIGURE layers {len(used)}")

# OUTLINE
# The abstract's SIZE, against the layout's bounding box from the origin
with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
box = top.dbbox()
print(f"FIGURE bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
if size:
    print(f"FIGURE lef_size {float(size.group(1)):.3f} {float(size.group(2)):.3f}")

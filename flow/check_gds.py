import os
import re
import sys

import pya


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


for name in ("gds", "lef"):
    path = globals().get(name)
    if not path or not os.path.exists(path):
        fail(f"-rd {name}=... is not given or does not exist")

# The block's outline from the abstract
with open(lef) as lef_file:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef_file.read(), re.MULTILINE)
if not size:
    fail(f"{lef} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["vffn"]:
    fail(f"{gds} has the top cells {tops}, not vffn alone")

# The drawing must fill the abstract's outline, to the database unit.
box = layout.top_cell().dbbox()
if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu \
        or abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
    fail(f"{gds} spans {box}, but vffn.lef gives {width} x {height} um")
print(f"GDS top cell vffn, {box.width():.3f} x {box.height():.3f} um as in vffn.lef, {layout.cells()} cells")

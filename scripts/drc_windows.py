"""Which windows of the die the drc draws checked, from the cut GDS files that each run leaves."""
import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout that was checked")
parser.add_argument("--window", type=float, default=10.0, help="window size of the check, um")
parser.add_argument("runs", nargs="+", type=Path, help="drc folders of sign-off runs")
arguments = parser.parse_args()

# DIE
text = arguments.def_file.read_text()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    sys.exit(f"no units or die area in {arguments.def_file}")
left, bottom, right, top = (int(value) / int(units[1]) for value in die.groups())
columns = math.ceil((right - left) / arguments.window)
lines = math.ceil((top - bottom) / arguments.window)
column_width = (right - left) / columns
line_height = (top - bottom) / lines

# WINDOW OF A CUT
# Wires that touch a window are copied whole and can cross the die, so the window
# is found from the small shapes (cuts and cell geometry) alone.
def window_of(path):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            extent = shape.dbbox()
            if extent.width() < 1.0 and extent.height() < 1.0:
                box += extent
    if box.empty():
        sys.exit(f"no small shapes in {path}")
    centre = box.center()
    column = min(columns - 1, max(0, int((centre.x - left) / column_width)))
    line = min(lines - 1, max(0, int((centre.y - bottom) / line_height)))
    return column, line

# COVERAGE
checked = set()
for run in arguments.runs:
    cuts = sorted(run.glob("window*.gds"))
    if not cuts:
        sys.exit(f"no window files in {run}")
    drawn = {window_of(path) for path in cuts}
    if len(drawn) != len(cuts):
        sys.exit(f"{run}: {len(cuts)} window files but {len(drawn)} distinct windows")
    new = drawn - checked
    checked |= drawn
    print(f"{run}: {len(drawn)} windows, {len(new)} new, {len(checked)} of {columns * lines} so far")

print(f"checked {len(checked)} of {columns * lines} windows of {column_width:.2f} x {line_height:.2f} um")

# WIRING LEFT UNCHECKED
# Route points of the signal nets (the first point of each wire and via), by window.
signals = text[text.index("\nNETS "):text.index("END NETS")]
points = {}
for found in re.finditer(r"(?:ROUTED|NEW) \S+ (?:\S+ )?\( (-?\d+) (-?\d+)", signals):
    x, y = (int(value) / int(units[1]) for value in found.groups())
    key = (min(columns - 1, int((x - left) / column_width)), min(lines - 1, int((y - bottom) / line_height)))
    points[key] = points.get(key, 0) + 1
total = sum(points.values())
if total == 0:
    sys.exit(f"no routed signal nets in {arguments.def_file}")
unchecked = sum(count for key, count in points.items() if key not in checked)
print(f"unchecked windows hold {100 * unchecked / total:.1f}% of {total} signal route points")
for column in range(columns):
    for line in range(lines):
        if (column, line) not in checked:
            print(f"not checked: column {column}, line {line}, from ({left + column * column_width:.1f}, "
                  f"{bottom + line * line_height:.1f}) um")

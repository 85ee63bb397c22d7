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
parser.add_argument("--changes", type=Path, help="change list of a metal-only change, for its spares")
parser.add_argument("--nets", type=Path, help="the nets that the change routed, one a line")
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

# WINDOWS OF THE CHANGE
# Every window that a wire or via of a changed net crosses, and every window that
# holds a spare in use, must have been drawn for the change to count as checked.
if arguments.nets or arguments.changes:
    if not (arguments.nets and arguments.changes):
        sys.exit("--nets and --changes go together")
    dbu = int(units[1])

    def window(x, y):
        return (min(columns - 1, max(0, int((x - left) / column_width))),
                min(lines - 1, max(0, int((y - bottom) / line_height))))

    def windows_of_box(x1, y1, x2, y2):
        (c1, l1), (c2, l2) = window(min(x1, x2), min(y1, y2)), window(max(x1, x2), max(y1, y2))
        return {(c, l) for c in range(c1, c2 + 1) for l in range(l1, l2 + 1)}

    wanted = {}
    names = [line.strip() for line in arguments.nets.read_text().splitlines() if line.strip()]
    entries = {match.group(1): match.group(2)
               for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", signals, re.S | re.M)}
    for name in names:
        if name not in entries or "+ ROUTED" not in entries[name]:
            sys.exit(f"changed net {name} is not routed in {arguments.def_file}")
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entries[name])[1:]:
            previous = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", statement.split("RECT")[0]):
                x = previous[0] if x == "*" else int(x) / dbu
                y = previous[1] if y == "*" else int(y) / dbu
                if previous is None:
                    previous = (x, y)
                for key in windows_of_box(previous[0], previous[1], x, y):
                    wanted.setdefault(key, set()).add(name)
                previous = (x, y)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {name: (int(x) / dbu, int(y) / dbu) for name, x, y in
              re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M)}
    spares = sorted({line.split(",")[0] for line in arguments.changes.read_text().splitlines()[2:]
                     if line.startswith("spare_")})
    for spare in spares:
        if spare not in places:
            sys.exit(f"spare {spare} of the change list is not in {arguments.def_file}")
        wanted.setdefault(window(*places[spare]), set()).add(spare)

    missing = sorted(key for key in wanted if key not in checked)
    print(f"change windows: {len(wanted)}, checked {len(wanted) - len(missing)}, not checked {len(missing)}")
    for key in sorted(wanted):
        state = "checked" if key in checked else "NOT CHECKED"
        print(f"change window column {key[0]}, line {key[1]}: {state}, {len(wanted[key])} nets and spares")


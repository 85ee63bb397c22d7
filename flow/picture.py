import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE"]
platform = os.environ["PLATFORM_DIR"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))

if not os.path.exists(def_path):
    sys.exit(f"picture: no layout {def_path}")

# CELL SIZES FROM THE LEF VIEWS
sizes = {}
lef_dir = os.path.join(platform, "lef")
for name in sorted(os.listdir(lef_dir)):
    if not name.endswith(".lef"):
        continue
    master = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# UNITS AND THEIR COLOURS
units = [
    ("u_gate_engine", 0x4a7fc1),
    ("u_survivor_select", 0x8e5fb8),
    ("u_row_request", 0x8e5fb8),
    ("u_act_ingress", 0xc9a227),
    ("u_token_ctrl", 0xc9a227),
    ("u_row_buffer", 0x3a9a6a),
    ("u_up_engine", 0xd9772b),
    ("u_down_engine", 0xc23b3b),
    ("u_result_egress", 0x9a6a3a),
]
other_colour = 0xb8b8b8
macro_colour = 0x303030
spare_colour = 0x000000
change_colour = 0xff00c8

# A metal-only change, if one is given, shows its spares and wires on top.
changed_spares = set()
changed_nets = set()
if os.environ.get("PICTURE_CHANGES"):
    for line in open(os.environ["PICTURE_CHANGES"]).read().splitlines()[2:]:
        inst, _, old, new, _ = line.split(",")
        if inst.startswith("spare_"):
            changed_spares.add(inst)
        changed_nets.update(net for net in (old, new) if net and not net.endswith("_low"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vffn")
layers = {}
for unit, colour in units + [("other", other_colour), ("macro", macro_colour), ("spare", spare_colour), ("die", 0x000000),
                             ("change", change_colour)]:
    layers[unit] = layout.layer(len(layers) + 1, 0)

# COMPONENTS
text = open(def_path).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_box = [float(value) / units_per_um for value in die.groups()]
top.shapes(layers["die"]).insert(db.DBox(*die_box))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
count = 0
for name, master, x, y, orientation in placed.findall(section):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    size = sizes.get(master)
    if size is None:
        sys.exit(f"picture: no LEF size for {master}")
    cell_width, cell_height = size
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left = float(x) / units_per_um
    bottom = float(y) / units_per_um
    # Spare cells are drawn half a micron larger, so that each cluster shows as a dot.
    if master.startswith("fake"):
        unit = "macro"
    elif name in changed_spares:
        top.shapes(layers["change"]).insert(db.DBox(left - 0.5, bottom - 0.5, left + cell_width + 0.5, bottom + cell_height + 0.5))
        count += 1
        continue
    elif name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(db.DBox(left - 0.5, bottom - 0.5, left + cell_width + 0.5, bottom + cell_height + 0.5))
        count += 1
        continue
    else:
        unit = next((unit for unit, _ in units if name.startswith(unit)), "other")
    top.shapes(layers[unit]).insert(db.DBox(left, bottom, left + cell_width, bottom + cell_height))
    count += 1

# WIRES OF THE CHANGE
nets_start = text.index("\nNETS ")
nets = text[nets_start:text.index("END NETS", nets_start)]
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.S | re.M):
    if match.group(1) not in changed_nets:
        continue
    for statement in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", statement.split("RECT")[0]):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else float(x) / units_per_um,
                           last[1] if y == "*" else float(y) / units_per_um))
        if len(points) > 1:
            top.shapes(layers["change"]).insert(db.DPath([db.DPoint(*point) for point in points], 0.5))

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
colours = dict(units + [("other", other_colour), ("macro", macro_colour), ("spare", spare_colour), ("die", 0x000000),
                        ("change", change_colour)])
for index, layer in enumerate(view.each_layer()):
    unit = next(unit for unit, number in layers.items() if layout.get_info(number).layer == layer.source_layer)
    layer.fill_color = colours[unit]
    layer.frame_color = colours[unit]
    layer.dither_pattern = 1 if unit == "die" else 0
    layer.width = 0
view.zoom_box(db.DBox(*die_box).enlarged(1.0, 1.0))
height = int(width * (die_box[3] - die_box[1] + 2) / (die_box[2] - die_box[0] + 2))
view.save_image(picture, width, height)
print(f"picture {picture}: {count} cells and macros, {width} x {height} pixels")

import glob
import os
import sys

import pya


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def variable(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is not given")
    return value


def_file = variable("def")
platform = variable("platform")
output = variable("output")
for path in (def_file, platform):
    if not os.path.exists(path):
        fail(f"{path} does not exist")

# TECHNOLOGY
# The layer map and reader options come from the platform's .lyt. Its LEF paths
# count from the DEF's folder, so every LEF is named here by its full path,
# or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
macros = variable("macros").split()
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
for path in lef_files:
    if not os.path.exists(path):
        fail(f"{path} does not exist")
lef.lef_files = lef_files
lef.read_lef_with_def = False
# Placement blockages and regions are no mask shapes.
lef.produce_placement_blockages = False
lef.produce_regions = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
top = tops[0]
print(f"DEF {def_file}: top {top.name}, {top.child_instances()} instances, dbu {layout.dbu} um")

# CELL LAYOUTS
# Each standard cell takes its drawing from the kit's GDS. The macros have no
# drawing and stay empty cells, which the checks read as black boxes with the
# database's LEF pins.
library = {}
kit_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cells = pya.Layout()
    cells.read(path)
    kit_layouts.append(cells)
    for cell in cells.each_cell():
        library.setdefault(cell.name, cell)
if not library:
    fail(f"no cell GDS in {platform}/gds")

replaced = 0
kept = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.is_proxy() or cell.name.startswith("VIA"):
        continue
    if cell.name in library:
        cell.clear()
        cell.copy_tree(library[cell.name])
        replaced += 1
    elif cell.name in macros:
        if not cell.is_empty():
            fail(f"macro {cell.name} came in with shapes from the LEF")
        kept.append(cell.name)
    elif not cell.is_empty() or cell.parent_cells() > 0:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no GDS: {', '.join(sorted(missing)[:10])}")

# Cells that copy_tree brought in under the library's own names stay as children.
layout.cleanup()

# OUTPUT
write_options = pya.SaveLayoutOptions()
write_options.format = "GDS2"
write_options.gds2_write_timestamps = False
layout.write(output, write_options)
print(f"GDS {output}: {replaced} standard cells from the kit, macros left empty: {', '.join(sorted(kept))}")

"""Spare-cell map of the final layout, for metal-only changes, with the spares that a change uses."""

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
parser.add_argument("--changes", help="change list of a metal-only change, whose spares are in use")
parser.add_argument("--base", help="DEF of the layout that the change starts from")
parser.add_argument("--made-by", default="make handoff", help="make target named in the map's first line")
arguments = parser.parse_args()

# PIN DIRECTIONS FROM THE CELL LEFS
directions = {}
for path in arguments.lef:
    master = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
            directions[master] = {}
        elif master and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
            directions[master][pin] = words[1]
        elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            del directions[master][pin]
            pin = None

# COMPONENTS
text = open(arguments.def_path).read()
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units_match or "\nCOMPONENTS" not in text:
    sys.exit(f"spare map: {arguments.def_path} has no units or components")
dbu = float(units_match.group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

spares = []
registers = []
for name, master, status, x, y, orientation in placed.findall(section):
    name = name.replace("\\", "")
    point = (int(x) / dbu, int(y) / dbu)
    if name.startswith("spare_"):
        spares.append((name, master, status, point, orientation))
    elif master.startswith(("SDFH", "DFF")):
        registers.append((name, point))
if not spares:
    sys.exit("spare map: the layout holds no spare cells")
if not registers:
    sys.exit("spare map: the layout holds no registers")

# The unit of a register is its instance path: a gate lane keeps its index,
# other registers give their top-level unit.
def unit_of(register):
    lane = re.match(r"(u_gate_engine\.g_lane\[\d+\]\.u_lane)\.", register)
    if lane:
        return lane.group(1)
    return register.split(".")[0] if "." in register else "top"

# SPARES IN USE
# A pin that the change list moves must be on its new net. The list's first line
# names its generator, the second its columns.
used = {}
if arguments.changes:
    rows = [line.rstrip("\n").split(",") for line in open(arguments.changes)][2:]
    for row in rows:
        if len(row) != 5:
            sys.exit(f"spare map: {arguments.changes} has a line of {len(row)} fields")
        inst, pin, _, new, function = row
        if inst.startswith("spare_"):
            used.setdefault(inst, {"pins": {}, "function": function})["pins"][pin] = new
    if not used:
        sys.exit(f"spare map: {arguments.changes} uses no spare")

# PLACES OF THE START
moved = []
if arguments.base:
    base_text = open(arguments.base).read()
    base_section = base_text[base_text.index("\nCOMPONENTS"):base_text.index("END COMPONENTS")]
    base_spares = {name.replace("\\", ""): (master, (int(x), int(y)), orientation)
                   for name, master, _, x, y, orientation in placed.findall(base_section)
                   if name.startswith("spare_")}
    if len(base_spares) != len(spares):
        sys.exit(f"spare map: the start holds {len(base_spares)} spares, the layout {len(spares)}")
    for name, master, _, (x, y), orientation in spares:
        if base_spares.get(name) != (master, (round(x * dbu), round(y * dbu)), orientation):
            moved.append(name)
if moved:
    sys.exit(f"spare map: {len(moved)} spare cells moved or changed since the start, such as {moved[0]}")

# FIXED, TIED AND OPEN
# Every functional input of an unused spare is on its cluster's tie net and every
# output is open, but for the chain output of a spare flop.
unfixed = [name for name, _, status, _, _ in spares if status != "FIXED"]
if unfixed:
    sys.exit(f"spare map: {len(unfixed)} spare cells are not fixed, such as {unfixed[0]}")

nets_start = text.index("\nNETS ")
nets = text[nets_start:text.index("END NETS", nets_start)]
pins = {}
for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets, re.M):
    if "spare_" not in match.group(2):
        continue
    net = match.group(1).replace("\\", "")
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
        if inst.startswith("spare_"):
            pins.setdefault(inst, {})[pin] = net

faults = []
for name, master, _, _, _ in spares:
    if master not in directions:
        sys.exit(f"spare map: no LEF view of {master}")
    cluster = "_".join(name.split("_")[:2])
    connected = pins.get(name, {})
    if master.startswith("TIELO"):
        if connected.get("L") != f"{cluster}_low":
            faults.append(f"{name} does not drive {cluster}_low")
        continue
    flop = master.startswith("SDFH")
    listed = used.get(name, {"pins": {}})["pins"]
    for pin, direction in directions[master].items():
        net = connected.get(pin)
        if pin in listed:
            if net != listed[pin]:
                faults.append(f"{name}/{pin} is on {net}, the change list gives {listed[pin]}")
        elif flop and pin in ("CLK", "SE", "SI", "QN"):
            if net is None:
                faults.append(f"{name}/{pin} is open, off the clock or the chain")
        elif direction == "INPUT" and net != f"{cluster}_low":
            faults.append(f"{name}/{pin} is on {net}, not tied")
        elif direction == "OUTPUT" and net is not None:
            faults.append(f"{name}/{pin} drives {net}")
unknown = sorted(set(used) - {name for name, _, _, _, _ in spares})
if unknown:
    faults.append(f"the change list uses {unknown[0]}, which is no spare of the layout")
if faults:
    sys.exit(f"spare map: {len(faults)} spare pins are used, such as {faults[0]}")

# MAP
# The use column comes with a change list only.
columns = "instance,cell,x_um,y_um,orientation,nearest_unit,nearest_register_um"
lines = [f"# Written by scripts/spare_map.py ({arguments.made_by}) from the final layout",
         columns + (",use" if arguments.changes else "")]
for name, master, _, (x, y), orientation in sorted(spares):
    register, (rx, ry) = min(registers, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
    distance = math.hypot(rx - x, ry - y)
    line = f"{name},{master},{x:.3f},{y:.3f},{orientation},{unit_of(register)},{distance:.1f}"
    if arguments.changes:
        line += "," + (used[name]["function"] if name in used else "free")
    lines.append(line)
with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")

# REACH
# Distance from each register to the nearest spare flop and to the nearest
# spare NAND2, the two kinds that most fixes need.
def reach(kind):
    points = [point for name, master, _, point, _ in spares if master.startswith(kind) and name not in used]
    distances = sorted((min(math.hypot(px - x, py - y) for px, py in points), register)
                       for register, (x, y) in registers)
    return distances[int(0.95 * len(distances))][0], distances[-1]

clusters = {name.split("_")[1] for name, _, _, _, _ in spares}
print(f"SPARES {len(spares)} cells in {len(clusters)} clusters, mapped to {arguments.output}")
for name in sorted(used):
    print(f"SPARES in use: {name} ({used[name]['function']})")
print(f"SPARES {len(used)} in use, {len(spares) - len(used)} free and tied")
for kind in ("SDFH", "NAND2"):
    typical, (distance, register) = reach(kind)
    print(f"SPARES nearest spare {kind}: within {typical:.1f} um of 95% of the registers, "
          f"{distance:.1f} um from the farthest ({register})")

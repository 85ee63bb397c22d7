"""Change list of the row_cap metal-only change, mapped onto the spare cells of the base layout."""

import argparse
import itertools
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the base layout")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"eco plan: {message}")


# BASE LAYOUT
text = open(arguments.def_path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units or "\nCOMPONENTS" not in text or "\nNETS " not in text:
    fail(f"{arguments.def_path} has no units, components or nets")
dbu = float(units.group(1))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
place = {}
master = {}
for name, cell, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                   components, re.M):
    place[name] = (int(x) / dbu, int(y) / dbu)
    master[name] = cell

nets_start = text.index("\nNETS ")
nets_text = text[nets_start:text.index("END NETS", nets_start)]
net_pins = {}
pin_net = {}
for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets_text, re.M):
    net = match.group(1)
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    net_pins[net] = pins
    for inst, pin in pins:
        pin_net[(inst, pin)] = net


def net_on(inst, pin):
    if inst not in master:
        fail(f"no instance {inst} in the base layout")
    net = pin_net.get((inst, pin))
    if net is None:
        fail(f"{inst}/{pin} is on no net")
    return net


def driver(net):
    drivers = [(inst, pin) for inst, pin in net_pins.get(net, []) if pin in ("Y", "QN", "CON", "SN") and inst != "PIN"]
    return drivers[0] if len(drivers) == 1 else None


# SOURCES IN THE BASE
# Register outputs are inverted (QN), so every source below is the complement.
in_user_n = net_on("u_act_ingress.in_user$_DFF_P_", "QN")
in_valid_n = net_on("u_act_ingress.in_valid$_SDFFE_PP0P_", "QN")
bit37_n = net_on(r"u_act_ingress.in_data\[37\]$_DFF_P_", "QN")
credits_n = [net_on(rf"u_row_request.credits\[{bit}\]$_SDFF_PP{value}_", "QN")
             for bit, value in ((0, 0), (1, 0), (2, 1))]

# The request gate: an OR of the blocking terms, one of them "no free slot", an AND3 of
# the three inverted credit bits.
gate_inst, gate_pin = "u_row_request._195_", "B"
slot_empty = net_on(gate_inst, gate_pin)
compare = driver(slot_empty)
if (master.get(gate_inst, "").split("_")[0] != "OR5x1" or compare is None
        or master[compare[0]].split("_")[0] != "AND3x1"
        or sorted(pin_net.get((compare[0], pin)) for pin in "ABC") != sorted(credits_n)
        or len(net_pins[slot_empty]) != 2):
    fail(f"{gate_inst}/{gate_pin} is not the empty-slot term of the request gate")

# Copies of the internal reset, through buffers only, from the synchronizer's output.
reset_root = net_on("u_reset_sync._09_", "Y")
reset_nets = [reset_root]
for net in reset_nets:
    for inst, pin in net_pins[net]:
        if pin == "A" and re.match(r"BUFx\d+", master.get(inst, "")):
            reset_nets.append(net_on(inst, "Y"))

# SPARE CLUSTERS
clusters = {}
for name in master:
    match = re.match(r"(spare_\d+)_(\w+?)_(\d+)$", name)
    if match:
        clusters.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = name
register_kinds = ("nor2_0", "nor2_1", "inv_0", "inv_1", "ao22_0", "sdfh_0")
gate_kinds = ("oa21_0", "ao21_0")
for cluster, cells in clusters.items():
    for kind in register_kinds + gate_kinds:
        if kind not in cells:
            fail(f"cluster {cluster} has no {kind}")
        inputs = [pin for (inst, pin), net in pin_net.items() if inst == cells[kind] and net == f"{cluster}_low"]
        if not inputs:
            fail(f"{cells[kind]} is not tied, so it may be in use")


def center(inst):
    return place[inst]


def hpwl(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def existing(net, drop=()):
    return [center(inst) for inst, pin in net_pins[net] if inst != "PIN" and (inst, pin) not in drop]


# CHANGE LIST
# $(1) register cluster, $(2) gate cluster, $(3) reset copy
def changes(register, gate, reset):
    r = clusters[register]
    g = clusters[gate]
    cap_n = net_on(r["sdfh_0"], "QN")
    rows = [
        (r["nor2_0"], "A", None, in_user_n, "configuration beat in the input register"),
        (r["nor2_0"], "B", None, in_valid_n, "configuration beat in the input register"),
        (r["nor2_0"], "Y", None, "row_cap_load", "configuration beat in the input register"),
        (r["inv_0"], "A", None, "row_cap_load", "cap hold select"),
        (r["inv_0"], "Y", None, "row_cap_keep", "cap hold select"),
        (r["ao22_0"], "A1", None, "row_cap_load", "inverted cap hold mux"),
        (r["ao22_0"], "A2", None, bit37_n, "inverted cap hold mux"),
        (r["ao22_0"], "B1", None, "row_cap_keep", "inverted cap hold mux"),
        (r["ao22_0"], "B2", None, cap_n, "inverted cap hold mux"),
        (r["ao22_0"], "Y", None, "row_cap_hold_n", "inverted cap hold mux"),
        (r["nor2_1"], "A", None, reset, "cap clear on reset"),
        (r["nor2_1"], "B", None, "row_cap_hold_n", "cap clear on reset"),
        (r["nor2_1"], "Y", None, "row_cap_next", "cap clear on reset"),
        (r["sdfh_0"], "D", None, "row_cap_next", "cap register"),
        (r["inv_1"], "A", None, cap_n, "cap output"),
        (r["inv_1"], "Y", None, "row_cap", "cap output"),
        (g["oa21_0"], "A1", None, credits_n[1], "fewer than three free slots"),
        (g["oa21_0"], "A2", None, credits_n[0], "fewer than three free slots"),
        (g["oa21_0"], "B", None, credits_n[2], "fewer than three free slots"),
        (g["oa21_0"], "Y", None, "row_cap_short", "fewer than three free slots"),
        (g["ao21_0"], "A1", None, "row_cap", "request gate under the cap"),
        (g["ao21_0"], "A2", None, "row_cap_short", "request gate under the cap"),
        (g["ao21_0"], "B", None, slot_empty, "request gate under the cap"),
        (g["ao21_0"], "Y", None, "row_request_slot_short", "request gate under the cap"),
        (gate_inst, gate_pin, slot_empty, "row_request_slot_short", "request gate under the cap"),
    ]
    listed = []
    for inst, pin, old, new, function in rows:
        if old is None:
            old = pin_net.get((inst, pin), "")
            cluster = inst.split("_")[0] + "_" + inst.split("_")[1]
            if pin in ("Y", "QN"):
                if old:
                    fail(f"spare output {inst}/{pin} already drives {old}")
            elif old != f"{cluster}_low":
                fail(f"spare input {inst}/{pin} is on {old}, not tied")
        listed.append((inst, pin, old, new, function))
    return listed


def wire_length(listed):
    moved = {(inst, pin): new for inst, pin, _, new, _ in listed}
    touched = {new for _, _, _, new, _ in listed} | {old for _, _, old, _, _ in listed if old}
    total = 0.0
    for net in touched:
        points = [center(inst) for inst, pin in net_pins.get(net, [])
                  if inst != "PIN" and moved.get((inst, pin), net) == net]
        points += [center(inst) for (inst, pin), new in moved.items() if new == net]
        if len(points) > 1:
            total += hpwl(points)
    return total


# CHOICE
# Every net that the change touches is routed again in full, so the sum of their
# half-perimeters, new and old nets alike, is what the choice keeps short.
best = None
for register, gate in itertools.product(sorted(clusters), repeat=2):
    for reset in reset_nets:
        listed = changes(register, gate, reset)
        length = wire_length(listed)
        if best is None or length < best[0]:
            best = (length, register, gate, reset, listed)
if best is None:
    fail("no spare cluster fits")
length, register, gate, reset, listed = best

with open(arguments.output, "w") as output:
    output.write("# Written by scripts/eco_plan.py (make eco-plan) from the base layout\n")
    output.write("instance,pin,old_net,new_net,function\n")
    for inst, pin, old, new, function in listed:
        output.write(f"{inst},{pin},{old},{new},{function}\n")
print(f"ECO PLAN register and hold mux in {register}, request gate in {gate}, reset from {reset}, "
      f"{len(listed)} pin changes, {length:.1f} um of half-perimeter on the touched nets")

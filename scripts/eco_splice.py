"""Splice the wiring of the changed nets, routed in a session of their own, into the patched base DEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--patched", required=True, help="base DEF with the new connections and no wires on the changed nets")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--output", required=True)
parser.add_argument("--wires", required=True, help="the changed nets' wiring, a statement a line, for the database")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"eco splice: {message}")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


# One entry starts with '- NAME' and ends with the line that closes it with ';'.
def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$\n", body, re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


patched = open(arguments.patched).read()
routed = open(arguments.routed).read()
changed = [line.strip() for line in open(arguments.nets) if line.strip()]
if not changed:
    fail(f"{arguments.nets} names no net")

# NETS
patched_nets = section(patched, "NETS")
routed_nets = entries(section(routed, "NETS").group(2))
body = patched_nets.group(2)
old_entries = entries(body)
for name in changed:
    if name not in old_entries:
        fail(f"the patched DEF has no net {name}")
    if name not in routed_nets:
        fail(f"the routing session has no net {name}")
    old = old_entries[name]
    new = routed_nets[name]
    if "+ ROUTED" in old:
        fail(f"net {name} still has wires in the patched DEF")
    if "+ ROUTED" not in new and len(re.findall(r"\( \S+ \S+ \)", new.split("+")[0])) > 1:
        fail(f"net {name} has no wires after routing")
    # Connections must be those of the patched DEF, pin for pin.
    old_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", old.split(" + ")[0]))
    new_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", new.split(" + ")[0]))
    if old_pins != new_pins:
        fail(f"net {name} has other pins after routing")
    body = body.replace(old, new, 1)

# VIAS
# A via that the router generated for the changed nets joins the base's list.
patched_vias = section(patched, "VIAS")
routed_vias = entries(section(routed, "VIAS").group(2))
base_vias = entries(patched_vias.group(2))
used = set()
for name in changed:
    used.update(re.findall(r"\) (\S+)(?: ;)?\s*$", routed_nets[name], re.M))
added = []
for via in sorted(used):
    if via in base_vias:
        if base_vias[via] != routed_vias.get(via, base_vias[via]):
            fail(f"via {via} differs between the base and the routing session")
    elif via in routed_vias:
        added.append(routed_vias[via])
via_body = patched_vias.group(2) + "".join(added)
via_count = int(patched_vias.group(1)) + len(added)

# WIRING FOR THE DATABASE
# Each wiring statement becomes a path: its layer, points (a star repeats the last
# coordinate), a via at the end, or a patch rectangle relative to the last point.
wires = []
for name in changed:
    wires.append(f"net {name}")
    routing = routed_nets[name].split("+ ROUTED", 1)
    if len(routing) == 1:
        continue
    for statement in re.split(r"\bNEW\b", routing[1].rstrip().rstrip(";")):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            fail(f"net {name} has an empty wiring statement")
        wires.append(f"path {words[0]}")
        position = 1
        last = None
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3):
                    fail(f"net {name}: point {' '.join(values)}")
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                last = (x, y)
                wires.append(f"point {x} {y}" + (f" {values[2]}" if len(values) == 3 else ""))
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                values = words[position + 2:close]
                if len(values) != 4:
                    fail(f"net {name}: patch {' '.join(values)}")
                wires.append("rect " + " ".join(values))
                position = close + 1
            elif re.fullmatch(r"[A-Za-z]\w*", word) and word not in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                wires.append(f"via {word}")
                position += 1
            else:
                fail(f"net {name}: the splice does not read '{word}'")
with open(arguments.wires, "w") as output:
    output.write("\n".join(wires) + "\n")

text = patched[:patched_vias.start()] + f"VIAS {via_count} ;\n{via_body}END VIAS\n" + patched[patched_vias.end():]
patched_nets = section(text, "NETS")
text = text[:patched_nets.start()] + f"NETS {patched_nets.group(1)} ;\n{body}END NETS\n" + text[patched_nets.end():]
with open(arguments.output, "w") as output:
    output.write(text)
print(f"ECO SPLICE {len(changed)} nets spliced, {len(added)} vias added")

"""Layers whose shapes differ between two DEFs of one design, from their wiring statements."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"layer diff: {message}")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    return match.group(2) if match else ""


def via_layers(text):
    layers = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "VIAS"), re.S | re.M):
        listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        layers[name] = list(listed.groups()) if listed else sorted(set(re.findall(r"\+ RECT (\S+)", body)))
    return layers


# Each statement of a net's wiring, taken as it is written, with the layers that it
# draws on: a wire or patch on its layer, a via on its cut and both metals.
def statements(text, vias):
    found = {}
    for kind in ("NETS", "SPECIALNETS"):
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, kind), re.S | re.M):
            net = f"{kind}:{match.group(1)}"
            items = collections.Counter()
            for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", match.group(2))[1:]:
                words = statement.split("+ USE")[0].split("+ SHAPE")[0].split()
                if not words:
                    continue
                layer = words[0]
                via = re.search(r"\) (\w+)\s*(?:\+|$)", statement.strip() + " ")
                name = via.group(1) if via and via.group(1) not in ("RECT", "MASK") else None
                drawn = [layer]
                if name:
                    if name in vias:
                        drawn = vias[name]
                    else:
                        cut = re.fullmatch(r"VIA(\d)(\d)", name)
                        if not cut:
                            fail(f"via {name} of {net} has no layers")
                        drawn = [f"M{cut.group(1)}", f"V{cut.group(1)}", f"M{cut.group(2)}"]
                items[(tuple(drawn), " ".join(words))] += 1
            found[net] = items
    return found


base_text = open(arguments.base).read()
changed_text = open(arguments.changed).read()
base = statements(base_text, via_layers(base_text))
changed = statements(changed_text, via_layers(changed_text))
if not base or not changed:
    fail("no wiring read")

removed = collections.Counter()
added = collections.Counter()
nets = []
for net in sorted(set(base) | set(changed)):
    before = base.get(net, collections.Counter())
    after = changed.get(net, collections.Counter())
    if before == after:
        continue
    nets.append(net.split(":", 1)[1])
    for (layers, _), count in (before - after).items():
        for layer in layers:
            removed[layer] += count
    for (layers, _), count in (after - before).items():
        for layer in layers:
            added[layer] += count


def order(layer):
    return (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0])


lines = ["# Written by scripts/def_layer_diff.py from the base and changed DEFs",
         f"LAYER DIFF {len(nets)} nets with other wiring: {' '.join(nets)}"]
for layer in sorted(set(removed) | set(added), key=order):
    lines.append(f"LAYER DIFF {layer:4s} {removed[layer]:5d} shapes removed {added[layer]:5d} added")
lines.append("LAYER DIFF changed layers: " + " ".join(sorted(set(removed) | set(added), key=order)))
open(arguments.output, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[1:]))

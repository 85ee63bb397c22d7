import argparse
import csv
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="sign-off power at the workload by class, from its per-instance table")
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("limits", help="the configuration's limits, for the power stated per macro")
parser.add_argument("--power-mw", type=float, help="sign-off's power_mw figure, which the classes must add up to")
arguments = parser.parse_args()

with open(arguments.limits, "rb") as limits:
    stated = tomllib.load(limits).get("power", {}).get("macro_mw", {})

# CLASSES
# Clock tree buffers and clock gates, flops, memories by their Liberty power, and the rest.
def kind(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith("ICG") or re.match(r"clk(buf|load)", instance):
        return "clock"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "sequential"
    return "combinational"

sums = {name: [0.0, 0.0, 0.0] for name in ("clock", "sequential", "combinational", "macro")}
macro_count = {}
rows = 0
with open(arguments.instances) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        rows += 1
        cell = row["cell"]
        group = kind(row["instance"], cell)
        for index, column in enumerate(("internal_w", "switching_w", "leakage_w")):
            sums[group][index] += float(row[column]) * 1e3
        if group == "macro":
            macro_count[cell] = macro_count.get(cell, 0) + 1
if not rows:
    sys.exit(f"{arguments.instances} has no instance")
missing = sorted(set(macro_count) - set(stated))
if missing:
    sys.exit(f"{arguments.limits} states no power for {', '.join(missing)}")

print(f"{'class':16s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  mW")
total = 0.0
for name, (internal, switching, leakage) in sums.items():
    print(f"{name:16s} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {internal + switching + leakage:9.3f}")
    total += internal + switching + leakage
added = sum(stated[cell] * count for cell, count in macro_count.items())
print(f"{'macro, stated':16s} {'':9s} {'':9s} {'':9s} {added:9.3f}  "
      + ", ".join(f"{count} x {stated[cell]} ({cell})" for cell, count in sorted(macro_count.items())))
cells = sum(sum(values) for name, values in sums.items() if name != "macro")
print(f"{'standard cells':16s} {'':9s} {'':9s} {'':9s} {cells:9.3f}")
print(f"{'total':16s} {'':9s} {'':9s} {'':9s} {total + added:9.3f}")
if arguments.power_mw is not None and abs(total + added - arguments.power_mw) > 0.01:
    sys.exit(f"classes add up to {total + added:.3f} mW, not sign-off's {arguments.power_mw:.3f} mW")

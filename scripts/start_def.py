import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Write the outline, rows, pins and chosen macros of a DEF as a start for sign-off's frozen check")
parser.add_argument("layout", help="DEF of the layout")
parser.add_argument("output", help="start DEF to write")
parser.add_argument("origin", help='what the layout is, for the first line (e.g. "the final layout of release 1.0, commit 4b43e9d")')
parser.add_argument("--masters", nargs="*", default=[], help="masters whose instances are kept as components")
arguments = parser.parse_args()

# HEADER, OUTLINE, ROWS, PINS AND MACROS
# Rows give the core. Of the components only the instances of the masters named
# are kept, because the frozen check reads the start as a netlist too and stops
# on one without a cell. Every other section is left out.
header = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")
kept = []
components = []
section = None
entry = ""
with open(arguments.layout) as layout:
    for line in layout:
        first = line.split(maxsplit=1)[0] if line.strip() else ""
        if section == "PINS":
            kept.append(line)
            if re.match(r"END PINS\b", line):
                section = None
        elif section == "COMPONENTS":
            if re.match(r"END COMPONENTS\b", line):
                section = None
                continue
            entry += line
            if entry.rstrip().endswith(";"):
                if entry.split()[2] in arguments.masters:
                    components.append(entry)
                entry = ""
        elif re.match(r"PINS\s+\d+\s*;", line):
            kept.append(line)
            section = "PINS"
        elif re.match(r"COMPONENTS\s+\d+\s*;", line):
            section = "COMPONENTS"
        elif first in header:
            kept.append(line)

words = [line.split(maxsplit=1)[0] for line in kept]
for needed in ("DESIGN", "UNITS", "DIEAREA", "ROW", "PINS", "END"):
    if needed not in words:
        sys.exit(f"{arguments.layout} gives no {needed} line")
if arguments.masters and not components:
    sys.exit(f"{arguments.layout} has no instance of {', '.join(arguments.masters)}")

with open(arguments.output, "w") as output:
    output.write(f"# Written by scripts/start_def.py from {arguments.origin}\n")
    pins = kept.index(next(line for line in kept if line.startswith("PINS")))
    output.writelines(kept[:pins])
    if components:
        output.write(f"COMPONENTS {len(components)} ;\n")
        output.writelines(components)
        output.write("END COMPONENTS\n")
    output.writelines(kept[pins:])
    output.write("END DESIGN\n")
rows = words.count("ROW")
pin_count = sum(1 for line in kept if line.lstrip().startswith("- "))
print(f"START {arguments.output}: outline, {rows} rows, {pin_count} pins and {len(components)} components of {arguments.layout}")

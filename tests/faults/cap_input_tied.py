import re
import sys

def_path = sys.argv[1]

# The cap input of the request gate goes back to its cluster's tie net, so the
# capped layout admits four requests again.
with open(def_path) as layout:
    text = layout.read()
taken = re.search(r"(- row_cap [^;]*?)\( spare_23_ao21_0 A1 \) ", text)
if not taken:
    sys.exit(f"no spare_23_ao21_0 A1 on row_cap in {def_path}")
text = text[:taken.start() + len(taken.group(1))] + text[taken.end():]
tie = re.search(r"- spare_23_low \( ", text)
if not tie:
    sys.exit(f"no net spare_23_low in {def_path}")
text = text[:tie.end()] + "spare_23_ao21_0 A1 ) ( " + text[tie.end():]
with open(def_path, "w") as layout:
    layout.write(text)
print("FAULT spare_23_ao21_0/A1 moved from row_cap to spare_23_low")

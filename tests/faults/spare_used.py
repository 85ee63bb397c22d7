import re
import sys

def_path = sys.argv[1]

# The first input of one spare NAND2 leaves its tie net, as if a repair had
# taken the spare for a buffer tree.
with open(def_path) as layout:
    text = layout.read()
match = re.search(r"(- spare_00_low .*?)\( (spare_00_nand2_0) A \) ", text, re.S)
if not match:
    sys.exit(f"no spare_00_nand2_0 A on spare_00_low in {def_path}")
text = text[:match.start(2) - 2] + text[match.end():]
with open(def_path, "w") as layout:
    layout.write(text)
print("FAULT spare_00_nand2_0/A taken off its tie net")

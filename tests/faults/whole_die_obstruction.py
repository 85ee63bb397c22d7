import re
import sys

lef_path = sys.argv[1]
with open(lef_path) as lef:
    text = lef.read()

# OBSTRUCTION
# Every layer of the obstruction is blocked over the whole die again, pins and
# straps included, as in the abstract of release 1.0.
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
section = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.DOTALL)
if not size or not section:
    sys.exit(f"{lef_path} has no SIZE or no obstruction section")
layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", section.group(1), re.MULTILINE)
if not layers:
    sys.exit(f"the obstruction of {lef_path} names no layer")
whole_die = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
blocked = "".join(f"    LAYER {layer} ;\n{whole_die}" for layer in layers)
text = text[:section.start()] + "\n  OBS\n" + blocked + "  END\n" + text[section.end():]

with open(lef_path, "w") as lef:
    lef.write(text)
print(f"FAULT {lef_path}: {len(layers)} layers blocked over {size.group(1)} x {size.group(2)} um")

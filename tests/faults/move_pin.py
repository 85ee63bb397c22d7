import re
import sys

def_path, pin, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])

# One pin moved along its edge by the given distance in um, as a floorplan that lost
# a pin's place would have it.
with open(def_path) as layout:
    text = layout.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = r"(- " + re.escape(pin) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))"
match = re.search(pattern, text, re.S)
if not match:
    sys.exit(f"no placed pin {pin} in {def_path}")
x = int(match.group(2)) + round(shift * units)
text = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]
with open(def_path, "w") as layout:
    layout.write(text)
print(f"FAULT {pin} moved by {shift} um to x {x / units:.3f}")

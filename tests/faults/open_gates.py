import fnmatch
import re
import sys

netlist_path, patterns = sys.argv[1], sys.argv[2:]

# TEST ENABLES
# The test enable of every matching clock gate is tied high, which holds the gate
# open in every cycle whatever its enable does.
with open(netlist_path) as netlist:
    text = netlist.read()

opened = []


def open_gate(match):
    name = match.group(2)
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
        return match.group(0)
    pins, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b1)", match.group(3))
    if count != 1:
        sys.exit(f"clock gate {name} has {count} SE pins")
    opened.append(name)
    return match.group(1) + pins


text = re.sub(r"(\bICGx\d+_ASAP7_75t_\w+ +\\?(\S+) +)(\(.*?\);)", open_gate, text, flags=re.S)
if not opened:
    sys.exit(f"no clock gate matches {' '.join(patterns)} in {netlist_path}")
with open(netlist_path, "w") as netlist:
    netlist.write(text)
print(f"FAULT {len(opened)} clock gates held open")

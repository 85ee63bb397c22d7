import re
import sys

netlist_path, chains_path = sys.argv[1:3]
chain, position = 3, 100

# CHAIN ORDER
flops = {}
in_positions = False
with open(chains_path) as report:
    for line in report:
        fields = line.split()
        if fields[:2] == ["chain", "position"]:
            in_positions = True
        elif in_positions and len(fields) == 5 and fields[0] == str(chain):
            flops[int(fields[1])] = fields[2].replace("\\", "")
if position not in flops or position - 1 not in flops:
    sys.exit(f"chain {chain} has no flops at {position - 1} and {position} in {chains_path}")

# SCAN INPUTS
# The scan input of one flop is moved to the net that feeds the flop before it, so
# the chain skips that flop.
with open(netlist_path) as netlist:
    text = netlist.read()


def scan_input(name):
    match = re.search(r"\\" + re.escape(name) + r" +\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance {name} in {netlist_path}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"no SI pin on {name}")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)


start, end = scan_input(flops[position])
before = scan_input(flops[position - 1])
text = text[:start] + text[before[0]:before[1]] + text[end:]
with open(netlist_path, "w") as netlist:
    netlist.write(text)
print(f"FAULT {flops[position]} takes the scan input of {flops[position - 1]}")

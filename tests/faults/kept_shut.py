import os
import re
import sys

netlist_path, chains_path, list_path = sys.argv[1:4]

# Units that drive the block's ports, and the handshake gates of the others
kept_shut = ["u_result_egress", "u_row_request", "u_cg_ready"]

# NETLIST
with open(netlist_path) as netlist:
    text = netlist.read()
instances = {}
drivers = {}
for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s+\((.*?)\);", text, re.S | re.M):
    master, name, pins = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    instances[name] = (master, pins)
    for output in ("Y", "GCLK"):
        if output in pins:
            drivers[pins[output]] = name

# CHAIN ENDS
# The gate ahead of the last flop of each chain stays shut, since scan_out follows
# that flop. A flop on the root clock has no gate to keep.
ends = []
with open(chains_path) as report:
    for line in report:
        fields = line.split()
        if fields[:2] == ["chain", "position"]:
            break
        if len(fields) == 5 and fields[0].isdigit():
            ends.append(fields[4].replace("\\", ""))
if not ends:
    sys.exit(f"no chains in {chains_path}")
for flop in ends:
    if flop not in instances:
        sys.exit(f"no flop {flop} in {netlist_path}")
    net = instances[flop][1]["CLK"]
    while net in drivers and not instances[drivers[net]][0].startswith("ICG"):
        net = instances[drivers[net]][1]["A"]
    if net in drivers:
        kept_shut.append(drivers[net])

os.makedirs(os.path.dirname(list_path) or ".", exist_ok=True)
with open(list_path, "w") as output:
    output.write("\n".join(kept_shut) + "\n")
print(f"FAULT {len(kept_shut)} names of gates kept shut in {list_path}")

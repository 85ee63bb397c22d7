"""Copy of a changed netlist in which each used spare flop carries the name that synthesis gives its register."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="netlist of the metal-only change")
parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--registers", required=True, help="CSV of spare flops and the RTL registers they hold")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# REGISTERS OF THE CHANGE
rows = [line.strip().split(",") for line in open(arguments.registers) if line.strip()]
if rows[0] != ["spare", "register"]:
    sys.exit(f"register names: {arguments.registers} does not start with spare,register")
pairs = rows[1:]
if not pairs or any(len(row) != 2 for row in pairs):
    sys.exit(f"register names: {arguments.registers} holds no pair or a line of other length")

# SYNTHESIZED NAMES
# Synthesis names a register after the RTL signal, a dollar sign and the flop's kind.
synth = open(arguments.synth).read()
netlist = open(arguments.netlist).read()
for spare, register in pairs:
    found = set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", synth))
    if len(found) != 1:
        sys.exit(f"register names: {register} names {len(found)} registers in {arguments.synth}")
    name = found.pop()
    declaration = re.compile(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    netlist, count = declaration.subn(lambda match: match.group(1) + "\\" + name + " " + match.group(2), netlist)
    if count != 1:
        sys.exit(f"register names: {spare} is declared {count} times in {arguments.netlist}")
    if re.search(r"\b" + re.escape(spare) + r"\b", netlist):
        sys.exit(f"register names: {spare} is still named in {arguments.netlist} after the rename")
    print(f"REGISTER NAMES {spare} is {name}")

with open(arguments.output, "w") as output:
    output.write(netlist)

#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a netlist with one scan pin of the middle flop of a chain changed")
parser.add_argument("netlist")
parser.add_argument("order", help="flop order written by scan_chains.py --order")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--pin", choices=("SCD", "SCE"), required=True)
arguments = parser.parse_args()

flops = []
with open(arguments.order) as listing:
    for line in listing:
        chain, _, name = line.split(maxsplit=2)
        if int(chain) == arguments.chain:
            flops.append(name.strip())
if not flops:
    sys.exit(f"scan damage: chain {arguments.chain} is not in {arguments.order}")
victim = flops[len(flops) // 2]

with open(arguments.netlist) as netlist:
    text = netlist.read()
found = re.search(r"\s" + re.escape(victim) + r"\s*\(", text)
if not found:
    sys.exit(f"scan damage: no instance {victim} in {arguments.netlist}")
start = found.start()
end = text.find(";", start)

# SCD goes to a constant, which cuts the chain. SCE is left open, so the flop selects between D and SCD on an
# unknown and the simulation has to see the X.
connection = "1'b0" if arguments.pin == "SCD" else ""
statement, count = re.subn(r"\." + arguments.pin + r"\((?:[^()]|\([^()]*\))*\)", f".{arguments.pin}({connection})",
                           text[start:end])
if count != 1:
    sys.exit(f"scan damage: {victim} has no {arguments.pin} connection")

with open(arguments.output, "w") as damaged:
    damaged.write(text[:start] + statement + text[end:])
print(f"scan damage: {arguments.pin} of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} in chain {arguments.chain},"
      f" is now {connection or 'open'}")

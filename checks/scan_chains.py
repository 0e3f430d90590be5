#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8

parser = argparse.ArgumentParser(description="trace the scan chains of a gate-level netlist through SCD")
parser.add_argument("netlist")
parser.add_argument("--cells", required=True, help="standard-cell Verilog models, read for the output pins")
parser.add_argument("--top", default="barbtail")
parser.add_argument("--order", help="file for the flops of every chain, from scan_in on")
arguments = parser.parse_args()


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


# pins of every cell
outputs = {}
inputs = {}
with open(arguments.cells) as models:
    module = None
    for line in models:
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
            inputs[module] = set()
            continue
        found = re.match(r"\s*(input|output)\s+(.*);", line)
        if found and module:
            pins = outputs if found.group(1) == "output" else inputs
            pins[module].update(name.strip() for name in found.group(2).split(","))
scan_flops = {name for name in outputs if "SCD" in inputs[name] and "Q" in outputs[name]}
buffers = {name for name in outputs if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", name)}
inverters = {name for name in outputs if re.fullmatch(r"sg13g2_inv_\d+", name)}
if not scan_flops or not buffers or not inverters:
    fail(f"{arguments.cells} does not hold the scan flops, the buffers and the inverters")

# netlist statements of the top module
with open(arguments.netlist) as netlist:
    text = re.sub(r"//[^\n]*", "", netlist.read())
found = re.search(r"\bmodule\s+" + arguments.top + r"\s*\([^)]*\)\s*;(.*?)\bendmodule\b", text, re.S)
if not found:
    fail(f"no module {arguments.top} in {arguments.netlist}")
body = found.group(1)

# An escaped name ends at a space, and a bit select may follow that space.
def normal(expression):
    return "".join(expression.split())


drivers = {}
instances = {}
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    keyword = statement.split()[0]
    if keyword in ("input", "output", "wire", "inout"):
        continue
    if keyword == "assign":
        left, right = statement[len("assign"):].split("=", 1)
        drivers.setdefault(normal(left), ("assign", normal(right)))
        continue
    found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not found:
        fail(f"cannot read the statement '{statement[:80]}'")
    cell, name, connections = found.groups()
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
        pins[pin] = normal(net) if net.strip() and not net.strip().startswith("{") else None
    instances[name] = (cell, pins)
    for pin in outputs.get(cell, ()):
        if pins.get(pin):
            drivers[pins[pin]] = (name, pin)

flops = [name for name, (cell, _) in instances.items() if cell in scan_flops]
if not flops:
    fail(f"no scan flop in {arguments.netlist}")


# walk each chain back from its output to its input
def source(net, seen):
    inverted = False
    while True:
        if net in seen:
            fail(f"loop through {net}")
        seen.add(net)
        if net.startswith("scan_in["):
            return ("input", net, inverted)
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net, inverted)
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell, pins = instances[driver[0]]
        if cell in buffers or cell in inverters:
            inverted ^= cell in inverters
            net = pins.get("A")
            if net is None:
                return ("undriven", f"A of {driver[0]}", inverted)
            continue
        if cell in scan_flops and driver[1] in ("Q", "Q_N"):
            return ("flop", driver[0], inverted ^ (driver[1] == "Q_N"))
        return ("cell", f"{driver[1]} of {driver[0]} ({cell})", inverted)


chained = {}
orders = []
lengths = []
inversions = []
for chain in range(CHAINS):
    length = 0
    order = []
    inverted = False
    seen = set()
    kind, origin, flipped = source(f"scan_out[{chain}]", seen)
    inverted ^= flipped
    while kind == "flop":
        if origin in chained:
            fail(f"chain {chain} runs into chain {chained[origin]} at {origin}")
        chained[origin] = chain
        order.append(origin)
        length += 1
        scan_data = instances[origin][1].get("SCD")
        if scan_data is None:
            fail(f"chain {chain} is open at SCD of {origin}, {length} flops from scan_out[{chain}]")
        kind, origin, flipped = source(scan_data, seen)
        inverted ^= flipped
    if kind != "input" or origin != f"scan_in[{chain}]":
        fail(f"chain {chain} begins at {kind} {origin}, not at scan_in[{chain}], {length} flops from scan_out[{chain}]")
    orders.append(order[::-1])
    lengths.append(length)
    inversions.append(int(inverted))

if len(chained) != len(flops):
    missing = [name for name in flops if name not in chained]
    fail(f"{len(missing)} of {len(flops)} flops are on no chain, for example {missing[0]}")

if arguments.order:
    with open(arguments.order, "w") as listing:
        for chain in range(CHAINS):
            for position, name in enumerate(orders[chain], 1):
                listing.write(f"{chain} {position} {name}\n")

for chain in range(CHAINS):
    print(f"chain {chain} {lengths[chain]} {inversions[chain]}")

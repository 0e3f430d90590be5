#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys


def fail(message):
    print(f"clock power FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def plain(name):
    return name.replace("\\", "")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    duty = {}
    try:
        with open(path) as handle:
            for line in handle:
                if not line.startswith('set "::so::activity('):
                    continue
                match = pattern.match(line.rstrip("\n"))
                if not match:
                    fail(f"cannot parse the activity line {line.strip()}")
                duty[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not duty:
        fail(f"{path} holds no activity")
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("network", help="folder with clock_cells.tsv and clock_sinks.tsv")
    parser.add_argument("instances", help="power of each instance at the workload, in watts")
    parser.add_argument("activity", help="activity of each pin at the workload")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--limit-mw", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_table(f"{args.network}/clock_cells.tsv", ["instance", "cell", "clock", "gate", "parent"])
    sinks = read_table(f"{args.network}/clock_sinks.tsv", ["instance", "cell", "clock", "gate", "driver"])
    instances = read_table(args.instances, ["instance", "cell", "total_w"])
    power = {row["instance"]: float(row["total_w"]) * 1e3 for row in instances}
    duty = read_activity(args.activity)
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        reported = float(figures["clock_power_mw"])
        total = float(figures["power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no clock power in {args.report}: {error}")

    gates = [cell for cell in cells if "lgcp" in cell["cell"]]
    if not gates:
        fail("the database has no clock gate")
    unknown = [cell["instance"] for cell in cells if plain(cell["instance"]) not in power]
    if unknown:
        fail(f"{len(unknown)} clock cells have no power figure, first {unknown[0]}")

    # sinks below each clock cell
    children = collections.defaultdict(list)
    for cell in cells:
        children[cell["parent"]].append(cell["instance"])
    sink_kinds = collections.defaultdict(set)
    flops_below = collections.Counter()
    for sink in sinks:
        if sink["cell"].startswith("RM_"):
            kind = "memory"
        elif "dfrbp" in sink["cell"]:
            kind = "flop"
        else:
            continue
        sink_kinds[sink["driver"]].add(kind)
        if kind == "flop":
            flops_below[sink["driver"]] += 1

    below = {}

    def kinds(name):
        if name not in below:
            found = set(sink_kinds[name])
            for child in children[name]:
                found |= kinds(child)
            below[name] = found
        return below[name]

    sys.setrecursionlimit(10000)

    # groups
    groups = collections.defaultdict(lambda: [0, 0.0])
    for cell in cells:
        name = cell["instance"]
        if name.startswith("clk_trunk") or "_inverter_" in name:
            group = "trunk and branch inverters"
        elif kinds(name) == {"memory"}:
            group = "memory clocks (gates and delays)"
        elif "lgcp" in cell["cell"]:
            group = "clock gates"
        elif name.startswith("clkload"):
            group = "dummy loads"
        elif name.startswith(("clk_delay", "delaybuf")):
            group = "balancing delay cells"
        elif sink_kinds[name]:
            group = "leaf buffers behind a gate" if cell["gate"] != "none" else "leaf buffers, ungated"
        else:
            group = "upper tree behind a gate" if cell["gate"] != "none" else "upper tree, ungated"
        group = f"{cell['clock']}: {group}"
        groups[group][0] += 1
        groups[group][1] += power[plain(name)]
    structure = sum(value[1] for value in groups.values())

    # flip-flops by unit
    units = collections.defaultdict(lambda: [0, 0.0])
    for sink in sinks:
        if sink["cell"].startswith("RM_"):
            unit = "memories"
        elif "dfrbp" not in sink["cell"]:
            continue
        else:
            unit = plain(sink["instance"]).split(".")[0]
            if not unit.startswith(("u_", "g_")):
                unit = "top level"
        state = "gated" if sink["gate"] != "none" else "ungated"
        units[(unit, state)][0] += 1
        units[(unit, state)][1] += power.get(plain(sink["instance"]), 0.0)

    # enables
    rows = []
    for gate in gates:
        name = plain(gate["instance"])
        key = f"{name}.GATE"
        if key not in duty:
            fail(f"no activity for the enable of {gate['instance']}")
        flops = sum(flops_below[below] for below in [gate["instance"]] + descendants(children, gate["instance"]))
        rows.append((name, gate["clock"], flops, duty[key][1]))

    with open(args.out, "w") as report:
        print(f"clock network {reported:.3f} mW of {total:.3f} mW (the sign-off run's figure), limit {args.limit_mw} mW",
              file=report)
        print(f"clock cells counted here {structure:.3f} mW", file=report)
        print("\ngroup\tcells\tmW", file=report)
        for group, (count, value) in sorted(groups.items(), key=lambda item: -item[1][1]):
            print(f"{group}\t{count}\t{value:.3f}", file=report)
        print("\nflip-flops\tstate\tcount\tmW (sequential)", file=report)
        for (unit, state), (count, value) in sorted(units.items(), key=lambda item: -item[1][1]):
            print(f"{unit}\t{state}\t{count}\t{value:.3f}", file=report)
        print("\nclock gate\tclock\tflip-flops\tenable duty", file=report)
        for name, clock, flops, high in sorted(rows, key=lambda row: -row[2]):
            print(f"{name}\t{clock}\t{flops}\t{high:.4f}", file=report)

    if abs(structure - reported) > 0.02 * reported:
        fail(f"the clock cells found add up to {structure:.3f} mW, the run reports {reported:.3f} mW")
    print(f"clock power: {reported:.3f} mW in the clock network, {len(gates)} clock gates, limit {args.limit_mw} mW")
    if reported > args.limit_mw:
        fail(f"{reported:.3f} mW is over the limit of {args.limit_mw} mW")
    print("clock power passed")


def descendants(children, name):
    found = []
    stack = list(children[name])
    while stack:
        child = stack.pop()
        found.append(child)
        stack.extend(children[child])
    return found


if __name__ == "__main__":
    main()

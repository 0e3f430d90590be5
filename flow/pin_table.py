#!/usr/bin/env python3
import argparse
import re
import sys


def read_macro(path):
    name = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                name = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and pin is not None and not in_obstructions:
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
    if name is None or size is None:
        sys.exit(f"pin table: {path} holds no macro with a size")
    return name, size, pins


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    if x1 <= 0.0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    if y1 <= 0.0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    return None, None


def bus_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def number(value):
    return f"{value:.2f}"


def signal_rows(pins, width, height):
    buses = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin table: {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        edge, position = edge_of(pin["shapes"][0], width, height)
        if edge is None:
            sys.exit(f"pin table: {pin['name']} does not touch the outline")
        base, bit = bus_key(pin["name"])
        buses.setdefault(base, []).append((bit, pin["direction"], edge, pin["shapes"][0][0], position))

    rows = []
    for base, bits in buses.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])

        # a bus is split where its edge, layer or spacing changes
        groups = [[bits[0]]]
        for entry in bits[1:]:
            group = groups[-1]
            same_place = entry[1:4] == group[-1][1:4]
            step = round(entry[4] - group[-1][4], 3)
            same_step = len(group) < 2 or step == round(group[1][4] - group[0][4], 3)
            if same_place and same_step:
                group.append(entry)
            else:
                groups.append([entry])

        for group in groups:
            first, last = group[0], group[-1]
            if first[0] is None:
                label = base
                position = number(first[4])
            elif len(group) == 1:
                label = f"{base}[{first[0]}]"
                position = number(first[4])
            else:
                label = f"{base}[{last[0]}:{first[0]}]"
                position = f"{number(first[4])} (bit {first[0]}) to {number(last[4])} (bit {last[0]})"
            pitch = number(abs(group[1][4] - group[0][4])) if len(group) > 1 else ""
            rows.append((first[2], first[4], [f"``{label}``", first[1], first[2], first[3], position, pitch]))

    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    return [row for _, _, row in sorted(rows, key=lambda row: (order[row[0]], row[1]))]


def supply_rows(pins):
    rows = []
    for pin in sorted(pins.values(), key=lambda pin: pin["name"]):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        bottom = min(shape[2] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        position = (f"{len(centres)} straps {'/'.join(number(width) for width in widths)} wide, x = "
                    f"{number(centres[0])} to {number(centres[-1])}, y = {number(bottom)} to {number(top)}")
        pitch = "/".join(number(step) for step in steps)
        rows.append([f"``{pin['name']}``", pin["use"].lower(), "top", "/".join(layers), position, pitch])
    return rows


def main():
    parser = argparse.ArgumentParser(description="writes the pin table of a macro's abstract as reStructuredText")
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    name, (width, height), pins = read_macro(arguments.lef)
    rows = signal_rows(pins, width, height) + supply_rows(pins)
    if not rows:
        sys.exit(f"pin table: {arguments.lef} has no pins")

    lines = [
        f".. generated from {arguments.lef} by flow/pin_table.py (make pin-table), do not edit",
        "",
        f".. list-table:: Pins of ``{name}``, {number(width)} x {number(height)} um",
        "   :header-rows: 1",
        "   :widths: 24 10 8 12 36 10",
        "",
    ]
    for row in [["Pin", "Direction", "Edge", "Layer", "Position (um)", "Pitch (um)"]] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin table: {len(pins)} pins of {name} in {len(rows)} rows, {arguments.output}")


if __name__ == "__main__":
    main()

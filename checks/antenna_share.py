#!/usr/bin/env python3
"""Inside antenna shares of the macro's signal pins, from the antenna lines of its abstract.

For an input without a diode inside, the share is the sum of its ANTENNAPARTIALMETALAREA over its ANTENNAGATEAREA
(an upper bound of what the inside wire takes of the kit's limit for the cumulative metal area, rule Ant.b of the
kit's layout rules, section Antenna Rules), and the via share the sum of its ANTENNAPARTIALCUTAREA over the same
gate area (rule Ant.d). For an output, the layer of its ANTENNADIFFAREA tells whether the driver joins the pin on
the pin's own layer, and the metal below that layer is what a chip gate sees without the driver.

The integration notes quote this summary. Any line inside a pin that is not understood, a pin with wire but no
gate or diffusion area, or a pin without a port stops the script with an error.

usage: antenna_share.py ABSTRACT.lef [--limit 60]
"""
import argparse
import re
import sys

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]


def parse(path):
    pins = {}
    pin = None
    in_port = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "metal": {}, "cut": {}, "gate": None, "diff": None, "layer": None,
                   "direction": None, "use": None}
            continue
        if pin is None:
            continue
        if in_port:
            if words[0] == "END":
                in_port = False
            elif words[0] == "LAYER":
                pin["layer"] = pin["layer"] or words[1]
            elif words[0] not in ("RECT", "POLYGON"):
                sys.exit(f"antenna_share: {path}:{number}: not understood in a port: {line.strip()}")
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            if pin["layer"] is None:
                sys.exit(f"antenna_share: pin {pin['name']} has no port")
            pins[pin["name"]] = pin
            pin = None
            continue
        match = re.fullmatch(r"(ANTENNAPARTIALMETALAREA|ANTENNAPARTIALCUTAREA|ANTENNAGATEAREA|ANTENNADIFFAREA)"
                             r" ([0-9.]+) LAYER (\S+) ;", " ".join(words))
        if match:
            kind, value, layer = match.group(1), float(match.group(2)), match.group(3)
            if layer not in LAYERS:
                sys.exit(f"antenna_share: {path}:{number}: unknown layer {layer}")
            if kind == "ANTENNAPARTIALMETALAREA":
                pin["metal"][layer] = pin["metal"].get(layer, 0.0) + value
            elif kind == "ANTENNAPARTIALCUTAREA":
                pin["cut"][layer] = pin["cut"].get(layer, 0.0) + value
            elif kind == "ANTENNAGATEAREA":
                pin["gate"] = (value, layer)
            else:
                pin["diff"] = (value, layer)
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[:2] == ["ANTENNAMODEL", "OXIDE1"]:
            pass
        else:
            sys.exit(f"antenna_share: {path}:{number}: not understood in pin {pin['name']}: {line.strip()}")
    if pin is not None:
        sys.exit(f"antenna_share: pin {pin['name']} has no END")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("--limit", type=float, default=60.0)
    args = parser.parse_args()
    pins = parse(args.abstract)
    signals = [pin for pin in pins.values() if pin["use"] == "SIGNAL"]
    if not signals:
        sys.exit("antenna_share: no signal pin in the abstract")
    bare, inputs, diodes, outputs = [], [], [], []
    for pin in signals:
        has_wire = bool(pin["metal"])
        if pin["direction"] == "INPUT":
            if not has_wire and pin["gate"] is None and pin["diff"] is None:
                bare.append(pin)
            elif pin["gate"] is None:
                sys.exit(f"antenna_share: input {pin['name']} has wire but no gate area")
            elif pin["diff"] is not None:
                diodes.append(pin)
            else:
                inputs.append(pin)
        elif pin["direction"] == "OUTPUT":
            if pin["diff"] is None:
                sys.exit(f"antenna_share: output {pin['name']} has no diffusion area")
            outputs.append(pin)
        else:
            sys.exit(f"antenna_share: pin {pin['name']} has direction {pin['direction']}")

    def share(pin):
        return sum(pin["metal"].values()) / pin["gate"][0]

    def via_share(pin):
        return sum(pin["cut"].values()) / pin["gate"][0]

    print(f"signal pins: {len(signals)}, inputs without a diode inside: {len(inputs)}, "
          f"inputs with a diode inside: {len(diodes)}, inputs reaching no cell: {len(bare)}, outputs: {len(outputs)}")
    print("inputs reaching no cell: " + ", ".join(sorted(pin["name"] for pin in bare)))
    under = [pin for pin in inputs if share(pin) <= args.limit]
    worst = max(inputs, key=share)
    print(f"inside metal share at most {args.limit:g}: {len(under)} of {len(inputs)} inputs; "
          f"largest {share(worst):.1f} at {worst['name']}")
    print(f"inputs over {args.limit:g}:")
    for pin in sorted((pin for pin in inputs if share(pin) > args.limit), key=share, reverse=True):
        print(f"  {pin['name']} {share(pin):.1f}")
    for pin in diodes:
        print(f"input with a diode inside: {pin['name']} metal {sum(pin['metal'].values()):.2f} um2, "
              f"gate {pin['gate'][0]:.4f} um2, diffusion {pin['diff'][0]:.4f} um2 on {pin['diff'][1]}")
    worst_via = max(inputs + diodes, key=via_share)
    print(f"largest inside via share: {via_share(worst_via):.2f} at {worst_via['name']}")
    same = [pin for pin in outputs if pin["diff"][1] == pin["layer"]]
    above = [pin for pin in outputs if LAYERS.index(pin["diff"][1]) > LAYERS.index(pin["layer"])]
    below = [pin for pin in outputs if LAYERS.index(pin["diff"][1]) < LAYERS.index(pin["layer"])]
    print(f"outputs whose driver joins on the pin's layer: {len(same)}, above it: {len(above)}, below it: {len(below)}")
    if above:
        def unprotected(pin):
            top = LAYERS.index(pin["diff"][1])
            return sum(area for layer, area in pin["metal"].items() if LAYERS.index(layer) < top)
        most = max(above, key=unprotected)
        print(f"largest inside metal below the driver's layer: {unprotected(most):.1f} um2 at {most['name']}")
    else:
        def unprotected(pin):
            return 0.0
    # Abutted links: an input west_X (east_X) of one instance meets the output east_X (west_X) of its neighbour pin
    # to pin. Before the driver joins, the receiving gate sees its own inside wire and the neighbour's wire below
    # the driver's layer.
    links = []
    for pin in inputs + diodes:
        side, _, rest = pin["name"].partition("_")
        other = {"west": "east", "east": "west"}.get(side)
        if other is None:
            continue
        partner = pins.get(f"{other}_{rest}")
        if partner is None or partner["direction"] != "OUTPUT":
            sys.exit(f"antenna_share: chain input {pin['name']} has no output {other}_{rest} to meet")
        links.append(((sum(pin["metal"].values()) + unprotected(partner)) / pin["gate"][0], pin["name"]))
    if links:
        ratio, name = max(links)
        print(f"abutted links: {len(links)}, largest ratio before the driver joins: {ratio:.1f} at {name}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Summary of a KLayout report of the strict antenna deck (make antenna-strict).

Prints the number of items of each rule and the place of each item, and exits 1 if there is any item. A report
that is missing, cannot be read or has no categories stops the script with exit code 2.

usage: antenna_strict.py REPORT.lyrdb
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_strict: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        sys.exit(2)
    categories = [node.findtext("name") for node in root.iter("category") if node.findtext("name")]
    if not categories:
        print(f"antenna_strict: {sys.argv[1]} has no rule categories", file=sys.stderr)
        sys.exit(2)
    counts = collections.Counter()
    places = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] += 1
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), "")
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", polygon)]
        xs, ys = numbers[0::2], numbers[1::2]
        place = f"({min(xs):.2f}, {min(ys):.2f}) - ({max(xs):.2f}, {max(ys):.2f})" if xs and ys else "no place"
        # the layer ratios of the gate's net, summed as the deck sums them for the metal rules
        ratios = dict(re.findall(r"^\[#(\w+)\] float: (\S+)$", "\n".join(values), re.M))
        metal = sum(float(value) for name, value in ratios.items() if re.fullmatch(r"(m\d|tm\d)_ratio", name))
        places.append(f"{category} {item.findtext('cell') or ''} gate at {place}, metal ratios summed {metal:.1f}")
    print(f"strict antenna deck: {len(categories)} rules, {sum(counts.values())} items")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}")
    for place in places[:40]:
        print(f"  {place}")
    if len(places) > 40:
        print(f"  and {len(places) - 40} more")
    sys.exit(1 if places else 0)


if __name__ == "__main__":
    main()

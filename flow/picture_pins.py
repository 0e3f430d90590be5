#!/usr/bin/env python3
import shlex
import subprocess
import sys

picture, pins, output = sys.argv[1:4]
shown = {"west chain", "east chain", "depth input", "AHB", "clk"}
boxes = []
with open(pins) as handle:
    for line in handle:
        group, left, top, right, bottom = shlex.split(line.replace("{", '"').replace("}", '"'))
        if group in shown:
            boxes.append((group, int(left), int(top), int(right), int(bottom)))
if len(boxes) != len(shown):
    sys.exit(f"picture: pin groups {sorted(shown - {box[0] for box in boxes})} not found in {pins}")

draw = ["-fill", "none", "-stroke", "red", "-strokewidth", "2"]
text = ["-stroke", "none", "-fill", "red", "-font", "DejaVu-Sans-Bold", "-pointsize", "14"]
for group, left, top, right, bottom in boxes:
    draw += ["-draw", f"rectangle {left},{top} {right},{bottom}"]
    x = min(max(left - 20, 8), 520)
    y = top - 6 if top > 30 else bottom + 18
    if group.endswith("chain"):
        x, y = (left + 10, top - 6) if left < 100 else (left - 90, top - 6)
    if group == "clk":
        x += 30
    text += ["-draw", f"text {x},{y} '{group}'"]
subprocess.run(["convert", picture, "-bordercolor", "black", "-border", "0", *draw, *text, "-colors", "32", output],
               check=True)

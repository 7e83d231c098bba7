#!/usr/bin/env python3
# ============================================================================
# mark_cells.py
# Outlines of listed cells drawn on a region picture
# ============================================================================

import argparse
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--image", required=True, help="picture of the region, drawn by picture.tcl")
parser.add_argument("--boxes", required=True, help="cell boxes in um, one per line")
parser.add_argument("--area", required=True, help="the region in um: x0 y0 x1 y1")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=600)
args = parser.parse_args()

x0, y0, x1, y1 = (float(value) for value in args.area.split())
size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())

# The picture spans the region, with y growing downward
draw = []
with open(args.boxes) as handle:
    for line in handle:
        left, bottom, right, top = (float(value) for value in line.split())
        column = lambda x: (x - x0) / (x1 - x0) * width
        row = lambda y: (y1 - y) / (y1 - y0) * height
        draw.append(f"rectangle {column(left):.0f},{row(top):.0f} {column(right):.0f},{row(bottom):.0f}")
if not draw:
    raise SystemExit("mark_cells: cannot run: no boxes")

command = ["convert", args.image, "-fill", "none", "-stroke", "red", "-strokewidth", "3"]
for item in draw:
    command += ["-draw", item]
command += ["-resize", f"{args.width}x", "-colors", "64", args.output]
subprocess.run(command, check=True)
print(f"mark_cells: {len(draw)} cells marked")

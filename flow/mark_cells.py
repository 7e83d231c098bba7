#!/usr/bin/env python3
# ============================================================================
# mark_cells.py
# Outlines of listed cells drawn on a region picture
# ============================================================================

import argparse
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--image", required=True, help="picture of the region, drawn by picture.tcl")
parser.add_argument("--boxes", required=True, help="cell boxes in um, one per line")
parser.add_argument("--area", required=True, help="the region in um: x0 y0 x1 y1")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--group", help="pattern whose match in a cell name joins its box with the others of that match")
parser.add_argument("--pad", type=float, default=0.0, help="um added around each drawn box")
parser.add_argument("--def", dest="def_file", help="routed DEF whose wires of the --nets are drawn")
parser.add_argument("--nets", help="nets to draw, one a line")
args = parser.parse_args()

x0, y0, x1, y1 = (float(value) for value in args.area.split())
size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())

# Cells of one group, such as a spare cluster, are drawn as one box
boxes = {}
with open(args.boxes) as handle:
    for number, line in enumerate(handle):
        fields = line.split()
        key = number
        if args.group:
            found = re.search(args.group, fields[4])
            if not found:
                raise SystemExit(f"mark_cells: {fields[4]} is in no group")
            key = found.group(0)
        box = [float(value) for value in fields[:4]]
        if key in boxes:
            old = boxes[key]
            box = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
        boxes[key] = box

# The picture spans the region, with y growing downward
draw = []
column = lambda x: (x - x0) / (x1 - x0) * width
row = lambda y: (y1 - y) / (y1 - y0) * height
for left, bottom, right, top in boxes.values():
    left, bottom, right, top = left - args.pad, bottom - args.pad, right + args.pad, top + args.pad
    draw.append(f"rectangle {column(left):.0f},{row(top):.0f} {column(right):.0f},{row(bottom):.0f}")
if not draw:
    raise SystemExit("mark_cells: cannot run: no boxes")

# Routed wires of the listed nets, as segments between the points of each
# path of the DEF, where * repeats the coordinate before it
lines = []
if args.nets:
    wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    found = set()
    units = 1000.0
    net, body, section = None, [], False
    with open(args.def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if text.startswith("END NETS"):
                break
            if net is None and text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                net, body = (name if name in wanted else ""), []
            if net:
                body.append(text)
            if net is not None and text.endswith(";"):
                if net:
                    found.add(net)
                    for path in re.split(r"\b(?:ROUTED|NEW)\b", " ".join(body))[1:]:
                        points = []
                        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                            last = points[-1] if points else (None, None)
                            px = last[0] if x == "*" else float(x) / units
                            py = last[1] if y == "*" else float(y) / units
                            points.append((px, py))
                        lines += list(zip(points, points[1:]))
                net = None
    missing = sorted(wanted - found)
    if missing:
        raise SystemExit(f"mark_cells: cannot run: {len(missing)} nets not in {args.def_file}, first {missing[0]}")

command = ["convert", args.image, "-fill", "none", "-stroke", "red", "-strokewidth", "3"]
for item in draw:
    command += ["-draw", item]
command += ["-stroke", "yellow", "-strokewidth", "2"]
for (ax, ay), (bx, by) in lines:
    command += ["-draw", f"line {column(ax):.0f},{row(ay):.0f} {column(bx):.0f},{row(by):.0f}"]

command += ["-resize", f"{args.width}x", "-colors", "64", args.output]
subprocess.run(command, check=True)
print(f"mark_cells: {len(boxes)} boxes and {len(lines)} wire segments marked")

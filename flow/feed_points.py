#!/usr/bin/env python3
# ============================================================================
# feed_points.py
# Power feed points of each rail from the grid
# ============================================================================

import argparse
import math
import re
import sys

PITCH_UM = 40.0
STRIPE = re.compile(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
BEGIN = "sources.VDD = ["
END = "]\n"


def read_grid(path):
    """Strap centre lines of each rail on M8 (y) and M9 (x), and the die."""
    dbu = None
    die = None
    net = None
    straps = {}
    in_special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif in_special:
            if words[0] == "-" and len(words) > 1:
                net = words[1]
            for match in STRIPE.finditer(line):
                layer, width, x0, y0, x1, y1 = match.groups()
                if net not in ("VDD", "VSS") or int(width) < 1000:
                    continue
                centre = int(x0) if layer == "M9" else int(y0)
                straps.setdefault((net, layer), set()).add(centre / dbu)
    if dbu is None or die is None or not straps:
        sys.exit(f"feed_points: cannot run: {path} has no units, die or mesh straps")
    return [value / dbu for value in die], {key: sorted(values) for key, values in straps.items()}


def nearest(values, target):
    return min(values, key=lambda value: abs(value - target))


def feed_points(core, straps, net):
    """An array at the feed pitch, centred on the core, snapped once to the
    nearest crossing of the rail's own M9 and M8 straps, so that the pitch
    stays exact and every point lies on a crossing."""
    x0, y0, x1, y1 = core
    columns = math.ceil((x1 - x0) / PITCH_UM)
    rows = math.ceil((y1 - y0) / PITCH_UM)
    start_x = x0 + (x1 - x0 - (columns - 1) * PITCH_UM) / 2
    start_y = y0 + (y1 - y0 - (rows - 1) * PITCH_UM) / 2
    verticals = straps[(net, "M9")]
    horizontals = straps[(net, "M8")]
    shift_x = nearest(verticals, start_x) - start_x
    shift_y = nearest(horizontals, start_y) - start_y
    points = []
    for column in range(columns):
        for row in range(rows):
            x = nearest(verticals, start_x + shift_x + column * PITCH_UM)
            y = nearest(horizontals, start_y + shift_y + row * PITCH_UM)
            points.append((x, y))
    return rows, points


def toml_block(core, straps):
    lines = []
    for net in ("VDD", "VSS"):
        rows, points = feed_points(core, straps, net)
        lines.append(f"sources.{net} = [")
        for first in range(0, len(points), rows):
            column = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points[first:first + rows])
            lines.append(f"  {column},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--write", help="configuration whose sources block is replaced")
    options = parser.parse_args()

    die, straps = read_grid(options.def_file)
    found = re.search(r"^set core_margin\s+([\d.]+)", open(options.settings).read(), re.MULTILINE)
    if not found:
        sys.exit(f"feed_points: cannot run: no core_margin in {options.settings}")
    margin = float(found.group(1))
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    block = toml_block(core, straps)
    if not options.write:
        sys.stdout.write(block)
        return

    text = open(options.write).read()
    start = text.find(BEGIN)
    stop = text.find(END, text.find("sources.VSS = [", start))
    if start < 0 or stop < 0:
        sys.exit(f"feed_points: cannot run: no sources block in {options.write}")
    open(options.write, "w").write(text[:start] + block + text[stop + len(END):])
    print(f"feed_points: wrote {block.count('M9')} points to {options.write}")


if __name__ == "__main__":
    main()

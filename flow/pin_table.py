#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin order table of a layout, from its DEF
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS" and "MICRONS" in words:
                    units = float(words[words.index("MICRONS") + 1])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins.append(current)
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        current[key.lower()] = words[words.index(key) + 1]
            elif words[0] == "+" and "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                numbers = [float(value) for value in re.findall(r"-?\d+", line.split("(", 1)[1])]
                current["shapes"].append([layer, numbers[:4], None])
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED", "COVER"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                orientation = words[words.index(")") + 1]
                for shape in current["shapes"]:
                    if shape[2] is None:
                        shape[2] = (numbers[0], numbers[1], orientation)
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA before the pins")
    if not pins:
        sys.exit(f"{path}: no pins")
    return units, die, pins


# A pin shape is given around its placement point. The block's pins are
# placed N, and other orientations stop the script rather than guess.
def place_box(shape):
    layer, (x1, y1, x2, y2), placement = shape
    if placement is None:
        sys.exit(f"pin shape on {layer} has no placement")
    x, y, orientation = placement
    if orientation not in ("N", "FN"):
        sys.exit(f"pin orientation {orientation} is not handled")
    if orientation == "FN":
        x1, x2 = -x2, -x1
    return layer, (x + x1, y + y1, x + x2, y + y2)


# ----------------------------------------------------------------------------
# Sides and order
# ----------------------------------------------------------------------------

def side_of(box, die):
    left, bottom, right, top = die
    x1, y1, x2, y2 = box
    if x1 <= left:
        return "west"
    if x2 >= right:
        return "east"
    if y2 >= top:
        return "north"
    if y1 <= bottom:
        return "south"
    return "area"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)

    rows = []
    for pin in pins:
        for shape in pin["shapes"]:
            layer, box = place_box(shape)
            side = side_of(box, die)
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            rows.append({"name": pin["name"], "direction": pin["direction"], "use": pin["use"],
                         "layer": layer, "side": side, "x": x, "y": y})

    # West and east count from the south end, north, south and area pins
    # from the west end
    sides = ["west", "north", "east", "south", "area"]
    counts = {}
    for side in sides:
        members = [row for row in rows if row["side"] == side]
        along = "y" if side in ("west", "east") else "x"
        members.sort(key=lambda row: (row[along], row["name"]))
        for order, row in enumerate(members, 1):
            row["order"] = order
        counts[side] = len(members)
    rows.sort(key=lambda row: (sides.index(row["side"]), row["order"]))

    signal = [row for row in rows if row["use"] not in ("POWER", "GROUND")]
    names = {row["name"] for row in signal}
    if len(names) != len(signal):
        sys.exit("a signal pin has more than one shape, which this table does not describe")

    width = max(len(row["name"]) for row in rows)
    with open(arguments.output, "w") as output:
        output.write(f"# Pin order of {arguments.def_file}, written by flow/pin_table.py\n")
        output.write(f"# Die {die[2] / units:.3f} x {die[3] / units:.3f} um, positions are shape centres in um\n")
        output.write("# West and east count from the south end, north and south from the west end\n")
        output.write("# Supply pins are M9 straps over the area\n")
        output.write("# Pins by side: " + ", ".join(f"{side} {counts[side]}" for side in sides) + "\n")
        output.write(f"{'pin':<{width}}  {'direction':<9}  {'side':<5}  {'layer':<5}  {'order':>5}  "
                     f"{'x':>9}  {'y':>9}\n")
        for row in rows:
            output.write(f"{row['name']:<{width}}  {row['direction']:<9}  {row['side']:<5}  {row['layer']:<5}  "
                         f"{row['order']:>5}  {row['x']:>9.3f}  {row['y']:>9.3f}\n")
    print(f"{arguments.output}: {len(signal)} signal pins, " + ", ".join(f"{side} {counts[side]}" for side in sides))


if __name__ == "__main__":
    main()

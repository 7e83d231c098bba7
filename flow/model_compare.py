#!/usr/bin/env python3
# ============================================================================
# model_compare.py
# Timing models against the extracted layout, by port
# ============================================================================

import argparse
import sys

FIGURES = [
    ("setup", "Setup"),
    ("hold", "Hold"),
    ("late", "Clock to output, late"),
    ("early", "Clock to output, early"),
]

# ----------------------------------------------------------------------------
# Figure files
# ----------------------------------------------------------------------------

# Every line holds port, corner, figure and its values in ps. A line of
# another shape stops the table rather than leave a figure out.
def read_figures(path, values):
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 + values:
                sys.exit(f"{path}:{number}: expected {3 + values} fields: {line.strip()}")
            port, corner, figure = words[:3]
            if figure not in dict(FIGURES):
                sys.exit(f"{path}:{number}: unknown figure {figure}")
            try:
                numbers = [float(word) for word in words[3:]]
            except ValueError:
                sys.exit(f"{path}:{number}: not a number: {line.strip()}")
            if (corner, figure) in figures:
                sys.exit(f"{path}:{number}: {figure} at {corner} given twice")
            figures[(corner, figure)] = (port, numbers)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--model", nargs="+", required=True, help="one figure file a corner, in order")
    parser.add_argument("--layout", nargs="+", required=True, help="one figure file a corner, in order")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if not len(arguments.corners) == len(arguments.model) == len(arguments.layout):
        sys.exit("give one model and one layout file for each corner")

    rows = []
    for corner, model_file, layout_file in zip(arguments.corners, arguments.model, arguments.layout):
        model = read_figures(model_file, 1)
        layout = read_figures(layout_file, 2)
        for figure, label in FIGURES:
            for source, path in ((model, model_file), (layout, layout_file)):
                if (corner, figure) not in source:
                    sys.exit(f"{path}: no {figure} figure at {corner}")
            port, (model_value,) = model[(corner, figure)]
            layout_port, (timed, without_derate) = layout[(corner, figure)]
            if layout_port != port:
                sys.exit(f"{figure} at {corner}: model port {port}, layout port {layout_port}")
            rows.append((port, corner, label, model_value, timed, timed - model_value,
                         without_derate, without_derate - model_value))

    header = ("Port", "Corner", "Figure", "Model", "Extracted", "Difference", "No derate", "Difference")
    widths = [max(len(header[0]), max(len(row[0]) for row in rows)), 6, 22, 8, 9, 10, 9, 10]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f"# Revision {arguments.revision}: timing models against the extracted layout, in ps",
        "# Extracted figures as timed with the SDC's derates, and again with none",
        "# Differences are the extracted figure less the model's",
        rule,
        "  ".join(f"{text:<{width}}" if column < 3 else f"{text:>{width}}"
                  for column, (text, width) in enumerate(zip(header, widths))),
        rule,
    ]
    signs = ["", "", "+", "", "+"]
    for port, corner, label, *values in rows:
        cells = [f"{port:<{widths[0]}}", f"{corner:<{widths[1]}}", f"{label:<{widths[2]}}"]
        cells += [f"{value:>{sign}{width}.1f}" for value, width, sign in zip(values, widths[3:], signs)]
        lines.append("  ".join(cells))
    lines.append(rule)

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# cell_counts.py
# Cell and register counts of a flat netlist, by unit
# ============================================================================

import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
REGISTER = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    options = parser.parse_args()

    cells = collections.Counter()
    registers = collections.Counter()
    macros = collections.Counter()
    for line in open(options.netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        unit = name.split(".")[0] if "." in name else "top"
        if MACRO.match(master):
            macros[unit] += 1
            continue
        cells[unit] += 1
        if REGISTER.match(master):
            registers[unit] += 1

    print(f"{'unit':<22} {'cells':>8} {'registers':>10} {'macros':>7}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:<22} {cells[unit]:>8} {registers[unit]:>10} {macros[unit]:>7}")
    print(f"{'total':<22} {sum(cells.values()):>8} {sum(registers.values()):>10} {sum(macros.values()):>7}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells in the final netlist
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys

from netlist import NetlistError, read_netlist

LIMIT_PCT = 25.0
FLAVOR = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=["fakeram*"])
    options = parser.parse_args()

    try:
        instances = read_netlist(options.netlist)
    except (OSError, NetlistError) as error:
        print(f"SLVT share: cannot run: {error}")
        return 1

    # Macros are not standard cells; any other master is a fault
    counts = collections.Counter()
    for name, (master, pins) in instances.items():
        match = FLAVOR.match(master)
        if match:
            counts[match.group(1)] += 1
        elif not any(fnmatch.fnmatchcase(master, pattern) for pattern in options.macros):
            print(f"SLVT share: cannot run: {name} is of an unknown master {master}")
            return 1

    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells
    passed = share <= LIMIT_PCT
    print(f"SLVT share  {share:5.1f}%  limit {LIMIT_PCT:.0f}%  ({counts['SL']} SLVT, {counts['L']} LVT, "
          f"{counts['R']} RVT of {cells} cells)  {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

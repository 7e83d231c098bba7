#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Starting utilization against the specification's 46%
# ============================================================================

import argparse
import re
import subprocess
import sys

TARGET_PCT = 46.0
TOLERANCE_PCT = 1.0
FIGURE = re.compile(r"free area (\d+) um2, synthesized cells (\d+) um2: starting utilization ([\d.]+)%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--pending", help="list of open items; a miss listed there is reported as open")
    options = parser.parse_args()

    # The floorplan check holds the definition; its other findings are its own
    command = [sys.executable, "flow/check_floorplan.py", "--def", options.def_file,
               "--netlist", options.netlist, "--platform", options.platform]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        print(f"starting utilization: cannot run: the floorplan check took over {options.timeout} s")
        return 1
    figures = [FIGURE.search(line) for line in result.stdout.splitlines()]
    figures = [match for match in figures if match]
    if len(figures) != 1:
        print(f"starting utilization: cannot run: no figure from the floorplan check (exit {result.returncode})")
        print(result.stderr.strip()[-2000:])
        return 1

    free, cells, utilization = (float(value) for value in figures[0].groups())
    passed = abs(utilization - TARGET_PCT) <= TOLERANCE_PCT
    listed = False
    if not passed and options.pending:
        listed = any(line.split()[:1] == ["starting_utilization"] for line in open(options.pending))
    verdict = "pass" if passed else (f"OPEN, listed as starting_utilization in {options.pending}" if listed else "FAIL")
    print(f"starting utilization  {utilization:5.1f}%  limit {TARGET_PCT:.0f}% +/- {TOLERANCE_PCT:.0f}  "
          f"({cells:.0f} um2 of synthesized cells over {free:.0f} um2 free of macros, halos and channels)  {verdict}")
    return 0 if passed or listed else 1


if __name__ == "__main__":
    sys.exit(main())

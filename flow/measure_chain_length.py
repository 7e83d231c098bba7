#!/usr/bin/env python3
# ============================================================================
# measure_chain_length.py
# Scan chain link distance from a placed DEF
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Chains as the flow writes them: a 'chain INDEX CLOCK LENGTH' line, then
# one flop a line in shift order
def read_chains(path):
    chains = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 4:
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


# Origins of the placed components, in um
def read_places(path, wanted):
    places = {}
    units = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with handle:
        section = False
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        places[name] = (int(match.group(3)), int(match.group(4)))
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    missing = [name for name in wanted if name not in places]
    if missing:
        sys.exit(f"{path}: {len(missing)} chain flops not placed, for example {missing[0]}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    wanted = {flop for chain in chains for flop in chain["flops"]}
    places = read_places(arguments.def_file, wanted)

    lines = ["Flop-to-flop distance of the scan links (Manhattan, between cell origins)",
             "--------------------------------------------------------------------------",
             f"{'chain':<7}{'clock':<12}{'flops':>7}{'links':>7}{'distance_mm':>13}{'mean_um':>9}"]
    total = 0.0
    count = 0
    for chain in chains:
        flops = chain["flops"]
        distance = 0.0
        for launch, capture in zip(flops, flops[1:]):
            (x0, y0), (x1, y1) = places[launch], places[capture]
            distance += abs(x1 - x0) + abs(y1 - y0)
        links = len(flops) - 1
        total += distance
        count += links
        lines.append(f"{chain['index']:<7}{chain['clock']:<12}{len(flops):>7}{links:>7}{distance / 1000:>13.2f}{distance / max(links, 1):>9.2f}")
    lines.append(f"{'all':<19}{len(wanted):>7}{count:>7}{total / 1000:>13.2f}{total / count:>9.2f}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of the netlist
# ============================================================================

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from netlist import NetlistError, read_netlist

CHAINS = 8
PATTERN_BITS = 64
RESULT = re.compile(r"scan chain (\d+): (\d+) of (\d+) bits after (\d+) shifts, (\d+) unknown")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

def scan_loads(instances):
    """Scan inputs and the buffers and inverters that may lie between them, by net."""
    loads = {}
    for name, (master, pins) in instances.items():
        if master.startswith("SDFH"):
            loads.setdefault(pins.get("SI"), []).append((name, "SI"))
        elif master.startswith(("BUF", "INV")):
            loads.setdefault(pins.get("A"), []).append((name, "A"))
    return loads


def next_stop(instances, loads, start, scan_out):
    """The one scan input or scan output reached from a net, and the inversions on the way."""
    stops, front, seen = [], [(start, 0)], set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            stops.append((None, inversions))
        for name, pin in loads.get(net, ()):
            master, pins = instances[name]
            if pin == "SI":
                stops.append((name, inversions))
            else:
                front.append((pins.get("Y"), inversions + master.startswith("INV")))
    if len(stops) != 1:
        raise ChainError(f"{len(stops)} scan inputs or outputs follow net {start}")
    return stops[0]


def trace_chain(instances, loads, index):
    """Flops of a chain from scan_in to scan_out, and whether the chain inverts."""
    net, flops, inversions = f"scan_in[{index}]", [], 0
    while True:
        flop, steps = next_stop(instances, loads, net, f"scan_out[{index}]")
        inversions += steps
        if flop is None:
            return flops, inversions % 2 == 1
        if flop in flops:
            raise ChainError(f"chain {index} loops at {flop}")
        flops.append(flop)
        inversions += 1
        net = instances[flop][1].get("QN")


def read_chain_list(path):
    """Chains as stitched: {index: (clock, [flops])}, names as in the netlist."""
    chains, flops = {}, None
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "chain":
            flops = []
            chains[int(words[1])] = (words[2], flops)
        elif len(words) == 1 and flops is not None:
            flops.append(words[0].replace("\\", ""))
        elif words:
            raise ChainError(f"{path}: unparsed line '{line.strip()}'")
    return chains


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

def write_inputs(work, instances, chains, options):
    os.makedirs(work, exist_ok=True)

    # The kit's models cover RVT alone; each LVT and SLVT cell has the same
    # function
    models = sorted(glob.glob(os.path.join(options.platform, "verilog/stdcell/*_RVT_*.v")))
    if not models:
        raise ChainError(f"no cell models in {options.platform}")
    lvt = os.path.join(work, "cells_lvt.v")
    with open(lvt, "w") as out:
        for path in models:
            text = open(path).read()
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text))

    package = os.path.join(work, "scan_chains.sv")
    lengths = [len(chain) for chain, inverts in chains]
    inversions = [int(inverts) for chain, inverts in chains]
    with open(package, "w") as out:
        out.write("package scan_chains;\n"
                  f"  localparam int CHAINS = {len(chains)};\n"
                  f"  localparam int PATTERN_BITS = {PATTERN_BITS};\n"
                  f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
                  f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n"
                  f"  localparam int LONGEST = {max(lengths)};\n"
                  "endpackage\n")

    sources = os.path.join(work, "sources.f")
    with open(sources, "w") as out:
        for path in [package, *models, lvt, *options.models, options.netlist, options.bench]:
            out.write(path + "\n")
    return sources


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains as stitched")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--bench", default="signoff/checks/scan_shift_tb.sv")
    parser.add_argument("--simulate", required=True, help="simulator command, to which the file list is added")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    try:
        instances = read_netlist(options.netlist)
        loads = scan_loads(instances)
        chains = [trace_chain(instances, loads, index) for index in range(CHAINS)]
        stitched = read_chain_list(options.chains)
        sources = write_inputs(options.work, instances, chains, options)
    except (OSError, NetlistError, ChainError) as error:
        print(f"scan shift: cannot run: {error}")
        return 1

    failures = 0
    if sorted(stitched) != list(range(CHAINS)):
        print(f"scan shift: the chain list holds chains {sorted(stitched)}, not 0 to {CHAINS - 1}")
        failures += 1
    for index, (flops, inverts) in enumerate(chains):
        if index in stitched and stitched[index][1] != flops:
            print(f"scan chain {index}: the netlist holds {len(flops)} flops in another order than the "
                  f"{len(stitched[index][1])} of the chain list  FAIL")
            failures += 1

    log_path = os.path.join(options.work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(options.simulate) + [sources], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan shift: cannot run: {error}")
        return 1
    results = {int(match.group(1)): match.groups() for match in map(RESULT.search, open(log_path)) if match}
    if status != 0 or sorted(results) != list(range(CHAINS)):
        print(f"scan shift: cannot run: the simulation ended with {status} and reported {len(results)} chains; "
              f"see {log_path}")
        return 1

    for index, (flops, inverts) in enumerate(chains):
        _, seen, bits, shifts, unknown = (int(value) for value in results[index])
        passed = seen == bits and unknown == 0 and shifts == len(flops)
        clock = stitched.get(index, ("?",))[0]
        print(f"scan chain {index}  {clock:<10s} {len(flops):5d} flops, {'inverting    ' if inverts else 'not inverting'}  "
              f"{seen:3d} of {bits} bits at scan_out after {shifts} shifts, {unknown} unknown  limit {bits}  "
              f"{'pass' if passed else 'FAIL'}")
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

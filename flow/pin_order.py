#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Writes the pin order of the scan engine's edges
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Edges, layers and groups
# ----------------------------------------------------------------------------

# Each stream takes one layer of its side edge over the band above the
# macro row, data bits from the south, controls at the north end
STREAMS = [
    ("west", "M4", "rx",       "rx_"),
    ("west", "M6", "tx",       "tx_"),
    ("east", "M4", "host_in",  "host_in_"),
    ("east", "M6", "host_out", "host_out_"),
]
STREAM_ORDER = ["tdata", "tkeep", "tuser", "tlast", "tvalid", "tready"]

# North edge from west to east: scan, clocks and resets, configuration
NORTH = [
    ("M5", "scan",  ["scan_in", "scan_out", "scan_en"]),
    ("M5", "clock", ["core_rst_n", "core_clk", "fabric_clk", "fabric_rst_n"]),
    ("M5", "ahb",   ["ahb_hsel", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hburst",
                     "ahb_hprot", "ahb_hready", "ahb_haddr", "ahb_hwdata", "ahb_hrdata",
                     "ahb_hreadyout", "ahb_hresp", "irq"]),
]

# ----------------------------------------------------------------------------
# Ports of the top
# ----------------------------------------------------------------------------

def read_ports(path, top):
    text = re.sub(r"//.*", "", open(path).read())
    header = re.search(r"module\s+%s\b.*?\)\s*;" % top, text, re.S)
    if not header:
        sys.exit(f"{path}: no module {top}")
    ports = {}
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
        high = int(match.group(3)) if match.group(2) else None
        ports[match.group(5)] = high
    return ports


def bits(name, high):
    if high is None:
        return [name]
    return [f"{name}[{index}]" for index in range(high + 1)]


# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/scan_engine.sv")
    parser.add_argument("--top", default="scan_engine")
    parser.add_argument("--output", default="flow/pin_order.cfg")
    options = parser.parse_args()

    ports = read_ports(options.rtl, options.top)
    lines = []
    taken = set()

    for edge, layer, group, prefix in STREAMS:
        for suffix in STREAM_ORDER:
            name = prefix + suffix
            if name in ports:
                lines += [(edge, layer, group, bit) for bit in bits(name, ports[name])]
                taken.add(name)

    for layer, group, names in NORTH:
        for name in names:
            lines += [("north", layer, group, bit) for bit in bits(name, ports[name])]
            taken.add(name)

    left = sorted(set(ports) - taken)
    if left:
        sys.exit(f"ports without an edge: {' '.join(left)}")

    with open(options.output, "w") as out:
        rule = "# " + "=" * 76 + "\n"
        out.write(rule)
        out.write("# pin_order.cfg\n")
        out.write("# Pin order by edge, written by flow/pin_order.py\n")
        out.write(rule)
        out.write("\n")
        out.write("# Side edges run south to north, the north edge west to east\n")
        out.write("# edge  layer  group     pin\n")
        for edge, layer, group, pin in lines:
            out.write(f"{edge:<6} {layer:<6} {group:<9} {pin}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# Patched netlist with the base's scan flops and chains
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--keep-chains", action="store_true", help="leave the new flops out of the chains, as plain flops")
parser.add_argument("--base", required=True, help="final netlist of the routed base")
parser.add_argument("--chains", required=True, help="scan chains of the routed base")
parser.add_argument("--output", required=True, help="netlist to write")
parser.add_argument("--chains-output", required=True, help="scan chains with the new flops")
parser.add_argument("--spare-prefix", default="spare", help="name prefix of the base's spare cells")
args = parser.parse_args()

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) +\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")


def plain(name):
    return name.lstrip("\\").strip().replace("\\", "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# An escaped net name ends at white space
def net_text(net):
    return f"{net} " if net.startswith("\\") else net


# ----------------------------------------------------------------------------
# Base flops and chains
# ----------------------------------------------------------------------------

base_masters = {}
with open(args.base) as handle:
    for line in handle:
        found = re.match(r"^ *(SDFHx\d_ASAP7_75t_\w+) +(\S+)", line)
        if found:
            base_masters[plain(found.group(2))] = found.group(1)

# Spare cells stand only in the base. They go into the patched netlist by
# name, with their tie nets and open outputs, and the spare flops keep
# their places in the chains.
with open(args.base) as handle:
    base_text = handle.read()
spares = {}
for match in INSTANCE.finditer(base_text):
    name = plain(match.group(2))
    if name.startswith(args.spare_prefix + "_"):
        spares[name] = {"master": match.group(1), "pins": dict(PIN.findall(match.group(3)))}
spare_flops = {name for name, spare in spares.items() if SCAN_FLOP.match(spare["master"])}

chains = []
with open(args.chains) as handle:
    for line in handle:
        if line.startswith("chain"):
            _, index, clock, _ = line.split()
            chains.append({"index": int(index), "clock": clock, "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(plain(line))

# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------

with open(args.netlist) as handle:
    text = handle.read()

flops = {}
scan_out_drivers = {}
for match in INSTANCE.finditer(text):
    master, name = match.group(1), plain(match.group(2))
    pins = dict(PIN.findall(match.group(3)))
    if PLAIN_FLOP.match(master):
        flops[name] = {"master": master, "pins": pins, "span": match.span()}
    for pin, net in pins.items():
        found = re.fullmatch(r"scan_out\[(\d)\]", net)
        if found and pin == "Y":
            scan_out_drivers[int(found.group(1))] = {"name": name, "span": match.span(), "master": master}

for name in sorted(spare_flops):
    if name in flops:
        sys.exit(f"eco_netlist: the patched netlist has a flop named as the spare {name}")
    pins = spares[name]["pins"]
    flops[name] = {"master": "DFFHQNx1_ASAP7_75t_R", "span": None,
                   "pins": {"CLK": "core_clk", "D": pins["D"], "QN": pins["QN"]}}

missing = sorted(set(base_masters) - set(flops))
new = sorted(set(flops) - set(base_masters))
if missing:
    sys.exit(f"eco_netlist: {len(missing)} flops of the base are not in the patched netlist, first {missing[0]}")
if len(scan_out_drivers) != len(chains):
    sys.exit(f"eco_netlist: cannot run: {len(scan_out_drivers)} scan_out drivers for {len(chains)} chains")

# ----------------------------------------------------------------------------
# New flops into the chains
# ----------------------------------------------------------------------------

# A new flop follows a chain flop of its own unit whose successor is of that
# unit too, so the chain keeps to the unit's area; the fabric chain takes
# only fabric flops.
def unit(name):
    return name.split(".")[0]


def clock_of(name):
    return "fabric_clk" if "fabric" in flops[name]["pins"].get("CLK", "") else "core_clk"


for name in [] if args.keep_chains else new:
    best = None
    for chain in chains:
        if chain["clock"] != clock_of(name):
            continue
        members = chain["flops"]
        for position, member in enumerate(members):
            if unit(member) != unit(name):
                continue
            score = 2 if position + 1 < len(members) and unit(members[position + 1]) == unit(name) else 1
            if best is None or score > best[0]:
                best = (score, chain, position)
    if best is None:
        sys.exit(f"eco_netlist: no chain flop of unit {unit(name)} for {name}")
    _, chain, position = best
    chain["flops"].insert(position + 1, name)
    print(f"eco_netlist: {name} joins chain {chain['index']} after {chain['flops'][position]}")

# ----------------------------------------------------------------------------
# Scan flops and scan outputs
# ----------------------------------------------------------------------------

edits = []
additions = []
for chain in chains:
    previous = f"scan_in[{chain['index']}]"
    for name in chain["flops"]:
        flop = flops[name]
        drive, flavor = PLAIN_FLOP.match(flop["master"]).groups()
        master = base_masters.get(name, f"SDFHx{drive}_ASAP7_75t_{flavor}")
        pins = dict(flop["pins"])
        pins["SE"] = "scan_en"
        pins["SI"] = previous
        body = ",\n".join(f"    .{pin}({net_text(net)})" for pin, net in pins.items())
        instance = f"  {master} {escaped(name)} (\n{body}\n  );"
        if flop["span"] is None:
            additions.append(instance)
        else:
            edits.append((flop["span"], instance))
        previous = pins["QN"]

    driver = scan_out_drivers[chain["index"]]
    if driver["master"].startswith("BUF"):
        replacement = f"  {driver['master']} {escaped(driver['name'])} (\n    .Y(scan_out[{chain['index']}]),\n    .A({net_text(previous)})\n  );"
    else:
        replacement = f"  BUFx2_ASAP7_75t_R {escaped(driver['name'])} (\n    .Y(scan_out[{chain['index']}]),\n    .A({net_text(previous)})\n  );"
    edits.append((driver["span"], replacement))

for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

# The spare gates and ties, and a wire for each net that only spares use
for name, spare in sorted(spares.items()):
    if name in spare_flops:
        continue
    pins = {pin: net for pin, net in spare["pins"].items() if net}
    body = ",\n".join(f"    .{pin}({net_text(net)})" for pin, net in pins.items())
    additions.append(f"  {spare['master']} {escaped(name)} (\n{body}\n  );")
spare_nets = set()
for spare in spares.values():
    spare_nets.update(net for net in spare["pins"].values() if net)
declared = set(plain(net) for net in re.findall(r"^ *(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))
wires = [f"  wire {net_text(net)};" for net in sorted(spare_nets) if plain(net) not in declared and "[" not in net]
end = text.rindex("endmodule")
text = text[:end] + "\n".join(wires + additions) + "\n" + text[end:]

with open(args.output, "w") as handle:
    handle.write(text)

# Chain file in the layout's format
with open(args.chains_output, "w") as handle:
    for chain in chains:
        handle.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])}\n")
        for name in chain["flops"]:
            handle.write("  " + re.sub(r"([\[\]])", r"\\\1", name) + "\n")

print(f"eco_netlist: {len(flops)} flops, {len(new)} new, {len(chains)} chains, {len(spares)} spares carried")

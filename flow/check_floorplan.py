#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds the placed design to the floorplan and scan targets
# ============================================================================

import argparse
import collections
import os
import re
import sys

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set name value' lines of the flow settings."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": {}, "supplies": {}}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement)
                statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            design["components"][name] = (words[2], float(match.group(1)), float(match.group(2)), match.group(3))
    elif section == "PINS":
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            return
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if layer and place:
            design["pins"][name] = (layer.group(1), float(place.group(1)), float(place.group(2)))
    elif section == "NETS":
        design["nets"][name] = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        design["wires"][name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    elif section == "SPECIALNETS":
        design["supplies"][name] = {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)", statement) if int(width)}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Pins of every fakeram lie on its west edge before rotation
PIN_SIDE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
READ_AT_TOP = {"S", "FS"}


def pending_keys(path):
    """First words of the open items' lines."""
    if not path:
        return set()
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pin-order", default="flow/pin_order.cfg")
    parser.add_argument("--spare", help="spare squares written by global placement")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--pending", help="list of open items; a miss listed there is reported as open")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    lef_dir = os.path.join(options.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")])
    design = read_def(options.def_file)
    dbu = design["dbu"]
    faults = []
    opened = []

    def fail(text):
        faults.append(text)

    # Core and macros
    rows = design["rows"]
    core = [min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[0] + row[2] * row[3] for row in rows) / dbu, 0.0]
    core[3] = max(row[1] for row in rows) / dbu + float(settings["row_height"])
    halo = float(settings["macro_halo"])
    macros = {}
    cells = {}
    for name, (master, x, y, orient) in design["components"].items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master.startswith("fakeram"):
            macros[name] = (master, box, orient)
        else:
            cells[name] = (master, box)

    # The die is the fixed outline, exactly at the planned ratio and height
    die_box = [value / dbu for value in design["die"]]
    die_width, die_height = die_box[2] - die_box[0], die_box[3] - die_box[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f}; "
          f"core rows {core_width:.3f} x {core_height:.3f} um")
    if abs(die_width / die_height - float(settings["aspect_ratio"])) > 1e-4:
        fail(f"die aspect ratio {die_width / die_height:.4f}, planned {settings['aspect_ratio']}")
    if abs(die_height - float(settings["die_height"])) > 0.001:
        fail(f"die height {die_height:.3f} um, fixed at {settings['die_height']}")

    # Macro row: south edge, orientation, pins facing channels
    row = sorted(macros.items(), key=lambda item: (item[1][1][0], item[1][1][1]))
    columns = []
    for name, (master, box, orient) in row:
        if columns and abs(columns[-1]["box"][0] - box[0]) < 0.01:
            column = columns[-1]
            column["box"] = (column["box"][0], min(column["box"][1], box[1]), column["box"][2], max(column["box"][3], box[3]))
            column["names"].append(name)
        else:
            columns.append({"box": box, "names": [name], "orient": orient, "master": master})
        if orient not in READ_AT_TOP:
            fail(f"{name}: orientation {orient} puts its read data at the bottom")
    if min(column["box"][1] for column in columns) - core[1] > 0.1:
        fail("the macro row does not sit on the south edge of the core")
    for name, (master, box, orient) in macros.items():
        if box[0] < core[0] - 0.001 or box[2] > core[2] + 0.001 or box[1] < core[1] - 0.001:
            fail(f"{name} lies outside the core")

    channels = []
    for index, column in enumerate(columns):
        side = PIN_SIDE[column["orient"]]
        neighbour = columns[index + 1] if side == "east" else (columns[index - 1] if index else None)
        if side == "east":
            start, end = column["box"][2], neighbour["box"][0] if neighbour else core[2]
        else:
            start, end = neighbour["box"][2] if neighbour else core[0], column["box"][0]
        if end - start < 2 * halo:
            fail(f"{column['names'][0]}: its pins face a gap of {end - start:.2f} um")
            continue
        channels.append((start, column["box"][1], end, column["box"][3] + halo))
    channels = sorted(set(channels))
    print(f"macros {len(macros)} in {len(columns)} columns, {len(channels)} pin channels of "
          f"{min(c[2] - c[0] for c in channels):.2f} to {max(c[2] - c[0] for c in channels):.2f} um")
    if len(channels) != int(settings["pin_channels"]):
        fail(f"{len(channels)} pin channels, planned {settings['pin_channels']}")

    # Partial sums: low halves west of high halves, pairs by bank
    psum = {name: box for name, (master, box, orient) in macros.items() if master == settings["psum_master"]}
    halves = collections.defaultdict(list)
    for name, box in psum.items():
        match = re.search(settings["psum_pattern"].replace("\\\\", "\\"), name)
        halves[match.group(2)].append(box[0])
    if halves and max(halves["lo"]) > min(halves["hi"]):
        fail("a high half of the partial sums lies west of a low half")

    # Utilization by the plan's definition
    excluded = [(max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
                for master, box, orient in macros.values()]
    excluded += channels
    free = core_width * core_height - union_area(excluded)
    synth_area = 0.0
    for line in open(options.netlist):
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
        if match:
            width, height = sizes[match.group(1)]
            synth_area += width * height
    placed_area = sum((box[2] - box[0]) * (box[3] - box[1]) for master, box in cells.values() if not master.startswith("TAPCELL"))
    starting = synth_area / free
    print(f"free area {free:.0f} um2, synthesized cells {synth_area:.0f} um2: starting utilization {100 * starting:.1f}%; "
          f"placed cells {placed_area:.0f} um2: {100 * placed_area / free:.1f}%")
    if abs(starting - float(settings["utilization"])) > 0.01:
        text = f"starting utilization {100 * starting:.1f}%, planned {100 * float(settings['utilization']):.0f}%"
        if "starting_utilization" in pending_keys(options.pending):
            print(f"OPEN {text}, listed as starting_utilization in {options.pending}")
            opened.append(text)
        else:
            fail(text)

    # Keep-outs
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for master, box, orient in macros.values()]
    inside = [name for name, (master, box) in cells.items()
              if not master.startswith("TAPCELL") and any(overlap(box, keep_out) for keep_out in keep_outs)]
    in_channels = [name for name, (master, box) in cells.items()
                   if not master.startswith("TAPCELL") and any(overlap(box, channel) for channel in channels)]
    print(f"cells in macro halos {len(inside)}, in pin channels {len(in_channels)}")
    if inside:
        fail(f"{len(inside)} cells lie in macro halos, such as {inside[0]}")

    # Pins by edge and layer
    die = [value / dbu for value in design["die"]]
    order = {}
    for line in open(options.pin_order):
        if line.startswith("#") or not line.strip():
            continue
        edge, layer, group, pin = line.split()
        order[pin] = (edge, layer)
    row_top = max(column["box"][3] for column in columns)
    misplaced = []
    for pin, (edge, layer) in order.items():
        if pin not in design["pins"]:
            misplaced.append(f"{pin} missing")
            continue
        placed_layer, x, y = design["pins"][pin]
        x, y = x / dbu, y / dbu
        at = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1, "north": abs(y - die[3]) < 1}[edge]
        if not at or placed_layer != layer or (edge != "north" and y < row_top):
            misplaced.append(f"{pin} on {placed_layer} at ({x:.2f}, {y:.2f})")
    print(f"pins {len(design['pins'])}, {len(order)} in the pin order, {len(misplaced)} off their edge or layer")
    if misplaced or len(order) != len(design["pins"]):
        fail(f"pins off their edge, layer or span: {', '.join(misplaced[:4])}")

    # Routing layers: signals and clocks up to M7, the mesh on M8 and M9
    top_signal = settings["signal_layers"].split("-")[1]
    top_clock = settings["clock_layers"].split("-")[1]
    used = {layer for layer, x, y in design["pins"].values()}
    if int(top_signal[1:]) > 7 or any(int(layer[1:]) > int(top_signal[1:]) for layer in used):
        fail(f"signal layers reach {top_signal}, pins use {sorted(used)}; M7 is the top signal layer")
    if int(top_clock[1:]) > 7:
        fail(f"clock layers reach {top_clock}; M7 is the top signal layer")
    high = sorted(net for net, layers in design["wires"].items() if any(int(layer[1:]) > 7 for layer in layers))
    if high:
        fail(f"{len(high)} signal nets are wired above M7, such as {high[0]}")
    mesh = {net: sorted(layer for layer in design["supplies"].get(net, ()) if layer in ("M8", "M9")) for net in ("VDD", "VSS")}
    print(f"signal layers to {top_signal}, clock layers to {top_clock}, {len(high)} signal nets above M7, "
          f"mesh of VDD on {'/'.join(mesh['VDD']) or 'nothing'}, of VSS on {'/'.join(mesh['VSS']) or 'nothing'}")
    for net, layers in mesh.items():
        if layers != ["M8", "M9"]:
            fail(f"the {net} mesh is on {'/'.join(layers) or 'nothing'}, planned M8 and M9")

    # Scan chains
    driver_of = {}
    loads = collections.defaultdict(list)
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            if comp == "PIN":
                continue
            if pin in ("QN", "Y", "GCLK", "L", "H"):
                driver_of[net] = (comp, pin)
        for comp, pin in terms:
            loads[net].append((comp, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            net_of[(comp, pin)] = net

    def clock_root(comp):
        net = net_of.get((comp, "CLK"))
        for _ in range(64):
            ports = [pin for c, pin in design["nets"][net] if c == "PIN"]
            if ports:
                return ports[0]
            driver, pin = driver_of[net]
            net = net_of.get((driver, "CLK")) or net_of.get((driver, "A"))
        return None

    # Repair may put buffers and inverters between a flop and the next
    # scan input, so the trace looks through them
    def next_in_chain(net):
        found, seen, front = [], set(), [net]
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in loads[net]:
                if pin == "SI":
                    found.append(comp)
                elif pin == "A" and re.match(r"(BUF|INV)", cells.get(comp, ("",))[0]) and (comp, "Y") in net_of:
                    front.append(net_of[(comp, "Y")])
        return found

    flops = {name for name, (master, box) in cells.items() if master.startswith("SDFH")}
    chains = []
    for index in range(int(settings["scan_chains_core"]) + int(settings["scan_chains_fabric"])):
        net = next((n for n, terms in design["nets"].items() if ("PIN", f"scan_in[{index}]") in terms), None)
        chain = []
        while net:
            nexts = next_in_chain(net)
            if len(nexts) != 1:
                break
            chain.append(nexts[0])
            net = net_of.get((nexts[0], "QN"))
        chains.append(chain)
    members = collections.Counter(flop for chain in chains for flop in chain)
    domains = [collections.Counter(clock_root(flop) for flop in chain) for chain in chains]
    print("chains " + ", ".join(f"{len(chain)} ({'/'.join(domain)})" for chain, domain in zip(chains, domains)))
    if set(members) != flops or max(members.values(), default=0) > 1:
        fail(f"{len(flops - set(members))} scan flops in no chain, {sum(1 for count in members.values() if count > 1)} in two")
    if [len(domain) for domain in domains].count(1) != len(chains):
        fail("a chain mixes clock domains")
    core_chains = sum(1 for domain in domains if "core_clk" in domain and len(domain) == 1)
    fabric_chains = sum(1 for domain in domains if "fabric_clk" in domain and len(domain) == 1)
    if core_chains != int(settings["scan_chains_core"]) or fabric_chains != int(settings["scan_chains_fabric"]):
        fail(f"{core_chains} core and {fabric_chains} fabric chains")
    first_tag, second_tag = settings["synchronizer_first_tag"], settings["synchronizer_second_tag"]
    for chain in chains:
        for position, flop in enumerate(chain):
            if f".{first_tag}" in flop:
                after = chain[position + 1] if position + 1 < len(chain) else None
                if after != flop.replace(first_tag, second_tag):
                    fail(f"{flop} is followed by {after}, not by its second stage")

    # Space kept for the ECOs
    if options.spare:
        for line in open(options.spare):
            unit, *box = line.split()
            box = [float(value) for value in box]
            area = (box[2] - box[0]) * (box[3] - box[1])
            used = sum(max(0, min(b[2], box[2]) - max(b[0], box[0])) * max(0, min(b[3], box[3]) - max(b[1], box[1]))
                       for master, b in cells.values() if overlap(b, box))
            print(f"spare square beside {unit}: {100 * used / area:.0f}% filled")
            if used / area > float(settings["place_density"]):
                fail(f"the square beside {unit} is {100 * used / area:.0f}% filled")

    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed") + (f", {len(opened)} item open" if opened else ""))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# spare_cells.py
# Spare cell clusters of the final layout against their plan
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

# The clusters stand on a grid of at most 30 um, so every cell lies within
# half a grid square's diagonal (21.2 um) of a cluster. A grid point that a
# macro pushed aside must still leave the cells beside that macro in reach.
REACH_LIMIT_UM = 21.2

# Functions of a cluster, in the order of the plan
FUNCTIONS = ("tie_high", "tie_low", "inv", "buf", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22",
             "xor2", "xnor2", "clock_gate", "flop")
SHORT = {"tie_high": "hi", "tie_low": "lo", "clock_gate": "icg"}
SPARE_NAME = re.compile(r"(spare_\d{2,})_(\w+?)(?:_(\d+))?$")
DETAIL_LINES = 20


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, with_nets=True):
    """Components and net connections of a DEF; routing is skipped."""
    components = {}
    nets = {}
    declared = {}
    units = None
    section = None
    tokens = []
    skipping = False
    number = 0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = float(words[3])
                if words[:1] in (["COMPONENTS"], ["NETS"]) and (with_nets or words[0] == "COMPONENTS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: bad section header")
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if skipping:
                # Routing and properties of a net end with the statement
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            words = line.split()
            if words[:2] == ["END", section]:
                if tokens:
                    raise InputError(f"{path}:{number}: statement not ended before END {section}")
                section = None
                continue
            tokens.extend(words)
            if section == "NETS" and "+" in words:
                tokens = tokens[:len(tokens) - len(words) + words.index("+")]
                parse_net(path, number, tokens, nets)
                tokens = []
                skipping = not line.rstrip().endswith(";")
            elif tokens and tokens[-1] == ";":
                if section == "NETS":
                    parse_net(path, number, tokens[:-1], nets)
                else:
                    parse_component(path, number, tokens[:-1], components)
                tokens = []
    if section is not None:
        raise InputError(f"{path}: no END {section}")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section == "NETS" and not with_nets:
            continue
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != len(found):
            raise InputError(f"{path}: {section} declares {declared[section]}, {len(found)} read")
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, nets


def parse_component(path, number, tokens, components):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{path}:{number}: unreadable component: {' '.join(tokens[:6])}")
    name = unescape(tokens[1])
    place = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "FIRM", "COVER"):
            if len(tokens) < index + 6 or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise InputError(f"{path}:{number}: unreadable placement of {name}")
            try:
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable placement of {name}")
    components[name] = (tokens[2], place)


def parse_net(path, number, tokens, nets):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}:{number}: unreadable net: {' '.join(tokens[:6])}")
    name = unescape(tokens[1])
    pins = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens):
            raise InputError(f"{path}:{number}: unreadable connection of net {name}")
        try:
            close = tokens.index(")", index)
        except ValueError:
            close = -1
        if close < index + 3:
            raise InputError(f"{path}:{number}: unreadable connection of net {name}")
        pins.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index = close + 1
    nets[name] = pins


# ----------------------------------------------------------------------------
# LEF and plan readers
# ----------------------------------------------------------------------------

def read_lef(directory):
    """Size, class and signal pin directions of every macro in the kit's LEFs."""
    masters = {}
    try:
        paths = sorted(os.path.join(directory, name) for name in os.listdir(directory) if name.endswith(".lef"))
    except OSError as error:
        raise InputError(f"cannot read {directory}: {error.strerror}")
    if not paths:
        raise InputError(f"no LEF in {directory}")
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_plan(path):
    clusters = collections.OrderedDict()
    cells = collections.OrderedDict()
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "cluster" and len(words) == 4:
            try:
                clusters[words[1]] = (float(words[2]), float(words[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable cluster line")
            current = words[1]
        elif words[0] == "cell" and len(words) == 3 and current:
            match = SPARE_NAME.match(words[1])
            if not match or match.group(1) != current or match.group(2) not in FUNCTIONS:
                raise InputError(f"{path}:{number}: {words[1]} is no spare of {current}")
            cells[words[1]] = (current, match.group(2), words[2])
        else:
            raise InputError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not clusters or not cells:
        raise InputError(f"{path}: no clusters planned")
    return clusters, cells


def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return {line.split()[0] for line in lines if line.split() and not line.startswith("#")}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def figure(name, value, limit, passed, note=""):
    if limit is None:
        print(f"{name:<26} {value:>8}  {'no limit':<14} {note}")
    else:
        print(f"{name:<26} {value:>8}  {'limit ' + str(limit):<14} {note + '  ' if note else ''}{'pass' if passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used", help="spares that a metal-only revision connected")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7")))
    options = parser.parse_args()

    try:
        clusters, plan = read_plan(options.plan)
        used = read_used(options.used) if options.used else set()
        masters = read_lef(os.path.join(options.platform, "lef"))
        _, placed, _ = read_def(options.placed, with_nets=False)
        units, components, nets = read_def(options.def_file)
    except InputError as error:
        print(f"spare cells: cannot run: {error}")
        return 1
    unknown = sorted(used - set(plan))
    if unknown:
        print(f"spare cells: cannot run: {len(unknown)} used names are not in the plan, first {unknown[0]}")
        return 1
    unviewed = sorted({master for cluster, function, master in plan.values() if master not in masters})
    if unviewed:
        print(f"spare cells: cannot run: no LEF view of {', '.join(unviewed)}")
        return 1

    # Pin to net of every spare
    spare_pins = collections.defaultdict(dict)
    for net, pins in nets.items():
        for component, pin in pins:
            if component in plan:
                spare_pins[component][pin] = net

    faults = collections.defaultdict(list)

    # Presence, master and place
    present = set()
    for name, (cluster, function, master) in plan.items():
        if name not in components:
            faults["missing"].append(f"{name}: not in the final layout")
            continue
        final_master, final_place = components[name]
        if final_master != master:
            faults["missing"].append(f"{name}: master {final_master}, planned {master}")
            continue
        present.add(name)
        if name not in placed:
            faults["moved"].append(f"{name}: not in the placed layout")
        elif placed[name][1] is None or final_place is None:
            faults["moved"].append(f"{name}: not placed")
        elif placed[name][1] != final_place:
            (x0, y0, orient0), (x1, y1, orient1) = placed[name][1], final_place
            faults["moved"].append(f"{name}: ({x0} {y0}) {orient0} placed, ({x1} {y1}) {orient1} final")
    for name in components:
        if SPARE_NAME.match(name) and name not in plan:
            faults["missing"].append(f"{name}: in the final layout, not in the plan")

    # Connections of every spare that no revision took
    for name in sorted(present - used):
        cluster, function, master = plan[name]
        ties = {f"{cluster}_high", f"{cluster}_low"}
        connected = spare_pins.get(name, {})
        for pin, view in masters[master]["pins"].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            others = [item for item in nets.get(net, []) if item != (name, pin)]
            if function == "flop":
                if pin == "D" and net != f"{cluster}_low":
                    faults["connected"].append(f"{name}/D: on {net or 'no net'}, not {cluster}_low")
                elif pin in ("CLK", "SE", "SI") and not others:
                    faults["connected"].append(f"{name}/{pin}: open, not on the clock tree or scan")
            elif view["direction"] == "INPUT":
                if net not in ties:
                    faults["connected"].append(f"{name}/{pin}: on {net or 'no net'}, not a tie of {cluster}")
            elif function.startswith("tie_"):
                level = function[4:]
                strangers = [f"{item[0]}/{item[1]}" for item in others if plan.get(item[0], ("",))[0] != cluster]
                if net != f"{cluster}_{level}":
                    faults["connected"].append(f"{name}/{pin}: drives {net or 'no net'}, not {cluster}_{level}")
                elif strangers:
                    faults["connected"].append(f"{name}/{pin}: ties {len(strangers)} pins outside {cluster}, first {strangers[0]}")
            elif others:
                faults["connected"].append(f"{name}/{pin}: drives {net} with {len(others)} other pins")

    # Clusters by function
    planned_counts = {cluster: collections.Counter() for cluster in clusters}
    present_counts = {cluster: collections.Counter() for cluster in clusters}
    used_counts = collections.Counter()
    for name, (cluster, function, master) in plan.items():
        planned_counts[cluster][function] += 1
        if name in present:
            present_counts[cluster][function] += 1
        if name in used:
            used_counts[function] += 1
    print(f"{'cluster':<10} {'x um':>8} {'y um':>8}  " + " ".join(f"{SHORT.get(f, f):>5}" for f in FUNCTIONS) + "  complete")
    complete = 0
    for cluster, (x, y) in clusters.items():
        whole = present_counts[cluster] == planned_counts[cluster]
        complete += whole
        counts = []
        for function in FUNCTIONS:
            text = str(present_counts[cluster][function])
            if present_counts[cluster][function] != planned_counts[cluster][function]:
                text += f"/{planned_counts[cluster][function]}"
            counts.append(f"{text:>5}")
        print(f"{cluster:<10} {x:8.3f} {y:8.3f}  " + " ".join(counts) + f"  {'yes' if whole else 'NO'}")

    # Reach of the clusters from every logic cell
    farthest = (0.0, "", 0.0, 0.0)
    logic_cells = 0
    for name, (master, place) in components.items():
        if name in plan or SPARE_NAME.match(name):
            continue
        view = masters.get(master)
        if view is None:
            print(f"spare cells: cannot run: {name} is of master {master}, which no LEF defines")
            return 1
        if not view["class"].startswith("CORE") or view["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if place is None or view["size"] is None:
            print(f"spare cells: cannot run: {name} has no place or no size")
            return 1
        width, height = view["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = place[0] / units + width / 2
        y = place[1] / units + height / 2
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in clusters.values())
        logic_cells += 1
        if distance > farthest[0]:
            farthest = (distance, name, x, y)
    if not logic_cells:
        print("spare cells: cannot run: no standard cells in the final layout")
        return 1

    # Figures
    figure("spare clusters complete", complete, len(clusters), complete == len(clusters))
    figure("spare cells", len(present), len(plan), len(present) == len(plan),
           f"(planned in {len(clusters)} clusters)")
    figure("spare cells used", len(used), None, True,
           "(" + (", ".join(f"{function} {count}" for function, count in sorted(used_counts.items())) or "none") + ")")
    figure("spare reach", f"{farthest[0]:.1f} um", f"{REACH_LIMIT_UM:.1f} um", farthest[0] <= REACH_LIMIT_UM,
           f"(farthest of {logic_cells} cells: {farthest[1]} at {farthest[2]:.2f} {farthest[3]:.2f})")
    for kind, text in (("missing", "spare cells not as planned"), ("moved", "spare cells moved"),
                       ("connected", "spare pins connected")):
        figure(text, len(faults[kind]), 0, not faults[kind])
    for kind in ("missing", "moved", "connected"):
        for line in faults[kind][:DETAIL_LINES]:
            print(f"  {kind}: {line}")
        if len(faults[kind]) > DETAIL_LINES:
            print(f"  {kind}: {len(faults[kind]) - DETAIL_LINES} more")

    passed = complete == len(clusters) and farthest[0] <= REACH_LIMIT_UM and not any(faults.values())
    print(f"spare cells: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

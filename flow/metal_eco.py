#!/usr/bin/env python3
# ============================================================================
# metal_eco.py
# Spare cell mapping and assignment of a metal-only change
# ============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) +\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\d_ASAP7_75t_\w+$")

# Spare functions by master, with the names that the plan gives them
SPARE_FUNCTIONS = {
    "INVx1_ASAP7_75t_R": "inv",
    "BUFx2_ASAP7_75t_R": "buf",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "AOI21x1_ASAP7_75t_R": "aoi21",
    "OAI21x1_ASAP7_75t_R": "oai21",
    "AOI22x1_ASAP7_75t_R": "aoi22",
    "OAI22x1_ASAP7_75t_R": "oai22",
    "XOR2x1_ASAP7_75t_R": "xor2",
    "XNOR2x1_ASAP7_75t_R": "xnor2",
    "SDFHx1_ASAP7_75t_R": "flop",
}

# Spares that can stand in for a mapped gate: the pins that take the
# gate's inputs and the level of every other input. A spare's unused
# inputs rest on their non-controlling level already, so most of these
# need no new tie connection.
SUBSTITUTES = {
    "INVx1": [("INVx1", {"A": "A"}, {}),
              ("NAND2x1", {"A": "A"}, {"B": 1}),
              ("NOR2x1", {"A": "A"}, {"B": 0}),
              ("XOR2x1", {"A": "A"}, {"B": 1}),
              ("AOI21x1", {"A": "A1"}, {"A2": 1, "B": 0}),
              ("OAI21x1", {"A": "A1"}, {"A2": 0, "B": 1}),
              ("AOI22x1", {"A": "A1"}, {"A2": 1, "B1": 0, "B2": 0}),
              ("OAI22x1", {"A": "A1"}, {"A2": 0, "B1": 1, "B2": 1})],
    "BUFx2": [("BUFx2", {"A": "A"}, {}),
              ("XNOR2x1", {"A": "A"}, {"B": 1})],
    "NAND2x1": [("NAND2x1", {"A": "A", "B": "B"}, {}),
                ("AOI21x1", {"A": "A1", "B": "A2"}, {"B": 0}),
                ("AOI22x1", {"A": "A1", "B": "A2"}, {"B1": 0, "B2": 0})],
    "NOR2x1": [("NOR2x1", {"A": "A", "B": "B"}, {}),
               ("OAI21x1", {"A": "A1", "B": "A2"}, {"B": 1}),
               ("OAI22x1", {"A": "A1", "B": "A2"}, {"B1": 1, "B2": 1})],
    "AOI21x1": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"}, {}),
                ("AOI22x1", {"A1": "A1", "A2": "A2", "B": "B1"}, {"B2": 1})],
    "OAI21x1": [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"}, {}),
                ("OAI22x1", {"A1": "A1", "A2": "A2", "B": "B1"}, {"B2": 0})],
    "AOI22x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}, {})],
    "OAI22x1": [("OAI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}, {})],
    "XOR2x1": [("XOR2x1", {"A": "A", "B": "B"}, {})],
    "XNOR2x1": [("XNOR2x1", {"A": "A", "B": "B"}, {})],
}
SUBSTITUTES = {f"{gate}_ASAP7_75t_R": {f"{spare}_ASAP7_75t_R": (pins, levels) for spare, pins, levels in options}
               for gate, options in SUBSTITUTES.items()}
SUBSTITUTES["SDFHx1_ASAP7_75t_R"] = {"SDFHx1_ASAP7_75t_R": ({"D": "D", "QN": "QN"}, {})}


def plain(name):
    return name.lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        cells[plain(match.group(2))] = {"master": match.group(1), "pins": pins}
    assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
    return cells, assigns


# A bus pin of a macro takes a concatenation of nets
def members(net):
    if not net.startswith("{"):
        return [net]
    return [plain(member) for member in net.strip("{} ").split(",") if not re.fullmatch(r"\s*\d+'[bh]\w+\s*", member)]


# Functions of output pins in Verilog operators, from the Liberty files
def read_functions(paths, masters):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
            master = found.group(1)
            if master not in masters:
                continue
            end = text.find("\n  cell (", found.end())
            body = text[found.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(?:(?!pin\s*\().)*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                function = pin.group(2)
                function = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", function.strip())
                function = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(master, pin.group(1))] = function
    return functions


def read_places(path):
    directions, cells, ports = {}, {}, {}
    tie_loads = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "tie_loads":
                tie_loads = int(fields[1])
            elif fields[0] == "pin":
                directions[(fields[1], fields[2])] = fields[3]
            elif fields[0] == "cell":
                cells[re.sub(r"\\([\[\]])", r"\1", fields[1])] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "port":
                ports[fields[1]] = (float(fields[2]), float(fields[3]))
    if tie_loads is None:
        sys.exit(f"metal_eco: {path} gives no load limit of the ties")
    return directions, cells, ports, tie_loads


def read_plan(path):
    clusters, spares = {}, {}
    cluster = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cluster":
                cluster = fields[1]
                clusters[cluster] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "cell":
                spares[fields[1]] = {"master": fields[2], "cluster": cluster}
    return clusters, spares


def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def is_output(directions, master, pin):
    direction = directions.get((master, pin)) or directions.get((master, f"{pin}[0]"))
    if direction is None:
        sys.exit(f"metal_eco: no direction for pin {pin} of {master}")
    return direction == "OUTPUT"


# ----------------------------------------------------------------------------
# Change: the gate-level difference and the cone to map
# ----------------------------------------------------------------------------

def change(args):
    base, _ = read_netlist(args.base)
    changed, _ = read_netlist(args.changed)
    directions, _, _, _ = read_places(args.places)
    spare_names = set(read_plan(args.plan)[1]) if args.plan else set()

    new = {name: cell for name, cell in changed.items()
           if name not in base or base[name]["master"] != cell["master"]}
    removed = {name: cell for name, cell in base.items()
               if name not in changed or changed[name]["master"] != cell["master"]}
    moved = []
    for name, cell in changed.items():
        if name in new:
            continue
        before = base[name]["pins"]
        for pin in sorted(set(before) | set(cell["pins"])):
            if before.get(pin) != cell["pins"].get(pin):
                moved.append([name, pin, cell["pins"].get(pin)])

    touched_spares = sorted(spare_names & (set(removed) | {name for name, _, _ in moved}))
    if touched_spares:
        sys.exit(f"metal_eco: the netlist update changed {len(touched_spares)} spare cells, first {touched_spares[0]}")

    # New cells by kind. A metal-only change takes gates, plain flops with
    # an inverted output, and ties; anything else needs new cells.
    flops, ties, gates = {}, {}, {}
    for name, cell in new.items():
        master = cell["master"]
        if TIE.match(master):
            ties[name] = cell
        elif FLOP.match(master):
            if set(cell["pins"]) - {"CLK", "D", "QN", "SE", "SI"}:
                sys.exit(f"metal_eco: new flop {name} ({master}) has pins that a spare flop lacks")
            if "core_clk" not in cell["pins"].get("CLK", ""):
                sys.exit(f"metal_eco: new flop {name} is not on the core clock, whose tree holds the spare flops")
            flops[name] = cell
        elif any(is_output(directions, master, pin) for pin in cell["pins"]) and \
                not re.match(r"^(ICG|DHL|DLL|SDF|DFF)", master):
            gates[name] = cell
        else:
            sys.exit(f"metal_eco: new cell {name} ({master}) has no spare of its kind")

    # Constants from new ties, by net
    constants = {}
    for name, cell in ties.items():
        for pin, net in cell["pins"].items():
            constants[net] = "1'b1" if cell["master"].startswith("TIEHI") else "1'b0"

    # Drivers and loads of each net of the changed netlist
    drivers, loads = defaultdict(list), defaultdict(list)
    for name, cell in changed.items():
        for pin, net in cell["pins"].items():
            side = drivers if is_output(directions, cell["master"], pin) else loads
            for member in members(net):
                side[member].append((name, pin))

    inputs, outputs = set(), set()
    for name, cell in gates.items():
        for pin, net in cell["pins"].items():
            if is_output(directions, cell["master"], pin):
                if any(load not in gates for load, _ in loads[net]) or not loads[net]:
                    outputs.add(net)
            elif net not in constants and not any(driver in gates for driver, _ in drivers[net]):
                inputs.add(net)

    # The cone as a module of its own, each gate written as the function
    # that its Liberty gives, so that synthesis builds it anew
    functions = read_functions(args.liberty, {cell["master"] for cell in gates.values()})
    port_names = {}
    for index, net in enumerate(sorted(inputs)):
        port_names[net] = f"in_{index}"
    for index, net in enumerate(sorted(outputs)):
        port_names[net] = f"out_{index}"
    internal = {}
    for cell in gates.values():
        for net in cell["pins"].values():
            if net not in port_names and net not in constants and net not in internal:
                internal[net] = f"wire_{len(internal)}"
    lines = [f"module {args.module} ({', '.join(port_names[net] for net in sorted(inputs) + sorted(outputs))});"]
    lines += [f"  input {port_names[net]};" for net in sorted(inputs)]
    lines += [f"  output {port_names[net]};" for net in sorted(outputs)]
    lines += [f"  wire {name};" for name in internal.values()]
    for name, cell in sorted(gates.items()):
        def signal(pin):
            net = cell["pins"].get(pin)
            if net is None:
                sys.exit(f"metal_eco: pin {pin} of new gate {name} is not connected")
            return constants.get(net) or port_names.get(net) or internal[net]
        for pin, net in cell["pins"].items():
            if not is_output(directions, cell["master"], pin):
                continue
            function = functions.get((cell["master"], pin))
            if function is None:
                sys.exit(f"metal_eco: no function for pin {pin} of {cell['master']}")
            expression = re.sub(r"[A-Za-z_]\w*", lambda found: signal(found.group(0)), function)
            lines.append(f"  assign {port_names.get(net) or internal[net]} = {expression};")
    lines.append("endmodule")
    with open(args.cone, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Pins whose base timing bounds each port: the driver of an input, the
    # loads of an output, and for a new flop the spare flops of the plan
    with open(args.timing_pins, "w") as handle:
        flop_outputs = {cell["pins"].get("QN") for cell in flops.values()}
        flop_inputs = {cell["pins"].get("D") for cell in flops.values()}
        for net in sorted(inputs):
            if net in flop_outputs:
                handle.write(f"input {port_names[net]} flop\n")
                continue
            pins = [f"{{{database_name(cell)}/{pin}}}" for cell, pin in drivers[net]]
            handle.write(f"input {port_names[net]} {'pin ' + pins[0] if pins else 'port {' + net + '}'}\n")
        for net in sorted(outputs):
            pins = [f"{{{database_name(cell)}/{pin}}}" for cell, pin in loads[net] if cell not in gates and cell not in flops]
            if net in flop_inputs:
                pins.append("flop")
            handle.write(f"output {port_names[net]} {' '.join(pins)}\n")

    record = {
        "flops": flops,
        "ties": ties,
        "gates": gates,
        "removed": removed,
        "moved": moved,
        "constants": constants,
        "ports": port_names,
        "pins": {net: sorted(drivers[net] + loads[net]) for net in
                 {net for cell in list(gates.values()) + list(flops.values()) + list(ties.values())
                  for net in cell["pins"].values()} | {net for _, _, net in moved if net is not None}},
    }
    with open(args.output, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    print(f"metal_eco: {len(gates)} new gates, {len(flops)} new flops, {len(ties)} new ties, "
          f"{len(removed)} base cells unused, {len(moved)} base pins moved; cone of {len(inputs)} inputs and {len(outputs)} outputs")


# ----------------------------------------------------------------------------
# Assignment of spares and the edits of the database
# ----------------------------------------------------------------------------

# Port timing of the cone: input and output delays, the period and the
# base's slack into the cone's registers
def read_port_timing(path):
    inputs, outputs, period, cone_slack = {}, {}, None, None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"create_clock .*-period ([\d.]+)", line)
            if found:
                period = float(found.group(1))
            found = re.match(r"set_(input|output)_delay .* (-?[\d.]+) \[get_ports (\w+)\]", line)
            if found:
                (inputs if found.group(1) == "input" else outputs)[found.group(3)] = float(found.group(2))
            found = re.match(r"# cone slack (-?[\d.]+)", line)
            if found:
                cone_slack = float(found.group(1))
    if period is None:
        sys.exit(f"metal_eco: {path} has no clock")
    return inputs, outputs, period, cone_slack


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class Assignment:
    def __init__(self, args):
        with open(args.change) as handle:
            self.record = json.load(handle)
        self.base, _ = read_netlist(args.base)
        self.mapped, self.mapped_assigns = read_netlist(args.mapped)
        self.directions, self.places, self.ports, self.tie_limit = read_places(args.places)
        self.clusters, self.spares = read_plan(args.plan)
        self.prefix = args.prefix
        self.inverse_ports = {port: net for net, port in self.record["ports"].items()}
        self.base_nets = set()
        for cell in self.base.values():
            for net in cell["pins"].values():
                self.base_nets.update(members(net))

        unknown = sorted({cell["master"] for cell in self.mapped.values()} - set(SPARE_FUNCTIONS))
        if unknown:
            sys.exit(f"metal_eco: the mapped cone holds masters without spares: {' '.join(unknown)}")

        # A spare is free while its inputs are on its own cluster's ties
        self.free = defaultdict(list)
        for name, spare in sorted(self.spares.items()):
            function = SPARE_FUNCTIONS.get(spare["master"])
            if function is None:
                continue
            cell = self.base.get(name)
            if cell is None:
                sys.exit(f"metal_eco: spare {name} of the plan is not in the base netlist")
            data = [pin for pin in cell["pins"] if pin not in ("CLK", "SE", "SI", "QN")
                    and not is_output(self.directions, spare["master"], pin)]
            outputs = [pin for pin in cell["pins"] if pin != "QN" and is_output(self.directions, spare["master"], pin)]
            if not outputs and all(re.fullmatch(re.escape(spare["cluster"]) + r"_(high|low)", cell["pins"][pin]) for pin in data):
                self.free[spare["master"]].append(name)
        self.tie_loads = defaultdict(int)
        for cell in self.base.values():
            for pin, net in cell["pins"].items():
                found = re.fullmatch(r"(\w+)_(high|low)", net)
                if found and found.group(1) in self.clusters and not is_output(self.directions, cell["master"], pin):
                    self.tie_loads[net] += 1

        # Items to place: the gates of the mapped cone and the new flops
        self.items = {}
        for name, cell in sorted(self.mapped.items()):
            pins = {pin: self.cone_net(net) for pin, net in cell["pins"].items()}
            self.items[("gate", name)] = {"master": cell["master"], "pins": pins, "cell": name}
        for name, cell in sorted(self.record["flops"].items()):
            pins = {pin: self.changed_net(cell["pins"][pin]) for pin in ("D", "QN") if pin in cell["pins"]}
            self.items[("flop", name)] = {"master": "SDFHx1_ASAP7_75t_R", "pins": pins, "cell": name}

        # Fixed pins of each net: base cells and ports that stay
        new_cells = set(self.record["gates"]) | set(self.record["flops"]) | set(self.record["ties"])
        self.fixed = defaultdict(list)
        for net, pins in self.record["pins"].items():
            key = self.changed_net(net)
            for cell, pin in pins:
                if cell in new_cells:
                    continue
                if cell not in self.places:
                    sys.exit(f"metal_eco: no place for cell {cell}")
                if self.places[cell] not in self.fixed[key]:
                    self.fixed[key].append(self.places[cell])
            if net in self.ports and self.ports[net] not in self.fixed[key]:
                self.fixed[key].append(self.ports[net])
        self.item_nets = defaultdict(list)
        for key, item in self.items.items():
            for net in item["pins"].values():
                if net[0] != "constant" and key not in self.item_nets[net]:
                    self.item_nets[net].append(key)
        self.cone_drivers, self.cone_readers = {}, defaultdict(list)
        for name, cell in self.mapped.items():
            for pin, net in cell["pins"].items():
                if is_output(self.directions, cell["master"], pin):
                    self.cone_drivers[net] = name
                else:
                    self.cone_readers[net].append(name)
        self.port_timing = read_port_timing(args.cone_sdc)
        self.weights = self.timing_weights(args.gate_delay, args.critical_slack[0])
        self.margin = args.cone_slack
        self.delays = (args.intrinsic_delay, args.load_delay, args.wire_delay, args.stand_in_delay)

        # Outputs that only new flops read are left out of the estimate:
        # their bound is a whole period, well short of the flops' own
        self.base_outputs = []
        for port in self.record["ports"].values():
            net = self.inverse_ports[port]
            readers = [cell for cell, pin in self.record["pins"].get(net, []) if cell not in self.record["gates"]]
            if port.startswith("out_") and any(cell not in self.record["flops"] for cell in readers):
                self.base_outputs.append(port)
        self.stand_in_cost = args.stand_in_cost[0]

        # Items with nothing fixed on their nets go near the change's middle
        points = [point for pins in self.fixed.values() for point in pins]
        self.middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Slack of each net of the mapped cone, from the port timing of the
    # base and one delay for every gate. A net's wire length weighs more the
    # less slack it has under the critical slack, one more for each gate
    # delay short of it.
    def timing_weights(self, gate_delay, critical):
        inputs, outputs, period, _ = self.port_timing
        drivers, readers = self.cone_drivers, self.cone_readers
        output_net = {name: net for net, name in drivers.items()}

        arrival = {}
        def arrive(net):
            if net not in arrival:
                if net in drivers:
                    cell = self.mapped[drivers[net]]
                    arrival[net] = gate_delay + max([arrive(source) for pin, source in cell["pins"].items()
                                                     if not is_output(self.directions, cell["master"], pin)] or [0.0])
                else:
                    arrival[net] = inputs.get(net, 0.0)
            return arrival[net]

        required = {}
        def require(net):
            if net not in required:
                bounds = [period - outputs[net]] if net in outputs and period is not None else []
                bounds += [require(output_net[reader]) - gate_delay for reader in readers[net]]
                required[net] = min(bounds) if bounds else float("inf")
            return required[net]

        weights = defaultdict(lambda: 1.0)
        for net in set(drivers) | set(readers):
            slack = require(net) - arrive(net)
            key = self.cone_net(net)
            weight = 1.0 + max(0.0, critical - slack) / gate_delay
            weights[key] = max(weights[key], weight)
        return weights

    # A net of the changed netlist as the change sees it: a constant, the
    # output of a new flop (which becomes its spare's output), a net that a
    # cone output passes on, or the net itself
    def changed_net(self, net):
        if net in self.record["constants"]:
            return ("constant", self.record["constants"][net])
        for name, cell in self.record["flops"].items():
            if cell["pins"].get("QN") == net:
                return ("flop", name)
        port = self.record["ports"].get(net)
        if port is not None and port in self.mapped_assigns:
            return self.cone_net(self.mapped_assigns[port])
        return ("net", net)

    # A net of the mapped cone: a port stands for its net of the changed
    # netlist, and an inner net is new
    def cone_net(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return ("constant", net)
        if net in self.inverse_ports:
            return self.changed_net(self.inverse_ports[net])
        return ("inner", net)

    # Wire length: a new pin on a routed base net costs its distance to the
    # nearest pin that stays; any other net costs its half perimeter
    def cost(self, assignment):
        total = 0.0
        for net, keys in self.item_nets.items():
            points = [self.places[assignment[key]] for key in keys if key in assignment]
            if not points:
                continue
            fixed = self.fixed.get(net, [])
            if net[0] == "net" and net[1] in self.base_nets and fixed:
                length = sum(min(distance(point, pin) for pin in fixed) for point in points)
            else:
                length = half_perimeter(points + fixed)
            total += self.weights[net] * length
        for key, name in assignment.items():
            if self.spares[name]["master"] != self.items[key]["master"]:
                total += self.stand_in_cost
        return total

    def length(self, net, assignment):
        points = [self.places[assignment[key]] for key in self.item_nets.get(net, []) if key in assignment]
        fixed = self.fixed.get(net, [])
        if not points:
            return 0.0
        if net[0] == "net" and net[1] in self.base_nets and fixed:
            return max(min(distance(point, pin) for pin in fixed) for point in points)
        return half_perimeter(points + fixed)

    # Worst slack through the change: the base's port timing, one delay for
    # every gate and one for every um of the net that a signal takes
    # Worst slack through the change, from the base's port timing: each
    # gate takes a fixed delay, more for each load and each um of its
    # output net, and more again where a spare of another function stands
    # in; an input net's driver is slowed by the new wire it drives
    def estimate_slack(self, assignment):
        inputs, outputs, period, _ = self.port_timing
        intrinsic, per_load, per_um, stand_in = self.delays
        spare_of = {self.items[key]["cell"]: name for key, name in assignment.items() if key[0] == "gate"}
        arrival = {}

        def arrive(net):
            if net not in arrival:
                key = self.cone_net(net)
                length = self.length(key, assignment)
                if net in self.cone_drivers:
                    name = self.cone_drivers[net]
                    cell = self.mapped[name]
                    sources = [arrive(source) for pin, source in cell["pins"].items()
                               if not is_output(self.directions, cell["master"], pin) and not re.fullmatch(r"1'b[01]", source)]
                    loads = len(self.cone_readers[net]) + len(self.fixed.get(key, []))
                    delay = intrinsic + per_load * loads + per_um * length
                    if name in spare_of and self.spares[spare_of[name]]["master"] != cell["master"]:
                        delay += stand_in
                    arrival[net] = max(sources or [0.0]) + delay
                else:
                    arrival[net] = inputs.get(net, 0.0) + per_um * length
            return arrival[net]

        slacks = [period - outputs[port] + self.margin - arrive(port) for port in self.base_outputs]
        return min(slacks) if slacks else None

    def candidates(self, key):
        return [name for master in SUBSTITUTES[self.items[key]["master"]] for name in self.free[master]]

    def assign(self):
        # Greedy: next the item with the most fixed or placed pins on its
        # nets, at the spare that adds least
        assignment = {}
        def anchors(key):
            count = 0
            for net in self.items[key]["pins"].values():
                count += len(self.fixed.get(net, [])) + sum(1 for other in self.item_nets.get(net, []) if other in assignment)
            return count
        while len(assignment) < len(self.items):
            key = max(sorted(key for key in self.items if key not in assignment), key=anchors)
            taken = set(assignment.values())
            candidates = [name for name in self.candidates(key) if name not in taken]
            if not candidates:
                sys.exit(f"metal_eco: no free spare is left for {self.items[key]['cell']} ({self.items[key]['master']})")
            assignment[key] = min(candidates, key=lambda name: (self.cost({**assignment, key: name}),
                                                                distance(self.places[name], self.middle), name))

        # Moves to a free spare, and swaps of two items of one master, while
        # the total falls
        current = self.cost(assignment)
        improved = True
        while improved:
            improved = False
            for key in sorted(self.items):
                holder = {name: other for other, name in assignment.items()}
                for name in self.candidates(key):
                    if name == assignment[key]:
                        continue
                    trial = dict(assignment)
                    if name in holder:
                        if assignment[key] not in self.candidates(holder[name]):
                            continue
                        trial[holder[name]] = assignment[key]
                    trial[key] = name
                    value = self.cost(trial)
                    if value < current - 1e-6:
                        assignment, current, improved = trial, value, True
                        holder = {spare: other for other, spare in assignment.items()}
        self.assignment = assignment
        self.total = current
        return assignment

    # Tie nets: the nearest cluster whose tie of that level has room
    def tie_net(self, level, place):
        for cluster in sorted(self.clusters, key=lambda name: (distance(self.clusters[name], place), name)):
            net = f"{cluster}_{level}"
            if self.tie_loads[net] < self.tie_limit:
                self.tie_loads[net] += 1
                return net
        sys.exit(f"metal_eco: every {level} tie is at {self.tie_limit} loads")

    def edits(self):
        names = {}

        def database_net(net):
            kind, name = net
            if kind == "flop":
                return self.base[self.assignment[("flop", name)]]["pins"]["QN"]
            if kind == "net" and name in self.base_nets:
                return name
            if net not in names:
                names[net] = f"{self.prefix}_net_{len(names)}"
            return names[net]

        lines = []

        def connect(cell, pin, net, place):
            if net[0] == "constant":
                target = self.tie_net("high" if net[1] == "1'b1" else "low", place)
            else:
                target = database_net(net)
            lines.append(f"connect {{{database_name(cell)}}} {pin} {{{database_name(target)}}}")

        # Each used spare lets go of the ties on the pins that it takes, and
        # keeps those that already rest on the level that its use needs
        uses = {}
        for key, spare in sorted(self.assignment.items()):
            item = self.items[key]
            pins, levels = SUBSTITUTES[item["master"]][self.spares[spare]["master"]]
            cluster = self.spares[spare]["cluster"]
            moves = {}
            for pin, net in item["pins"].items():
                if key[0] == "flop" and pin == "QN":
                    continue
                moves[pins.get(pin, pin)] = net
            for pin, level in levels.items():
                if self.base[spare]["pins"].get(pin) != f"{cluster}_{'high' if level else 'low'}":
                    moves[pin] = ("constant", f"1'b{level}")
            for pin in moves:
                net = self.base[spare]["pins"].get(pin)
                if net in self.tie_loads:
                    self.tie_loads[net] -= 1
            uses[spare] = moves
        for spare, moves in sorted(uses.items()):
            for pin, net in sorted(moves.items()):
                connect(spare, pin, net, self.places[spare])

        for cell, pin, net in self.record["moved"]:
            if net is None:
                lines.append(f"disconnect {{{database_name(cell)}}} {pin}")
            else:
                connect(cell, pin, self.changed_net(net), self.places[cell])

        for cell, info in sorted(self.record["removed"].items()):
            if FLOP.match(info["master"]) or cell not in self.places:
                sys.exit(f"metal_eco: base cell {cell} ({info['master']}) would go, which a metal-only change cannot do")
            for pin in sorted(info["pins"]):
                if is_output(self.directions, info["master"], pin):
                    lines.append(f"disconnect {{{database_name(cell)}}} {pin}")
                else:
                    connect(cell, pin, ("constant", "1'b0"), self.places[cell])
        return lines

    def report(self):
        lines = [f"total {self.total:.1f}"]
        lines += [f"unused {cell} {info['master']}" for cell, info in sorted(self.record["removed"].items())]
        for key in sorted(self.items):
            spare = self.assignment[key]
            x, y = self.places[spare]
            lines.append(f"spare {spare} {SPARE_FUNCTIONS[self.spares[spare]['master']]} {self.spares[spare]['cluster']} "
                         f"{x:.3f} {y:.3f} {SPARE_FUNCTIONS[self.items[key]['master']]} {self.items[key]['cell']}")
        return lines


# Candidates from a range of criticality weights and stand-in costs, each
# distinct set of edits in a folder of its own with the spares it takes
# and the spare flop of each new register
def assign(args):
    assignment = Assignment(args)
    tie_loads = dict(assignment.tie_loads)
    folders = {}
    for critical in args.critical_slack:
        for stand_in in args.stand_in_cost:
            assignment.weights = assignment.timing_weights(args.gate_delay, critical)
            assignment.stand_in_cost = stand_in
            assignment.tie_loads = defaultdict(int, tie_loads)
            assignment.assign()
            edits = "\n".join(assignment.edits()) + "\n"
            if edits in folders:
                continue
            folder = os.path.join(args.candidates, str(len(folders)))
            os.makedirs(folder, exist_ok=True)
            folders[edits] = folder
            with open(os.path.join(folder, "edits.txt"), "w") as handle:
                handle.write(edits)
            with open(os.path.join(folder, "spares_used.txt"), "w") as handle:
                handle.write(f"weights critical {critical:.0f} stand_in {stand_in:.0f}\n")
                handle.write("\n".join(assignment.report()) + "\n")
            with open(os.path.join(folder, "register_map.txt"), "w") as handle:
                for key, spare in sorted(assignment.assignment.items()):
                    if key[0] == "flop":
                        handle.write(f"{spare} {key[1]}\n")
            clusters = sorted({assignment.spares[name]["cluster"] for name in assignment.assignment.values()})
            print(f"metal_eco: candidate {folder}: {len(assignment.items)} spares in {' '.join(clusters)}, "
                  f"cost {assignment.total:.1f}, critical slack {critical:.0f} ps, stand-in cost {stand_in:.0f} um")
    with open(os.path.join(args.candidates, "list.txt"), "w") as handle:
        for edits, folder in folders.items():
            handle.write(f"{folder} {hashlib.sha256(edits.encode()).hexdigest()}\n")


# ----------------------------------------------------------------------------
# Analysis: whether a change fits the free spares, without edits
# ----------------------------------------------------------------------------

def matched(keys, candidates):
    owner = {}

    def augment(key, seen):
        for spare in candidates[key]:
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or augment(owner[spare], seen):
                owner[spare] = key
                return True
        return False

    return [key for key in keys if augment(key, set())]


def analyse(args):
    assignment = Assignment(args)
    record = assignment.record

    # The cone's fixed pins: base cells whose pins the change moves or
    # frees, drivers of its inputs and readers of its outputs
    anchors = {cell for cell, _, _ in record["moved"]} | set(record["removed"])
    for net, port in record["ports"].items():
        for cell, pin in record["pins"][net]:
            if cell in assignment.base and (port.startswith("out_") or
                                            is_output(assignment.directions, assignment.base[cell]["master"], pin)):
                anchors.add(cell)
    fixed = [assignment.places[cell] for cell in sorted(anchors) if cell in assignment.places]
    free = {master: list(names) for master, names in assignment.free.items()}
    needed = defaultdict(int)
    for item in assignment.items.values():
        needed[SPARE_FUNCTIONS[item["master"]]] += 1

    lines = [f"change: {len(record['gates'])} gates and {len(record['flops'])} flops of the patched netlist, "
             f"{len(record['removed'])} base cells left unused, {len(record['moved'])} base pins moved",
             "mapped: " + " ".join(f"{function} {count}" for function, count in sorted(needed.items()))]
    fits = None
    for reach in args.reach:
        near = {master: [name for name in names if min(distance(assignment.places[name], pin) for pin in fixed) <= reach]
                for master, names in free.items()}
        assignment.free = defaultdict(list, near)
        candidates = {key: assignment.candidates(key) for key in assignment.items}
        placed = matched(sorted(assignment.items), candidates)
        count = len(placed)
        short = defaultdict(int)
        for key in set(assignment.items) - set(placed):
            short[SPARE_FUNCTIONS[assignment.items[key]["master"]]] += 1
        available = defaultdict(int)
        for master, names in near.items():
            available[SPARE_FUNCTIONS[master]] += len(names)
        lines.append(f"within {reach:.0f} um: free " + " ".join(f"{function} {available[function]}"
                                                                for function in sorted(set(SPARE_FUNCTIONS.values())))
                     + f"; {count} of {len(assignment.items)} placed"
                     + (" (fits)" if not short else ", short of " + " ".join(f"{function} {number}" for function, number in sorted(short.items()))))
        if count == len(assignment.items) and fits is None:
            fits = reach
            assignment.assign()
            wire = sum(assignment.length(net, assignment.assignment) for net in assignment.item_nets)
            slack = assignment.estimate_slack(assignment.assignment)
            clusters = sorted({assignment.spares[name]["cluster"] for name in assignment.assignment.values()})
            lines.append(f"assignment within {reach:.0f} um: {len(clusters)} clusters ({' '.join(clusters)}), "
                         f"about {wire:.0f} um of new wire")
            base = assignment.port_timing[3]
            if slack is not None:
                lines.append(f"estimated worst slack through the change {slack:.0f} ps"
                             + (f", cone slack of the base {base:.1f} ps" if base is not None else ""))
        assignment.free = defaultdict(list, free)
    lines.append(f"verdict: metal-only within {fits:.0f} um" if fits is not None
                 else f"verdict: not metal-only within {max(args.reach):.0f} um")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def assignment_options(command):
    command.add_argument("--change", required=True, help="change written by the command change")
    command.add_argument("--base", required=True, help="final netlist of the routed layout")
    command.add_argument("--mapped", required=True, help="cone mapped onto the spare masters")
    command.add_argument("--places", required=True, help="cell places and pin directions of the layout")
    command.add_argument("--plan", required=True, help="spare cell plan of the layout")
    command.add_argument("--cone-sdc", required=True, help="port timing of the cone")
    command.add_argument("--cone-slack", type=float, default=0.0, help="slack in ps that the port timing keeps in hand")
    command.add_argument("--gate-delay", type=float, default=25.0, help="delay in ps of one gate, for the weights")
    command.add_argument("--critical-slack", type=float, nargs="+", default=[100.0, 0.0, 60.0, 150.0, 250.0],
                         help="slacks in ps under which a net weighs more; the analysis takes the first")
    command.add_argument("--stand-in-cost", type=float, nargs="+", default=[5.0, 2.0, 20.0],
                         help="costs in um of wire of a spare that stands in for a gate of another function")
    command.add_argument("--intrinsic-delay", type=float, default=10.0, help="delay in ps of a spare gate without load")
    command.add_argument("--load-delay", type=float, default=4.0, help="delay in ps of each load")
    command.add_argument("--wire-delay", type=float, default=1.0, help="delay in ps of each um of wire")
    command.add_argument("--stand-in-delay", type=float, default=5.0, help="delay in ps that a stand-in adds")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("change", help="difference of the updated netlist from the base, and its cone")
    command.add_argument("--base", required=True, help="final netlist of the routed base")
    command.add_argument("--changed", required=True, help="netlist of the base after the netlist update")
    command.add_argument("--places", required=True, help="cell places and pin directions of the base")
    command.add_argument("--plan", help="spare cell plan of the base")
    command.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit's cells")
    command.add_argument("--module", default="cone")
    command.add_argument("--cone", required=True, help="module of the new gates to write")
    command.add_argument("--output", required=True, help="change to write, as JSON")
    command.add_argument("--timing-pins", required=True, help="pins whose base timing bounds each port of the cone, to write")
    command.set_defaults(run=change)

    command = commands.add_parser("assign", help="spares for the mapped cone and the new flops, and the edits")
    assignment_options(command)
    command.add_argument("--prefix", required=True, help="prefix of the new nets")
    command.add_argument("--candidates", required=True, help="folder of the candidate assignments, to write")
    command.set_defaults(run=assign)

    command = commands.add_parser("analyse", help="the spares that a change needs against the free spares within reach")
    assignment_options(command)
    command.add_argument("--reach", type=float, nargs="+", default=[30.0, 60.0], help="distances in um from the change's fixed pins")
    command.add_argument("--report", required=True, help="analysis to write")
    command.set_defaults(run=analyse, prefix="analysis")

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

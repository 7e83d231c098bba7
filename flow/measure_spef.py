#!/usr/bin/env python3
# ============================================================================
# measure_spef.py
# Tables of the flow's parasitics against sign-off's
# ============================================================================
"""Net-by-net comparison of SPEF files, and tables of the timing that
flow/measure_spef_timing.tcl writes on both files.

  measure_spef.py nets --reference SIGNOFF.spef --spef NAME=FILE ... --out-dir D
  measure_spef.py report --dir D --label L --modes M.. --corners C.. --signoff S --handoff H --netlist V --out F

Every line of a SPEF must parse, and every input must be there: a missing
file, an unread line or a figure that cannot be computed stops the script
with a non-zero exit.
"""

import argparse
import gzip
import json
import os
import re
import sys

import numpy as np
import pandas as pd

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_tables import MeasureError, need_file, read_table, table  # noqa: E402

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}

# ----------------------------------------------------------------------------
# SPEF reader
# ----------------------------------------------------------------------------


def number_of(word, path, number):
    try:
        return float(word)
    except ValueError:
        raise MeasureError(f"{path}:{number}: '{word}' is no number")


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "resistors", "pins", "cells", "driver", "port")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0
        self.pins = []
        self.cells = []
        self.driver = None
        self.port = False


def read_spef(path):
    """Nets of a SPEF file by plain name, capacitance in fF, resistance in ohm."""
    need_file(path)
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None

    def resolve(token):
        if token.startswith("*"):
            index, _, pin = token[1:].partition(":")
            if index not in names:
                raise MeasureError(f"{path}:{number}: unknown name *{index}")
            return names[index] + (":" + pin if pin else "")
        return token

    number = 0
    with opener(path, "rt") as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = number_of(words[1], path, number) * CAP_UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = number_of(words[1], path, number) * RES_UNITS[words[2].upper()]
            elif key == "*DIVIDER" and words[1] != "/":
                raise MeasureError(f"{path}: divider {words[1]}, not /")
            elif key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise MeasureError(f"{path}:{number}: a net before the units")
                name = plain(resolve(words[1]))
                net = nets[name] = Net(number_of(words[2], path, number) * cap_scale)
                section = None
            elif key == "*END":
                if net is None:
                    raise MeasureError(f"{path}:{number}: *END outside a net")
                net = None
                section = None
            elif key in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                         "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"):
                continue
            elif section == "*NAME_MAP" and net is None and len(words) == 2 and key.startswith("*"):
                names[key[1:]] = words[1]
            elif section == "*PORTS" and net is None and len(words) >= 2:
                continue
            elif section == "*CONN" and net is not None and key in ("*I", "*P"):
                pin = plain(resolve(words[1]))
                net.pins.append(pin)
                if key == "*P":
                    net.port = True
                    if words[2] == "I":
                        net.driver = pin
                else:
                    if words[2] == "O":
                        net.driver = pin
                    if "*D" in words:
                        net.cells.append(words[words.index("*D") + 1])
            elif section == "*CAP" and net is not None and len(words) in (3, 4):
                value = number_of(words[-1], path, number) * cap_scale
                if len(words) == 3:
                    net.ground += value
                else:
                    net.coupling += value
            elif section == "*RES" and net is not None and len(words) == 4:
                net.resistance += number_of(words[3], path, number) * res_scale
                net.resistors += 1
            else:
                raise MeasureError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if net is not None:
        raise MeasureError(f"{path}: ends inside a net")
    if not nets:
        raise MeasureError(f"{path}: no nets")
    return nets


def net_class(name, net):
    pins = [pin.rsplit(":", 1)[-1] for pin in net.pins]
    if name.startswith("clknet_") or name in ("core_clk", "fabric_clk") or "CLK" in pins or "clk" in pins:
        return "clock"
    if any(cell.startswith("fakeram") for cell in net.cells):
        return "macro pin"
    if net.port:
        return "port"
    sinks = len(net.pins) - 1
    if sinks <= 1:
        return "signal, 1 sink"
    if sinks <= 4:
        return "signal, 2-4 sinks"
    return "signal, 5+ sinks"


CLASS_ORDER = ["clock", "macro pin", "port", "signal, 1 sink", "signal, 2-4 sinks", "signal, 5+ sinks"]

# ----------------------------------------------------------------------------
# Net comparison
# ----------------------------------------------------------------------------


def compare_nets(args):
    reference = read_spef(args.reference)
    out = []
    summary_rows = []
    for item in args.spef:
        label, _, path = item.partition("=")
        if not path:
            raise MeasureError(f"--spef wants NAME=FILE, not {item}")
        other = read_spef(path)
        common = sorted(set(reference) & set(other))
        only_reference = sorted(set(reference) - set(other))
        only_other = sorted(set(other) - set(reference))
        rows = []
        for name in common:
            ref, net = reference[name], other[name]
            rows.append((name, net_class(name, ref), len(ref.pins) - 1, ref.total, net.total, ref.coupling,
                         net.coupling, ref.resistance, net.resistance, ref.resistors, net.resistors))
        frame = pd.DataFrame(rows, columns=["net", "class", "sinks", "cap_signoff_ff", "cap_ff", "coupling_signoff_ff",
                                            "coupling_ff", "res_signoff_ohm", "res_ohm", "resistors_signoff", "resistors"])
        frame.to_csv(os.path.join(args.out_dir, f"nets_{label}.tsv"), sep="\t", index=False, float_format="%.6g")
        with open(os.path.join(args.out_dir, f"nets_{label}_unmatched.txt"), "w") as channel:
            for name in only_reference:
                channel.write(f"signoff_only\t{name}\t{len(reference[name].pins)}\t{reference[name].total:.6g}\n")
            for name in only_other:
                channel.write(f"{label}_only\t{name}\t{len(other[name].pins)}\t{other[name].total:.6g}\n")

        cap_equal = int(np.isclose(frame.cap_ff, frame.cap_signoff_ff, rtol=1e-5, atol=1e-6).sum())
        res_equal = int(np.isclose(frame.res_ohm, frame.res_signoff_ohm, rtol=1e-5, atol=1e-4).sum())
        summary_rows.append([label, len(other), len(reference), len(only_other), len(only_reference),
                             sum(n.total for n in other.values()) / 1e3, sum(n.total for n in reference.values()) / 1e3,
                             sum(n.resistance for n in other.values()) / 1e6,
                             sum(n.resistance for n in reference.values()) / 1e6, cap_equal, res_equal])

        rows = []
        for cls in CLASS_ORDER + ["all"]:
            group = frame if cls == "all" else frame[frame["class"] == cls]
            if group.empty:
                continue
            loaded = group[group.cap_signoff_ff > 0]
            wired = group[group.res_signoff_ohm > 0]
            cap_ratio = loaded.cap_ff / loaded.cap_signoff_ff
            res_ratio = wired.res_ohm / wired.res_signoff_ohm
            rows.append([cls, len(group), float(group.cap_ff.sum() / group.cap_signoff_ff.sum()),
                         float(np.median(cap_ratio)), float(np.quantile(cap_ratio, 0.05)), float(np.quantile(cap_ratio, 0.95)),
                         float(group.res_ohm.sum() / group.res_signoff_ohm.sum()) if len(wired) else float("nan"),
                         float(np.median(res_ratio)) if len(wired) else float("nan"),
                         float(group.coupling_ff.sum() / group.coupling_signoff_ff.sum()) if group.coupling_signoff_ff.sum() else 1.0])
        out.append(table(["net class", "nets", "C sum ratio", "C median", "C p5", "C p95", "R sum ratio", "R median",
                          "coupling ratio"], rows, f"{label} against sign-off, by net class (ratio {label} / sign-off)",
                         digits=4))
    out.insert(0, table(["SPEF", "nets", "nets sign-off", "only here", "only sign-off", "total C pF", "sign-off C pF",
                         "total R Mohm", "sign-off R Mohm", "nets equal C", "nets equal R"], summary_rows,
                        "Extractions against sign-off's", digits=4))
    return "\n".join(out)


# ----------------------------------------------------------------------------
# Timing on both files
# ----------------------------------------------------------------------------


def load_paths(stem):
    frame = read_table(stem + ".paths.tsv", ["path", "scene", "delay", "slack_ps", "required_ps", "pin", "direction",
                                              "cell", "net", "arrival_ps"],
                       ["path", "slack_ps", "required_ps", "arrival_ps"])
    frame["net"] = frame["net"].fillna("").astype(str).map(plain)
    frame["pin"] = frame["pin"].astype(str).map(plain)
    return frame


def stages(frame, path, scene):
    """Stages of one path in one scene: incremental delay of each pin."""
    rows = frame[(frame.path == path) & (frame.scene == scene)].reset_index(drop=True)
    if rows.empty:
        raise MeasureError(f"path {path} has no rows at {scene}")
    rows["increment"] = rows.arrival_ps.diff().fillna(rows.arrival_ps.iloc[0])
    # An input pin ends a wire, an output pin a cell arc. The first pin is
    # the launch: a register's output, whose arrival holds the clock tree
    # and the clock to output, or an input port with its delay
    rows["kind"] = np.where(rows.direction == "input", "net", "cell")
    rows.loc[0, "kind"] = "launch"
    ports = rows.cell == "port"
    rows.loc[ports & (rows.index > 0), "kind"] = "net"
    return rows


def compare_path(frame, path):
    flow = stages(frame, path, "flow")
    signoff = stages(frame, path, "signoff")
    if list(flow.pin) != list(signoff.pin):
        raise MeasureError(f"path {path}: the pins differ between the files")
    merged = signoff[["pin", "cell", "net", "kind", "increment"]].copy()
    merged["flow"] = flow.increment.values
    merged["difference"] = merged.flow - merged.increment
    return merged, float(flow.slack_ps.iloc[0]), float(signoff.slack_ps.iloc[0]), \
        float(flow.required_ps.iloc[0]), float(signoff.required_ps.iloc[0]), flow.delay.iloc[0]


def net_figures(net, nets):
    if net not in nets.index:
        raise MeasureError(f"net {net} of a path is not in both SPEF files")
    row = nets.loc[net]
    return float(row.cap_signoff_ff), float(row.cap_ff), float(row.res_signoff_ohm), float(row.res_ohm)


def cause(cell_difference, wire_difference, cap_ratio, res_ratio):
    """The part of the extraction that a stage's difference follows: a
    cell's delay follows the capacitance it drives, a wire's delay its
    resistance times capacitance."""
    if abs(cell_difference) >= abs(wire_difference):
        return f"load C {100 * (cap_ratio - 1):+.0f}%"
    return f"wire R {100 * (res_ratio - 1):+.0f}%, C {100 * (cap_ratio - 1):+.0f}%"


def worst_path_table(frame, nets, path, title):
    merged, flow_slack, signoff_slack, flow_required, signoff_required, delay = compare_path(frame, path)
    rows = []
    launch = merged.iloc[0]
    rows.append([launch.pin, "", "", "", "", "", launch.increment, launch.flow, "", "", "launch"])
    # One stage: a cell arc to an output pin and the wire from it to the
    # next input pin
    index = 1
    while index < len(merged):
        row = merged.iloc[index]
        if row.kind == "net":
            cell_signoff = cell_flow = 0.0
            wire = row
            name = row.pin
        else:
            cell_signoff, cell_flow = row.increment, row.flow
            if index + 1 >= len(merged):
                raise MeasureError(f"path {path} ends on an output pin")
            wire = merged.iloc[index + 1]
            name = row.pin
            index += 1
        index += 1
        cap_signoff, cap_flow, res_signoff, res_flow = net_figures(wire.net, nets)
        cap_ratio = cap_flow / cap_signoff if cap_signoff else 1.0
        res_ratio = res_flow / res_signoff if res_signoff else 1.0
        rows.append([name, wire.net, cap_signoff, cap_flow, res_signoff, res_flow, cell_signoff, cell_flow,
                     wire.increment, wire.flow, cause(cell_flow - cell_signoff, wire.flow - wire.increment,
                                                      cap_ratio, res_ratio)])
    rows.append(["data arrival", "", "", "", "", "", float(merged.increment.sum()), float(merged.flow.sum()), "", "", ""])
    rows.append(["data required", "", "", "", "", "", signoff_required, flow_required, "", "", "capture clock"])
    rows.append(["slack", "", "", "", "", "", signoff_slack, flow_slack, "", "", ""])
    return table(["driver pin", "net", "C so fF", "C flow fF", "R so ohm", "R flow ohm", "cell so ps", "cell flow ps",
                  "wire so ps", "wire flow ps", "difference follows"], rows, title, digits=2)


def path_summary(frame):
    rows = []
    for path in sorted(frame.path.unique()):
        merged, flow_slack, signoff_slack, flow_required, signoff_required, delay = compare_path(frame, path)
        cells = merged[merged.kind == "cell"]
        wires = merged[merged.kind == "net"]
        launch = merged[merged.kind == "launch"]
        rows.append(dict(path=path, delay=delay, endpoint=merged.pin.iloc[-1], signoff=signoff_slack, flow=flow_slack,
                         cell=float(cells.difference.sum()), wire=float(wires.difference.sum()),
                         launch=float(launch.difference.sum()), capture=flow_required - signoff_required,
                         stages=len(cells)))
    return pd.DataFrame(rows)


def read_worst(stem):
    return read_table(stem + ".slack.tsv", ["mode", "corner", "scene", "delay", "worst_ps", "tns_ps", "failing", "endpoints"],
                      ["worst_ps", "tns_ps", "failing", "endpoints"])


def read_annotation(stem):
    path = stem + ".annotation.txt"
    need_file(path)
    counts = {}
    scene = None
    for line in open(path):
        match = re.match(r"scene (\w+)", line)
        if match:
            scene = match.group(1)
            counts[scene] = {"unannotated": None, "partial": None, "names": []}
            continue
        match = re.match(r"Found (\d+) (partially )?unannotated drivers", line.strip())
        if match and scene:
            counts[scene]["partial" if match.group(2) else "unannotated"] = int(match.group(1))
            section = "partial" if match.group(2) else "unannotated"
            continue
        if scene and line.strip():
            counts[scene]["names"].append((section, plain(line.strip())))
    for scene, figures in counts.items():
        if figures["unannotated"] is None or figures["partial"] is None:
            raise MeasureError(f"{path}: no counts for {scene}")
    if set(counts) != {"flow", "signoff"}:
        raise MeasureError(f"{path}: scenes {sorted(counts)}")
    return counts


def netlist_loads(path, drivers):
    """Pins on the net of each named driver (instance/pin), from the
    netlist's connections."""
    need_file(path)
    text = open(path).read()
    wanted = {}
    for driver in drivers:
        instance, _, pin = driver.rpartition("/")
        wanted[(instance, pin)] = driver
    nets = {}
    users = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        instance = plain(match.group(2).strip())
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S):
            net = net.strip()
            # A bus pin takes a concatenation, most significant bit first
            if net.startswith("{"):
                bits = [plain(bit.strip()) for bit in net.strip("{}").split(",")][::-1]
            else:
                bits = [plain(net)]
            for index, bit in enumerate(bits):
                users[bit] = users.get(bit, 0) + 1
                key = (instance, f"{pin}[{index}]" if len(bits) > 1 else pin)
                if key in wanted:
                    nets[wanted[key]] = bit
    missing = [driver for driver in drivers if driver not in nets]
    if missing:
        raise MeasureError(f"{path}: no connection for {missing[:5]}")
    return {driver: (net, users[net] - 1) for driver, net in nets.items()}


def read_warnings(log):
    """Warnings of each read of a SPEF file in a timing log, by the file's
    scene; a read's warnings come before its 'measure: read' line."""
    need_file(log)
    counts = {}
    pending = 0
    for line in open(log):
        match = re.match(r"measure: read (\w+) ", line)
        if match:
            counts.setdefault(match.group(1), []).append(pending)
            pending = 0
        elif line.startswith("Warning") and "1010" not in line.split(":")[0]:
            pending += 1
    if set(counts) != {"flow", "signoff"}:
        raise MeasureError(f"{log}: reads of {sorted(counts)}")
    return counts


def handoff_worst(handoff, mode, corner):
    path = os.path.join(handoff, "timing", f"{mode}_{corner.lower()}_summary.txt")
    if not os.path.isfile(path):
        return None
    text = open(path).read()
    worst = re.findall(r"^worst slack (max|min) (\S+)", text, re.M)
    figures = dict(worst)
    if set(figures) != {"max", "min"}:
        raise MeasureError(f"{path}: no worst slack lines")
    return {key: float(value) for key, value in figures.items()}


def report(args):
    out = []
    nets = read_table(os.path.join(args.dir, "nets_flow.tsv"), ["net", "class", "cap_ff", "cap_signoff_ff", "res_ohm",
                                                                 "res_signoff_ohm"],
                      ["cap_ff", "cap_signoff_ff", "res_ohm", "res_signoff_ohm"]).set_index("net")
    extraction = os.path.join(args.dir, "nets.txt")
    need_file(extraction)
    out.append(open(extraction).read())

    need_file(os.path.join(args.signoff, "report.json"))
    figures = json.load(open(os.path.join(args.signoff, "report.json"))).get("figures", {})

    slack_rows = []
    annotation_rows = []
    unannotated = {}
    summary_rows = []
    for mode in args.modes:
        for corner in args.corners:
            stem = os.path.join(args.dir, "timing", f"{mode}_{corner}")
            worst = read_worst(stem)
            handoff = handoff_worst(args.handoff, mode, corner)
            for delay, word in (("max", "setup"), ("min", "hold")):
                key = f"{word}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise MeasureError(f"report.json has no {key}")
                flow = worst[(worst.scene == "flow") & (worst.delay == delay)]
                signoff = worst[(worst.scene == "signoff") & (worst.delay == delay)]
                if len(flow) != 1 or len(signoff) != 1:
                    raise MeasureError(f"{stem}.slack.tsv: no {delay} rows")
                flow_ps, signoff_ps = float(flow.worst_ps.iloc[0]), float(signoff.worst_ps.iloc[0])
                slack_rows.append([mode, corner, word, 1e3 * figures[key], signoff_ps, flow_ps, flow_ps - signoff_ps,
                                   handoff[delay] if handoff else "not written", int(flow.failing.iloc[0]),
                                   int(signoff.failing.iloc[0])])
            counts = read_annotation(stem)
            warnings = read_warnings(os.path.join(args.dir, "logs", f"timing_{mode}_{corner}.log"))
            row = [mode, corner]
            for scene in ("flow", "signoff"):
                names = [name for section, name in counts[scene]["names"]]
                loads = netlist_loads(args.netlist, [name for name in names if "/" in name])
                loaded = sum(1 for net, count in loads.values() if count > 0)
                row += [max(warnings[scene]), counts[scene]["unannotated"], counts[scene]["partial"], loaded]
                for name in names:
                    kind = ("loaded" if loads[name][1] else "no load") if name in loads else "input port"
                    unannotated.setdefault((scene, name), kind)
            annotation_rows.append(row)
            frame = load_paths(stem)
            summary = path_summary(frame)
            for delay, word in (("max", "setup"), ("min", "hold")):
                group = summary[summary.delay == delay]
                if group.empty:
                    raise MeasureError(f"{stem}: no {word} paths")
                gap = group.flow - group.signoff
                summary_rows.append([mode, corner, word, len(group), float(group.signoff.min()), float(group.flow.min()),
                                     float(gap.mean()), float(gap.min()), float(gap.max()), float(group.cell.mean()),
                                     float(group.wire.mean()), float(group.launch.mean()), float(group.capture.mean())])
            if mode == args.modes[0] and corner == "SS":
                worst_setup = summary[summary.delay == "max"].sort_values("flow").iloc[0]
                out.append(worst_path_table(frame, nets, worst_setup.path,
                                            f"{args.label}: worst setup path of the flow SPEF at {mode} {corner}, "
                                            f"to {worst_setup.endpoint}"))
            summary.to_csv(stem + ".summary.tsv", sep="\t", index=False, float_format="%.3f")

    out.append(table(["mode", "corner", "check", "report.json", "sta sign-off", "sta flow", "flow - sign-off",
                      "hand-off (flow)", "failing flow", "failing sign-off"], slack_rows,
                     f"{args.label}: worst slack (ps) on each SPEF", digits=1))
    out.append(table(["mode", "corner", "flow read warnings", "flow unannotated", "flow partial", "flow loaded",
                      "sign-off read warnings", "sign-off unannotated", "sign-off partial", "sign-off loaded"],
                     annotation_rows, f"{args.label}: drivers without parasitics, final netlist read back "
                     "(loaded: unannotated drivers whose net has a load)"))
    kinds = {}
    for (scene, name), kind in unannotated.items():
        cell_pin = re.sub(r"\[\d+\]$", "", name.rsplit("/", 1)[-1]) if "/" in name else "port"
        kinds.setdefault((scene, cell_pin, kind), []).append(name)
    rows = [[scene, pin, kind, len(names), names[0]] for (scene, pin, kind), names in sorted(kinds.items())]
    out.append(table(["SPEF", "pin", "net", "drivers", "first"], rows, f"{args.label}: unannotated drivers by kind"))
    out.append(table(["mode", "corner", "check", "paths", "worst sign-off", "worst flow", "gap mean", "gap min",
                      "gap max", "cells", "wires", "launch", "capture"], summary_rows,
                     f"{args.label}: the worst paths of either file on both (ps, flow - sign-off; "
                     "cells, wires, launch and capture are mean differences of the path's parts)", digits=1))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="section", required=True)
    p = sub.add_parser("nets")
    p.add_argument("--reference", required=True)
    p.add_argument("--spef", nargs="+", required=True)
    p.add_argument("--out-dir", required=True)
    p = sub.add_parser("report")
    p.add_argument("--dir", required=True)
    p.add_argument("--label", required=True)
    p.add_argument("--modes", nargs="+", required=True)
    p.add_argument("--corners", nargs="+", required=True)
    p.add_argument("--signoff", required=True)
    p.add_argument("--handoff", required=True)
    p.add_argument("--netlist", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.section == "nets":
            os.makedirs(args.out_dir, exist_ok=True)
            text = compare_nets(args)
            target = os.path.join(args.out_dir, "nets.txt")
        else:
            text = report(args)
            target = args.out
    except (MeasureError, OSError, KeyError, ValueError) as error:
        print(f"measure_spef.py {args.section}: {error}", file=sys.stderr)
        sys.exit(1)
    with open(target + ".new", "w") as channel:
        channel.write(text)
    os.replace(target + ".new", target)
    print(text)


if __name__ == "__main__":
    main()

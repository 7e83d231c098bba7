#!/usr/bin/env python3
# ============================================================================
# measure_tables.py
# Plain text tables of the hold repair measurements
# ============================================================================
"""Tables from the raw measurement files of flow/measure_*.tcl and the
sign-off command's output.

Each section stops with a non-zero exit when one of its inputs is missing,
empty or lacks a column, or when a figure cannot be computed: no figure is
ever printed as zero in place of one that could not be read.

  measure_tables.py hold-cells --hold H --instances I --cts-hold-names N --out F
  measure_tables.py links --links L --endpoints E --chains C --out F
  measure_tables.py power --power P --clocks C --instances I --report R --limits T --out F
  measure_tables.py estimates --dir D --out F
"""

import argparse
import json
import math
import os
import sys
import tomllib

import numpy as np
import pandas as pd


class MeasureError(Exception):
    pass


def need_file(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise MeasureError(f"missing or empty input: {path}")
    return path


def read_table(path, columns, numeric=()):
    need_file(path)
    frame = pd.read_csv(path, sep="\t", keep_default_na=False, na_values=[""])
    lacking = [c for c in columns if c not in frame.columns]
    if lacking:
        raise MeasureError(f"{path}: no column {', '.join(lacking)}")
    if frame.empty:
        raise MeasureError(f"{path}: no rows")
    for column in numeric:
        values = pd.to_numeric(frame[column], errors="coerce")
        if values.isna().any():
            bad = frame.loc[values.isna()].iloc[0].to_dict()
            raise MeasureError(f"{path}: unreadable {column} in row {bad}")
        frame[column] = values
    return frame


def table(headers, rows, title=None, digits=None):
    """Plain text table; every cell must be given (None is refused)."""
    cells = []
    for row in rows:
        if any(value is None or (isinstance(value, float) and math.isnan(value)) for value in row):
            raise MeasureError(f"table {title!r}: a figure could not be computed: {row}")
        cells.append([fmt(value, digits) for value in row])
    widths = [max(len(str(h)), *(len(r[i]) for r in cells)) if cells else len(str(h)) for i, h in enumerate(headers)]
    lines = []
    if title:
        lines.append(title)
        lines.append("-" * len(title))
    lines.append("  ".join(str(h).ljust(widths[0]) if i == 0 else str(h).rjust(widths[i]) for i, h in enumerate(headers)))
    for row in cells:
        lines.append("  ".join(v.ljust(widths[0]) if i == 0 else v.rjust(widths[i]) for i, v in enumerate(row)))
    return "\n".join(lines) + "\n"


def fmt(value, digits=None):
    if isinstance(value, (float, np.floating)):
        if digits is not None:
            return f"{value:.{digits}f}"
        return f"{value:.1f}" if abs(value) >= 100 else f"{value:.2f}"
    return str(value)


def quantile(values, q):
    values = np.asarray(values, dtype=float)
    if values.size == 0:
        raise MeasureError("quantile of an empty set")
    return float(np.quantile(values, q, method="higher" if q >= 0.5 else "lower"))


def distribution(values):
    values = np.asarray(values, dtype=float)
    if values.size == 0:
        raise MeasureError("distribution of an empty set")
    return [values.size, float(values.mean()), quantile(values, 0.01), quantile(values, 0.05),
            float(np.median(values)), quantile(values, 0.95), quantile(values, 0.99), float(values.max())]


DIST_HEADERS = ["count", "mean", "p1", "p5", "p50", "p95", "p99", "max"]


# ----------------------------------------------------------------------------
# 1. Hold buffers by class
# ----------------------------------------------------------------------------

CLASS_NAMES = {
    "SI": "scan input (SI of a scan flop)",
    "D": "data input (D of a flop)",
    "macro": "macro input (SRAM pin)",
    "gate_enable": "clock gate enable (ICG ENA/SE)",
    "port": "output port",
    "other": "other",
}


def hold_cells(args):
    hold = read_table(args.hold, ["name", "master", "area_um2", "driver_kind", "classes", "sink_count", "sinks"],
                      ["area_um2", "sink_count"])
    insts = read_table(args.instances, ["instance", "master", "kind", "area_um2", "placed"], ["area_um2", "placed"])
    need_file(args.cts_hold_names)
    cts_names = {line.strip() for line in open(args.cts_hold_names) if line.strip()}
    if not cts_names:
        raise MeasureError(f"{args.cts_hold_names}: no names")

    out = []
    # Instances by kind
    rows = []
    for kind, group in insts.groupby("kind"):
        rows.append([kind, len(group), float(group.area_um2.sum())])
    rows.sort(key=lambda r: -r[2])
    rows.append(["all", len(insts), float(insts.area_um2.sum())])
    out.append(table(["kind", "instances", "area_um2"], rows, "Instances of the layout by kind (database)"))

    std = insts[~insts.kind.isin(["macro", "filler", "tap"])]
    std_taps = insts[~insts.kind.isin(["macro", "filler"])]
    hold_area = float(hold.area_um2.sum())
    hold_kind = insts[insts.kind == "hold"]
    if len(hold_kind) != len(hold):
        raise MeasureError(f"{len(hold_kind)} hold instances in the instance table, {len(hold)} in the hold table")
    rows = [
        ["standard cells, without taps and fillers", len(std), float(std.area_um2.sum())],
        ["standard cells with taps, without fillers", len(std_taps), float(std_taps.area_um2.sum())],
        ["hold* buffers", len(hold), hold_area],
        ["hold* share of standard-cell area (%)", "", 100.0 * hold_area / float(std.area_um2.sum())],
        ["hold* share of standard-cell count (%)", "", 100.0 * len(hold) / len(std)],
    ]
    out.append(table(["figure", "instances", "area_um2"], rows, "Standard-cell area and hold buffers"))

    # Exclusive classes: a buffer counts under the class of the timing
    # endpoints it reaches (inputs of logic gates are no endpoints, and are
    # left out when it reaches endpoints too); one reaching endpoints of
    # several classes counts once, under "mixed", with its combination
    # listed below; one reaching logic gates alone counts under "other"
    hold["stage"] = np.where(hold.name.isin(cts_names), "cts", "route")
    missing = cts_names - set(hold.name)

    def exclusive(classes):
        ends = [c for c in classes.split(",") if c != "other"]
        if not ends:
            return "other"
        return ends[0] if len(ends) == 1 else "mixed"

    hold["endpoint_classes"] = hold.classes.apply(lambda c: ",".join(x for x in c.split(",") if x != "other") or "other")
    hold["exclusive"] = hold.classes.apply(exclusive)
    rows = []
    for cls in ["SI", "D", "macro", "gate_enable", "port", "other", "mixed"]:
        group = hold[hold.exclusive == cls]
        if cls == "mixed":
            label = "mixed (several classes)"
        else:
            label = CLASS_NAMES[cls]
        rows.append([label, len(group), float(group.area_um2.sum()),
                     100.0 * len(group) / len(hold),
                     int((group.stage == "cts").sum()), int((group.stage == "route").sum())])
    rows.append(["all hold* buffers", len(hold), hold_area, 100.0,
                 int((hold.stage == "cts").sum()), int((hold.stage == "route").sum())])
    out.append(table(["class of the pins served", "buffers", "area_um2", "share_%", "from_cts", "from_route"], rows,
                     "Hold buffers by the class of the endpoint they serve (each buffer counted once)"))
    out.append(f"A buffer is traced forward through hold* buffers, and through other buffers and inverters,\n"
               f"to the pins it drives. It counts under the class of the endpoints among them (inputs of logic\n"
               f"gates are left out when it reaches an endpoint too), under 'mixed' when they are of several\n"
               f"classes, and under 'other' when it reaches logic gates alone. from_cts: the name\n"
               f"is among the {len(cts_names)} hold* buffers of the clock tree stage's database"
               f" ({len(missing)} of those are no longer in this layout); from_route: added later.\n")

    mixed = hold[hold.exclusive == "mixed"]
    if len(mixed):
        rows = [[combo, len(group), float(group.area_um2.sum())] for combo, group in mixed.groupby("endpoint_classes")]
        out.append(table(["endpoint classes reached", "buffers", "area_um2"], rows, "Mixed buffers by the classes they reach"))
    rows = [[combo, len(group), float(group.area_um2.sum())] for combo, group in hold.groupby("classes")]
    out.append(table(["all classes reached (other = logic gate inputs)", "buffers", "area_um2"], rows,
                     "Hold buffers by every class of pin reached"))

    # Non-exclusive: buffers reaching a class at all
    rows = []
    for cls in ["SI", "D", "macro", "gate_enable", "port", "other"]:
        group = hold[hold.classes.str.split(",").apply(lambda c: cls in c)]
        rows.append([CLASS_NAMES[cls], len(group), float(group.area_um2.sum())])
    out.append(table(["class", "buffers", "area_um2"], rows,
                     "Hold buffers that reach a class at all (a mixed buffer counts in each of its classes)"))

    # Sinks reached through other buffers or inverters, and what the
    # 'other' sinks are
    via = {}
    others = {}
    for sinks in hold.sinks:
        for sink in sinks.split(" "):
            cls, _, detail = sink.partition(":")
            if ">" in detail:
                via[cls] = via.get(cls, 0) + 1
            if cls == "other":
                last = detail.split(">")[-1]
                others[last] = others.get(last, 0) + 1
    rows = [[CLASS_NAMES[c], n] for c, n in sorted(via.items(), key=lambda kv: -kv[1])]
    if rows:
        out.append(table(["class", "sink pins"], rows,
                         "Sink pins reached through other (non-hold) buffers or inverters, by class"))
    if others:
        rows = [[key, n] for key, n in sorted(others.items(), key=lambda kv: -kv[1])[:15]]
        out.append(table(["master/pin", "sinks"], rows, "Sinks of class 'other' (most frequent): inputs of logic gates"))

    # Cell types
    rows = [[master, len(group), float(group.area_um2.sum())]
            for master, group in hold.groupby("master")]
    rows.sort(key=lambda r: -r[1])
    out.append(table(["master", "buffers", "area_um2"], rows, "Hold buffers by cell type"))

    # Chains of hold buffers
    roots = hold[hold.driver_kind != "hold"]
    rows = [["hold chains (first buffer not driven by a hold buffer)", len(roots)],
            ["buffers per chain, mean", len(hold) / len(roots)]]
    drivers = roots.driver_kind.value_counts().head(8)
    for kind, count in drivers.items():
        rows.append([f"chains driven by {kind}", int(count)])
    out.append(table(["figure", "value"], rows, "Chains of hold buffers"))
    return "\n".join(out)


# ----------------------------------------------------------------------------
# 2. Chain links before repair
# ----------------------------------------------------------------------------

def slack_row(label, slacks):
    slacks = np.asarray(slacks, dtype=float)
    if slacks.size == 0:
        raise MeasureError(f"no slacks for {label}")
    return [label, slacks.size, int((slacks < 0).sum()), int(((slacks >= 0) & (slacks < 10)).sum()),
            int((slacks >= 10).sum()), float(slacks.min()), float(np.median(slacks))]


SLACK_HEADERS = ["group", "endpoints", "failing<0", "0..10ps", ">=10ps", "min_ps", "median_ps"]


def links(args):
    columns = ["launch", "capture", "clock", "launch_leaf", "capture_leaf", "launch_gate", "capture_gate",
               "cells_between", "slack_ps", "launch_early_ps", "launch_late_ps", "capture_early_ps", "capture_late_ps"]
    frame = read_table(args.links, columns, ["cells_between", "slack_ps", "launch_early_ps", "launch_late_ps",
                                             "capture_early_ps", "capture_late_ps"])
    ends = read_table(args.endpoints, ["endpoint", "class", "slack_ps"], ["slack_ps"])
    need_file(args.chains)

    out = []
    # Cross-check with the stitching record
    pairs = set()
    chain = None
    chains = 0
    for line in open(args.chains):
        if line.startswith("chain"):
            chain = []
            chains += 1
        elif line.strip():
            name = line.strip().replace("\\", "")
            if chain:
                pairs.add((chain[-1], name))
            chain.append(name)
    found = set(zip(frame.launch, frame.capture))
    out.append(table(["figure", "value"], [
        ["chain links in the database (QN -> SI through buffers/inverter pairs)", len(frame)],
        ["links in scan_chains.txt", len(pairs)],
        ["database links also in scan_chains.txt", len(found & pairs)],
        ["database links not in scan_chains.txt", len(found - pairs)],
        ["scan_chains.txt links not in the database", len(pairs - found)],
        ["links with cells between QN and SI (setup repair's inverter pairs)", int((frame.cells_between > 0).sum())],
    ], "Chain links"))

    same_leaf = frame.launch_leaf == frame.capture_leaf
    same_gate = frame.launch_gate == frame.capture_gate
    groups = [
        ("same leaf clock net", same_leaf),
        ("different leaf, same clock gate", ~same_leaf & same_gate),
        ("different clock gate (or gated/ungated)", ~same_gate),
        ("  of which: both gated by ICGs", ~same_gate & ~frame.launch_gate.str.startswith("port:")
         & ~frame.capture_gate.str.startswith("port:")),
        ("  of which: one side ungated", ~same_gate & (frame.launch_gate.str.startswith("port:")
                                                       ^ frame.capture_gate.str.startswith("port:"))),
        ("different leaf clock net (any)", ~same_leaf),
        ("all chain links", same_leaf | ~same_leaf),
    ]
    rows = [slack_row(label, frame.slack_ps[mask]) for label, mask in groups]
    captures = set(frame.capture + "/SI")
    heads = (ends["class"] == "SI") & ~ends.endpoint.isin(captures)
    rows.append(slack_row("chain heads (SI fed from scan_in ports)", ends.slack_ps[heads]))
    for cls, label in [("D", "data inputs (D), all"), ("macro", "macro inputs"), ("gate_enable", "clock gate enables"),
                       ("port", "output ports")]:
        rows.append(slack_row(label, ends.slack_ps[ends["class"] == cls]))
    out.append(table(SLACK_HEADERS, rows,
                     "FF hold slack before repair (clock tree stage's database, hold* buffers removed, placement estimate)"))

    # Clock arrival difference, capture minus launch
    mid = (frame.capture_early_ps + frame.capture_late_ps) / 2 - (frame.launch_early_ps + frame.launch_late_ps) / 2
    hold_view = frame.capture_late_ps - frame.launch_early_ps
    cross = ~same_leaf
    rows = []
    for label, values in [("cross-leaf, mid-point arrivals", mid[cross]),
                          ("cross-leaf, capture late - launch early", hold_view[cross]),
                          ("cross-gate, mid-point arrivals", mid[~same_gate]),
                          ("same leaf, mid-point arrivals", mid[same_leaf])]:
        values = np.asarray(values)
        rows.append([label, values.size, float(values.min()), quantile(values, 0.05), quantile(values, 0.25),
                     float(np.median(values)), quantile(values, 0.75), quantile(values, 0.95), float(values.max())])
    out.append(table(["capture - launch clock arrival (ps, FF)", "links", "min", "p5", "p25", "p50", "p75", "p95", "max"],
                     rows, "Clock arrival difference of chain links at FF (rising edge at CLK)"))

    edges = [-np.inf, -20, -10, 0, 10, 20, 30, 40, 60, np.inf]
    bins = pd.cut(mid[cross], edges, right=False)
    rows = []
    for interval, group in frame[cross].groupby(bins, observed=False):
        if len(group) == 0:
            continue
        rows.append([str(interval), len(group), int((group.slack_ps < 0).sum()),
                     int(((group.slack_ps >= 0) & (group.slack_ps < 10)).sum()), float(np.median(group.slack_ps))])
    out.append(table(["capture - launch (ps)", "links", "failing<0", "0..10ps", "median_slack"], rows,
                     "Cross-leaf links by clock arrival difference (mid-point), FF slack before repair"))
    return "\n".join(out)


# ----------------------------------------------------------------------------
# 3. Power by group
# ----------------------------------------------------------------------------

def power(args):
    tsv = read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                     ["internal_w", "switching_w", "leakage_w", "total_w"])
    insts = read_table(args.instances, ["instance", "master", "kind", "area_um2"], ["area_um2"])
    need_file(args.clocks)
    groups = {"clock": set(), "sequential": set()}
    for line in open(args.clocks):
        parts = line.split(" ", 2)
        if parts[0] == "GROUP" and len(parts) == 3:
            groups.setdefault(parts[1], set()).add(parts[2].strip())
    if not groups["clock"] or not groups["sequential"]:
        raise MeasureError(f"{args.clocks}: no GROUP clock or GROUP sequential lines")
    need_file(args.report)
    figures = json.load(open(args.report)).get("figures", {})
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    lacking = [k for k in keys if not isinstance(figures.get(k), (int, float))]
    if lacking:
        raise MeasureError(f"{args.report}: no figure {', '.join(lacking)}")
    need_file(args.limits)
    limits = tomllib.load(open(args.limits, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        raise MeasureError(f"{args.limits}: no [power] macro_mw")

    merged = tsv.merge(insts[["instance", "kind"]], on="instance", how="left")
    unknown = merged[merged.kind.isna()]
    if len(unknown):
        raise MeasureError(f"{len(unknown)} power instances not in the layout, e.g. {unknown.instance.iloc[0]}")
    if len(insts) != len(tsv):
        raise MeasureError(f"{len(insts)} instances in the layout, {len(tsv)} in the power table")

    group_of = {"clock_buffer": "clock network", "clock_gate": "clock network", "sequential": "sequential",
                "hold": "hold buffers", "combinational": "other combinational", "tie": "other combinational",
                "macro": "macros", "tap": "taps and fillers", "filler": "taps and fillers"}
    merged["group"] = merged.kind.map(group_of)
    if merged.group.isna().any():
        raise MeasureError(f"unmapped kinds: {sorted(set(merged.kind[merged.group.isna()]))}")

    macro_cells = merged[merged.kind == "macro"]
    config_mw = 0.0
    for cell in macro_cells.cell:
        if cell not in macro_mw:
            raise MeasureError(f"no macro_mw for {cell} in {args.limits}")
        config_mw += float(macro_mw[cell])

    out = []
    rows = []
    order = ["clock network", "sequential", "hold buffers", "other combinational", "macros", "taps and fillers"]
    for name in order:
        group = merged[merged.group == name]
        rows.append([name, len(group), 1e3 * group.internal_w.sum(), 1e3 * group.switching_w.sum(),
                     1e3 * group.leakage_w.sum(), 1e3 * group.total_w.sum()])
    rows.append(["macros' stated power (power.macro_mw)", len(macro_cells), "", "", "", config_mw])
    total = 1e3 * merged.total_w.sum() + config_mw
    rows.append(["total", len(merged), 1e3 * merged.internal_w.sum(), 1e3 * merged.switching_w.sum(),
                 1e3 * merged.leakage_w.sum(), total])
    out.append(table(["group (mW at SS, workload)", "instances", "internal", "switching", "leakage", "total"], rows,
                     "Power by group, from the sign-off's instance table", digits=4))
    logic = merged[merged.kind != "macro"]
    rows = []
    for name in order[:4]:
        group = merged[merged.group == name]
        rows.append([name, 100.0 * group.total_w.sum() / logic.total_w.sum(),
                     100.0 * group.leakage_w.sum() / logic.leakage_w.sum()])
    out.append(table(["group", "share of logic power %", "share of logic leakage %"], rows,
                     "Shares of the standard-cell power (macros left out)"))

    # Sign-off's grouping: clock = instances driving a clock, sequential =
    # registers (macros among them), macro = macros and their stated power
    so_clock = merged.instance.isin(groups["clock"])
    so_macro = merged.kind == "macro"
    so_seq = merged.instance.isin(groups["sequential"]) & ~so_macro & ~so_clock
    so_comb = ~so_clock & ~so_macro & ~so_seq
    checks = [
        ("power_mw", total),
        ("internal_power_mw", 1e3 * merged.internal_w.sum()),
        ("switching_power_mw", 1e3 * merged.switching_w.sum()),
        ("leakage_power_mw", 1e3 * merged.leakage_w.sum()),
        ("clock_power_mw", 1e3 * merged.total_w[so_clock].sum()),
        ("sequential_power_mw", 1e3 * merged.total_w[so_seq].sum()),
        ("combinational_power_mw", 1e3 * merged.total_w[so_comb].sum()),
        ("macro_power_mw", 1e3 * merged.total_w[so_macro].sum() + config_mw),
    ]
    rows = [[key, float(figures[key]), value, value - float(figures[key])] for key, value in checks]
    out.append(table(["report.json figure", "report_mw", "from_table_mw", "difference_mw"], rows,
                     "Sum check against report.json", digits=6))
    rows = [
        ["instances in sign-off's clock group", int(so_clock.sum())],
        ["  of them clock network here (tree/macro/root buffers, ICGs)", int((so_clock & (merged.group == "clock network")).sum())],
        ["clock network here, not in sign-off's clock group", int((~so_clock & (merged.group == "clock network")).sum())],
        ["sign-off sequential minus macros", int(so_seq.sum())],
        ["sequential here (flops)", int((merged.group == "sequential").sum())],
    ]
    out.append(table(["group membership", "instances"], rows, "Groups here against the sign-off's"))
    # Spare cells by role. A spare flop's internal power is its clock's, as
    # its data is tied; the wire and pin load that it adds to its leaf net
    # is charged to the tree's buffer and is estimated from the pin.
    spare = merged[merged.instance.str.startswith(args.spare_prefix + "_")]
    if len(spare):
        role = spare.instance.str.extract(r"_\d+_([a-z]+)", expand=False).fillna("other")
        role = role.replace({"inv": "gates", "buf": "gates", "nand": "gates", "nor": "gates", "aoi": "gates",
                             "oai": "gates", "xor": "gates", "xnor": "gates", "tie": "ties", "clock": "clock gate",
                             "flop": "flops"})
        rows = []
        for name in ["flops", "clock gate", "ties", "gates", "other"]:
            group = spare[role == name]
            if len(group):
                rows.append([name, len(group), 1e3 * group.internal_w.sum(), 1e3 * group.switching_w.sum(),
                             1e3 * group.leakage_w.sum(), 1e3 * group.total_w.sum()])
        rows.append(["all spares", len(spare), 1e3 * spare.internal_w.sum(), 1e3 * spare.switching_w.sum(),
                     1e3 * spare.leakage_w.sum(), 1e3 * spare.total_w.sum()])
        flops = int((role == "flops").sum())
        pin_mw = flops * args.clock_pin_ff * 1e-15 * args.volts ** 2 / (args.period_ns * 1e-9) * 1e3
        rows.append([f"clock pin load of the spare flops ({flops} x {args.clock_pin_ff} fF, estimate)", flops,
                     "", pin_mw, "", pin_mw])
        out.append(table(["spare cells (mW at SS, workload)", "instances", "internal", "switching", "leakage",
                          "total"], rows, "Spare cells, from the sign-off's instance table", digits=4))
    out.append("internal, switching and leakage in report.json cover the instance table only; power_mw and\n"
               "macro_power_mw add each macro's power.macro_mw from the limits file "
               f"({config_mw:.2f} mW for {len(macro_cells)} macros).\n")
    return "\n".join(out)


# ----------------------------------------------------------------------------
# 4. Estimate against extraction
# ----------------------------------------------------------------------------

def estimates(args):
    def load(name, corner):
        path = os.path.join(args.dir, f"final_{name}_{corner}.tsv")
        frame = read_table(path, ["endpoint", "class", "slack_ps"], ["slack_ps"])
        if frame.endpoint.duplicated().any():
            raise MeasureError(f"{path}: repeated endpoints")
        return frame.set_index("endpoint")

    out = []
    for corner, threshold in [("FF", args.threshold), ("SS", args.threshold), ("SS", args.threshold_ss)]:
        ext = load("signoff", corner)
        flow = load("flow", corner)
        stages = {"clock tree stage: placement estimate": load("placement", corner),
                  "route stage: global route estimate": load("global_route", corner),
                  "flow's own extraction (final.spef)": flow}
        for frame in stages.values():
            if set(frame.index) != set(ext.index):
                raise MeasureError(f"{corner}: endpoint sets differ between estimate and extraction")
        stage_margins = dict(zip(stages, args.stage_margins))
        macro_margins = dict(zip(stages, args.macro_margins if args.macro_margins else args.stage_margins))
        short = ext[ext.slack_ps < threshold]
        title = (f"{corner}: estimate minus extracted hold slack (ps) over the {len(short)} endpoints with sign-off "
                 f"extracted {corner} hold slack < {threshold:g} ps; positive = the estimate is optimistic")
        if len(short) == 0:
            out.append(title + "\n(no such endpoints)\n")
            continue
        rows = []
        margins = []
        for stage, frame in stages.items():
            diff = frame.slack_ps.loc[short.index] - short.slack_ps
            for cls in ["all", "SI", "D", "macro", "gate_enable", "port"]:
                values = diff if cls == "all" else diff[short["class"] == cls]
                if len(values) == 0:
                    continue
                rows.append([f"{stage} / {cls}"] + distribution(values))
            # Macro inputs get their own margin where the stage sets one
            margin = stage_margins[stage]
            allowed = diff * 0 + margin
            allowed[short["class"] == "macro"] = macro_margins[stage]
            label = f"{margin:g}" if macro_margins[stage] == margin else f"{margin:g}/{macro_margins[stage]:g}"
            margins.append([stage, len(diff), quantile(diff, 0.999), float(diff.max()), label,
                            100.0 * float((diff <= allowed).mean()), int((diff > allowed).sum()),
                            int((diff > 10).sum()), int((diff > 5).sum()), int((diff > 2).sum())])
        out.append(table(["estimate / endpoint class"] + DIST_HEADERS, rows, title))
        worst = []
        for stage, frame in stages.items():
            diff = (frame.slack_ps.loc[short.index] - short.slack_ps).sort_values(ascending=False)
            for endpoint, value in diff.head(4).items():
                worst.append([stage.split(":")[0], endpoint, short.loc[endpoint, "class"],
                              float(frame.slack_ps.loc[endpoint]), float(short.slack_ps.loc[endpoint]), float(value)])
        out.append(table(["stage", "endpoint", "class", "estimate", "extracted", "optimism"], worst,
                         f"{corner}: most optimistic short paths of each stage (< {threshold:g} ps)"))
        out.append(table(["stage", "short paths", "margin for 99.9%", "margin for 100%", "stage margin",
                          "covered %", "not covered", "optimism>10", ">5", ">2"],
                         margins, f"{corner}: margin that covers the estimate's optimism on short paths (< {threshold:g} ps)"))

    # The flow's SPEF against sign-off's, every endpoint
    rows = []
    for corner in ["FF", "SS"]:
        ext = load("signoff", corner)
        flow = load("flow", corner)
        diff = flow.slack_ps.loc[ext.index] - ext.slack_ps
        rows.append([f"{corner} all endpoints"] + distribution(diff))
        short = ext.slack_ps < args.threshold
        if short.any():
            rows.append([f"{corner} short (< {args.threshold:g} ps)"] + distribution(diff[short]))
    out.append(table(["flow final.spef minus sign-off SPEF"] + DIST_HEADERS, rows,
                     "Flow's extraction against sign-off's (hold slack, ps)"))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="section", required=True)
    p = sub.add_parser("hold-cells")
    p.add_argument("--hold", required=True)
    p.add_argument("--instances", required=True)
    p.add_argument("--cts-hold-names", required=True)
    p = sub.add_parser("links")
    p.add_argument("--links", required=True)
    p.add_argument("--endpoints", required=True)
    p.add_argument("--chains", required=True)
    p = sub.add_parser("power")
    p.add_argument("--power", required=True)
    p.add_argument("--clocks", required=True)
    p.add_argument("--instances", required=True)
    p.add_argument("--report", required=True)
    p.add_argument("--limits", required=True)
    p.add_argument("--spare-prefix", default="spare")
    p.add_argument("--clock-pin-ff", type=float, default=0.448, help="clock pin capacitance of a spare flop")
    p.add_argument("--volts", type=float, default=0.63, help="supply of the power corner")
    p.add_argument("--period-ns", type=float, default=1.111, help="core clock period")
    p = sub.add_parser("estimates")
    p.add_argument("--dir", required=True)
    p.add_argument("--threshold", type=float, default=30.0)
    p.add_argument("--threshold-ss", type=float, default=60.0)
    p.add_argument("--stage-margins", type=float, nargs=3, required=True,
                   help="hold margins (ps) of the clock tree stage, the route stage and its extracted repair")
    p.add_argument("--macro-margins", type=float, nargs=3,
                   help="the same at macro inputs, where they differ")
    for p in sub.choices.values():
        p.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = {"hold-cells": hold_cells, "links": links, "power": power, "estimates": estimates}[args.section](args)
    except (MeasureError, OSError, KeyError, ValueError) as error:
        print(f"measure_tables.py {args.section}: {error}", file=sys.stderr)
        sys.exit(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as channel:
        channel.write(text)
    os.replace(args.out + ".new", args.out)
    print(text)


if __name__ == "__main__":
    main()

# ============================================================================
# gds_layers.py
# Layer-by-layer comparison of a revision's GDS with the base
# ============================================================================

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# Names given by klayout -rd
names = ("base", "revised", "top", "report", "allowed", "platform", "tile", "threads")
given = {name: globals().get(name, "") for name in names}
missing = [name for name in ("base", "revised", "top", "report") if not given[name]]
if missing:
    sys.exit(f"error: no value for {', '.join(missing)}")
platform = given["platform"] or os.environ.get("PLATFORM_DIR", "")
tile_um = float(given["tile"] or 50.0)
threads = int(given["threads"] or 2)
started = time.time()


def fail(text):
    print(f"GDS layers: cannot run: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer names of the kit
# ----------------------------------------------------------------------------

# The kit's layer properties name each layer and purpose, as in
# "19 / 0 M1 drawing"
layer_names = {}
properties = os.path.join(platform, "KLayout", "asap7.lyp")
try:
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
        if source and label:
            layer_names[(int(source.group(1)), int(source.group(2)))] = label.group(1).strip()
except (OSError, ElementTree.ParseError) as error:
    fail(f"layer names from {properties}: {error}")
if not layer_names:
    fail(f"no layer names in {properties}")

# An all-layer revision may change any layer, which "all" says
allowed = set()
any_layer = given["allowed"].strip() == "all"
for item in [] if any_layer else given["allowed"].replace(",", " ").split():
    match = re.fullmatch(r"(\d+)/(\d+)", item)
    if not match:
        fail(f"allowed layer {item} is not LAYER/DATATYPE")
    allowed.add((int(match.group(1)), int(match.group(2))))

# ----------------------------------------------------------------------------
# Both layouts
# ----------------------------------------------------------------------------

layouts = {}
tops = {}
for role in ("base", "revised"):
    layout = pya.Layout()
    try:
        layout.read(given[role])
    except RuntimeError as error:
        fail(f"{given[role]}: {error}")
    if not layout.has_cell(given["top"]):
        fail(f"{given[role]} has no cell {given['top']}")
    layouts[role] = layout
    tops[role] = layout.cell(given["top"])
dbu = layouts["base"].dbu
if abs(layouts["revised"].dbu - dbu) > 1e-12:
    fail(f"database units differ ({dbu} and {layouts['revised'].dbu} um)")
read_seconds = time.time() - started

specs = sorted({(info.layer, info.datatype) for layout in layouts.values() for info in layout.layer_infos()})
if any_layer:
    allowed = set(specs)


def layer_index(role, spec):
    index = layouts[role].find_layer(*spec)
    if index is None:
        index = layouts[role].layer(*spec)
    return index


# ----------------------------------------------------------------------------
# Shapes: merged XOR of the flattened top cells, tile by tile
# ----------------------------------------------------------------------------

# Each tile sees the shapes that touch it, so the XOR is clipped to the tile
# to avoid counting a shape that spans two tiles twice
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.tile_size(tile_um, tile_um)
processor.threads = threads
differences = {}
for number, spec in enumerate(specs):
    processor.input(f"base{number}", tops["base"].begin_shapes_rec(layer_index("base", spec)))
    processor.input(f"revised{number}", tops["revised"].begin_shapes_rec(layer_index("revised", spec)))
    differences[spec] = pya.Region()
    processor.output(f"difference{number}", differences[spec])
    processor.queue(f"_output(difference{number}, (base{number} ^ revised{number}) & _tile)")
processor.execute("layer comparison")
shape_seconds = time.time() - started - read_seconds

# ----------------------------------------------------------------------------
# Texts: labels by string and place
# ----------------------------------------------------------------------------

text_differences = {}
text_boxes = {}
for spec in specs:
    found = {}
    for role in ("base", "revised"):
        texts = pya.Texts(tops[role].begin_shapes_rec(layer_index(role, spec)))
        found[role] = collections.Counter((text.string, text.x, text.y) for text in texts.each())
    changed = (found["base"] - found["revised"]) + (found["revised"] - found["base"])
    text_differences[spec] = sum(changed.values())
    box = pya.Box()
    for string, x, y in changed:
        box += pya.Point(x, y)
    text_boxes[spec] = box
text_seconds = time.time() - started - read_seconds - shape_seconds

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines = [
    f"base     {given['base']}",
    f"revised  {given['revised']}",
    f"allowed  {'all' if any_layer else ', '.join(f'{layer}/{datatype}' for layer, datatype in sorted(allowed)) or 'none'}",
    "",
    f"{'layer':<8} {'name':<18} {'differs':<8} {'area um2':>12} {'texts':>7}  {'bounding box of differences (um)':<44} allowed",
]
differing = []
outside = []
for spec in specs:
    region = differences[spec]
    differs = not region.is_empty() or text_differences[spec] > 0
    box = region.bbox() + text_boxes[spec]
    extent = ""
    if not box.empty():
        box = box.to_dtype(dbu)
        extent = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
    if differs:
        differing.append(spec)
        if spec not in allowed:
            outside.append(spec)
    name = layer_names.get(spec, "not in the kit")
    lines.append(f"{spec[0]:>3}/{spec[1]:<4} {name:<18} {'yes' if differs else 'no':<8} "
                 f"{region.area() * dbu * dbu:12.4f} {text_differences[spec]:7d}  {extent:<44} "
                 f"{'yes' if spec in allowed else 'no'}")



def listed(items):
    return ", ".join(f"{layer}/{datatype} {layer_names.get((layer, datatype), '')}".strip()
                     for layer, datatype in items) or "none"


lines += [
    "",
    f"GDS layers compared      {len(specs):>6}  no limit",
    f"GDS layers differing     {len(differing):>6}  no limit  ({listed(differing)})",
    f"GDS layers not allowed   {len(outside):>6}  limit 0   ({listed(outside)})  "
    f"{'pass' if not outside else 'FAIL'}",
    f"GDS comparison time      {time.time() - started:6.0f}  no limit  (s: read {read_seconds:.0f}, shapes {shape_seconds:.0f} in "
    f"{tile_um:.0f} um tiles on {threads} threads, texts {text_seconds:.0f})",
]
try:
    with open(given["report"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {given['report']}: {error.strerror}")
print("\n".join(lines))
sys.exit(1 if outside else 0)

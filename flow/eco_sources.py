#!/usr/bin/env python3
# ============================================================================
# eco_sources.py
# Design description of a patched source copy
# ============================================================================

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="folder of the patched copy, from the project root")
parser.add_argument("--list", action="store_true", help="print the copy's RTL files and change nothing")
args = parser.parse_args()

path = os.path.join(args.root, "design.json")
with open(path) as handle:
    design = json.load(handle)

if args.list:
    print(" ".join(design["files"]))
    raise SystemExit(0)


def moved(name):
    return os.path.join(args.root, name)


# Paths of the copy
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
design["model"] = moved(design["model"])

# The bench reads its vectors from the copy
case_dir = moved("tests/cases") + "/"
bench["plusargs"] = [f"{entry} +cases={case_dir}" for entry in bench["plusargs"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

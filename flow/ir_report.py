#!/usr/bin/env python3
# ============================================================================
# ir_report.py
# IR drop report of a revision from its sign-off run
# ============================================================================

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's final DEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # ------------------------------------------------------------------------
    # Run and layout
    # ------------------------------------------------------------------------

    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"{report_path} not found: run the sign-off of this revision first")
    report = json.load(open(report_path))

    # The drop must come from this layout, so the run's own record of its
    # DEF is compared with the file that is handed over
    layout_digest = digest(arguments.def_file)
    run_digest = report.get("inputs", {}).get(os.path.normpath(arguments.def_file))
    if run_digest is None:
        sys.exit(f"{report_path}: the run did not read {arguments.def_file}")
    if run_digest != layout_digest:
        sys.exit(f"{report_path}: the run read another {arguments.def_file} (sha256 {run_digest[:12]}, "
                 f"now {layout_digest[:12]}): run the sign-off again")

    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        sys.exit(f"{report_path}: the IR drop check did not run")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    lines = [f"IR drop of {report.get('name', '?')}, static, from {arguments.signoff}",
             f"layout {arguments.def_file} sha256 {layout_digest}",
             f"sign-off verdict {report.get('verdict', '?')}, IR drop check {check['status']}",
             ""]
    for item in check.get("items", []):
        lines.append(f"{item['name']:<10} {item['status']:<5} {item['text']}")
    for note in check.get("notes", []):
        lines.append(f"note: {note}")

    for rail in ("VDD", "VSS"):
        log_path = os.path.join(arguments.signoff, "ir", f"{rail}.log")
        if not os.path.exists(log_path):
            sys.exit(f"{log_path} not found")
        lines += ["", f"{rail} analysis log", ""]
        lines += [line.rstrip() for line in open(log_path) if line.strip()]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    for item in check.get("items", []):
        print(f"{item['name']}: {item['text']}")


if __name__ == "__main__":
    main()

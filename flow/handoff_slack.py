#!/usr/bin/env python3
# ============================================================================
# handoff_slack.py
# Hand-off timing reports against the sign-off slacks
# ============================================================================

import argparse
import json
import re
import sys

SUMMARY = re.compile(r"^worst slack (max|min) (-?[0-9.]+|INF)$")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The hand-off timing report of one mode and corner gives its worst setup
# (max) and hold (min) slack in ps
def read_summary(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            match = SUMMARY.match(line.strip())
            if match:
                if match.group(2) == "INF":
                    sys.exit(f"{path}: worst {match.group(1)} slack is unconstrained")
                slacks[match.group(1)] = float(match.group(2))
    for delay in ("max", "min"):
        if delay not in slacks:
            sys.exit(f"{path}: no worst {delay} slack")
    return slacks


# The sign-off run's figures, in ns, by mode and corner
def read_signoff(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"{path}: no figures")
    return figures

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--summaries", nargs="+", required=True, help="MODE_CORNER_summary.txt files")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference, ps")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    figures = read_signoff(arguments.signoff)
    lines = [f"{'Revision':<10}{'Mode':<7}{'Corner':<8}{'Check':<7}{'Hand-off':>10}{'Sign-off':>10}{'Difference':>12}  Verdict"]
    failures = 0
    for path in arguments.summaries:
        name = re.search(r"([a-z]+)_([a-z]+)_summary\.txt$", path)
        if not name:
            sys.exit(f"{path}: not a MODE_CORNER_summary.txt file")
        mode, corner = name.group(1), name.group(2).upper()
        slacks = read_summary(path)
        for delay, check in (("max", "setup"), ("min", "hold")):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                sys.exit(f"{arguments.signoff}: no figure {key}")
            signoff = 1000.0 * figures[key]
            handoff = slacks[delay]
            difference = handoff - signoff
            verdict = "pass"
            if handoff < 0:
                verdict = "fail: negative"
            elif abs(difference) > arguments.tolerance:
                verdict = f"fail: over {arguments.tolerance:g} ps"
            if verdict != "pass":
                failures += 1
            lines.append(f"{arguments.revision:<10}{mode:<7}{corner:<8}{check:<7}{handoff:>10.1f}{signoff:>10.1f}{difference:>+12.1f}  {verdict}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(f"handoff_slack: {failures} figures of {arguments.revision} fail")


if __name__ == "__main__":
    main()

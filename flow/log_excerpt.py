#!/usr/bin/env python3
# ============================================================================
# log_excerpt.py
# Check lines of a sign-off make log, for runs/
# ============================================================================

import argparse
import re
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of make signoff")
parser.add_argument("--header", required=True, help="what ran, where and at which commit")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Verdicts and check lines of the sign-off command, figure lines of the own
# checks and the GDS layer comparison. The equivalence tool's own lines
# stay out, since its logs are kept with the tool commands.
KEEP = re.compile(r"^(SIGNOFF |PASS  |FAIL  |N/A   |OPEN  )|limit +[0-9]|no limit"
                  r"|GDS layers|spare cells: |cannot run|^make.*Error")
CLUSTER_ROW = re.compile(r"^spare_\d\d ")
STAMP = re.compile(r"\[\d{4}-\d\d-\d\d [\d:.]+\] \[info\] \[\w+\] ")

lines = []
with open(args.log, errors="replace") as handle:
    for line in handle:
        line = line.rstrip("\n")
        if KEEP.search(line) and not CLUSTER_ROW.match(line):
            lines.append(STAMP.sub("", line)[:220])
if not lines:
    raise SystemExit(f"log_excerpt: cannot run: no check lines in {args.log}")

header = args.header + " Written by flow/log_excerpt.py from the make log; the spare check's rows by cluster are left out."
with open(args.output, "w") as handle:
    handle.write("\n".join(textwrap.wrap(header, 76)) + "\n\n" + "\n".join(lines) + "\n")
print(f"log_excerpt: {len(lines)} lines")

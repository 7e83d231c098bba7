#!/usr/bin/env bash
# ============================================================================
# equivalence.sh
# eqcheck of a layout netlist against the RTL
# ============================================================================

set -euo pipefail

# Called from the Makefile with TOP, LANES, RTL_FILES, NETLIST, STAGES,
# WORK_DIR, PLATFORM_DIR and THREADS in the environment, and REGISTER_MAP
# for a revision on spare flops
scan_enable=${SCAN_ENABLE:-scan_en}
scan_outputs=${SCAN_OUTPUTS:-scan_out}
wall_seconds=${WALL_SECONDS:-300}
tools_dir=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with the inputs one below
work=$(realpath -m "$WORK_DIR")
rm -rf "$work"
mkdir -p "$work/inputs"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The same slow-corner views as synthesis, macros last
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for flavor in RVT LVT; do
  libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_64x256; do
  libraries+=("$lib_dir/$macro.lib")
done

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------

# The scan outputs are tied low in the RTL and carry the chains in the
# netlist, so both sides lose them. The job holds scan_en low.
flags=()
for library in "${libraries[@]}"; do
  flags+=(--lib "$library")
done
for port in $scan_outputs; do
  flags+=(--remove-port "$port")
done

gatesyn ref --top "$TOP" -G "LANES=$LANES" "${flags[@]}" \
  -o "$work/inputs/reference.v" --findings "$work/inputs/reference.findings" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# A metal-only revision keeps new registers in spare flops. eqcheck pairs
# registers by name, so each such flop takes its register's name in the
# copy, from REGISTER_MAP (lines of spare flop and register).
python3 - "$NETLIST" "$work/inputs/netlist.v" "${REGISTER_MAP:-}" $scan_outputs <<'PYTHON'
import re
import sys

source, target, register_map, *ports = sys.argv[1:]
text = open(source).read()
if register_map:
    for line in open(register_map):
        if not line.strip():
            continue
        flop, register = line.split()
        text, count = re.subn(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(flop), lambda found: f"{found.group(1)}\\{register} {found.group(2)}",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no flop {flop} in {source}")
start = text.index("(")
end = text.index(");", start)
names = [name.strip() for name in text[start + 1:end].split(",")]
kept = [name for name in names if name not in ports]
text = text[:start + 1] + ",\n    ".join(kept) + text[end:]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output {port} in {source}")
open(target, "w").write(text)
PYTHON

# Synthesis stages guide the search
cp -r "$STAGES" "$work/inputs/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

clocks=$(python3 -c 'import json; print(", ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$TOP|g" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@SCAN_ENABLE@|$scan_enable|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@WALL_SECONDS@|$wall_seconds|" \
    "$tools_dir/equivalence.yaml" > "$work/job.yaml"

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference.
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "equivalence: eqcheck exit $status after $(( $(date +%s) - start )) s, log in $work"
tail -5 run.log
exit $status

#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and checks the protocol models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
jobs=${MODEL_JOBS:-4}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

if ! command -v rumur > /dev/null; then
  echo "rumur not found, installing the Debian package"
  apt-get install -y rumur > /dev/null || { echo "FAIL rumur could not be installed"; exit 1; }
fi

# ----------------------------------------------------------------------------
# One check: name, model, deadlock mode, then constant overrides NAME=VALUE
# ----------------------------------------------------------------------------

check() {
  local name=$1 model=$2 deadlock=$3
  shift 3
  local source=$out/$name.m
  cp "$model" "$source"
  local setting
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    sed -i -E "s/^(const ${key} +: )[^;]+;/\1${value};/" "$source"
    grep -q -E "^const ${key} +: ${value};" "$source" || { echo "FAIL $name: no constant $key"; return; }
  done

  if ! rumur --deadlock-detection "$deadlock" --threads 1 "$source" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur"
    return
  fi
  if ! gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "FAIL $name: gcc"
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))
  local states
  states=$(grep -o -E '[0-9]+ states' "$out/$name.log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "FAIL $name: over ${limit} s"
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name: $(grep -m1 -E 'Assertion failed|invariant|deadlock|violated|out-of-range|undefined|not hit' "$out/$name.log" | sed 's/^[[:space:]]*//') (see $out/$name.log)"
  else
    printf "pass %-28s %14s %5d s\n" "$name" "$states" "$elapsed"
  fi
}

# Checks run in parallel, at most $jobs at a time, each verifier on one thread
names=()


queue_check() {
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  names+=("$1")
  check "$@" > "$out/$1.result" &
}

# ----------------------------------------------------------------------------
# Message model: every schedule and host-value form, three and four ranks
# ----------------------------------------------------------------------------

messages=$here/scan_messages.m
for ranks in 3 4; do
  queue_check "sequential_inclusive_p$ranks"  "$messages" stuck RANKS=$ranks SCHEDULE=0 EXCLUSIVE=false SUBTRACT=false COLLECTIVES=3
  queue_check "sequential_held_p$ranks"       "$messages" stuck RANKS=$ranks SCHEDULE=0 EXCLUSIVE=true  SUBTRACT=false COLLECTIVES=3
  queue_check "sequential_subtract_p$ranks"   "$messages" stuck RANKS=$ranks SCHEDULE=0 EXCLUSIVE=true  SUBTRACT=true  COLLECTIVES=3
  queue_check "doubling_inclusive_p$ranks"    "$messages" stuck RANKS=$ranks SCHEDULE=1 EXCLUSIVE=false SUBTRACT=false COLLECTIVES=3
  queue_check "doubling_subtract_p$ranks"     "$messages" stuck RANKS=$ranks SCHEDULE=1 EXCLUSIVE=true  SUBTRACT=true  COLLECTIVES=3
  queue_check "shifted_exclusive_p$ranks"     "$messages" stuck RANKS=$ranks SCHEDULE=2 EXCLUSIVE=true  SUBTRACT=false COLLECTIVES=3
done

# ----------------------------------------------------------------------------
# Pipeline model: forwarding and the service walk, register accesses and a
# restart, and the queue under strict priority and under any order
# ----------------------------------------------------------------------------

pipeline=$here/header_pipeline.m
queue_check pipeline_service  "$pipeline" off SEGMENTS=2 COLLECTIVES=2 EXTRA_ITEMS=2
queue_check pipeline_restart  "$pipeline" off SEGMENTS=1 COLLECTIVES=2 EXTRA_ITEMS=0 CONFIG_ACCESSES=2 RESTART=true
queue_check pipeline_strict   "$pipeline" off SEGMENTS=1 COLLECTIVES=2 EXTRA_ITEMS=6 CONFIG_ACCESSES=1
queue_check pipeline_any      "$pipeline" off SEGMENTS=1 COLLECTIVES=2 EXTRA_ITEMS=6 CONFIG_ACCESSES=1 ANY_ORDER=true

wait

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

failures=0
for name in "${names[@]}"; do
  cat "$out/$name.result"
  grep -q "^pass" "$out/$name.result" || failures=$((failures + 1))
done
if [ $failures -ne 0 ]; then
  echo "FAIL $failures model check(s)"
  exit 1
fi
echo "PASS protocol models"

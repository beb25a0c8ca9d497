#!/usr/bin/env bash
# ==============================================================================
# compare.sh    Bench runs of two RTL copies with outputs compared
# ==============================================================================

set -u

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: compare.sh REF NEW FOLDER [NEW_PATCH]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
ref=$1
new=$2
pair=$(realpath -m "$3")
patch=${4:-}
began=$(date +%s.%N)

# ------------------------------------------------------------------------------
# Pair of copies
# ------------------------------------------------------------------------------

for copy in "$ref" "$new"; do
  if [ ! -f "$copy/rtl/files.f" ]; then
    echo "FAIL no RTL copy at $copy"
    exit 1
  fi
done
"${PYTHON_EXE:-python3}" "$root/tests/port_compare/assemble.py" "$ref" "$new" "$pair" ${patch:+--patch "$patch"} ||
  exit 1

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

# BENCH_STOP, JOBS and BUILD_THREADS pass through from the caller
BENCH_SOURCES=$pair BENCH_BUILD=$pair/sim BENCH_PERIOD=${PORT_PERIOD:-6.25} \
  "$root/tools/bench_sim.sh" > "$pair/bench.log" 2>&1
status=$?
cat "$pair/bench.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A run counts as compared only if its log shows the comparison starting.
runs=$(grep -c -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$pair/tests/cases/bench_runs.txt")
passed=$(grep -c ' pass ' "$pair/sim/results.txt" 2> /dev/null)
compared=0
mismatched=0
first=""
while read -r name _; do
  log=$pair/sim/$name.log
  grep -q '^PORT COMPARE: from ' "$log" 2> /dev/null && compared=$((compared + 1))
  if grep -q '^PORT MISMATCH' "$log" 2> /dev/null; then
    mismatched=$((mismatched + 1))
    [ -n "$first" ] || first="$name: $(grep -m 1 '^PORT MISMATCH' "$log")"
  fi
done < "$pair/sim/results.txt"

seconds=$(printf '%.0f' "$(echo "$(date +%s.%N) - $began" | bc)")
summary="${passed:-0} of $runs runs passed, $mismatched with a port mismatch, $compared compared after reset, $seconds s"
if [ "$status" = 0 ] && [ "$runs" -gt 0 ] && [ "${passed:-0}" = "$runs" ] && [ "$compared" = "$runs" ] &&
   [ "$mismatched" = 0 ]; then
  echo "PASS port comparison: $summary"
  exit 0
fi
echo "FAIL port comparison: $summary"
[ -z "$first" ] || echo "first mismatch, $first"
exit 1

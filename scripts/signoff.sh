#!/bin/bash
# ==============================================================================
# signoff.sh    Chip from a clean build to GDS, sign-off and own checks
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-steps

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff-steps/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
  fi
  tail -n 30 "$log"
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

step synth   make synth
step final   make final
step picture make routed-picture
step routed  make route-check

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

step signoff signoff run signoff/esc_chip.toml

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

step scan      make scan-sim
step reset     make reset-sim
step clocks    make clock-report
step crossings make crossing-report
step ports     make port-report
step tm2       make tm2-check REPORT_GDS=build/flow/results/ihp-sg13g2/esc_chip/base/esc_chip.gds
step outline   make final-check
step cases     make report-cases

echo "signoff: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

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

# ------------------------------------------------------------------------------
# Release 1.1: the link-loss ECO on the released chip
# ------------------------------------------------------------------------------

eco_gds=build/flow/results/ihp-sg13g2/esc_chip/eco/esc_chip.gds

step eco           make eco
step eco_final     make eco-final
step release       make release-check
step eco_routed    make route-check FLOW_VARIANT=eco
step eco_equiv     make eqv-eco
step eco_equivbad  make eqv-eco-cases
step eco_signoff   signoff run signoff/esc_chip_eco.toml
step eco_scan      make scan-sim FLOW_VARIANT=eco
step eco_reset     make reset-sim-eco
step eco_mutants   make eco-mutants
step eco_clocks    make clock-report FLOW_VARIANT=eco
step eco_crossings make crossing-report FLOW_VARIANT=eco
step eco_ports     make port-report FLOW_VARIANT=eco
step eco_tm2       make tm2-check FLOW_VARIANT=eco REPORT_GDS=$eco_gds
step eco_outline   make final-check FLOW_VARIANT=eco

echo "signoff: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

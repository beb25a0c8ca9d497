#!/bin/bash
# ==============================================================================
# ci.sh    Checks run on every landing
# ==============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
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
  tail -n 25 "$log"
}

# Releases 1.5 and 1.6 run beside the rest as tracks of their own, each
# with its own counts, which are added in at the end. Release 1.5's port
# comparison and mutants, and release 1.4's flag mutants, run in make
# signoff, whose GDS sums pin those releases.
lowpower_track() {
  passed=0
  failed=0
  failures=()
  step lpsrc      make lowpower-synth
  step lpproof    make eqv-lowpower-synth
  step lpfunction signoff run signoff/esc_chip_lowpower.toml --only lock,design,bench \
                    --out build/signoff/ci-lowpower -j 4
  step lpearly    make lowpower-early FLOW_THREADS=4
  step lpcheck    make floorplan-check FLOW_VARIANT=lowpower FLOW_THREADS=4
  echo "$passed $failed ${failures[*]:-}" > build/ci/lowpower.counts
}

# Release 1.6: the patched sources' lock, design, bench and mutants, the
# synthesis and its proof, the read rule's bad schedule, placement with the
# early sign-off and the floorplan check.
grade175_track() {
  passed=0
  failed=0
  failures=()
  step g175src      make grade175-synth
  step g175proof    make eqv-175-synth
  step g175function signoff run signoff/esc_chip_175.toml --only lock,design,bench,mutants \
                      --out build/signoff/ci-175 -j 4
  step g175readrule make read-rule-cases
  step g175holds    make hold-probe
  step g175holdbad  make hold-probe-cases
  step g175early    make grade175-early FLOW_THREADS=4
  step g175check    make floorplan-check FLOW_VARIANT=grade175 FLOW_THREADS=4
  step g175resets   make reset-paths FLOW_VARIANT=grade175 REPORT_STAGE=3_place FLOW_THREADS=4
  step g175resetbad make reset-paths-cases FLOW_VARIANT=grade175 REPORT_STAGE=3_place FLOW_THREADS=4
  echo "$passed $failed ${failures[*]:-}" > build/ci/grade175.counts
}

# Both tracks start from the grade's patched sources, which are written
# here once, so that the two never write them at the same time.
step sources make grade-source

rm -f build/ci/lowpower.counts build/ci/grade175.counts
lowpower_track > build/ci/lowpower.out 2>&1 &
lowpower_pid=$!
grade175_track > build/ci/grade175.out 2>&1 &
grade175_pid=$!

# Sign-off of the sources, the testbench, its mutants and its coverage
step function signoff run signoff/esc_chip.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 8

# Full-size flow through detailed routing to the chip GDS
step synth     make synth
step place     make place
step floorplan make floorplan-check
step early     make early
step route     make final
step routed    make route-check

# The last netlist of the flow against the RTL
step equiv     make eqv EQV_NETLIST=build/flow/results/ihp-sg13g2/esc_chip/base/6_final.v
step equivbad  make eqv-cases

# Release 1.1: the ECO through its reroute and route check, its bench on the
# patched RTL, and its final netlist against the patched RTL. The proof is
# what catches a changed register left out of eco/link_lost.cones.
step eco       make eco
step ecorouted make route-check FLOW_VARIANT=eco
step ecobench  signoff run signoff/esc_chip_eco.toml --only lock,design,bench --out build/signoff/ci-eco -j 8
step ecofinal  make eco-final
step ecoequiv  make eqv-eco

# Release 1.2: the 160 MHz grade's sources, constraints, synthesis and bench
# at 6.25 ns
step gradesrc   make grade-synth
step gradebench signoff run signoff/esc_chip_160.toml --only lock,design,bench --out build/signoff/ci-grade -j 8

# Release 1.3: the spare chip through placement, its floorplan check with the
# spare rules and their bad cases, and the early sign-off on the placed chip
step spareearly make spare-early
step sparecheck make floorplan-check FLOW_VARIANT=spare

# Release 1.4: the map-change flag's sources and synthesis, their proof and
# the bench on the patched sources. The metal-only change on release 1.3's
# routed chip and the flag's mutants run in make signoff, not here.
step metalsrc     make metal-synth
step metalproof   make eqv-metal-synth
step metalbench   signoff run signoff/esc_chip_metal.toml --only lock,design,bench --out build/signoff/ci-metal -j 8
step metalsplice  make splice-cases

# Tracks of releases 1.5 and 1.6
wait $lowpower_pid $grade175_pid
for track in lowpower grade175; do
  cat build/ci/$track.out
  if [ -f build/ci/$track.counts ]; then
    read -r track_passed track_failed track_failures < build/ci/$track.counts
    passed=$((passed + track_passed))
    failed=$((failed + track_failed))
    [ -n "${track_failures:-}" ] && failures+=($track_failures)
  else
    failed=$((failed + 1))
    failures+=("$track-track")
  fi
done

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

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

# Every release must end SIGNOFF PASS.
signed_off() {
  local output status
  output=$(signoff run "$1")
  status=$?
  echo "$output"
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PASS' <<< "$output"
}

# Releases to build and sign off, such as RELEASES=1.2 for the grade alone.
# Release 1.1 starts from release 1.0's routed chip, and release 1.4 from
# release 1.3's. Release 1.5's port comparison reads release 1.4's sources,
# and release 1.6's reads release 1.5's.
releases=" ${RELEASES:-1.0 1.1 1.2 1.3 1.4 1.5 1.6} "

selected() {
  [[ $releases == *" $1 "* ]]
}

# ------------------------------------------------------------------------------
# Disk
# ------------------------------------------------------------------------------

# Seven releases fill about 50 GB when nothing is removed. The run starts
# only with NEED_GB free on the build folder's disk, and the build folder's
# size is sampled every minute; the peak is given at the end.
need_gb=${NEED_GB:-40}
free_gb=$(df -BG --output=avail build/ | tail -n 1 | tr -dc 0-9)
if [ "${free_gb:-0}" -lt "$need_gb" ]; then
  echo "FAIL only ${free_gb:-0} GB free on the build folder's disk, $need_gb GB needed (NEED_GB)"
  exit 1
fi
echo "disk: $free_gb GB free at the start, $need_gb GB needed"

disk_log=build/signoff-steps/disk.log
: > "$disk_log"
( while true; do echo "$(date +%s) $(du -sk build/ 2> /dev/null | cut -f 1)" >> "$disk_log"; sleep 60; done ) &
sampler=$!
trap 'kill $sampler 2> /dev/null' EXIT

# Once a release's verdict and GDS sum are recorded and no later release
# reads them, its layout keeps only the final database, DEF, netlist,
# constraints and GDS, and its sign-off folder only report.json.
tidy() {
  local variant=$1 run=$2
  local results=build/flow/results/ihp-sg13g2/esc_chip/$variant
  test -f "$results/6_final.odb" -a -f "$results/esc_chip.gds" || return 1
  rm -f "$results"/[1-5]_*.odb "$results"/6_1_*.odb "$results"/6_1_merged.gds \
        "$results"/sealed.gds "$results"/topmetal_fill.gds "$results"/route.guide \
        "$results"/6_final_reports.spef "$results"/eco_extracted*.spef
  find "build/flow/def/$variant" -name '*.def' ! -name 6_final.def -delete 2> /dev/null
  if [ -d "build/signoff/$run" ]; then
    find "build/signoff/$run" -mindepth 1 -maxdepth 1 ! -name report.json -exec rm -rf {} +
  fi
  du -sh "$results" "build/signoff/$run" 2> /dev/null
}

# ------------------------------------------------------------------------------
# Release 1.0
# ------------------------------------------------------------------------------

if selected 1.0; then
  step synth     make synth
  step final     make final
  step picture   make routed-picture
  step routed    make route-check
  step signoff   signed_off signoff/esc_chip.toml
  step scan      make scan-sim
  step reset     make reset-sim
  step clocks    make clock-report
  step crossings make crossing-report
  step ports     make port-report
  step tm2       make tm2-check REPORT_GDS=build/flow/results/ihp-sg13g2/esc_chip/base/esc_chip.gds
  step outline   make final-check
  step cases     make report-cases
fi

# ------------------------------------------------------------------------------
# Release 1.1: the link-loss ECO on the released chip
# ------------------------------------------------------------------------------

if selected 1.1; then
  step eco           make eco
  step eco_final     make eco-final
  if selected 1.0; then
    step release     make release-check
  fi
  step eco_routed    make route-check FLOW_VARIANT=eco
  step eco_equiv     make eqv-eco
  step eco_equivbad  make eqv-eco-cases
  step eco_signoff   signed_off signoff/esc_chip_eco.toml
  step eco_scan      make scan-sim FLOW_VARIANT=eco
  step eco_reset     make reset-sim-eco
  step eco_mutants   make eco-mutants
  step eco_clocks    make clock-report FLOW_VARIANT=eco
  step eco_crossings make crossing-report FLOW_VARIANT=eco
  step eco_ports     make port-report FLOW_VARIANT=eco
  step eco_tm2       make tm2-check FLOW_VARIANT=eco REPORT_GDS=build/flow/results/ihp-sg13g2/esc_chip/eco/esc_chip.gds
  step eco_outline   make final-check FLOW_VARIANT=eco
  if selected 1.0; then
    step tidy_1.0    tidy base esc_chip
  fi
  step tidy_1.1      tidy eco esc_chip_eco
fi

# ------------------------------------------------------------------------------
# Release 1.2: the 160 MHz grade, laid out afresh
# ------------------------------------------------------------------------------

if selected 1.2; then
  step grade_final     make grade
  step grade_release   make release-check-grade
  step grade_picture   make routed-picture FLOW_VARIANT=g160 ROUTED_PICTURE=doc/routed_160.png
  step grade_routed    make route-check FLOW_VARIANT=g160
  step grade_rtl       make grade-rtl-check
  step grade_equiv     make eqv-grade
  step grade_signoff   signed_off signoff/esc_chip_160.toml
  step grade_scan      make scan-sim FLOW_VARIANT=g160
  step grade_reset     make reset-sim-grade
  step grade_clocks    make clock-report FLOW_VARIANT=g160
  step grade_crossings make crossing-report FLOW_VARIANT=g160
  step grade_ports     make port-report FLOW_VARIANT=g160
  step grade_paths     make path-study FLOW_VARIANT=g160
  step grade_tm2       make tm2-check FLOW_VARIANT=g160 REPORT_GDS=build/flow/results/ihp-sg13g2/esc_chip/g160/esc_chip.gds
  step grade_outline   make final-check FLOW_VARIANT=g160
  step tidy_1.2        tidy g160 esc_chip_160
fi

# ------------------------------------------------------------------------------
# Release 1.3: the grade with spare cells, laid out afresh
# ------------------------------------------------------------------------------

if selected 1.3; then
  step spare_final     make spare
  step spare_release   make release-check-spare
  step spare_picture   make routed-picture FLOW_VARIANT=spare ROUTED_PICTURE=doc/routed_spare.png
  step spare_routed    make route-check FLOW_VARIANT=spare
  step spare_equiv     make eqv-spare
  step spare_signoff   signed_off signoff/esc_chip_spare.toml
  step spare_scan      make scan-sim FLOW_VARIANT=spare
  step spare_reset     make reset-sim-grade
  step spare_clocks    make clock-report FLOW_VARIANT=spare
  step spare_crossings make crossing-report FLOW_VARIANT=spare
  step spare_ports     make port-report FLOW_VARIANT=spare
  step spare_paths     make path-study FLOW_VARIANT=spare
  step spare_tm2       make tm2-check FLOW_VARIANT=spare REPORT_GDS=build/flow/results/ihp-sg13g2/esc_chip/spare/esc_chip.gds
  step spare_placed    make floorplan-check FLOW_VARIANT=spare
  step spare_outline   make final-check FLOW_VARIANT=spare
  step spare_report    make spare-report FLOW_VARIANT=spare
  step spare_capacity  make spare-rehearsal FLOW_VARIANT=spare
fi

# ------------------------------------------------------------------------------
# Release 1.4: the map-change flag, metal only on release 1.3
# ------------------------------------------------------------------------------

if selected 1.4; then
  step metal_final     make metal
  step metal_release   make release-check-metal
  step metal_layers    make layer-check
  step metal_layerbad  make layer-cases
  step metal_splicebad make splice-cases
  step metal_routed    make route-check FLOW_VARIANT=metal
  step metal_equiv     make eqv-metal
  step metal_signoff   signed_off signoff/esc_chip_metal.toml
  step metal_scan      make scan-sim FLOW_VARIANT=metal
  step metal_reset     make reset-sim-metal
  step metal_mutants   make metal-mutants
  step metal_clocks    make clock-report FLOW_VARIANT=metal
  step metal_crossings make crossing-report FLOW_VARIANT=metal
  step metal_ports     make port-report FLOW_VARIANT=metal
  step metal_paths     make path-study FLOW_VARIANT=metal
  step metal_tm2       make tm2-check FLOW_VARIANT=metal REPORT_GDS=build/flow/results/ihp-sg13g2/esc_chip/metal/esc_chip.gds
  step metal_outline   make final-check FLOW_VARIANT=metal
  step metal_picture   make metal-picture
  step metal_report    make spare-report SPARE_REPORT_VARIANT=metal
  step metal_power     make power-breakdown POWER_RUN=build/signoff/esc_chip_metal
  if selected 1.3; then
    step tidy_1.3      tidy spare esc_chip_spare
  fi
  step tidy_1.4        tidy metal esc_chip_metal
fi

# ------------------------------------------------------------------------------
# Release 1.5: release 1.4's function with clock gates, laid out afresh
# ------------------------------------------------------------------------------

if selected 1.5; then
  step lowpower_final      make lowpower
  step lowpower_release    make release-check-lowpower
  step lowpower_picture    make routed-picture FLOW_VARIANT=lowpower ROUTED_PICTURE=doc/routed_lowpower.png
  step lowpower_routed     make route-check FLOW_VARIANT=lowpower
  step lowpower_synthproof make eqv-lowpower-synth
  step lowpower_equiv      make eqv-lowpower
  step lowpower_compare    make port-compare
  step lowpower_comparebad make port-compare-cases
  step lowpower_signoff    signed_off signoff/esc_chip_lowpower.toml
  step lowpower_power      make power-breakdown POWER_RUN=build/signoff/esc_chip_lowpower
  step lowpower_powerbad   make power-breakdown-cases POWER_RUN=build/signoff/esc_chip_lowpower
  step lowpower_scan       make scan-sim FLOW_VARIANT=lowpower
  step lowpower_reset      make reset-sim-lowpower
  step lowpower_clocks     make clock-report FLOW_VARIANT=lowpower
  step lowpower_crossings  make crossing-report FLOW_VARIANT=lowpower
  step lowpower_ports      make port-report FLOW_VARIANT=lowpower
  step lowpower_paths      make path-study FLOW_VARIANT=lowpower
  step lowpower_tm2        make tm2-check FLOW_VARIANT=lowpower REPORT_GDS=build/flow/results/ihp-sg13g2/esc_chip/lowpower/esc_chip.gds
  step lowpower_placed     make floorplan-check FLOW_VARIANT=lowpower
  step lowpower_outline    make final-check FLOW_VARIANT=lowpower
  step lowpower_report     make spare-report SPARE_REPORT_VARIANT=lowpower
  step tidy_1.5            tidy lowpower esc_chip_lowpower
fi

# ------------------------------------------------------------------------------
# Release 1.6: release 1.5 at 175 MHz, laid out afresh
# ------------------------------------------------------------------------------

if selected 1.6; then
  step g175_final      make grade175
  step g175_release    make release-check-175
  step g175_picture    make routed-picture FLOW_VARIANT=grade175 ROUTED_PICTURE=doc/routed_175.png
  step g175_routed     make route-check FLOW_VARIANT=grade175
  step g175_synthproof make eqv-175-synth
  step g175_equiv      make eqv-175
  step g175_readrule   make read-rule-cases
  step g175_holds      make hold-probe
  step g175_holdbad    make hold-probe-cases
  step g175_compare    make port-compare-175
  step g175_comparebad make port-compare-cases-175
  step g175_signoff    signed_off signoff/esc_chip_175.toml
  step g175_power      make power-breakdown POWER_RUN=build/signoff/esc_chip_175
  step g175_scan       make scan-sim FLOW_VARIANT=grade175
  step g175_reset      make reset-sim-175
  step g175_clocks     make clock-report FLOW_VARIANT=grade175
  step g175_crossings  make crossing-report FLOW_VARIANT=grade175
  step g175_resets     make reset-paths FLOW_VARIANT=grade175
  step g175_resetbad   make reset-paths-cases FLOW_VARIANT=grade175
  step g175_ports      make port-report FLOW_VARIANT=grade175
  step g175_paths      make path-study FLOW_VARIANT=grade175
  step g175_duty       make duty-study FLOW_VARIANT=grade175 DUTY_CYCLES="40 60" SHIFT_DUTY_CYCLES=40
  step g175_gates      make gate-report FLOW_VARIANT=grade175
  step g175_gatebad    make gate-report-cases FLOW_VARIANT=grade175
  step g175_tm2        make tm2-check FLOW_VARIANT=grade175 REPORT_GDS=build/flow/results/ihp-sg13g2/esc_chip/grade175/esc_chip.gds
  step g175_placed     make floorplan-check FLOW_VARIANT=grade175
  step g175_outline    make final-check FLOW_VARIANT=grade175
  step g175_report     make spare-report SPARE_REPORT_VARIANT=grade175
  step tidy_1.6        tidy grade175 esc_chip_175
fi

kill $sampler 2> /dev/null
peak_kb=$(sort -n -k 2 "$disk_log" | tail -n 1 | cut -d' ' -f 2)
echo "disk: build folder peak $((${peak_kb:-0} / 1048576)) GB, now $(du -sh build/ | cut -f 1)"

echo "signoff: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ==============================================================================
# bench_sim.sh    Testbench runs on poppy
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${BENCH_SOURCES:-$root}" && pwd) || exit 1
build=${BENCH_BUILD:-$root/build/tb/poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
jobs=${JOBS:-3}
build_threads=${BUILD_THREADS:-4}
stop=${BENCH_STOP:-0}
period=${BENCH_PERIOD:-6.6667}
probes=${BENCH_PROBES:-}
cd "$sources"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The kit's cell and SRAM models are read as libraries, as in tb/run.sh.
mkdir -p "$build"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               sg13g2_io/verilog/sg13g2_io.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
    echo "-v $kit/$model"
  done
  grep -v '^\s*//' rtl/files.f | grep -v '^\s*$'
  echo tb/esc_model.sv
  echo tb/esc_tb.sv
  for probe in $probes; do
    echo "$probe"
  done
} > "$build/files.f"

# A probe is a second top that looks inside the RTL, so it never runs on a
# netlist.
tops=(--top esc_tb)
for probe in $probes; do
  tops+=(--top "$(basename "$probe" .sv)")
done

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every run compiles and runs in one call, in four states unless it asks
# for a random start, which is two-state with random registers in the chip.
run_one() {
  local line=$1
  local start=() name log seed began ended status
  if [ "${line##* }" = random ]; then
    line=${line% random}
    seed=$(echo "$line" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    start=(--two-state="random:${seed:-1}" --two-state-module esc_chip)
  fi
  name=$(echo "$line" | sed -e 's/+//g' -e 's/ /,/g')
  log=$build/$name.log
  began=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" "${tops[@]}" -nospecify --threads 1 --build-threads "$build_threads" \
    --cache "$build/cache" "${start[@]}" $line +period_ns="$period" > "$log" 2>&1
  status=$?
  ended=$(date +%s.%N)
  if [ "$status" = 0 ] && [ "$(grep -v '^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    printf '%-22s pass  %5.1f s\n' "$name" "$(echo "$ended - $began" | bc)"
  else
    printf '%-22s FAIL  %5.1f s  %s\n' "$name" "$(echo "$ended - $began" | bc)" \
      "$(grep -m 1 'ERROR\|BENCH FAIL' "$log" | cut -c 1-150)"
  fi
}

# With BENCH_STOP=1 the runs go one at a time in list order, and the first
# failing run ends the list.
results=$build/results.txt
: > "$results"
began=$(date +%s.%N)
active=0
while read -r line; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  if [ "$stop" = 1 ]; then
    run_one "$line" >> "$results" < /dev/null
    if grep -q ' FAIL ' "$results"; then
      break
    fi
    continue
  fi
  run_one "$line" >> "$results" &
  active=$((active + 1))
  if [ "$active" -ge "$jobs" ]; then
    wait -n
    active=$((active - 1))
  fi
done < tests/cases/bench_runs.txt
wait
cat "$results"

passed=$(grep -c ' pass ' "$results")
failed=$(grep -c ' FAIL ' "$results")
printf 'wall time %.1f s\n' "$(echo "$(date +%s.%N) - $began" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

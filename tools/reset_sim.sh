#!/usr/bin/env bash
# ==============================================================================
# reset_sim.sh    Four-state reset simulation of the RTL on poppy
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:-}
name=${2:-reset}
build=$root/build/simchk
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-3}
cycles=${CYCLES:-20000}
cd "$root"
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# A patched run takes a copy of rtl/ with the patch applied.
sources=$root
if [ -n "$patch_file" ]; then
  sources=$build/$name
  rm -rf "$sources"
  mkdir -p "$sources"
  cp -r "$root/rtl" "$sources/"
  if ! patch -p1 --batch --quiet -d "$sources" < "$patch_file"; then
    echo "RESET FAIL: $patch_file does not apply to rtl/"
    exit 1
  fi
fi

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               sg13g2_io/verilog/sg13g2_io.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
    echo "-v $kit/$model"
  done
  grep -v '^\s*//' rtl/files.f | grep -v '^\s*$' | sed "s#^#$sources/#"
  echo "$root/tb/esc_model.sv"
  echo "$root/tb/esc_reset_tb.sv"
} > "$build/$name.f"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# Four states with every register starting unknown
log=$build/$name.sim.log
began=$(date +%s.%N)
poppy sim -f "$build/$name.f" --top esc_reset_tb -nospecify --threads "$threads" --cache "$build/cache" \
  +cycles="$cycles" > "$log" 2>&1
status=$?
seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $began" | bc)")

grep ': [0-9]* unknown samples\|^scan_out: high\|^first bsync' "$log"
summary=$(grep -m 1 '^RESET \(PASS\|FAIL\)' "$log")
if [ "$status" -eq 0 ] && [[ "$summary" == "RESET PASS"* ]]; then
  echo "$summary, $seconds s"
  exit 0
fi
if [ -z "$summary" ]; then
  summary="RESET FAIL: the simulation ended with status $status and no verdict, see $log"
fi
echo "$summary, $seconds s"
exit 1

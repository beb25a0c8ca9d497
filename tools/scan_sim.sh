#!/usr/bin/env bash
# ==============================================================================
# scan_sim.sh    Scan shift simulation of a layout netlist on poppy
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
stitch_log=${2:?stitch log}
name=${3:-scan}
build=$root/build/simchk
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-3}
cd "$root"
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Netlist and chain lengths
# ------------------------------------------------------------------------------

if [ ! -s "$netlist" ]; then
  echo "SCAN FAIL: no netlist at $netlist"
  exit 1
fi

# The last four chain lines of the stitch report give the lengths.
mapfile -t lengths < <(sed -n 's/.*FLW-0933\] Scan chain \([0-9]\): \([0-9]*\) flops\..*/+chain\1=\2/p' \
                         "$stitch_log" 2>/dev/null | tail -n 4)
if [ "${#lengths[@]}" -ne 4 ]; then
  echo "SCAN FAIL: the stitch report $stitch_log gives ${#lengths[@]} chains, expected 4"
  exit 1
fi

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               sg13g2_io/verilog/sg13g2_io.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
    echo "-v $kit/$model"
  done
  echo "$root/tb/esc_pad_stubs.v"
  echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
  echo "$root/tb/esc_scan_tb.sv"
} > "$build/$name.f"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# Zero-delay cell models, four states, registers starting unknown
log=$build/$name.sim.log
began=$(date +%s.%N)
poppy sim -f "$build/$name.f" --top esc_scan_tb -nospecify --threads "$threads" --cache "$build/cache" \
  "${lengths[@]}" > "$log" 2>&1
status=$?
seconds=$(printf '%.0f' "$(echo "$(date +%s.%N) - $began" | bc)")

grep '^chain [0-9]:' "$log"
summary=$(grep -m 1 '^SCAN \(PASS\|FAIL\)' "$log")
if [ "$status" -eq 0 ] && [[ "$summary" == "SCAN PASS"* ]]; then
  echo "$summary, $seconds s"
  exit 0
fi
if [ -z "$summary" ]; then
  summary="SCAN FAIL: the simulation ended with status $status and no verdict, see $log"
fi
echo "$summary, $seconds s"
exit 1

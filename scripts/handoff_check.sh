#!/bin/bash
# ==============================================================================
# handoff_check.sh    Reads every hand-off view back in a fresh tool
# ==============================================================================

set -u

views=$(realpath -m "$1")
work=$(realpath -m "$2")
project=$(cd "$(dirname "$0")/.." && pwd)
flow=$project/flow
python=${PYTHON_EXE:-python3}
threads=${HANDOFF_THREADS:-2}
mkdir -p "$work"

for name in SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF LEF_FILES BONDPAD_LEF; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL  setup                $name is not set"
    exit 1
  fi
done

failed=0
passed=0

# Runs one reader, keeps its log and prints its result lines. A reader that
# stops without a result or with a non-zero exit fails its item.
read_back() {
  local item=$1
  shift
  local log=$work/$item.log
  "$@" > "$log" 2>&1
  local status=$?
  local lines
  lines=$(grep -E '^(PASS|FAIL)  ' "$log")
  [ -n "$lines" ] && echo "$lines"
  passed=$((passed + $(grep -c '^PASS  ' <<< "$lines")))
  failed=$((failed + $(grep -c '^FAIL  ' <<< "$lines")))
  if [ "$status" -ne 0 ] && ! grep -q '^FAIL  ' <<< "$lines"; then
    printf 'FAIL  %-20s the reader stopped with exit %d, see %s\n' "$item" "$status" "$log"
    tail -n 3 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  elif [ -z "$lines" ]; then
    printf 'FAIL  %-20s the reader gave no result, see %s\n' "$item" "$log"
    failed=$((failed + 1))
  fi
}

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

read_back manifest "$python" "$project/scripts/handoff_manifest.py" --check "$views"

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

read_back gds "$python" "$project/scripts/handoff_read_gds.py" "$views/esc_chip.gds" esc_chip
outline=$(sed -n 's/^OUTLINE //p' "$work/gds.log")

read_back lef env TECH_LEF="$TECH_LEF" BONDPAD_LEF="$BONDPAD_LEF" BONDPAD_NAME=bondpad_70x70 \
  LEF_FILE="$views/esc_chip.lef" NETLIST_FILE="$views/esc_chip.v" GDS_OUTLINE="$outline" \
  openroad -exit -no_init -threads "$threads" "$flow/handoff_read_lef.tcl"

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

for kind in logical physical; do
  netlist=$views/esc_chip.v
  [ "$kind" = physical ] && netlist=$views/esc_chip_physical.v
  read_back "netlist_$kind" env LEF_FILES="$LEF_FILES" NETLIST_KIND=$kind NETLIST_FILE="$netlist" \
    openroad -exit -no_init -threads "$threads" "$flow/handoff_read_netlist.tcl"
done

# The physical netlist holds the same logic as the other one.
logical=$(sed -n 's/^LOGIC_INSTANCES //p' "$work/netlist_logical.log")
physical=$(sed -n 's/^LOGIC_INSTANCES //p' "$work/netlist_physical.log")
if [ -n "$logical" ] && [ "$logical" = "$physical" ]; then
  printf 'PASS  %-20s %s logic instances in both netlists\n' netlist_match "$logical"
  passed=$((passed + 1))
else
  printf 'FAIL  %-20s logic instances %s without and %s with physical cells\n' netlist_match \
    "${logical:-none}" "${physical:-none}"
  failed=$((failed + 1))
fi

# ------------------------------------------------------------------------------
# Timing views, one corner a session
# ------------------------------------------------------------------------------

for corner in slow fast; do
  libs_name=${corner^^}_LIB_FILES
  libs=${!libs_name}

  read_back "model_$corner" env LIB_FILES="$libs" CORNER=$corner WORK_DIR="$work" \
    MODEL_FILE="$views/esc_chip_$corner.lib" NETLIST_FILE="$views/esc_chip.v" \
    MODE_SDC="$views/esc_chip_func.sdc" \
    sta -no_init -exit "$flow/handoff_read_model.tcl"

  for mode in func shift; do
    read_back "timing_${corner}_$mode" env LIB_FILES="$libs" CORNER=$corner MODE=$mode \
      NETLIST_FILE="$views/esc_chip.v" PHYSICAL_NETLIST_FILE="$views/esc_chip_physical.v" \
      SPEF_FILE="$views/esc_chip_$corner.spef" SDC_FILE="$views/esc_chip_$mode.sdc" \
      SOURCE_SDC_FILE="$views/source/esc_chip_$mode.sdc" \
      sta -no_init -exit "$flow/handoff_read_timing.tcl"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state power-up reset simulation
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# The four-state simulator command comes from the make include, through
# make reset-x, so that this script names no tool.
if [ -z "${SIM:-}" ] || [ -z "${SIM_TOP:-}" ]; then
  echo "reset-x: FAIL, no simulator command in SIM and SIM_TOP (run make reset-x)"
  exit 1
fi

rtl_dir=${RESET_X_RTL:-rtl}
build=${RESET_X_BUILD:-build/reset_x}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# File list
list=$build/files.f
{
  echo views/link_phy_model.sv
  echo views/fakeram_256x128.v
  echo views/fakeram_256x64.v
  echo views/fakeregfile_128x64.v
  echo "$cell_model"
  grep -v '^\s*\(#\|//\|$\)' rtl/leu_tile.f | sed "s|^rtl/|$rtl_dir/|"
  echo tests/reset_x_tb.sv
} > "$list"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "reset-x: FAIL, missing $file"
    exit 1
  fi
done < "$list"

# Run
log=$build/reset_x.log
# shellcheck disable=SC2086
timeout 300 $SIM -f "$list" $SIM_TOP leu_reset_x_tb > "$log" 2>&1
status=$?
result=$(grep '^reset-x:' "$log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$log"
  echo "reset-x: FAIL, no result from the simulation (exit $status)"
  exit 1
fi
echo "$result"
[ $status -eq 0 ] && [[ $result == "reset-x: PASS"* ]]

#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of the final netlist
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# The four-state simulator command comes from the make include, through
# make scan-shift, so that this script names no tool. SIM_OPTIONS can add
# options that the make command lacks.
if [ -z "${SIM:-}" ] || [ -z "${SIM_TOP:-}" ]; then
  echo "scan-shift: FAIL, no simulator command in SIM and SIM_TOP (run make scan-shift)"
  exit 1
fi

netlist=${SCAN_NETLIST:-build/pnr/6_final.v}
chains=${SCAN_CHAINS:-build/pnr/scan_chains.txt}
build=${SCAN_BUILD:-build/scan}
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan-shift: FAIL, missing $file"
    exit 1
  fi
done
# Placement rewrites the chain list, so a netlist older than it is stale.
if [ "$netlist" -ot "$chains" ]; then
  echo "scan-shift: FAIL, $netlist is older than $chains (rerun make route)"
  exit 1
fi

# Chain list against the netlist
rm -f "$build/scan_chains_pkg.sv" "$build/cell_flavours.v"
timeout 300 python3 tests/scan_chains.py "$chains" "$netlist" "$build"
list_status=$?
if [ ! -f "$build/scan_chains_pkg.sv" ]; then
  echo "scan-shift: FAIL, no chain parameters (exit $list_status)"
  exit 1
fi

# File list
list=$build/files.f
{
  echo views/link_phy_model.sv
  echo views/fakeram_256x128.v
  echo views/fakeram_256x64.v
  echo views/fakeregfile_128x64.v
  echo "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
  echo "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo "$build/cell_flavours.v"
  echo "$build/scan_chains_pkg.sv"
  echo "$netlist"
  echo tests/scan_shift_tb.sv
} > "$list"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "scan-shift: FAIL, missing $file"
    exit 1
  fi
done < "$list"

# Run
log=$build/scan_shift.log
# shellcheck disable=SC2086
timeout "${SCAN_TIMEOUT:-600}" $SIM ${SIM_OPTIONS:-} -f "$list" $SIM_TOP leu_scan_shift_tb > "$log" 2>&1
status=$?
grep '^chain ' "$log"
result=$(grep '^scan-shift:' "$log" | tail -n 1)
if [ $status -eq 124 ]; then
  echo "scan-shift: FAIL, the simulation timed out after ${SCAN_TIMEOUT:-600} s"
  exit 1
fi
if [ -z "$result" ]; then
  tail -n 20 "$log"
  echo "scan-shift: FAIL, no result from the simulation (exit $status)"
  exit 1
fi
if [ $list_status -ne 0 ] && [[ $result == "scan-shift: PASS"* ]]; then
  result="scan-shift: FAIL, the shift passed but the chain list does not match the netlist"
fi
echo "$result"
[ $status -eq 0 ] && [ $list_status -eq 0 ] && [[ $result == "scan-shift: PASS"* ]]

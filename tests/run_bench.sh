#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : builds the testbench and runs every bench entry
# ============================================================================
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Sources
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in rtl/leu_tile.f views/link_phy_model.sv "$cell_model" design.json; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done
rtl_files=$(grep -v '^\s*\(#\|//\|$\)' rtl/leu_tile.f)

# Build
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module leu_tile_tb --Mdir "$build/obj" -o leu_tile_tb \
  views/link_phy_model.sv views/fakeram_256x128.v views/fakeram_256x64.v \
  views/fakeregfile_128x64.v "$cell_model" $rtl_files tb/leu_tile_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Runs, in the order of the bench entries
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench entries"
  exit 1
fi

failed=0
started=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/leu_tile_tb" $plusargs +period_ns=0.68 > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | tail -n 1)
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  printf '%-22s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'all runs %.2f s, %d of %d failed\n' "$(echo "$(date +%s.%N) - $started" | bc)" \
  "$failed" "${#runs[@]}"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : builds the testbench and runs every bench entry
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# The simulator command and its options come from the make include, through
# make bench, so that this script names no tool.
if [ -z "${SIM:-}" ] || [ -z "${SIM_TOP:-}" ] || [ -z "${SIM_CHECK:-}" ]; then
  echo "no simulator command in SIM, SIM_TOP and SIM_CHECK (run make bench)"
  exit 1
fi

rtl_dir=${BENCH_RTL:-rtl}
testbench=${BENCH_TB:-tb/leu_tile_tb.sv}
design=${BENCH_DESIGN:-design.json}
period_ns=${BENCH_PERIOD_NS:-0.68}
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# File list
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
list=$build/files.f
{
  echo views/link_phy_model.sv
  echo views/fakeram_256x128.v
  echo views/fakeram_256x64.v
  echo views/fakeregfile_128x64.v
  echo "$cell_model"
  grep -v '^\s*\(#\|//\|$\)' rtl/leu_tile.f | sed "s|^rtl/|$rtl_dir/|"
  echo "$testbench"
} > "$list"
for file in $(cat "$list") "$design"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

# Build check
# shellcheck disable=SC2086
timeout 300 $SIM ${SIM_OPTIONS:-} $SIM_CHECK -f "$list" $SIM_TOP leu_tile_tb \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Runs, in the order of the bench entries
mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench entries"
  exit 1
fi

# The workload run must show at least one sum of products per lane and cycle.
sop_floor=16
figure_seen=0

failed=0
started=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/ +cases=[^ ]*//; s/ +hclk_ns=[^ ]*//; s/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 $SIM ${SIM_OPTIONS:-} -f "$list" $SIM_TOP leu_tile_tb $plusargs +period_ns=$period_ns \
    > "$log" 2>&1
  status=$?
  last=$(tail -n 1 "$log")
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  verdict=pass
  if [ $status -eq 124 ]; then
    last="timed out after 120 s"
    verdict=fail
  elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
      || grep -q 'BENCH FAIL' "$log"; then
    verdict=fail
  fi

  # throughput figure
  if [ "$name" = "test=workload" ]; then
    figure_seen=1
    figure=$(sed -n 's/^FIGURE sop_per_cycle \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
    if [ -z "$figure" ]; then
      last="$last, no FIGURE sop_per_cycle line"
      verdict=fail
    else
      last="$last, sop_per_cycle $figure"
      if [ "$figure" -lt $sop_floor ]; then
        last="$last, below $sop_floor"
        verdict=fail
      fi
    fi
  fi

  printf '%-22s %6.2f s  %s\n' "$name" "$seconds" "$last"
  sed -n 's/^checked: /  checked: /p' "$log"
  if [ $verdict != pass ]; then
    failed=$((failed + 1))
  fi
done
printf 'all runs %.2f s, %d of %d failed\n' "$(echo "$(date +%s.%N) - $started" | bc)" \
  "$failed" "${#runs[@]}"
if [ $figure_seen -eq 0 ]; then
  echo "no test=workload entry, so no throughput figure"
  exit 1
fi
[ $failed -eq 0 ]

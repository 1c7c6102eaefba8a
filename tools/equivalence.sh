#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck of a tile netlist against the RTL
# ============================================================================
#
# Usage: equivalence.sh [--threads N] [--wall SECONDS] FILE_LIST SYNTH_DIR PHY_LIB NETLIST WORK_DIR
#
# Exit 0 when eqcheck proves the netlist equal to the RTL, 1 when it finds a
# difference and reports where, 2 for anything else (refused input, no
# answer, time-out, crash).
set -u

threads=4
wall=1200
while [ $# -gt 0 ]; do
  case "$1" in
    --threads) threads=$2; shift 2 ;;
    --wall)    wall=$2; shift 2 ;;
    *)         break ;;
  esac
done

fail() {
  echo "equivalence: FAIL $2"
  exit "$1"
}

if [ $# -ne 5 ]; then
  fail 2 "usage: equivalence.sh [--threads N] [--wall SECONDS] FILE_LIST SYNTH_DIR PHY_LIB NETLIST WORK_DIR"
fi
file_list=$1
synth_dir=$2
phy_lib=$3
netlist=$4

# ============================================================================
# Inputs
# ============================================================================

for tool in gatesyn eqcheck python3 timeout; do
  command -v "$tool" > /dev/null || fail 2 "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail 2 "FLOW_HOME is not set"
for file in "$file_list" "$phy_lib" "$netlist"; do
  [ -f "$file" ] || fail 2 "missing $file"
done
[ -f "$synth_dir/stages/hints.lec" ] || fail 2 "no stages in $synth_dir (rerun make synth)"

sources=()
while read -r line _ || [ -n "$line" ]; do
  case $line in
    "" | //*) ;;
    *) sources+=("$line") ;;
  esac
done < "$file_list"
[ ${#sources[@]} -gt 0 ] || fail 2 "no sources in $file_list"

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with the inputs in in/.
work=$(realpath -m "$5")
input=$work/in
rm -rf "$input"
mkdir -p "$input"
rm -f "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/job.yaml" \
      "$work/difference.vcd" "$work/counterexample.txt"

lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
liberty=()
for vt in RVT LVT SLVT; do
  liberty+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
            "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
            "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
            "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
            "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
liberty+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib"
          "$lib_dir/fakeregfile_128x64.lib" "$(realpath "$phy_lib")")
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail 2 "missing library $file"
done

# ============================================================================
# Reference, hints and netlist copy
# ============================================================================

# The RTL passes scan_in to scan_out, while the netlist ends its chains
# there. Both lose scan_out, and the chains are checked by the scan shift.
lib_options=()
for file in "${liberty[@]}"; do
  lib_options+=(--lib "$file")
done
gatesyn ref --top leu_tile "${lib_options[@]}" --remove-port scan_out \
  -o "$input/ref.v" --findings "$input/ref_findings.txt" "${sources[@]}" \
  > "$work/ref.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -f "$input/ref.v" ] || fail 2 "no reference (gatesyn ref exit $status, see $work/ref.log)"
if grep -q '^stop ' "$input/ref_findings.txt"; then
  fail 2 "reference stopped: $(grep -m1 '^stop ' "$input/ref_findings.txt")"
fi

cp -r "$synth_dir/stages" "$input/stages" || fail 2 "cannot copy $synth_dir/stages"

python3 - "$netlist" "$input/net.v" << 'EOF' || fail 2 "cannot take scan_out off $netlist"
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"^module\s+leu_tile\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit("no module leu_tile")
ports = header.group(1).split(",")
kept = [port for port in ports if port.strip() != "scan_out"]
if len(kept) != len(ports) - 1:
    sys.exit("no port scan_out")
text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[16:0\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("no output declaration of scan_out")
open(sys.argv[2], "w").write(text)
EOF

# ============================================================================
# Job
# ============================================================================

# Function mode holds scan_en and scan_mode at 0. With two clocks the pulse
# rule is off, so glitches and clock crossings are not judged here.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'leu_tile'"
  echo "verilog_design2_top: 'leu_tile'"
  echo "liberty_files:"
  for file in "${liberty[@]}"; do
    echo "  - '$file'"
  done
  echo "mode:          replace"
  echo "golden_x:      free"
  echo "coarse_cells:  true"
  echo "clock:         ['clk', 'hclk']"
  echo "control_rule:  off"
  echo "constants:     {scan_en: 0, scan_mode: 0}"
  echo "hints:         ['in/stages']"
  echo "threads:       $threads"
  echo "budget_wall_s: $wall"
  echo "report_json:   report.json"
  echo "log_file:      eqcheck.log"
  echo "trace_vcd:     difference.vcd"
} > "$work/job.yaml"

# ============================================================================
# Run
# ============================================================================

# The outer time-out only catches a run that ignores its own budget.
start=$(date +%s)
(cd "$work" && timeout $((wall + 300)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -m1 'Verdict:' "$work/eqcheck.out"

# A difference is summarized on the console. Its witness and the leaf values
# of each failing point go to counterexample.txt, one name and value a line.
# Points that differ without a verdict rest on an unproven pairing of the
# registers, so only the diagnosis lines are shown for them.
summary=$(python3 - "$work/report.json" "$work/counterexample.txt" << 'EOF'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    print("verdict=none")
    sys.exit()
comparison = report.get("comparison", {})
differences = comparison.get("differences", [])
failing = (report.get("diagnosis") or {}).get("failing", [])
print(f"verdict={report.get('verdict', 'none')}")
print(f"points={comparison.get('compare_points_compared', 0)}")
print(f"why={report.get('why', '')}")
if report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit()
print(f"found={len(differences) + len(failing)}")

lines = []
for difference in differences:
    witness = difference.get("witness", {})
    complete = "complete" if difference.get("witness_complete") else "incomplete"
    print(f"detail=difference at {difference.get('golden')} (golden), "
          f"{difference.get('candidate')} (candidate), frame {difference.get('frames')}, "
          f"witness of {len(witness)} inputs, {complete}")
    lines.append(f"# difference at {difference.get('golden')}, frame {difference.get('frames')}")
    lines += [f"{name} {value}" for name, value in witness.items()]
for point in failing:
    leaves = point.get("leaves", {})
    print(f"detail=failing point {point.get('golden')} (golden), "
          f"{point.get('candidate')} (candidate), {len(leaves)} leaves")
    lines.append(f"# failing point {point.get('golden')}, {point.get('candidate')}")
    lines += [f"{name} {value}" for name, value in leaves.items()]
if lines:
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
)
verdict=$(sed -n 's/^verdict=//p' <<< "$summary")
points=$(sed -n 's/^points=//p' <<< "$summary")
why=$(sed -n 's/^why=//p' <<< "$summary")
found=$(sed -n 's/^found=//p' <<< "$summary")
sed -n 's/^detail=/  /p' <<< "$summary" | head -16
grep -o 'diagnosis: .*' "$work/eqcheck.out" | head -8 | sed 's/^/  /'

case $status in
  0)
    [ "$verdict" = EQUIVALENT ] || fail 2 "exit 0 but verdict $verdict in $work/report.json"
    echo "equivalence: PASS $netlist equals the RTL, $points points, ${seconds} s" ;;
  1)
    # Exit 1 counts as a difference only with the point that shows it.
    [ "$verdict" = NOT-EQUIVALENT ] && [ "${found:-0}" -gt 0 ] ||
      fail 2 "exit 1 but verdict $verdict and no difference in $work/report.json"
    [ -s "$work/difference.vcd" ] && echo "  waves of the difference in $work/difference.vcd"
    fail 1 "$netlist differs from the RTL${why:+ ($why)}, ${seconds} s, see $work/counterexample.txt" ;;
  2)   fail 2 "no answer after ${seconds} s${why:+ ($why)}, see $work/eqcheck.out" ;;
  3)   fail 2 "netlist refused, see $work/eqcheck.out" ;;
  4)   fail 2 "job, library or reference refused, see $work/eqcheck.out" ;;
  124) fail 2 "time-out after ${seconds} s" ;;
  *)   fail 2 "eqcheck exit $status, see $work/eqcheck.out" ;;
esac

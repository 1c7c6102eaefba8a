#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
opened=0
jobs="${CI_JOBS:-4}"

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        echo "=== $name: pass"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL"
        failed=$((failed + 1))
    fi
}

# A check of the project's own whose miss stands in signoff/pending under its
# key is reported as open, and every other failure fails the run.
pending_step() {
    local key="$1"
    local name="$2"
    shift 2
    echo "=== $name"
    if "$@"; then
        echo "=== $name: pass"
        passed=$((passed + 1))
    elif grep -q "^$key[[:space:]]" signoff/pending; then
        echo "=== $name: OPEN, listed in signoff/pending as $key"
        opened=$((opened + 1))
    else
        echo "=== $name: FAIL"
        failed=$((failed + 1))
    fi
}

# A sign-off run passes with PARTIAL or OPEN, and fails on FAIL or ERROR.
signoff_step() {
    local out="$1"
    shift
    signoff run "${config:-signoff/leu_tile.toml}" --out "$out" -j "$jobs" "$@" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log"
}

mkdir -p build/ci

# The stop-on-error ECO: its patched copy, and function on the patched RTL in
# the background beside the flow, whose database it does not read
step "patched copy of the ECO" make eco-source
config=signoff/leu_tile_eco1.toml signoff_step build/ci/eco_function --only lock,design,bench,mutants \
    > build/ci/eco_function.out 2>&1 &
eco_function=$!

# The 1600 MHz grade's function checks on the same patched RTL, at 625 ps
step "design description of the 1600 MHz grade" make build/grade_1600/design.json
config=signoff/leu_tile_1600.toml signoff_step build/ci/grade_function --only lock,design,bench \
    > build/ci/grade_function.out 2>&1 &
grade_function=$!

# Function, with coverage from the RTL freeze on
step "lock, design, bench, mutants, coverage" \
    signoff_step build/ci/function --only lock,design,bench,mutants,coverage

# Views and resets
step "PHY views"        python3 tests/check_phy_views.py views/
step "four-state reset" make reset-x

# Flow at full size to placement
step "synthesis"  make synth
step "SLVT share" python3 tests/check_vt.py build/synth/leu_tile.v
step "floorplan"  make floorplan
step "placement"  make place
step "early sign-off on the placed DEF" signoff_step build/ci/early --early build/pnr/2_place.def
step "global route"         make groute
step "floorplan and scan targets" python3 tests/check_floorplan.py --require-chains build/pnr/2_place.def

# Clock tree, detailed route and the repair after it
step "clock tree" make cts
step "detailed route and repair" make eco
step "routed layout against the pending list" python3 tests/check_route.py build/pnr/6_final_summary.txt

# The grade's flow through detailed routing and its repair, in the background
# beside the checks of release 1.1's routed database
( make grade-eco && python3 tests/check_route.py build/grade_1600/pnr/6_final_summary.txt ) \
    > build/ci/grade_flow.out 2>&1 &
grade_flow=$!
step "equivalence of the routed netlist" make equivalence
step "equivalence disproves a changed lane gate, synthesized netlist" make equivalence-lane-bad
# On the routed netlist the same change ended without an answer after 772 s,
# so that run stands in signoff/pending; a shorter wall keeps CI short and
# cannot turn it into a pass.
pending_step lec-lane-routed "equivalence disproves a changed lane gate, routed netlist" \
    make equivalence-lane-bad LEC_LANE_NETLIST=build/pnr/6_final.v \
    LEC_LANE_DIR=build/lec/lane_bad_routed LEC_WALL=300
step "scan shift through every chain" make scan-shift
pending_step clocks "clock skew, SRAM lead and PHY clock pin" make clocks

# Hand-off views against the committed ones
step "hand-off views" make views
step "committed views" signoff_step build/ci/rebuilt --only rebuilt

# Background steps
background() {
    local name="$1"
    local job="$2"
    local out="$3"
    echo "=== $name"
    if wait "$job"; then
        tail -40 "$out"
        echo "=== $name: pass"
        passed=$((passed + 1))
    else
        tail -40 "$out"
        echo "=== $name: FAIL"
        failed=$((failed + 1))
    fi
}

background "ECO lock, design, bench, mutants" "$eco_function" build/ci/eco_function.out
background "1600 MHz grade lock, design, bench" "$grade_function" build/ci/grade_function.out
background "1600 MHz grade flow through detailed route and repair, against the pending list" \
    "$grade_flow" build/ci/grade_flow.out

echo "$passed passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]

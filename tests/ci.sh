#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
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

# A sign-off run passes with PARTIAL or OPEN, and fails on FAIL or ERROR.
signoff_step() {
    local out="$1"
    shift
    signoff run signoff/leu_tile.toml --out "$out" -j "$jobs" "$@" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log"
}

mkdir -p build/ci

# Function
step "lock, design, bench, mutants" signoff_step build/ci/function --only lock,design,bench,mutants

# Views
step "PHY views"  python3 tests/check_phy_views.py views/
step "four-state reset" make reset-x

# Flow at full size
step "synthesis"  make synth
step "SLVT share" python3 tests/check_vt.py build/synth/leu_tile.v
step "floorplan"  make floorplan
step "placement"  make place
step "early sign-off on the placed DEF" signoff_step build/ci/early --early build/pnr/2_place.def
step "global route"  make groute
step "IR drop at placement" make ir
step "floorplan and scan targets" python3 tests/check_floorplan.py --require-chains build/pnr/2_place.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

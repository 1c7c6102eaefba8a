#!/usr/bin/env bash
# ============================================================================
# remove_reset.sh : RTL copy with the sequencer state unreset
# ============================================================================
# Usage: remove_reset.sh OUT_DIR
# The four-state reset run must fail on the copy:
#   RESET_X_RTL=OUT_DIR RESET_X_BUILD=OUT_DIR/run make reset-x
set -eu
cd "$(dirname "$0")/../../.."
out=$1
mkdir -p "$out"
cp rtl/*.v "$out/"
line="            state       <= STOPPED;"
grep -qF "$line" "$out/leu_sequencer.v"
grep -vF "$line" rtl/leu_sequencer.v > "$out/leu_sequencer.v"
echo "remove_reset: $out/leu_sequencer.v keeps its state through reset"

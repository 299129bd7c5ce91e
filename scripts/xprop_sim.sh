#!/bin/sh
# Four-state reset simulation: Icarus, with the design read from rtl/.
# Usage: scripts/xprop_sim.sh [build directory] [plusargs]
# SIC_RTL names another design folder in place of rtl/, and +no_sync leaves out the sync pulse in reset.
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/sim/xprop}
[ $# -gt 0 ] && shift
rtl=${SIC_RTL:-rtl}
mkdir -p "$out"

iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb tests/xprop_tb.v "$rtl"/*.v "$rtl"/macros/*.v
vvp -n "$out/xprop.vvp" "$@" > "$out/xprop.log" 2>&1 || true
cat "$out/xprop.log"

if grep -q "XPROP FAIL" "$out/xprop.log" || ! grep -q "^XPROP PASS" "$out/xprop.log"; then
    echo "four-state reset simulation failed, log in $out/xprop.log" >&2
    exit 1
fi

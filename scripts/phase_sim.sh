#!/bin/sh
# Divided-clock phase simulation: Icarus, with the design read from rtl/.
# Usage: scripts/phase_sim.sh [build directory]
# SIC_RTL names another design folder in place of rtl/.
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/sim/phase}
rtl=${SIC_RTL:-rtl}
mkdir -p "$out"

iverilog -g2012 -o "$out/phase.vvp" -s phase_tb tests/phase_tb.v "$rtl"/*.v "$rtl"/macros/*.v
vvp -n "$out/phase.vvp" > "$out/phase.log" 2>&1 || true
cat "$out/phase.log"

if grep -q "PHASE FAIL" "$out/phase.log" || ! grep -q "^PHASE PASS" "$out/phase.log"; then
    echo "phase simulation failed, log in $out/phase.log" >&2
    exit 1
fi

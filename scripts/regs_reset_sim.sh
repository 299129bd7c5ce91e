#!/bin/sh
# Bus reset against a write in flight: Icarus, sic_regs alone with a delay on every held bit.
# Usage: scripts/regs_reset_sim.sh [build directory] [sic_regs.v] [plusargs], paths from the repository root
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/sim/regs_reset}
regs=${2:-rtl/sic_regs.v}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
mkdir -p "$out"
log=$out/regs_reset.log
rm -f "$log"

fail() {
    if [ -f "$log" ]; then
        echo "REGS RESET FAIL: $1, log in $log" >&2
    else
        echo "REGS RESET FAIL: $1" >&2
    fi
    exit 1
}

# the clk_d4 half reads the held request through copies that the testbench delays bit by bit
sed -e '/^ *reg  *\[31:0\] held_data;/a\    reg  [12:0] held_address_d4;' \
    -e '/^ *reg  *\[31:0\] held_data;/a\    reg         held_write_d4;' \
    -e '/^ *reg  *\[31:0\] held_data;/a\    reg  [31:0] held_data_d4;' \
    -e 's/^\( *cfg_write *<= *\)held_write;/\1held_write_d4;/' \
    -e 's/^\( *cfg_address *<= *\)held_address;/\1held_address_d4;/' \
    -e 's/^\( *cfg_write_data *<= *\)held_data;/\1held_data_d4;/' \
    "$regs" > "$out/sic_regs_delayed.v" || fail "cannot read $regs"
[ "$(grep -c 'held_[a-z]*_d4;' "$out/sic_regs_delayed.v")" -eq 6 ] \
    || fail "the held request of $regs is not where the testbench expects it"

iverilog -g2012 -o "$out/regs_reset.vvp" -s regs_reset_tb tests/regs_reset_tb.v \
    "$out/sic_regs_delayed.v" rtl/sic_sync.v rtl/sic_reset_sync.v > "$log" 2>&1 \
    || { cat "$log" >&2; fail "compilation failed"; }
status=0
timeout 300 vvp -n "$out/regs_reset.vvp" "$@" >> "$log" 2>&1 || status=$?

grep "^REGS RESET FAIL trial" "$log" || true
verdict=$(grep "^REGS RESET \(PASS\|FAIL\):" "$log" || true)
[ -n "$verdict" ] || fail "the simulation ended early (vvp exit status $status)"
echo "$verdict"
[ "$status" -eq 0 ] || fail "vvp exit status $status"
case $verdict in
    "REGS RESET PASS:"*) ;;
    *) exit 1 ;;
esac

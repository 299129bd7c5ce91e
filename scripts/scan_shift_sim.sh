#!/bin/sh
# Scan shift simulation of a netlist in Verilator, with every chain flushed and every flop checked.
# Usage: scripts/scan_shift_sim.sh [netlist] [chains file] [build directory]
set -eu
cd "$(dirname "$0")/.."
netlist=${1:-build/sic/6_final.v}
chains=${2:-$(dirname "$netlist")/scan_chains.json}
out=${3:-build/sim/scan}

fail() {
    echo "SCAN FAIL: $*" >&2
    exit 1
}

for file in "$netlist" "$chains" rtl/macros/fakeram7_64x256.v rtl/macros/fakeregfile_64x64.v; do
    [ -s "$file" ] || fail "missing input $file"
done
for tool in yosys verilator python3; do
    command -v $tool >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# cell models
# the kit's Verilog models cover only the RVT cells, so models are read from the
# SS liberty of every flavour. yosys leaves out the clock gate and the physical
# cells, whose models are written with the testbench.
libs=""
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        [ -s "$lib_dir/asap7sc7p5t_$group" ] || fail "missing liberty $lib_dir/asap7sc7p5t_$group"
        libs="$libs $lib_dir/asap7sc7p5t_$group"
    done
done
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $libs; write_verilog -noattr $out/cells.v" \
    >/dev/null || fail "cell models, see $out/cells.log"

# testbench
python3 scripts/scan_shift_tb.py "$netlist" "$chains" "$out/scan_shift_tb.v" "$out/local_cells.v" \
    || fail "testbench generation"

# build and run
start=$(date +%s)
verilator --binary --timing -j 3 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -CFLAGS -O1 --Mdir "$out/obj" -o scan_shift \
    "$out/scan_shift_tb.v" "$out/local_cells.v" "$out/cells.v" "$netlist" \
    rtl/macros/fakeram7_64x256.v rtl/macros/fakeregfile_64x64.v > "$out/build.log" 2>&1 \
    || fail "verilator build, see $out/build.log"
built=$(date +%s)
"$out/obj/scan_shift" > "$out/scan.log" 2>&1 || true
done_at=$(date +%s)
grep "^SCAN" "$out/scan.log" || true
echo "build $((built - start)) s, run $((done_at - built)) s, log in $out/scan.log"

if grep -q "SCAN FAIL" "$out/scan.log" || ! grep -q "^SCAN PASS" "$out/scan.log"; then
    echo "scan shift simulation failed" >&2
    exit 1
fi

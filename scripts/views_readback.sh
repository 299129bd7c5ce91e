#!/bin/bash
# usage: scripts/views_readback.sh VIEWS_DIR [LOG_DIR]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "${1:?usage: views_readback.sh VIEWS_DIR [LOG_DIR]}" && pwd) || exit 1
logs=${2:-$(dirname "$views")/logs}
mkdir -p "$logs"
export FLOW_DIR=$root/flow
export VIEWS_DIR=$views

# the logical netlist against the SS libraries with the func constraints,
# the physical one against FF with the shift constraints
declare -A pids
declare -A started
for netlist in sic.v sic_physical.v; do
    corner=ss
    if [ "$netlist" = sic_physical.v ]; then corner=ff; fi
    started[$netlist]=$(date +%s)
    sdc=sic_func.sdc
    if [ "$netlist" = sic_physical.v ]; then sdc=sic_shift.sdc; fi
    READBACK_NETLIST=$netlist READBACK_CORNER=$corner READBACK_SDC=$sdc \
        openroad -no_splash -exit "$root/scripts/views_readback.tcl" >"$logs/readback_${netlist%.v}.log" 2>&1 &
    pids[$netlist]=$!
done

# the SPEF reader and the linker only warn on a name that they cannot match,
# so any warning fails the read-back. ORD-2011, a LEF master without Liberty,
# is left to the read-back's own check of the physical-only cells.
status=0
for netlist in sic.v sic_physical.v; do
    wait "${pids[$netlist]}"
    rc=$?
    log=$logs/readback_${netlist%.v}.log
    echo "== $netlist, exit $rc, $(( $(date +%s) - ${started[$netlist]} )) s, log $log"
    grep -v '^\[INFO' "$log" | grep -v '^\[WARNING' | grep -v '^$'
    grep '^\[WARNING' "$log" | sed 's/^\[WARNING \([A-Z]*-[0-9]*\)\].*/\1/' | sort | uniq -c | sed 's/^ */warnings: /'
    if [ $rc -ne 0 ] || ! grep -q '^views read-back: PASS$' "$log"; then status=1; fi
    if grep -q '^\[ERROR\|^Error' "$log"; then status=1; fi
    if grep -i '^\[WARNING\|^warning' "$log" | grep -qv '^\[WARNING ORD-2011\]'; then
        echo "FAIL: warnings other than ORD-2011"
        status=1
    fi
done

if [ $status -eq 0 ]; then echo "views read-back: PASS"; else echo "views read-back: FAIL"; fi
exit $status

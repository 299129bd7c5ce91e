#!/bin/bash
# usage: scripts/clock_report.sh DB [SPEF] [REPORT]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
db=${1:?usage: clock_report.sh DB [SPEF] [REPORT]}
spef=${2:-}
report=${3:-$root/build/sic/reports/clock_report.txt}
logs=$(dirname "$report")/clock_report_logs
mkdir -p "$logs"

export FLOW_DIR=$root/flow
export SDC=${CHECK_SDC:-$root/constraints/sic_func.sdc}
export CHECK_DB=$db
if [ -n "$spef" ]; then export CHECK_SPEF=$spef; fi

# one corner a session, because a generated clock's latency mixes the corners
# when both are loaded
declare -A pids
for corner in ss ff; do
    CHECK_CORNER=$corner openroad -no_splash -exit "$root/scripts/clock_report.tcl" >"$logs/$corner.log" 2>&1 &
    pids[$corner]=$!
done

status=0
: >"$report"
for corner in ss ff; do
    wait "${pids[$corner]}"
    rc=$?
    grep -v '^\[INFO\|^\[WARNING' "$logs/$corner.log" >>"$report"
    if ! grep -q '^RESULT: PASS$' "$logs/$corner.log"; then
        status=1
        if ! grep -q '^RESULT: FAIL' "$logs/$corner.log"; then
            echo "ERROR: the $corner report did not finish (exit $rc), see $logs/$corner.log" >>"$report"
        fi
    fi
done

# a missing section or a line that the reader does not know fails the report
if ! tclsh "$root/scripts/crossing_skew.tcl" -check "$report" 2>"$logs/check.log"; then
    status=1
    echo "ERROR: $(cat "$logs/check.log")" >>"$report"
fi

if [ $status -eq 0 ]; then echo "clock report: PASS" >>"$report"; else echo "clock report: FAIL" >>"$report"; fi
cat "$report"
exit $status

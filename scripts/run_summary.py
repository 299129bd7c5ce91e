#!/usr/bin/env python3
"""Summarise a sign-off report for a run record.

Usage: scripts/run_summary.py REPORT_JSON

Prints, in reStructuredText, the verdict, the checks by status, the worst
setup and hold slack per mode and corner, and the main layout and power
figures of sign-off's report.json. A missing report or figure is an error.
"""
import json
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FIGURES = (
    ("power_mw", "Power on the workload at TT", "mW", 2),
    ("macro_power_mw", "of which macros", "mW", 2),
    ("clock_power_mw", "of which clock", "mW", 2),
    ("ir_drop_pct", "Static IR drop", "%", 2),
    ("drc_violations", "DRC violations", "", 0),
    ("router_violations", "Router violations", "", 0),
    ("wire_length_um", "Wire", "um", 0),
    ("synth_cells", "Synthesized cells", "", 0),
    ("placed_cells", "Placed cells", "", 0),
    ("cell_area_um2", "Cell area", "um2", 1),
    ("utilisation_pct", "Placed utilisation", "%", 1),
    ("die_area_um2", "Die area", "um2", 1),
)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    figures = report["figures"]
    checks = report["checks"]
    print(f"Verdict: SIGNOFF {report['verdict']}")
    print()
    by_status = {}
    for name, check in checks.items():
        by_status.setdefault(check["status"], []).append(name)
    for status in sorted(by_status):
        names = sorted(by_status[status])
        print(f"- {status}: {len(names)} ({', '.join(names)})")
    if report.get("not_run"):
        print(f"- not run: {', '.join(report['not_run'])}")
    print()
    print(".. list-table:: Worst slack, ps")
    print("   :header-rows: 1")
    print()
    print("   * - Mode\n     - Corner\n     - Setup\n     - Hold")
    for mode in MODES:
        for corner in CORNERS:
            setup = figures[f"setup_slack_{mode}_{corner}_ns"] * 1000
            hold = figures[f"hold_slack_{mode}_{corner}_ns"] * 1000
            print(f"   * - {mode}\n     - {corner}\n     - {setup:+.1f}\n     - {hold:+.1f}")
    print()
    print(".. list-table:: Layout and power")
    print("   :header-rows: 1")
    print()
    print("   * - Figure\n     - Value")
    for key, label, unit, digits in FIGURES:
        value = figures[key]
        text = f"{value:,.{digits}f}" + (f" {unit}" if unit else "")
        print(f"   * - {label}\n     - {text}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"run_summary: cannot read the report: {error!r}")

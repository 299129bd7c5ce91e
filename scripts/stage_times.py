#!/usr/bin/env python3
"""Print the wall time of each flow stage of a build from its logs.

Usage: scripts/stage_times.py BUILD_DIR [START_EPOCH]

A stage ends when its log was last written; it starts where the stage
before it ended (or at START_EPOCH for the first). The table is in
reStructuredText list-table form, times in UTC.
"""
import os
import sys
import time


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    logs = os.path.join(sys.argv[1], "logs")
    if not os.path.isdir(logs):
        sys.exit(f"no log folder {logs}")
    start = float(sys.argv[2]) if len(sys.argv) == 3 else None
    entries = sorted((os.path.getmtime(os.path.join(logs, name)), name)
                     for name in os.listdir(logs) if name.endswith(".log"))
    if not entries:
        sys.exit(f"no logs in {logs}")
    print(".. list-table:: Stage wall times (log last written, less the log before)")
    print("   :header-rows: 1")
    print()
    print("   * - Log\n     - End (UTC)\n     - Minutes")
    previous = start
    for end, name in entries:
        minutes = "" if previous is None else f"{(end - previous) / 60:.1f}"
        stamp = time.strftime("%H:%M:%S", time.gmtime(end))
        print(f"   * - ``{name}``\n     - {stamp}\n     - {minutes}")
        previous = end
    if start is not None:
        print(f"\nTotal: {(entries[-1][0] - start) / 60:.1f} minutes from the start.")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes runs/signoff.csv from the sign-off command's report of each level's whole run."""

import argparse
import csv
import json
import sys
from pathlib import Path

# The figures that the sign-off command prints on each level's summary line
SUMMARY = ("bench_band_msps", "bench_samples_lost", "cell_area_um2", "core_area_um2", "die_area_um2",
           "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
           "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path, help="report.json of each level, in order")
    parser.add_argument("--out", type=Path, default=Path("runs/signoff.csv"))
    parser.add_argument("--new-record", action="store_true",
                        help="take a report that failed only the record, and the levels check that the "
                             "partition's record failure carries up, as when the figures change on purpose")
    args = parser.parse_args()

    rows = []
    for path in args.reports:
        report = json.loads(path.read_text())
        failed = sorted(name for name, check in report.get("checks", {}).items() if check.get("status") == "fail")
        if args.new_record and report.get("verdict") == "FAIL" and failed and set(failed) <= {"record", "levels"}:
            print(f"{path}: failed only {' and '.join(failed)}, taken as a new record")
        elif report.get("verdict") != "PASS":
            sys.exit(f"{path}: the verdict is {report.get('verdict')}, not PASS")
        figures = report["figures"]
        for name in SUMMARY:
            if name in figures:
                rows.append((report["name"], name, f"{figures[name]:g}"))

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print(f"{args.out}: {len(rows)} figures from {len(args.reports)} reports")


if __name__ == "__main__":
    main()

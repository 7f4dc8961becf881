#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_common import REPO, CheckError, finish, guarded, need_files

sys.path.insert(0, str(REPO / "flow"))
from check_targets import PENDING, pending_keys, pending_stand, read_def, read_lef  # noqa: E402

NAME = "cells_placed"
KEY = "cells_placed"
TARGET = 78000
ABOUT_PCT = 5.0                  # our reading of "about"
PARTITION_INSTANCES = 4
SUPPLY_PINS = {"vdd", "vss", "iovdd", "iovss"}


def placed_count(path):
    """The cell count that the placement report gives, taps and ties included."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            counts[fields[0]] = fields[1]
    if "cells" not in counts or not counts["cells"].isdigit():
        raise CheckError(f"{path} gives no cell count")
    return int(counts["cells"])


def routed_count(path, masters):
    """Standard cells with a signal pin in a final DEF: fill and decap cells have none."""
    design = read_def(path)
    total = 0
    for master_name, *_ in design["components"].values():
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"{path}: no LEF for {master_name}")
        if master["class"].startswith("CORE") and any(pin.lower() not in SUPPLY_PINS for pin in master["pins"]):
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-report", required=True, help="the partition's placement summary")
    parser.add_argument("--top-report", required=True, help="the top's placement summary")
    parser.add_argument("--partition-def", help="the partition's final DEF, for the routed count")
    parser.add_argument("--top-def", help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--pending", type=Path, default=PENDING, help="the open items, whose misses are reported open")
    options = parser.parse_args()

    # PLACED
    partition, top = (placed_count(path) for path in need_files([options.partition_report, options.top_report]))
    total = PARTITION_INSTANCES * partition + top
    low, high = TARGET * (1 - ABOUT_PCT / 100), TARGET * (1 + ABOUT_PCT / 100)
    print(f"  placed: {PARTITION_INSTANCES} x {partition:,} + {total - PARTITION_INSTANCES * partition:,} = "
          f"{total:,} cells against about {TARGET:,} ({low:,.0f} to {high:,.0f})")

    # ROUTED
    if options.partition_def or options.top_def:
        if not (options.partition_def and options.top_def):
            raise CheckError("give both final DEFs or neither")
        masters = read_lef(need_files(options.lef))
        routed_partition = routed_count(need_files([options.partition_def])[0], masters)
        routed_top = routed_count(need_files([options.top_def])[0], masters)
        print(f"  routed: {PARTITION_INSTANCES} x {routed_partition:,} + {routed_top:,} = "
              f"{PARTITION_INSTANCES * routed_partition + routed_top:,} cells with a signal pin "
              f"(clock tree, hold cells and antenna diodes included, fill and decap left out)")

    failures = []
    summary = f"{total:,} placed"
    if not low <= total <= high:
        miss = f"{total:,} placed cells against about {TARGET:,}"
        stand = pending_stand(KEY, options.pending)
        if KEY in pending_keys(options.pending) and total <= stand:
            print(f"  open: {miss} [open item {KEY}, which stands at {stand:,.0f}]")
            summary += ", 1 open"
        elif KEY in pending_keys(options.pending):
            failures.append(f"{miss}, above the {stand:,.0f} at which the open item {KEY} stands")
        else:
            failures.append(miss)
    return finish(NAME, failures, summary)


if __name__ == "__main__":
    guarded(NAME, main)

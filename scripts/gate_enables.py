#!/usr/bin/env python3
import argparse
import fnmatch
import os
from pathlib import Path

from check_common import CheckError, finish, guarded, work_folder
from flat_timing import add_design_arguments, corner_liberty, design_runs
from kit_revision import cell_revision, with_cells_from

NAME = "gate_enables"
SCRIPT = Path(__file__).resolve().parent / "gate_enables.tcl"


def main():
    parser = argparse.ArgumentParser(description="Setup and hold at every clock gate's enable, flat across both "
                                                 "levels after the clock tree, for each corner and mode.")
    add_design_arguments(parser, ["func"])
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--worst", type=int, default=5, help="paths listed for each corner and check")
    parser.add_argument("--revision", help="folder of the standard-cell Liberty to time at, in place of the kit's")
    parser.add_argument("--listed", nargs="+", default=[], help="enable pins (glob) whose slack is always listed")
    options = parser.parse_args()
    os.environ["GATE_CELL"] = options.gate_cell
    liberty = [f"{corner}={file}" for corner in options.corners for file in corner_liberty(options, corner)]
    if options.revision:
        liberty = with_cells_from(liberty, options.revision)
        options.liberty = liberty
    print(f"standard cells of revision {cell_revision(liberty, options.corners)}")
    work = work_folder(options.work, NAME)
    failures = []
    worst = {}
    for corner, mode, instances, lines, seconds, unannotated, unrouted in design_runs(options, SCRIPT, work):
        found = {"setup": [], "hold": []}
        for line in lines:
            fields = line.split()
            if len(fields) != 5 or fields[0] != "enable" or fields[2] not in found:
                raise CheckError(f"unparsed report line '{line}'")
            _, pin, check, slack, start = fields
            if slack == "none":
                failures.append(f"{corner} {mode}: no {check} path reaches {pin}")
                continue
            found[check].append((float(slack), pin, start))
        if not found["setup"]:
            raise CheckError(f"{corner} {mode}: no {options.gate_cell} enable was timed")
        for check, entries in found.items():
            entries.sort()
            print(f"{corner} {mode} {check}: {len(entries)} enables, worst {entries[0][0]:+.3f} ns")
            for slack, pin, start in entries[:options.worst]:
                print(f"  {slack:+.3f} {pin} from {start}")
            for pattern in options.listed:
                matched = [entry for entry in entries if fnmatch.fnmatchcase(entry[1], pattern)]
                if not matched:
                    failures.append(f"{corner} {mode} {check}: no enable matches {pattern}")
                for slack, pin, start in matched:
                    print(f"  listed {slack:+.3f} {pin} from {start}")
            key = (corner, check)
            worst[key] = min(entries[0][0], worst.get(key, entries[0][0]))
            if entries[0][0] < 0:
                failures.append(f"{corner} {mode} {check}: {entries[0][1]} misses by {-entries[0][0]:.3f} ns")
    summary = "worst enable slack " + ", ".join(f"{corner} {check} {value:+.3f} ns"
                                                 for (corner, check), value in sorted(worst.items()))
    return finish(NAME, failures, summary)


if __name__ == "__main__":
    guarded(NAME, main)

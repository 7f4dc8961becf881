#!/usr/bin/env python3
import argparse
import re
import statistics
from pathlib import Path

from check_common import CheckError, finish, guarded, work_folder
from flat_timing import add_design_arguments, design_runs

NAME = "partition_excess"
SCRIPT = Path(__file__).resolve().parent / "partition_excess.tcl"


def view_insertion(path, slew):
    """The view's clock insertion at a pin slew, as the top's clock balance reads it: the rising
    max clock tree arc (the latest sink), interpolated in slew and taken at the last load."""
    text = Path(path).read_text(errors="replace")
    total = 0.0
    for kind in ("max_clock_tree_path",):
        arc = re.search(rf'timing_type : {kind};\s*cell_rise\((\w+)\)\s*\{{\s*values\("([^"]+)"', text)
        if not arc:
            raise CheckError(f"{path} has no {kind} arc")
        template = re.search(rf'lu_table_template\({arc.group(1)}\)\s*\{{[^}}]*index_1\("([^"]+)"', text)
        if not template:
            raise CheckError(f"{path} has no template {arc.group(1)}")
        index = [float(value) for value in template.group(1).split(",")]
        values = [float(value) for value in arc.group(2).split(",")]
        value = values[-1]
        for position in range(1, len(index)):
            if slew <= index[position]:
                share = (slew - index[position - 1]) / (index[position] - index[position - 1])
                value = values[position - 1] + share * (values[position] - values[position - 1])
                break
        total += value
    return total


def main():
    parser = argparse.ArgumentParser(description="Clock insertion of each partition instance, flat from its "
                                                 "core_clk pin to the mean of its flip-flops, against its view's.")
    add_design_arguments(parser, ["func"])
    parser.add_argument("--views", required=True, help="folder of the partition's timing views, PARTITION_CORNER.lib")
    parser.add_argument("--setting", type=float,
                        help="the excess that the flow's clock balances add at the slow corner, to compare")
    parser.add_argument("--tolerance", type=float, default=0.01, help="how far the setting may lie from the measure")
    options = parser.parse_args()
    work = work_folder(options.work, NAME)
    failures = []
    excess = {}
    print(f"{'corner':<7}{'instance':<10}{'flops':>7}{'flat':>8}{'view':>8}{'excess':>8}")
    for corner, mode, instances, lines, seconds, unannotated, unrouted in design_runs(options, SCRIPT, work):
        pins = {}
        flops = {}
        for line in lines:
            fields = line.split()
            if fields[0] == "pin" and len(fields) == 4:
                pins[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "flop" and len(fields) == 3:
                flops.setdefault(fields[1], []).append(float(fields[2]))
            else:
                raise CheckError(f"unparsed report line '{line}'")
        view = Path(options.views) / f"{options.partition}_{corner}.lib"
        for instance in instances:
            if instance not in pins or not flops.get(instance):
                raise CheckError(f"{corner}: no clock arrival at {instance} or its flip-flops")
            arrival, slew = pins[instance]
            flat = statistics.fmean(flops[instance]) - arrival
            expected = view_insertion(view, slew)
            excess.setdefault(corner, []).append(flat - expected)
            print(f"{corner:<7}{instance:<10}{len(flops[instance]):>7}{flat:>8.3f}{expected:>8.3f}"
                  f"{flat - expected:>+8.3f}")
    if options.setting is not None:
        if "slow" not in excess:
            raise CheckError("no slow corner to compare the setting with")
        measured = statistics.fmean(excess["slow"])
        if abs(measured - options.setting) > options.tolerance:
            failures.append(f"the flow adds {options.setting:+.3f} ns, and the slow corner measures {measured:+.3f} ns, "
                            f"more than {options.tolerance} ns apart")
    summary = "excess of flat insertion over the view's, mean of the instances: " + ", ".join(
        f"{corner} {statistics.fmean(values):+.3f} ns" for corner, values in excess.items())
    return finish(NAME, failures, summary)


if __name__ == "__main__":
    guarded(NAME, main)

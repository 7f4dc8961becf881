#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

from check_common import REPO, CheckError, finish, guarded, need_files, run, timer_command, work_folder
from flat_timing import CHECKS, SCRIPT, add_design_arguments, by_corner, corner_extraction, corner_liberty, \
    design_runs, flow_capacitance_scale, level_netlists, path_line, read_result, result_failures, timer_session, \
    worst_paths

NAME = "kit_revision"
VIEW_SCRIPT = REPO / "flow" / "views.tcl"
LEVELS = ("flat", "partition", "chip")
CELLS = "sg13g2_stdcell_"


def revision_of(liberty):
    text = need_files([liberty])[0].read_text(errors="replace")[:20000]
    found = re.search(r'revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"', text)
    if not found:
        raise CheckError(f"{liberty} states no revision")
    return found.group(1)


def with_cells_from(liberty, folder):
    """The same Liberty set with each standard-cell file taken from another folder."""
    revised = []
    for item in liberty:
        corner, file = item.split("=", 1)
        if Path(file).name.startswith(CELLS):
            file = str(Path(folder) / Path(file).name)
        revised.append(f"{corner}={file}")
    return revised


def cell_revision(liberty, corners):
    revisions = set()
    for corner in corners:
        cells = [file for item in liberty for key, file in [item.split("=", 1)]
                 if key == corner and Path(file).name.startswith(CELLS)]
        if len(cells) != 1:
            raise CheckError(f"{len(cells)} standard-cell Liberty files for the {corner} corner")
        revisions.add(revision_of(cells[0]))
    if len(revisions) != 1:
        raise CheckError(f"the corners' standard cells are of revisions {' '.join(sorted(revisions))}")
    return revisions.pop()


def level_extraction(values, corner, output, unrouted, scales):
    source, shared = by_corner(values, corner)
    if shared and corner not in scales:
        raise CheckError(f"no capacitance scale for the {corner} corner")
    corner_extraction(source, output, float(scales[corner]) if shared else 1.0, unrouted)
    return output


def measured_constraints(sdc, extraction, output):
    """The constraints with the extraction read ahead of them, as sign-off reads them."""
    output.write_text(f"read_spef {{{extraction}}}\nsource {{{sdc}}}\n")
    return output


def partition_view(options, liberty, corner, sdc, folder):
    """The partition's timing view at one corner, written as the flow writes it, in a session of its own."""
    view = folder / f"{options.partition}_{corner}.lib"
    view.unlink(missing_ok=True)
    os.environ.update({
        "VIEW_DB": str(need_files([options.view_db])[0]),
        "VIEW_SPEF": str(need_files([options.view_spef])[0]),
        "VIEW_SDC": str(sdc),
        "VIEW_LIB_FILES": " ".join(str(path) for path in liberty if not Path(path).name.startswith("sg13g2_io_")),
        "VIEW_LIBRARY": f"{options.partition}_{corner}",
        "VIEW_LIB": str(view),
    })
    os.environ.pop("VIEW_LEF", None)
    run(timer_command(options.timer, options.threads) + [VIEW_SCRIPT], folder / f"{options.partition}_{corner}.log",
        options.timeout, cwd=folder)
    return need_files([view])[0]


def revision_runs(options, liberty, levels, netlists, work):
    """Every level, corner and mode at one Liberty set: (level, corner, mode, result)."""
    options.liberty = liberty
    if "flat" in levels:
        folder = work / "flat"
        folder.mkdir(exist_ok=True)
        for corner, mode, _, lines, _, _, _ in design_runs(options, SCRIPT, folder, netlists):
            yield "flat", corner, mode, result_of(lines, folder, f"{corner}_{mode}")

    scales = dict(item.split("=", 1) for item in options.capacitance_scale or flow_capacitance_scale())
    (top_netlist, partition_netlist), (top_unrouted, partition_unrouted) = netlists
    partition_sdc = dict(item.split("=", 1) for item in options.partition_sdc or [])
    top_sdc = dict(item.split("=", 1) for item in options.sdc or [])
    sdc_of = {
        "partition": lambda mode: partition_sdc.get(mode, REPO / "constraints" / f"{options.partition}_{mode}.sdc"),
        "chip": lambda mode: top_sdc.get(mode, REPO / "constraints" / f"{options.top}_{mode}.sdc"),
    }

    # The views leave out the input drivers, which name the slow library and would count in every arc.
    view_sdc = work / f"{options.partition}_view.sdc"
    if "chip" in levels:
        text = need_files([sdc_of["partition"]("func")])[0].read_text()
        view_sdc.write_text("".join(line for line in text.splitlines(keepends=True) if "set_driving_cell" not in line))

    for level in ("partition", "chip"):
        if level not in levels:
            continue
        folder = work / level
        folder.mkdir(exist_ok=True)
        for corner in options.corners:
            files = need_files(corner_liberty(options, corner))
            if level == "partition":
                top, netlist, unrouted, spef, lefs = options.partition, partition_netlist, partition_unrouted, \
                    options.partition_spef, need_files(options.lef)
            else:
                files.append(partition_view(options, files, corner, view_sdc, folder))
                top, netlist, unrouted, spef, lefs = options.top, top_netlist, top_unrouted, options.top_spef, \
                    need_files(options.lef + [options.view_lef])
            extraction = level_extraction(spef, corner, folder / f"{level}_{corner}.spef", unrouted, scales)
            for mode in options.modes:
                name = f"{corner}_{mode}"
                constraints = need_files([sdc_of[level](mode)])[0]
                # The partition's port budgets count from the register nearest the mean clock arrival,
                # which its constraints pick as they are read. Without the wires the pick fell on a
                # register 27 ps later than sign-off's, and every port path lost that much.
                if level == "partition":
                    constraints = measured_constraints(constraints, extraction, folder / f"{name}.sdc")
                design = {
                    "FLAT_LEF": lefs,
                    "FLAT_LIBERTY": files,
                    "FLAT_NETLISTS": [netlist],
                    "FLAT_TOP": top,
                    "FLAT_TOP_SPEF": extraction,
                    "FLAT_PARTITION_SPEF": "",
                    "FLAT_UNROUTED": sorted(unrouted),
                    "FLAT_INSTANCES": [],
                    "FLAT_SDC": constraints,
                }
                lines, _, _ = timer_session(options, SCRIPT, folder, name, design, sorted(unrouted))
                yield level, corner, mode, result_of(lines, folder, name)


def result_of(lines, folder, name):
    result = read_result(lines)
    result["paths"] = worst_paths(result, folder, name)
    return result


def main():
    parser = argparse.ArgumentParser(description="Both levels timed alone and flat with the kit's revision of the "
                                                 "standard-cell Liberty, beside the revision that sign-off read.")
    add_design_arguments(parser, ["func", "shift"])
    parser.add_argument("--revision", required=True, help="folder of the standard-cell Liberty to time at")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--partition-sdc", nargs="+", help="MODE=FILE; constraints/PARTITION_MODE.sdc by default")
    parser.add_argument("--view-db", required=True, help="the partition's database that its views are written from")
    parser.add_argument("--view-spef", required=True, help="the partition's extraction that its views are written from")
    parser.add_argument("--view-lef", required=True, help="the partition's abstract")
    options = parser.parse_args()
    if not options.liberty:
        raise CheckError("give the Liberty that sign-off read with --liberty")
    work = work_folder(options.work, NAME)
    signed_off = list(options.liberty)
    kit = with_cells_from(signed_off, options.revision)
    old, new = cell_revision(signed_off, options.corners), cell_revision(kit, options.corners)
    if old == new:
        raise CheckError(f"both Liberty sets are of revision {old}")
    netlists = level_netlists(options, work)

    results = {}
    failures = []
    for revision, liberty in ((old, signed_off), (new, kit)):
        folder = work / revision
        folder.mkdir(exist_ok=True)
        for level, corner, mode, result in revision_runs(options, liberty, options.levels, netlists, folder):
            results[(revision, level, corner, mode)] = result
            failures += result_failures(f"{revision} {level} {corner} {mode}", result)

    # REPORT
    print(f"Standard cells of revision {new} against {old}, the revision that sign-off read; slack in ns")
    width = max(8, len(old) + 2, len(new) + 2)
    print(f"{'level':<11}{'corner':<7}{'mode':<7}" + "".join(f"{check:>{2 * width}}" for check in CHECKS))
    print(f"{'':<25}" + "".join(f"{old:>{width}}{new:>{width}}" for _ in CHECKS))
    for level in options.levels:
        for corner in options.corners:
            for mode in options.modes:
                cells = []
                for check in CHECKS:
                    for revision in (old, new):
                        entry = results[(revision, level, corner, mode)]["checks"].get(check)
                        cells.append(f"{entry[0]:>{width}.3f}" if entry else f"{'-':>{width}}")
                print(f"{level:<11}{corner:<7}{mode:<7}" + "".join(cells))
    for level in options.levels:
        for check in CHECKS:
            runs = [(results[(new, level, corner, mode)]["paths"][check], corner, mode)
                    for corner in options.corners for mode in options.modes
                    if check in results[(new, level, corner, mode)]["paths"]]
            if not runs:
                continue
            summary, corner, mode = min(runs, key=lambda item: item[0]["slack"])
            print(f"  {new} {level} {corner} {mode} worst {path_line(check, summary)}")
            for pin, cell, delay in summary["stages"]:
                print(f"      {delay:7.3f}  {pin} ({cell})")

    worst = {revision: min(((entry[0], check, level, corner, mode)
                            for (key, level, corner, mode), result in results.items() if key == revision
                            for check, entry in result["checks"].items() if entry), default=None)
             for revision in (old, new)}
    if worst[new] is None or worst[old] is None:
        return finish(NAME, failures + ["no slack was timed"], "no slack")
    summary = (f"worst slack {worst[new][0]:.3f} ns at revision {new} ({worst[new][1]}, {worst[new][2]} "
               f"{worst[new][3]} {worst[new][4]}), {worst[old][0]:.3f} ns at {old}, "
               f"{len(results)} level, corner and mode runs")
    return finish(NAME, failures, summary)


if __name__ == "__main__":
    guarded(NAME, main)

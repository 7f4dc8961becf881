#!/usr/bin/env python3
import argparse
import json
import os
import re
from pathlib import Path

from check_common import REPO, CheckError, finish, guarded, kit_lefs, kit_liberty, need_files, run, \
    timer_command, work_folder

NAME = "flat_timing"
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
NETLIST_SCRIPT = Path(__file__).resolve().parent / "load_netlist.tcl"
CHECKS = ("setup", "hold", "recovery", "removal")


def by_corner(values, corner):
    """A file for every corner, or CORNER=FILE pairs; true where the file serves every corner."""
    pairs = dict(value.split("=", 1) for value in values if "=" in value)
    plain = [value for value in values if "=" not in value]
    if corner in pairs:
        return pairs[corner], False
    if len(plain) == 1:
        return plain[0], True
    raise CheckError(f"no parasitics for the {corner} corner in {' '.join(values)}")


def flow_capacitance_scale():
    """The flow's RC corners, which sign-off's extraction also takes: CORNER FACTOR pairs."""
    text = (REPO / "flow" / "timing.mk").read_text()
    found = re.search(r"^ECO_CAPACITANCE_SCALE\s*=\s*(.+)$", text, re.M)
    if not found:
        raise CheckError("flow/timing.mk sets no ECO_CAPACITANCE_SCALE")
    words = found.group(1).split()
    return [f"{corner}={factor}" for corner, factor in zip(words[::2], words[1::2])]


def corner_extraction(source, output, scale, unrouted):
    """A copy of one extraction at the corner's capacitance, without the nets that the layout
    holds no wire for."""
    text = need_files([source])[0].read_text(errors="replace")
    start = text.find("*D_NET")
    if start < 0:
        raise CheckError(f"{source} holds no net")
    names = {index: name.replace("\\", "") for index, name in
             re.findall(r"^(\*\d+)\s+(\S+)$", text[:start], re.M)}
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)$", text[:start], re.M)
    if not unit:
        raise CheckError(f"{source} has no C_UNIT")
    head = text[:unit.start()] + f"*C_UNIT {float(unit.group(1)) * scale:.6g} {unit.group(2)}" + text[unit.end():start]
    kept = [head]
    for block in re.finditer(r"^\*D_NET\s+(\S+)\s.*?^\*END\s*$\n?", text[start:], re.M | re.S):
        name = names.get(block.group(1), block.group(1)).replace("\\", "")
        if name not in unrouted:
            kept.append(block.group(0))
    output.write_text("".join(kept))


def partition_instances(netlist, partition):
    text = Path(netlist).read_text(errors="replace")
    return sorted(set(re.findall(rf"^\s*{re.escape(partition)}\s+\\?(\S+)\s*\(", text, re.M)))


def read_result(lines):
    result = {"checks": {}, "tns": {}, "resets": [], "untimed": []}
    for line in lines:
        fields = line.split()
        if fields[0] == "check" and fields[1] in CHECKS and len(fields) in (3, 4):
            result["checks"][fields[1]] = None if fields[2] == "none" else (float(fields[2]), fields[3])
        elif fields[0] == "tns" and len(fields) == 3:
            result["tns"][fields[1]] = float(fields[2])
        elif fields[0] == "reset" and len(fields) == 7:
            recovery, removal = (None if value == "none" else float(value) for value in fields[5:7])
            result["resets"].append((fields[1], int(fields[2]), int(fields[3]), int(fields[4]), recovery, removal))
        elif fields[0] == "untimed" and len(fields) == 4:
            result["untimed"].append(tuple(fields[1:]))
        else:
            raise CheckError(f"unparsed report line '{line}'")
    return result


def path_summary(file):
    """The worst path of one check, from the timer's report of it: its ends, their clock arrivals
    and its stages. A stage is a driver with the wire that it drives, up to the next cell's pin."""
    # The timer may put a warning of its own ahead of the report.
    text = need_files([file])[0].read_text()
    try:
        checks = json.loads(text[text.find("{"):]).get("checks") or []
    except ValueError as error:
        raise CheckError(f"{file} is not a path report: {error}")
    # A pin that two path groups reach, such as an SRAM pin behind a crossing's max delay, gets
    # one path for each, and the worst is the check's.
    if not checks:
        raise CheckError(f"{file} holds no path")
    try:
        path = min(checks, key=lambda check: float(check["slack"]))
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{file} holds a path without a slack")
    points = path.get("source_path") or []
    if not points:
        raise CheckError(f"{file} has no data path")
    launch = path.get("source_clock_path") or []
    capture = path.get("target_clock_path") or []
    # The first stage counts from the launching clock pin, so it holds a register's clock to output
    # or a port's external delay.
    stages = []
    start = launch[-1]["arrival"] if launch else points[0]["arrival"]
    driver = points[0]
    for point in points[1:]:
        if "capacitance" in point:
            driver = point
        else:
            stages.append((driver["pin"], driver.get("cell") if driver.get("instance") else "port",
                           (point["arrival"] - start) * 1e9))
            start = point["arrival"]
    return {"slack": path["slack"] * 1e9, "start": path["startpoint"], "end": path["endpoint"],
            "launch_clock": launch[-1]["arrival"] * 1e9 if launch else None,
            "capture_clock": capture[-1]["arrival"] * 1e9 if capture else None,
            "arrival": path["data_arrival_time"] * 1e9, "stages": stages}


def worst_paths(result, work, name):
    """The reported path of each check, which must be the one whose slack the check found. The
    report gives four significant digits, so a slack of tens of nanoseconds agrees to 0.1%."""
    paths = {}
    for check in CHECKS:
        entry = result["checks"].get(check)
        if entry:
            paths[check] = path_summary(work / f"{name}_{check}.json")
            if abs(paths[check]["slack"] - entry[0]) > max(0.001, 0.001 * abs(entry[0])):
                raise CheckError(f"{name} {check}: the path reported to {entry[1]} has {paths[check]['slack']:.4f} ns "
                                 f"of slack, the check {entry[0]:.4f} ns")
    return paths


def path_line(check, summary):
    """One line on a worst path: its ends, their clock arrivals and its costliest stage."""
    def clock(value):
        return "no clock" if value is None else f"clock {value:.3f}"
    stages = summary["stages"]
    # A port's first stage is mostly its external delay, which the costliest cell would hide behind.
    external = stages[0][2] if stages and stages[0][1] == "port" else None
    cells = stages[1:] if external is not None else stages
    pin, cell, delay = max(cells, key=lambda stage: stage[2]) if cells else ("-", "-", 0.0)
    return (f"{check} {summary['slack']:+.3f} ns from {summary['start']} ({clock(summary['launch_clock'])}"
            + (f", input delay and wire {external:.3f}" if external is not None else "")
            + f") to {summary['end']} ({clock(summary['capture_clock'])}), {len(stages)} stages, "
            f"data {summary['arrival'] - (summary['launch_clock'] or 0.0):.3f}, costliest {pin} ({cell}) {delay:.3f}")


def result_failures(label, result):
    """Every negative slack, every check without a path and every reset pin that lacks a check,
    except a reset synchronizer's own stages."""
    failures = []
    for check in CHECKS:
        entry = result["checks"].get(check)
        if entry is None:
            failures.append(f"{label}: no {check} check was timed")
        elif entry[0] < 0:
            failures.append(f"{label}: {check} slack {entry[0]:.3f} ns at {entry[1]}")
    for sources, pins, untimed_recovery, untimed_removal, recovery, removal in result["resets"]:
        for check, slack in (("recovery", recovery), ("removal", removal)):
            if slack is not None and slack < 0:
                failures.append(f"{label}: {check} slack {slack:.3f} ns on reset {sources}")
    for check, pin, kind in result["untimed"]:
        if kind != "synchronizer":
            failures.append(f"{label}: no {check} check at {pin}")
    return failures


def add_design_arguments(parser, modes):
    parser.add_argument("--top-netlist", help="the top's netlist, timed where no database is given")
    parser.add_argument("--partition-netlist", help="the partition's netlist, timed where no database is given")
    parser.add_argument("--top-db", help="the top's final database, from which a netlist with every load is written")
    parser.add_argument("--partition-db", help="the partition's final database")
    parser.add_argument("--top-spef", nargs="+", required=True, help="FILE, or CORNER=FILE for each corner")
    parser.add_argument("--partition-spef", nargs="+", required=True, help="FILE, or CORNER=FILE for each corner")
    parser.add_argument("--top", default="giresun_rx")
    parser.add_argument("--partition", default="demod")
    parser.add_argument("--instances", type=int, default=4, help="partition instances the top must have")
    parser.add_argument("--modes", nargs="+", default=modes)
    parser.add_argument("--sdc", nargs="+", help="MODE=FILE; constraints/TOP_MODE.sdc by default")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--capacitance-scale", nargs="+",
                        help="CORNER=FACTOR for an extraction that serves every corner; the flow's by default")
    parser.add_argument("--liberty", nargs="+", help="CORNER=FILE ...; the kit's libraries by default")
    parser.add_argument("--lef", nargs="+", default=kit_lefs())
    parser.add_argument("--timer", help="the timer's executable; OPENROAD_EXE or openroad by default")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", help="folder for the run's files")
    parser.add_argument("--timeout", type=int, default=1800)


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def instances_of(path):
    return {name.lstrip("\\"): master for master, name in INSTANCE.findall(Path(path).read_text(errors="replace"))
            if master not in ("module", "input", "output", "inout", "wire")}


def level_netlists(options, work):
    """Each level's netlist: written from its database with every cell that loads a net, or as given,
    and the nets that its database holds no wire for. Where both are given, the written netlist
    must hold every instance of the given one that has a signal pin."""
    netlists = []
    unrouted = []
    for level, database, netlist in (("top", options.top_db, options.top_netlist),
                                     ("partition", options.partition_db, options.partition_netlist)):
        if database:
            output = work / f"{level}_loads.v"
            output.unlink(missing_ok=True)
            os.environ.update({"LOAD_DB": str(need_files([database])[0]), "LOAD_NETLIST": str(output)})
            run(timer_command(options.timer, options.threads) + [NETLIST_SCRIPT], work / f"{level}_loads.log",
                options.timeout, cwd=work)
            netlists.append(need_files([output])[0])
            unrouted.append(set(need_files([f"{output}.unrouted"])[0].read_text().split()))
            if netlist:
                given = instances_of(need_files([netlist])[0])
                written = instances_of(output)
                removed = set(need_files([f"{output}.removed"])[0].read_text().split())
                missing = sorted(name for name in set(given) - set(written) if given[name] not in removed)
                if missing:
                    raise CheckError(f"the {level}'s database lacks {len(missing)} instances of {netlist}, "
                                     f"such as {missing[0]}")
                added = {}
                for name in set(written) - set(given):
                    added[written[name]] = added.get(written[name], 0) + 1
                print(f"  {level}: {Path(netlist).name} and " + (", ".join(
                    f"{count} {master}" for master, count in sorted(added.items())) or "nothing else"))
        elif netlist:
            netlists.append(need_files([netlist])[0])
            unrouted.append(set())
        else:
            raise CheckError(f"give the {level}'s database or netlist")
    return netlists, unrouted


def annotation_faults(lines, log, without_wires):
    """Every net's parasitics must reach all of its loads; a driver without them may drive none,
    unless its net has no wire, and then it must have no parasitics."""
    loaded = [f"{fields[1]} drives {fields[2]} loads" for fields in (line.split() for line in lines)
              if fields[0] == "annotation_unannotated"]
    partial = [line.split()[1] for line in lines if line.startswith("annotation_partial ")]
    counts = next(([int(value) for value in line.split()[1:]] for line in lines
                   if line.startswith("annotation ")), None)
    # A pin or node of the extraction that the netlist lacks is a load left out of its net.
    warnings = [line for line in Path(log).read_text(errors="replace").splitlines()
                if re.search(r"\bSTA-\d+\].*\.spef", line, re.I)]
    faults = []
    if counts is None or len(counts) != 4:
        faults.append("no parasitic annotation report")
    elif counts[3] != len(without_wires):
        faults.append(f"{len(without_wires)} nets have no wire, but only the drivers of {counts[3]} of them "
                      f"are without parasitics")
    if loaded or partial or warnings:
        faults.append(f"{len(loaded)} drivers without parasitics have loads, {len(partial)} are partly annotated, "
                      f"{len(warnings)} warnings in reading the parasitics; first: "
                      + "; ".join((loaded[:2] + partial[:2] + warnings[:2])))
    return faults, counts


def corner_liberty(options, corner):
    if not options.liberty:
        return kit_liberty(corner)
    liberty = [item.split("=", 1)[1] for item in options.liberty if item.startswith(corner + "=")]
    if not liberty:
        raise CheckError(f"no Liberty for the {corner} corner in {' '.join(options.liberty)}")
    return liberty


def timer_session(options, script, work, name, design, without_wires):
    """One session of the timer on one corner and mode of a design given by FLAT_ variables: the
    report's lines without the annotation's, the seconds it took and the drivers left unannotated."""
    result_file = work / f"{name}.txt"
    result_file.unlink(missing_ok=True)
    for old in work.glob(f"{name}_*.json"):
        old.unlink()
    os.environ.update({key: " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
                       for key, value in design.items()})
    os.environ["FLAT_RESULT"] = str(result_file)
    log = work / f"{name}.log"
    seconds = run(timer_command(options.timer, options.threads) + [script], log, options.timeout, cwd=work)
    lines = need_files([result_file])[0].read_text().splitlines()
    if lines[-1:] != ["done"]:
        raise CheckError(f"the timer stopped before the end of its report ({result_file})")
    faults, counts = annotation_faults(lines, log, without_wires)
    if faults:
        raise CheckError(f"{name.replace('_', ' ')}: parasitics not read whole: " + "; ".join(faults))
    return [line for line in lines[:-1] if not line.startswith("annotation")], seconds, counts[0]


def design_runs(options, script, work, netlists=None):
    """Load the flat design once for each corner and mode and run a script on it."""
    netlists, unrouted = netlists or level_netlists(options, work)
    scales = dict(item.split("=", 1) for item in options.capacitance_scale or flow_capacitance_scale())
    instances = partition_instances(netlists[0], options.partition)
    if len(instances) != options.instances:
        raise CheckError(f"{len(instances)} instances of {options.partition} in {netlists[0]}, "
                         f"expected {options.instances}")
    sdc = dict(item.split("=", 1) for item in options.sdc or [])
    for corner in options.corners:
        liberty = corner_liberty(options, corner)
        # An extraction that serves every corner is taken at the corner's capacitance, as sign-off
        # takes its own. A net without wires keeps no parasitics, so its pins' own capacitance
        # stands, because the router's extraction gives each pad net far more than its metal holds.
        extractions = {}
        without_wires = []
        for level, values, unrouted_nets, paths in (("top", options.top_spef, unrouted[0], [""]),
                                                    ("partition", options.partition_spef, unrouted[1],
                                                     [f"{name}/" for name in instances])):
            source, shared = by_corner(values, corner)
            if shared and corner not in scales:
                raise CheckError(f"no capacitance scale for the {corner} corner")
            extractions[level] = work / f"{level}_{corner}.spef"
            corner_extraction(source, extractions[level], float(scales[corner]) if shared else 1.0, unrouted_nets)
            without_wires += [path + net for path in paths for net in sorted(unrouted_nets)]
        for mode in options.modes:
            constraints = sdc.get(mode, REPO / "constraints" / f"{options.top}_{mode}.sdc")
            design = {
                "FLAT_LEF": need_files(options.lef),
                "FLAT_LIBERTY": need_files(liberty),
                "FLAT_NETLISTS": netlists,
                "FLAT_TOP": options.top,
                "FLAT_TOP_SPEF": extractions["top"],
                "FLAT_PARTITION_SPEF": extractions["partition"],
                "FLAT_UNROUTED": without_wires,
                "FLAT_INSTANCES": instances,
                "FLAT_SDC": need_files([constraints])[0],
            }
            lines, seconds, unannotated = timer_session(options, script, work, f"{corner}_{mode}", design,
                                                        without_wires)
            yield corner, mode, instances, lines, seconds, unannotated, without_wires


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy: every level's netlist and "
                                                 "parasitics, the mode's constraints, each corner.")
    add_design_arguments(parser, ["func", "shift"])
    options = parser.parse_args()
    work = work_folder(options.work, "flat_timing")
    failures = []
    rows = []

    without_wires = {}
    for corner, mode, instances, lines, seconds, unannotated, unrouted in design_runs(options, SCRIPT, work):
        result = read_result(lines)
        result["unannotated"] = unannotated
        rows.append((corner, mode, result, seconds))
        without_wires[corner] = unrouted
        result["paths"] = worst_paths(result, work, f"{corner}_{mode}")
        failures += result_failures(f"{corner} {mode}", result)

    # REPORT
    print(f"{'corner':<7}{'mode':<7}" + "".join(f"{check:>10}" for check in CHECKS) + f"{'setup TNS':>14}{'unloaded':>9}{'time':>7}")
    for corner, mode, result, seconds in rows:
        slacks = [result["checks"].get(check) for check in CHECKS]
        print(f"{corner:<7}{mode:<7}" + "".join(f"{entry[0]:>10.3f}" if entry else f"{'-':>10}" for entry in slacks)
              + f"{result['tns'].get('setup', 0):>14.3f}{result['unannotated']:>9}{seconds:>6.0f}s")
    for corner, mode, result, _ in rows:
        for sources, pins, untimed_recovery, untimed_removal, recovery, removal in sorted(result["resets"]):
            print(f"  {corner} {mode} reset from {sources}: {pins} pins, recovery "
                  f"{'-' if recovery is None else f'{recovery:.3f}'}, removal "
                  f"{'-' if removal is None else f'{removal:.3f}'}"
                  + (f", {untimed_recovery} without recovery" if untimed_recovery else "")
                  + (f", {untimed_removal} without removal" if untimed_removal else ""))
        stages = sorted(pin for check, pin, kind in result["untimed"] if kind == "synchronizer")
        if stages:
            print(f"  {corner} {mode} removal left out at {len(stages)} reset synchronizer stages: "
                  + " ".join(stages))
    for corner, mode, result, _ in rows:
        for check, summary in result["paths"].items():
            print(f"  {corner} {mode} worst {path_line(check, summary)}")
    for corner, nets in without_wires.items():
        if nets:
            print(f"  {corner}: {len(nets)} nets without wires timed on their pins alone: {' '.join(nets)}")
    worst = min((entry[0] for _, _, result, _ in rows for entry in result["checks"].values() if entry),
                default=None)
    summary = (f"{options.top} with {options.instances} x {options.partition}, {len(rows)} corner and mode runs, "
               f"worst slack {worst:.3f} ns" if worst is not None else "no slack")
    return finish(NAME, failures, summary)


if __name__ == "__main__":
    guarded(NAME, main)

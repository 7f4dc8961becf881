#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

from check_common import REPO, CheckError, finish, guarded, need_files

sys.path.insert(0, str(REPO / "flow"))
from check_targets import CORE_RING_UM, IO_ROW_START_UM, PAD_DEPTH_UM, PENDING, TARGETS, box_of, core_of, \
    partition_stack, pending_keys, pending_stand, read_def, read_lef, region_shares, share_report  # noqa: E402

NAME = "layout_targets"
SUPPLY_PINS = {"vdd", "vss", "iovdd", "iovss"}
TOLERANCE_UM = 0.5


def has_signal_pin(master):
    return any(pin.lower() not in SUPPLY_PINS for pin in master["pins"])


def utilization(design, masters, partition_master):
    """Cell and macro area over the core; at the top, over the core outside the partitions.

    Fill and decap cells, which have no signal pin, fill the rows after routing and do not count."""
    cells = macros = partitions = fill = 0.0
    for master_name, *_ in design["components"].values():
        master = masters[master_name]
        width, height = master["size"]
        if master["class"].startswith("CORE"):
            if has_signal_pin(master):
                cells += width * height
            else:
                fill += width * height
        elif master["class"].startswith("BLOCK") and master_name == partition_master:
            partitions += width * height
        elif master["class"].startswith("BLOCK"):
            macros += width * height
    core = core_of(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (cells + macros) / (core_area - partitions), cells, macros, fill, core_area - partitions


def ring_faults(design, masters):
    """The core inside the I/O rows with the core ring's room, and every pad in its I/O row."""
    faults = []
    figures = []
    die = design["die"]
    core = core_of(design, masters)
    clearance = IO_ROW_START_UM + PAD_DEPTH_UM + CORE_RING_UM
    sides = {"west": core[0] - die[0], "south": core[1] - die[1], "east": die[2] - core[2], "north": die[3] - core[3]}
    figures.append("core to die edge " + ", ".join(f"{side} {distance:.1f}" for side, distance in sides.items())
                   + f" um (at least {clearance:.0f})")
    for side, distance in sides.items():
        if distance < clearance - TOLERANCE_UM:
            faults.append(f"the core is {distance:.1f} um from the {side} die edge, under {clearance:.0f} um")
    pads = [name for name, (master, *_) in design["components"].items()
            if masters[master]["class"].startswith("PAD") and "IOPad" in master]
    if not pads:
        faults.append("no I/O pads in the layout")
    outside = []
    for name in pads:
        box = box_of(design, masters, name)
        edges = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
        side = min(edges, key=edges.get)
        inner = {"west": box[2] - die[0], "south": box[3] - die[1], "east": die[2] - box[0], "north": die[3] - box[1]}
        if abs(edges[side] - IO_ROW_START_UM) > TOLERANCE_UM or inner[side] > IO_ROW_START_UM + PAD_DEPTH_UM + \
                TOLERANCE_UM:
            outside.append(f"{name} ({side}, {edges[side]:.1f} to {inner[side]:.1f} um from the edge)")
    if outside:
        faults.append(f"{len(outside)} pads outside the I/O row {IO_ROW_START_UM:.0f} to "
                      f"{IO_ROW_START_UM + PAD_DEPTH_UM:.0f} um from the die edge, such as {outside[0]}")
    figures.append(f"{len(pads)} pads in the I/O rows")
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description="Utilization as the plan defines it, the pad ring's clearance and "
                                                 "the share of each region's units inside it, on a level's routed "
                                                 "layout.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and macro LEF")
    parser.add_argument("--floorplan", help="the level's floorplan settings, for the partitions and regions")
    parser.add_argument("--pending", type=Path, default=PENDING, help="the open items, whose misses are reported open")
    options = parser.parse_args()

    masters = read_lef(need_files(options.lef))
    design = read_def(need_files([options.def_file])[0])
    failures = []
    figures = []
    opened = 0
    settings = {}
    if options.floorplan:
        settings = tomllib.loads(need_files([options.floorplan])[0].read_text())
    partition = settings.get("partitions", {}).get("master")
    unknown = sorted({master for master, *_ in design["components"].values() if master not in masters})
    if unknown:
        raise CheckError("masters with no LEF: " + " ".join(unknown[:5]))

    # UTILIZATION
    target = TARGETS[options.level]["utilization_pct"]
    value, cells, macros, fill, area = utilization(design, masters, partition)
    figures.append(f"utilization {value:.2f}% against {target:.0f}%: cells {cells:,.0f} um2, macros "
                   f"{macros:,.0f} um2, over {area:,.0f} um2 (fill and decap {fill:,.0f} um2 left out)")
    open_keys = pending_keys(options.pending)
    if value > target and f"utilization_{options.level}" in open_keys:
        figures.append(f"open: utilization {value:.2f}% is over {target:.0f}% [open item utilization_{options.level}]")
        opened += 1
    elif value > target:
        failures.append(f"utilization {value:.2f}% is over {target:.0f}%")

    # PAD RING
    if options.level == "giresun_rx":
        faults, ring = ring_faults(design, masters)
        failures += faults
        figures += ring

    # REGIONS
    # The routed level adds the clock tree, the hold repair, the ECO's cells and the antenna diodes
    # to what the floorplan target check saw at placement.
    if settings.get("region"):
        partitions = TARGETS[options.level]["partitions"]
        missing = [name for name in partitions if name not in design["components"]]
        if missing:
            raise CheckError("no partition " + " ".join(missing))
        stack = partition_stack([(name, box_of(design, masters, name)) for name in partitions])
        for result in region_shares(design, masters, settings["region"], stack):
            figure, failure = share_report(result)
            figures.append(figure)
            # A listed miss stands at the share of its row; a share below it fails.
            stand = pending_stand(f"region_{result[0]}", options.pending)
            if failure and stand is not None and result[1] < stand:
                failures.append(f"{failure}, and under the {stand:.1f}% at which the open item region_{result[0]} "
                                f"stands")
            elif failure and f"region_{result[0]}" in open_keys:
                figures.append(f"open: {failure} [open item region_{result[0]}]")
                opened += 1
            elif failure:
                failures.append(failure)

    for figure in figures:
        print(f"  {options.level}: {figure}")
    summary = f"{options.level}, utilization {value:.2f}%" + (f", {opened} open" if opened else "")
    return finish(NAME, failures, summary)


if __name__ == "__main__":
    guarded(NAME, main)

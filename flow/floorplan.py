#!/usr/bin/env python3
"""Floorplan of one level, from its settings and the facts that a query of its netlist gave."""

import argparse
import fnmatch
import json
import math
import tomllib
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def on_grid(value):
    return round(round(value / GRID) * GRID, 3)


def name_match(name, pattern):
    """Glob match on a design name, where only * and ? are wildcards and brackets are bus indexes."""
    escaped = pattern.replace("[", "[[]")
    return fnmatch.fnmatchcase(name, escaped)


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text == "" or any(c in text for c in " {}[]$\"\\;"):
        return "{" + text + "}"
    return text


class Level:
    def __init__(self, facts, settings):
        self.facts = facts
        self.settings = settings
        self.masters = facts["masters"]

    def master_area(self, name):
        master = self.masters[name]
        return master["width"] * master["height"]

    def cell_area(self):
        """Area of the standard cells of the netlist, and what the scan swap adds to it."""
        cells = 0.0
        for name, master in self.masters.items():
            if master["type"].startswith("CORE") and master["count"]:
                cells += master["count"] * master["width"] * master["height"]
        scan = 0.0
        for plain, twin in self.settings["scan"]["swap"].items():
            if plain in self.masters:
                scan += self.masters[plain]["count"] * (self.master_area(twin) - self.master_area(plain))
        return cells, scan

    def instances(self, pattern, kind=None):
        found = []
        for instance in self.facts["instances"]:
            master = self.masters[instance["master"]]
            if kind and not master["type"].startswith(kind):
                continue
            if name_match(instance["name"].replace("\\", ""), pattern):
                found.append(instance)
        return found

    def ports(self, pattern):
        return [port["name"] for port in self.facts["ports"] if name_match(port["name"], pattern)]


# PARTITION
def plan_partition(level):
    outline = level.settings["outline"]
    cells, scan = level.cell_area()
    macros = []
    for rule in level.settings["macro"]:
        found = level.instances(rule["instance"], "BLOCK")
        if len(found) != 1:
            raise SystemExit(f"macro rule {rule['role']!r} ({rule['instance']}) matches {len(found)} macros")
        macros.append((rule, found[0]))
    macro_area = sum(level.master_area(found["master"]) for _, found in macros)

    # Placement repair adds buffers; the share is the last placed run's.
    placed = macro_area + (cells + scan) * (1.0 + outline["repair_growth"])
    core_width = snap_up(outline["width_um"], SITE_WIDTH)
    core_height = snap_up(placed / outline["utilization"] / core_width, ROW_HEIGHT)
    if "max_core_height_um" in outline:
        core_height = min(core_height, snap_up(outline["max_core_height_um"], ROW_HEIGHT))
    # Margins: west and east, then south and north (one value for both where they are equal).
    margin_x, *margin_y = outline["margin_um"]
    margin_south, margin_north = (margin_y * 2)[:2]
    core = [margin_x, margin_south, margin_x + core_width, margin_south + core_height]
    die = [0.0, 0.0, core[2] + margin_x, core[3] + margin_north]

    placements = []
    lowest_macro = core[3]
    for rule, found in macros:
        master = level.masters[found["master"]]
        halo = rule["halo_um"]
        width, height = (master["width"], master["height"])
        if rule["edge"] != "north" or rule["orientation"] != "R0":
            raise SystemExit(f"macro rule {rule['role']!r}: only north-edge R0 macros are planned in a partition")
        y = core[3] - height
        if rule["side"] == "west":
            x = core[0] + snap_up(halo, SITE_WIDTH)
        else:
            x = core[2] - snap_up(halo, SITE_WIDTH) - snap_up(width, SITE_WIDTH)
        placements.append({"role": rule["role"], "instance": found["name"], "master": found["master"],
                           "x": on_grid(x), "y": on_grid(y), "orientation": rule["orientation"], "halo": halo})
        lowest_macro = min(lowest_macro, y - halo)

    # West and east pins stay below the RAMs and their halos, where the logic is.
    pins = []
    for side, edge in (("west", "left"), ("east", "right")):
        groups = []
        for group in level.settings["pins"][side]:
            names = []
            for pattern in group:
                matched = level.ports(pattern)
                if not matched:
                    raise SystemExit(f"pin pattern {pattern!r} on the {side} side matches no port")
                names.extend(sorted(matched, key=bus_order))
            groups.append(names)
        pins.append({"side": side, "edge": edge, "from": on_grid(core[1]), "to": on_grid(lowest_macro),
                     "layer": level.settings["pins"]["layer_west_east"], "groups": groups})
    placed_ports = {name for side in pins for group in side["groups"] for name in group}
    missing = [port["name"] for port in level.facts["ports"] if port["name"] not in placed_ports
               and port["use"] not in ("POWER", "GROUND")]
    if missing:
        raise SystemExit(f"ports without a side: {', '.join(missing)}")

    return {
        "level": level.facts["design"],
        "kind": "partition",
        "die": [on_grid(v) for v in die],
        "core": [on_grid(v) for v in core],
        "areas": {"cells": round(cells, 1), "scan_swap": round(scan, 1), "macros": round(macro_area, 1),
                  "expected_placed": round(placed, 1)},
        "macros": placements,
        "pins": pins,
        "scan": level.settings["scan"],
        "tcl": {"pin_layers": [level.settings["pins"]["layer_west_east"], level.settings["pins"]["layer_north_south"]]},
    }


# CHIP
def plan_chip(level):
    outline = level.settings["outline"]
    stack = level.settings["partitions"]
    cells, scan = level.cell_area()

    partitions = []
    for name in stack["instances"]:
        found = [i for i in level.instances(name, "BLOCK") if i["master"] == stack["master"]]
        if len(found) != 1:
            raise SystemExit(f"partition {name} is not a {stack['master']} block of this level")
        partitions.append(found[0])
    part = level.masters[stack["master"]]
    part_width, part_height = part["width"], part["height"]

    srams = []
    for rule in level.settings["macro"]:
        found = level.instances(rule["instance"], "BLOCK")
        if len(found) != 1:
            raise SystemExit(f"macro rule {rule['role']!r} ({rule['instance']}) matches {len(found)} macros")
        srams.append((rule, found[0], level.masters[found[0]["master"]]))
    sram_area = sum(m["width"] * m["height"] for _, _, m in srams)
    own_placed = sram_area + (cells + scan) * (1.0 + outline["repair_growth"])

    # Each column and band is sized for the units that the data flow gives it, at the target
    # utilization, grown by the scan swap and placement repair. The top's own glue (partition pin
    # registers, port logic) is shared between the columns, next to the partitions' pins.
    growth = (1.0 + scan / cells) * (1.0 + outline["repair_growth"])
    units = level.facts["units"]
    region_area = {}
    assigned = set()
    for rule in level.settings["region"]:
        prefixes = {p[:-2] for p in rule["instances"] if p.endswith(".*")}
        region_area[rule["name"]] = sum(area for unit, area in units.items() if unit in prefixes)
        assigned |= prefixes
    glue = sum(area for unit, area in units.items() if unit not in assigned)
    need = {name: area * growth / outline["utilization"] for name, area in region_area.items()}
    need["west_column"] += glue / 2.0 * growth / outline["utilization"]
    need["east_column"] += glue / 2.0 * growth / outline["utilization"]

    halo_x, halo_y = stack["halo_um"]
    sram_height = max(m["height"] for _, _, m in srams)
    sram_halo = max(rule["halo_um"] for rule, _, _ in srams)
    stack_height = len(partitions) * part_height + (len(partitions) - 1) * stack["gap_um"]
    column_height = stack_height + 2 * halo_y
    band_floor = sram_height + sram_halo + outline["band_logic_rows"] * ROW_HEIGHT
    bands = {"north": band_floor, "south": band_floor}
    west = max(need["west_column"] / column_height + halo_x, outline["min_column_um"])
    east = max(need["east_column"] / column_height + halo_x, outline["min_column_um"])

    # The channels between the partitions, the keep-outs round them and the SRAMs' halos are core
    # area outside the partitions that holds no logic, and the bands are at least as tall as an
    # SRAM with its halo. So the columns give up area, in proportion to their need, until the core
    # outside the partitions holds the top's cells and SRAMs at the target utilization.
    target_area = own_placed / outline["utilization"]
    partition_area = len(partitions) * part_width * part_height
    for _ in range(20):
        width = west + part_width + east
        for band in bands:
            footprint = sum((m["width"] + rule["halo_um"]) * (m["height"] + rule["halo_um"])
                            for rule, _, m in srams if rule["band"] == band)
            bands[band] = max(band_floor, (need[f"{band}_band"] + footprint) / width)
        outside = width * (bands["north"] + bands["south"] + column_height) - partition_area
        excess = (outside - target_area) / column_height
        if abs(excess) < 0.01:
            break
        share = need["west_column"] / (need["west_column"] + need["east_column"])
        west = max(west - excess * share, outline["min_column_um"])
        east = max(east - excess * (1.0 - share), outline["min_column_um"])
    column_fill = {name: (region_area[name] + glue / 2.0) * growth / ((width_um - halo_x) * column_height)
                   for name, width_um in (("west_column", west), ("east_column", east))}
    west = snap_up(west, SITE_WIDTH)
    east = snap_up(east, SITE_WIDTH)
    if "max_core_width_um" in outline:
        spare = west + snap_up(part_width, SITE_WIDTH) + east - outline["max_core_width_um"]
        if spare > 0:
            share = need["west_column"] / (need["west_column"] + need["east_column"])
            west = snap_up(west - spare * share, SITE_WIDTH)
            east = math.floor((outline["max_core_width_um"] - west - snap_up(part_width, SITE_WIDTH))
                              / SITE_WIDTH) * SITE_WIDTH
    north = snap_up(bands["north"], ROW_HEIGHT)
    south = snap_up(bands["south"], ROW_HEIGHT)
    core_width = west + snap_up(part_width, SITE_WIDTH) + east
    core_height = snap_up(north + south + column_height, ROW_HEIGHT)

    # Rows and sites count from the die's origin, so the core's corners sit on their grid.
    clearance = outline["io_clearance_um"]
    x0, y0 = snap_up(clearance, SITE_WIDTH), snap_up(clearance, ROW_HEIGHT)
    core = [x0, y0, x0 + core_width, y0 + core_height]
    die = [0.0, 0.0, math.ceil(core[2] + clearance), math.ceil(core[3] + clearance)]

    placements = []
    part_x = core[0] + west
    top = core[3] - north - halo_y
    for index, found in enumerate(partitions):
        y = top - part_height - index * (part_height + stack["gap_um"])
        placements.append({"role": f"partition {index}", "instance": found["name"], "master": found["master"],
                           "x": on_grid(part_x), "y": on_grid(y), "orientation": stack["orientation"],
                           "halo": [halo_x, halo_y]})
    stack_bottom = top - stack_height
    for rule, found, master in srams:
        width = snap_up(master["width"], SITE_WIDTH)
        halo = rule["halo_um"]
        x = core[2] - (rule["from_east"] + 1) * (width + halo)
        y = core[3] - master["height"] if rule["band"] == "north" else core[1]
        placements.append({"role": rule["role"], "instance": found["name"], "master": found["master"],
                           "x": on_grid(x), "y": on_grid(y), "orientation": rule["orientation"], "halo": [halo, halo]})

    boxes = {
        "west_column": [core[0], stack_bottom - halo_y, part_x - halo_x, top + halo_y],
        "east_column": [part_x + part_width + halo_x, stack_bottom - halo_y, core[2], top + halo_y],
        "north_band": [core[0], top + halo_y, core[2], core[3]],
        "south_band": [core[0], core[1], core[2], stack_bottom - halo_y],
    }
    # A fence keeps out every cell of no group, the tree's and the repair's buffers and the SRAMs'
    # ties among them, so a band's fence ends west of the band's SRAMs and their halos. The rows
    # beside the SRAMs stay open to those cells, behind a soft blockage that keeps the global
    # placer from filling them with the columns' logic.
    open_rows = []
    for band in ("north", "south"):
        roles = {rule["role"] for rule, _, _ in srams if rule["band"] == band}
        sram_west = [place["x"] - place["halo"][0] for place in placements if place["role"] in roles]
        fenced = [rule for rule in level.settings["region"] if rule["name"] == f"{band}_band" and rule.get("fence")]
        if not sram_west:
            continue
        box = boxes[f"{band}_band"]
        if fenced:
            box[2] = min(sram_west)
        open_rows.append([on_grid(v) for v in (min(sram_west), box[1], core[2], box[3])])
    regions = []
    for rule in level.settings["region"]:
        regions.append({"name": rule["name"], "box": [on_grid(v) for v in boxes[rule["name"]]],
                        "instances": rule["instances"], "exclude": rule.get("exclude", []),
                        "fence": rule.get("fence", False)})

    # A pointer fence is placed by the top's placement hook, which finds its members in the netlist
    # and its rows between the clock trunk's buffers and the partitions' pins.
    fences = []
    for rule in level.settings.get("pointer_fence", []):
        if rule["partition"] not in stack["instances"] or rule["from"] not in ("north", "south"):
            raise SystemExit(f"pointer fence {rule['name']}: no partition {rule['partition']} or no end {rule['from']}")
        fences.append({"name": rule["name"], "unit": rule["unit"], "partition": rule["partition"],
                       "from": rule["from"], "density": rule["density"], "free": rule["free"]})

    pads = plan_pads(level, die)
    return {
        "level": level.facts["design"],
        "kind": "chip",
        "die": [on_grid(v) for v in die],
        "core": [on_grid(v) for v in core],
        "areas": {"cells": round(cells, 1), "scan_swap": round(scan, 1), "macros": round(sram_area, 1),
                  "expected_placed": round(own_placed, 1),
                  "partitions": round(len(partitions) * part_width * part_height, 1),
                  "units": {name: round(area, 1) for name, area in region_area.items()}, "glue": round(glue, 1),
                  "column_fill": {name: round(value, 3) for name, value in column_fill.items()}},
        "macros": placements,
        "regions": regions,
        "open_rows": open_rows,
        "pointer_fences": fences,
        "pads": pads,
        "scan": level.settings["scan"],
    }


# Pads are spread evenly along each row, between the corner cells.
PAD_ROWS = {"west": "IO_WEST", "east": "IO_EAST", "north": "IO_NORTH", "south": "IO_SOUTH"}
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
IO_OFFSET = 140.0


def plan_pads(level, die):
    by_port = {i["port"]: i for i in level.facts["instances"] if i.get("port")}
    by_name = {i["name"]: i for i in level.facts["instances"]}
    placed = set()
    sides = []
    for side, row in PAD_ROWS.items():
        entries = level.settings["pads"][side]
        length = (die[3] - die[1]) if side in ("west", "east") else (die[2] - die[0])
        start = IO_OFFSET + PAD_DEPTH
        span = length - 2 * start
        pitch = span / len(entries)
        if pitch < PAD_WIDTH:
            raise SystemExit(f"{len(entries)} pads do not fit the {side} side ({span:.0f} um)")
        pads = []
        for index, entry in enumerate(entries):
            found = by_port.get(entry) or by_name.get(entry)
            if found is None:
                raise SystemExit(f"no pad for {entry!r} on the {side} side")
            location = math.floor(start + pitch * index + (pitch - PAD_WIDTH) / 2.0)
            pads.append([found["name"], location, entry])
            placed.add(found["name"])
        sides.append({"side": side, "row": row, "pads": pads})
    missing = [i["name"] for i in level.facts["instances"]
               if level.masters[i["master"]]["type"].startswith("PAD") and i["name"] not in placed]
    if missing:
        raise SystemExit(f"pads without a side: {', '.join(missing)}")
    return sides


def bus_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


# OUTPUTS
def write_tcl(plan, path):
    lines = [
        f"set ::plan_die {tcl_list(plan['die'])}",
        f"set ::plan_core {tcl_list(plan['core'])}",
        "set ::plan_macros {}",
    ]
    for macro in plan["macros"]:
        halo = macro["halo"] if isinstance(macro["halo"], list) else [macro["halo"], macro["halo"]]
        lines.append("lappend ::plan_macros " + tcl_list(
            [macro["instance"], macro["x"], macro["y"], macro["orientation"], halo]))
    lines.append("set ::plan_pins {}")
    for side in plan.get("pins", []):
        lines.append("lappend ::plan_pins " + tcl_list(
            [side["edge"], side["from"], side["to"], side["layer"], side["groups"]]))
    scan = plan["scan"]
    lines.append(f"set ::plan_scan_lockup {scan['lockup_latch']}")
    lines.append(f"set ::plan_scan_tie_high {tcl_list(scan['tie_high'])}")
    lines.append(f"set ::plan_scan_exclude {tcl_list(scan['exclude'])}")
    lines.append(f"set ::plan_scan_ports {tcl_list(scan['ports'])}")
    lines.append(f"set ::plan_scan_swap {tcl_list([item for pair in scan['swap'].items() for item in pair])}")
    lines.append("set ::plan_regions {}")
    for region in plan.get("regions", []):
        lines.append("lappend ::plan_regions " + tcl_list(
            [region["name"], region["box"], region["instances"], int(region["fence"]), region["exclude"]]))
    lines.append("set ::plan_open_rows {}")
    for box in plan.get("open_rows", []):
        lines.append("lappend ::plan_open_rows " + tcl_list(box))
    if plan.get("pointer_fences"):
        lines.append("set ::plan_pointer_fences {}")
        for fence in plan["pointer_fences"]:
            lines.append("lappend ::plan_pointer_fences " + tcl_list(
                [fence["name"], fence["unit"], fence["partition"], fence["from"], fence["density"], fence["free"]]))
    lines.append("set ::plan_pads {}")
    for side in plan.get("pads", []):
        lines.append("lappend ::plan_pads " + tcl_list([side["row"], [pad[:2] for pad in side["pads"]]]))
    for name, value in plan.get("tcl", {}).items():
        lines.append(f"set ::plan_{name} {tcl_word(value)}")
    path.write_text("\n".join(lines) + "\n")


def write_make(plan, path):
    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    path.write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", type=Path)
    parser.add_argument("facts", type=Path)
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    settings = tomllib.loads(args.settings.read_text())
    facts = json.loads(args.facts.read_text())
    level = Level(facts, settings)
    plan = plan_chip(level) if "partitions" in settings else plan_partition(level)

    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "plan.json").write_text(json.dumps(plan, indent=2) + "\n")
    write_tcl(plan, args.out_dir / "plan.tcl")
    write_make(plan, args.out_dir / "plan.mk")
    width = plan["core"][2] - plan["core"][0]
    height = plan["core"][3] - plan["core"][1]
    print(f"{plan['level']}: core {width:.2f} x {height:.2f} um, expected placed area "
          f"{plan['areas']['expected_placed']:.0f} um2 ({plan['areas']['cells']:.0f} cells, "
          f"{plan['areas']['scan_swap']:.0f} scan, {plan['areas']['macros']:.0f} macros)")


if __name__ == "__main__":
    main()

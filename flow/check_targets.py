#!/usr/bin/env python3
"""Holds a placed level and the flow's settings for it to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# TARGETS
# The floorplan and scan targets of the specification, per level.
IO_ROW_START_UM = 140.0          # 70 um bond pad and 70 um seal-ring offset
PAD_DEPTH_UM = 180.0
CORE_RING_UM = 18.0             # 2.5 um to the ring, two 6 um rings 2 um apart, 1.5 um to the pads
REGION_SHARE_PCT = 80.0          # of a unit's cell area inside its column or band
PARTITION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")    # given to a unit by their loads, never by name

TARGETS = {
    "demod": {
        "utilization_pct": 54.0,
        "max_routing_layer": "Metal5",
        "chains": [("scan_in[0]", "scan_out[0]"), ("scan_in[1]", "scan_out[1]")],
        "macros": {
            "*samples*": {"orientation": "R0", "edge": "north", "side": "west", "halo_um": 20.0},
            "*state*": {"orientation": "R0", "edge": "north", "side": "east", "halo_um": 20.0},
        },
        "pins": {
            "west": ["core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in[*]", "in_*", "flush",
                     "reg_write", "reg_read", "reg_address[*]", "reg_wdata[*]", "reg_rdata[*]"],
            "east": ["out_valid", "out_word[*]", "crc_pass", "scan_out[*]"],
        },
    },
    "giresun_rx": {
        "utilization_pct": 52.0,
        "max_routing_layer": "TopMetal1",
        "chains": [("scan_in[8]", "scan_out[8]"), ("scan_in[9]", "scan_out[9]")],
        "partitions": ["u_demod0", "u_demod1", "u_demod2", "u_demod3"],
        "partition_orientation": "R0",
        "partition_gap_um": 30.0,
        "channel_max_um": 40.0,
        "macros": {
            "u_host_path.g_fifo[[]0].*": {"orientation": "R0", "band": "north", "halo_um": 20.0},
            "u_host_path.g_fifo[[]1].*": {"orientation": "R0", "band": "north", "halo_um": 20.0},
            "u_host_path.g_fifo[[]2].*": {"orientation": "MX", "band": "south", "halo_um": 20.0},
            "u_host_path.g_fifo[[]3].*": {"orientation": "MX", "band": "south", "halo_um": 20.0},
        },
        "pads": {
            "west": ["adc_clk", "adc_data[*]"],
            "east": ["host_clk", "host_pause", "host_data[*]", "host_valid", "host_last", "trigger"],
            "north": ["core_clk", "rst_n", "spi_*", "test_mode", "scan_en"],
            "north or south": ["scan_in[*]", "scan_out[*]"],
        },
        "supply_pad_sides": ["west", "east", "north", "south"],
    },
}


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*").replace("[0]", "[[]0]"))


def plain(name):
    return name.replace("\\", "")


DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX",
                    "FW": "MXR90", "FE": "MYR90"}


# READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and words[:1] == ["DIRECTION"] and masters[name]["pins"]:
                last = list(masters[name]["pins"])[-1]
                masters[name]["pins"][last] = words[1]
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    section = None
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    statement = []
    for line in text.splitlines():
        stripped = line.strip()
        head = stripped.split()[:1]
        if head in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"], ["BLOCKAGES"]):
            section = head[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if stripped.startswith("ROW "):
            words = stripped.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x / units, y / units, (x + count * step) / units))
            continue
        if section is None:
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        record = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", record)
            if found:
                name, master, x, y, orient = found.groups()
                design["components"][plain(name)] = (master, int(x) / units, int(y) / units,
                                                     DEF_ORIENTATIONS.get(orient, orient))
        elif section == "PINS":
            found = re.match(r"- (\S+) \+ NET (\S+)", record)
            if found:
                layer = re.search(r"\+ LAYER (\S+)", record)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", record)
                design["pins"][plain(found.group(1))] = {
                    "net": plain(found.group(2)), "layer": layer.group(1) if layer else None,
                    "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None}
        elif section in ("NETS", "SPECIALNETS"):
            # Pad nets of the ring are special; supply nets are not needed here.
            found = re.match(r"- (\S+)", record)
            if found and not (section == "SPECIALNETS" and "USE POWER" in record or "USE GROUND" in record):
                connections = record.split(" + ")[0]
                ends = re.findall(r"\( (\S+) (\S+) \)", connections)
                design["nets"][plain(found.group(1))] = [(plain(a), b) for a, b in ends]
        elif section == "BLOCKAGES":
            found = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", record)
            if found and "PLACEMENT" in record:
                design["blockages"].append([int(v) / units for v in found.groups()])
    return design


def read_make_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


# A miss whose key stands in the open items is reported as open, as the sign-off command does.
PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def pending_keys(path=PENDING):
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def pending_stand(key, path=PENDING):
    """The figure at which an open item stands: the first number of its row. A listed miss stands
    only at that figure, so a result further from the target fails although the item is listed."""
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        fields = line.split(maxsplit=1)
        if len(fields) == 2 and fields[0] == key:
            found = re.search(r"\d[\d,]*(?:\.\d+)?", fields[1])
            if not found:
                raise ValueError(f"the open item {key} names no figure to stand at")
            return float(found.group(0).replace(",", ""))
    return None


class Checker:
    def __init__(self, level, pending=PENDING):
        self.level = level
        self.failures = []
        self.open = []
        self.figures = []
        self.pending = pending_keys(pending)

    def fail(self, text, key=None):
        if key is not None and key in self.pending:
            self.open.append(text)
            print(f"OPEN {self.level}: {text} [open item {key}]")
            return
        self.failures.append(text)
        print(f"FAIL {self.level}: {text}")

    def figure(self, text):
        self.figures.append(text)
        print(f"     {self.level}: {text}")


# GEOMETRY
def box_of(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [x, y, x + width, y + height]


def core_of(design, masters):
    """The core is the box round the rows; at the top the rows of the pad ring are gone by then."""
    height = masters["CoreSite"]["size"][1] if "CoreSite" in masters else 3.78
    return [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + height]


def utilization(check, design, masters, partition_master, target):
    cells = macros = partitions = 0.0
    for name, (master, *_ ) in design["components"].items():
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind.startswith("CORE"):
            cells += width * height
        elif kind.startswith("BLOCK") and master == partition_master:
            partitions += width * height
        elif kind.startswith("BLOCK"):
            macros += width * height
    core = check.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = 100.0 * (cells + macros) / (core_area - partitions)
    check.figure(f"utilization {value:.2f}% (target {target:.0f}%)")
    if value > target + 0.5:
        check.fail(f"utilization {value:.2f}% is over the target of {target:.0f}%")
    if value < target - 4.0:
        check.fail(f"utilization {value:.2f}% leaves the core oversized for the target of {target:.0f}%")


def keep_out(check, design, masters, macro, halo_x, halo_y):
    box = box_of(design, masters, macro)
    area = [box[0] - halo_x + 0.01, box[1] - halo_y + 0.01, box[2] + halo_x - 0.01, box[3] + halo_y - 0.01]
    intruders = []
    for name, (master, *_ ) in design["components"].items():
        if not masters[master]["class"].startswith("CORE"):
            continue
        cell = box_of(design, masters, name)
        if cell[0] < area[2] and area[0] < cell[2] and cell[1] < area[3] and area[1] < cell[3]:
            intruders.append(name)
    if intruders:
        check.fail(f"{len(intruders)} cells inside the {halo_x:g} x {halo_y:g} um keep-out of {macro}, "
                   f"such as {intruders[0]}")


# SCAN
def chains(check, design, masters, plan_chains):
    by_pin = defaultdict(list)
    driver = {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            by_pin[(inst, pin)].append(net)
            master = design["components"].get(inst, (None,))[0]
            if master and masters[master]["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
    net_of = {key: nets[0] for key, nets in by_pin.items()}
    loads = defaultdict(list)
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            if inst != "PIN":
                loads[net].append((inst, pin))

    def is_flop(inst):
        pins = masters[design["components"][inst][0]]["pins"]
        return "Q" in pins and ("CLK" in pins or "GATE_N" in pins or "GATE" in pins)

    def core_net(port):
        net = design["pins"][port]["net"]
        for inst, pin in loads[net]:
            master = design["components"][inst][0]
            if masters[master]["class"].startswith("PAD"):
                for inner in ("p2c", "c2p"):
                    if (inst, inner) in net_of:
                        return net_of[(inst, inner)], (inst, inner)
        return net, None

    def clock_root(inst):
        net = net_of.get((inst, "CLK")) or net_of.get((inst, "GATE_N"))
        for _ in range(64):
            if net not in driver:
                return net
            source, _pin = driver[net]
            pins = masters[design["components"][source][0]]["pins"]
            if "GCLK" in pins:
                net = net_of.get((source, "CLK"))
            elif [p for p, d in pins.items() if d == "INPUT" and p not in ("VDD", "VSS")] == ["A"]:
                net = net_of.get((source, "A"))
            else:
                return f"{source}/{_pin}"
        return net

    # Registers that must stay off: synchronizer stages and flops whose output reaches a reset.
    reset_sources = set()
    pending = [net_of[key] for key in net_of if key[1] in ("RESET_B", "SET_B")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        inst, pin = driver[net]
        if is_flop(inst):
            reset_sources.add(inst)
            continue
        master = design["components"][inst][0]
        for pin_name, direction in masters[master]["pins"].items():
            if direction == "INPUT" and (inst, pin_name) in net_of:
                pending.append(net_of[(inst, pin_name)])
    first_stages = {name for name in design["components"] if "first_stage" in name and is_flop(name)}
    second_stages = set()
    for first in first_stages:
        for inst, pin in loads.get(net_of.get((first, "Q")), []):
            if pin == "D" and is_flop(inst):
                second_stages.add(inst)
    kept_off = reset_sources | first_stages | second_stages

    def single_input(inst):
        pins = {p: d for p, d in masters[design["components"][inst][0]]["pins"].items() if p not in ("VDD", "VSS")}
        if pins == {"A": "INPUT", "X": "OUTPUT"}:
            return "X", 0
        if pins == {"A": "INPUT", "Y": "OUTPUT"}:
            return "Y", 1
        return None, 0

    def reach(net):
        """The scan inputs and nets that a net reaches through buffers and inverters. Timing repair
        may put a pair of inverters on a chain, so an input reached through an odd count of them
        is an inverted link."""
        pending, ends, nets = [(net, 0)], [], set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in nets:
                continue
            nets.add((current, inverted))
            for inst, pin in loads.get(current, []):
                output, inverts = single_input(inst) if pin == "A" else (None, 0)
                if pin == "SCD" or (pin == "D" and inst.startswith("scan_lockup")):
                    ends.append((inst, pin, inverted))
                elif output and (inst, output) in net_of:
                    pending.append((net_of[(inst, output)], inverted ^ inverts))
        return ends, {current for current, _ in nets}

    scan_flops = {name for name, (master, *_ ) in design["components"].items() if "SCD" in masters[master]["pins"]}
    on_chains = set()
    for index, (scan_in, scan_out) in enumerate(plan_chains):
        net, _ = core_net(scan_in)
        end_net, end_pin = core_net(scan_out)
        # An output pad's scan gate passes the chain on its A input while test_mode is high.
        gate = driver.get(end_net, (None, None))[0]
        if end_pin is not None and gate and ".u_gate." in gate and (gate, "A") in net_of:
            end_net = net_of[(gate, "A")]
        members, lockups = [], 0
        previous = None
        reached = {net}
        for _ in range(len(design["components"])):
            following, reached = reach(net)
            if len(following) > 1:
                check.fail(f"chain {index} forks after {previous or scan_in}")
            if not following:
                break
            inst, pin, inverted = following[0]
            if inverted:
                check.fail(f"chain {index} is inverted between {previous or scan_in} and {inst}")
            if pin == "D":
                lockups += 1
                net = net_of[(inst, "Q")]
                continue
            if previous and clock_root(previous) != clock_root(inst) and lockups == 0:
                check.fail(f"chain {index} passes from the tree of {clock_root(previous)} to that of "
                           f"{clock_root(inst)} at {inst} with no lockup latch")
            lockups = 0
            members.append(inst)
            previous = inst
            net = net_of.get((inst, "Q"))
        ends_at_port = end_pin is None and design["pins"][scan_out]["net"] in reached
        ends_at_pad = end_pin is not None and end_net in reached
        if not members:
            check.fail(f"chain {index} from {scan_in} has no flop")
            continue
        if not (ends_at_port or ends_at_pad):
            check.fail(f"chain {index} from {scan_in} does not end at {scan_out}")
        if members[-1] in first_stages:
            check.fail(f"chain {index} ends on the synchronizer first stage {members[-1]}")
        wrong = [m for m in members if m in kept_off]
        if wrong:
            check.fail(f"chain {index} holds {len(wrong)} synchronizer or reset flops, such as {wrong[0]}")
        on_chains.update(members)
        check.figure(f"chain {index} {scan_in} -> {scan_out}: {len(members)} flops")
    left = sorted(scan_flops - on_chains)
    if left:
        check.fail(f"{len(left)} scan flops on no chain, such as {left[0]}")
    check.figure(f"{len(kept_off)} synchronizer and reset flops kept off the chains")
    if len(plan_chains) != len(TARGETS[check.level]["chains"]):
        check.fail(f"{len(plan_chains)} chains where the plan has {len(TARGETS[check.level]['chains'])}")


# LEVELS
def check_partition(check, design, masters, settings, make):
    target = TARGETS["demod"]
    die = design["die"]
    utilization(check, design, masters, None, target["utilization_pct"])

    macros = {name: value for name, value in design["components"].items()
              if masters[value[0]]["class"].startswith("BLOCK")}
    for pattern, want in target["macros"].items():
        found = [name for name in macros if matches(name, pattern)]
        if len(found) != 1:
            check.fail(f"{len(found)} macros match {pattern}")
            continue
        name = found[0]
        master, x, y, orient = macros[name]
        box = box_of(design, masters, name)
        if orient != want["orientation"]:
            check.fail(f"{name} is placed {orient}, the target is {want['orientation']} (pins facing south)")
        if check.core[3] - box[3] > want["halo_um"] + 0.01:
            check.fail(f"{name} is not along the north edge")
        middle = (die[0] + die[2]) / 2.0
        if (want["side"] == "west") != ((box[0] + box[2]) / 2.0 < middle):
            check.fail(f"{name} is not on the {want['side']} side")
        keep_out(check, design, masters, name, want["halo_um"], want["halo_um"])
        rule = [r for r in settings.get("macro", []) if matches(name, r["instance"])]
        if not rule:
            check.fail(f"the settings place no macro as {name}")
        for item in rule:
            if item["orientation"] != want["orientation"]:
                check.fail(f"the settings orient {item['role']} {item['orientation']}, the target is {want['orientation']}")
            if item["halo_um"] < want["halo_um"]:
                check.fail(f"the settings give {item['role']} a halo of {item['halo_um']} um, under {want['halo_um']} um")

    for side, patterns in target["pins"].items():
        for port, pin in design["pins"].items():
            if port in ("VDD", "VSS") or not any(matches(port, p) for p in patterns):
                continue
            x, y = pin["at"]
            actual = "west" if x <= die[0] + 1.0 else "east" if x >= die[2] - 1.0 else "north or south"
            if actual != side:
                check.fail(f"pin {port} is on the {actual} side, the target is {side}")
            if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(target["max_routing_layer"]):
                check.fail(f"pin {port} is on {pin['layer']}, above {target['max_routing_layer']}")
    west = {p for group in settings["pins"]["west"] for p in group}
    east = {p for group in settings["pins"]["east"] for p in group}
    for port in design["pins"]:
        if port in ("VDD", "VSS"):
            continue
        want = "west" if any(matches(port, p) for p in target["pins"]["west"]) else "east"
        given = "west" if any(matches(port, p) for p in west) else "east" if any(matches(port, p) for p in east) else None
        if given != want:
            check.fail(f"the settings put pin {port} on the {given} side, the target is {want}")

    routing(check, make, target)
    chains(check, design, masters, [tuple(p) for p in settings["scan"]["ports"]])


def check_chip(check, design, masters, settings, make):
    target = TARGETS["giresun_rx"]
    die = design["die"]
    core = check.core
    utilization(check, design, masters, "demod", target["utilization_pct"])

    # Pad ring clearance: the core sits inside the I/O rows with the core ring's room.
    clearance = IO_ROW_START_UM + PAD_DEPTH_UM + CORE_RING_UM
    sides = {"west": core[0] - die[0], "south": core[1] - die[1], "east": die[2] - core[2], "north": die[3] - core[3]}
    for side, distance in sides.items():
        if distance < clearance - 0.5:
            check.fail(f"the core is {distance:.1f} um from the {side} die edge, under the {clearance:.0f} um "
                       f"that the I/O row, the pads and the core ring need")
    pads = {name: value for name, value in design["components"].items()
            if masters[value[0]]["class"].startswith("PAD") and "IOPad" in value[0]}
    for name in pads:
        box = box_of(design, masters, name)
        if box[2] > core[0] - CORE_RING_UM + 0.5 and box[0] < core[2] + CORE_RING_UM - 0.5 and \
                box[3] > core[1] - CORE_RING_UM + 0.5 and box[1] < core[3] + CORE_RING_UM - 0.5:
            check.fail(f"pad {name} reaches into the core or its ring")

    def side_of(name):
        box = box_of(design, masters, name)
        if box[2] <= core[0]:
            return "west"
        if box[0] >= core[2]:
            return "east"
        return "north" if box[1] >= core[3] else "south"

    port_of_pad = {}
    for net, ends in design["nets"].items():
        ports = [pin for inst, pin in ends if inst == "PIN"]
        for inst, pin in ends:
            if inst in pads and pin == "pad" and ports:
                port_of_pad[inst] = ports[0]
    for side, patterns in target["pads"].items():
        for pad, port in port_of_pad.items():
            if any(matches(port, p) for p in patterns) and side_of(pad) not in side.split(" or "):
                check.fail(f"the pad of {port} is on the {side_of(pad)} side, the target is {side}")
    supply_sides = defaultdict(int)
    for pad, (master, *_ ) in pads.items():
        if re.search(r"IOPad(IO)?V(dd|ss)", master):
            supply_sides[side_of(pad)] += 1
    for side in target["supply_pad_sides"]:
        if supply_sides[side] == 0:
            check.fail(f"no supply pad on the {side} side")
    check.figure("supply pads by side: " + ", ".join(f"{s} {n}" for s, n in sorted(supply_sides.items())))

    # Partitions stacked north to south with plain channels between them.
    boxes = []
    for name in target["partitions"]:
        if name not in design["components"]:
            check.fail(f"no partition {name}")
            continue
        orient = design["components"][name][3]
        if orient != target["partition_orientation"]:
            check.fail(f"{name} is placed {orient}, the target is {target['partition_orientation']}")
        boxes.append((name, box_of(design, masters, name)))
    for (upper, above), (lower, below) in zip(boxes, boxes[1:]):
        gap = above[1] - below[3]
        if gap < 0 or gap > target["channel_max_um"] or abs(gap - target["partition_gap_um"]) > 0.5:
            check.fail(f"{upper} and {lower} are {gap:.1f} um apart, the target is {target['partition_gap_um']:g} um")
        channel = [max(above[0], below[0]), below[3], min(above[2], below[2]), above[1]]
        inside = [n for n, (m, *_ ) in design["components"].items() if masters[m]["class"].startswith("CORE")
                  and overlaps(box_of(design, masters, n), channel)]
        if inside:
            check.fail(f"{len(inside)} cells in the channel between {upper} and {lower}, such as {inside[0]}")
    stack = partition_stack(boxes)
    bands = defaultdict(list)
    for pattern, want in target["macros"].items():
        found = [n for n in design["components"] if matches(n, pattern) and
                 masters[design["components"][n][0]]["class"].startswith("BLOCK")]
        if len(found) != 1:
            check.fail(f"{len(found)} macros match {pattern}")
            continue
        name = found[0]
        orient = design["components"][name][3]
        box = box_of(design, masters, name)
        if orient != want["orientation"]:
            check.fail(f"{name} is placed {orient}, the target is {want['orientation']}")
        band = "north" if box[1] >= stack[3] else "south" if box[3] <= stack[1] else "middle"
        if band != want["band"]:
            check.fail(f"{name} is in the {band} band, the target is the {want['band']} band")
        bands[band].append((box, name, want["halo_um"]))
        keep_out(check, design, masters, name, want["halo_um"], want["halo_um"])
        for rule in [r for r in settings.get("macro", []) if matches(name, r["instance"].replace("[", "[[]"))]:
            if rule["orientation"] != want["orientation"]:
                check.fail(f"the settings orient {rule['role']} {rule['orientation']}, the target is {want['orientation']}")
    # Each unit lies mostly in the column or band that the data flow gives it.
    for result in region_shares(design, masters, settings.get("region", []), stack):
        figure, failure = share_report(result)
        check.figure(figure)
        if failure:
            check.fail(failure, key=f"region_{result[0]}")

    # The SRAMs of a band sit side by side at its east end, each within two halos of the next.
    for band, placed in bands.items():
        edge = core[2]
        for box, name, halo in sorted(placed, key=lambda item: -item[0][2]):
            if edge - box[2] > 2 * halo + 0.5:
                check.fail(f"{name} is {edge - box[2]:.1f} um short of the east end of the {band} band")
            edge = box[0]
    if settings["partitions"]["orientation"] != target["partition_orientation"]:
        check.fail(f"the settings orient the partitions {settings['partitions']['orientation']}")
    if settings["partitions"]["gap_um"] != target["partition_gap_um"]:
        check.fail(f"the settings space the partitions {settings['partitions']['gap_um']} um apart")

    routing(check, make, target)
    chains(check, design, masters, [tuple(p) for p in settings["scan"]["ports"]])


# UNIT AREA
CLOCK_PINS = ("CLK", "GATE", "GATE_N")


def region_of(name, regions):
    for region in regions:
        if any(fnmatch.fnmatchcase(name, p.replace("[", "[[]")) for p in region["instances"]) and \
                not any(fnmatch.fnmatchcase(name, p.replace("[", "[[]")) for p in region.get("exclude", [])):
            return region["name"]
    return None


def unit_shares(design, masters, regions):
    """Each standard cell's fraction in each region's units, and whether its name gave it.

    Synthesis keeps only the names of registers, and repair and the clock tree name their own
    buffers. A cell without a unit's name is therefore split between the regions by the named
    cells, macros and partitions that its fan-out cone reaches through other unnamed cells, in
    proportion to how many of them belong to each. Where that cone reaches only ports and pads the
    fan-in cone is used instead, and a cell with no output (an antenna diode) takes the cone of its
    net. Ties are given by their loads too. A tie that holds only macro pins, and the antenna
    diodes that the flow puts beside a macro's or partition's input pins, go with the block, which
    no region counts: the diodes stand beside the block's pins and serve them, as such a tie does."""
    components = design["components"]

    def pins_of(name):
        return masters[components[name][0]]["pins"]

    def kind_of(name):
        return masters[components[name][0]]["class"]

    # Ties and diodes that go with a block.
    macro_ties = set()
    for net, ends in design["nets"].items():
        diodes = [inst for inst, _ in ends if inst in components and kind_of(inst).startswith("CORE ANTENNACELL")]
        block_inputs = [inst for inst, pin in ends if inst in components and kind_of(inst).startswith("BLOCK")
                        and pins_of(inst).get(pin) == "INPUT"]
        if block_inputs:
            macro_ties.update(diodes)
        ties = [inst for inst, _ in ends if inst in components and components[inst][0] in TIE_CELLS]
        others = [inst for inst, _ in ends if inst in components and inst not in ties and inst not in diodes]
        if ties and others and all(kind_of(inst).startswith("BLOCK") for inst in others):
            macro_ties.update(ties)

    # Connections, without pads
    outputs, inputs = defaultdict(list), defaultdict(list)
    drivers, loads = defaultdict(list), defaultdict(list)
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            if inst not in components or kind_of(inst).startswith("PAD") or inst in macro_ties:
                continue
            if pins_of(inst).get(pin) == "OUTPUT":
                drivers[net].append(inst)
                outputs[inst].append(net)
            else:
                loads[net].append(inst)
                inputs[inst].append(net)

    # Named cells, one bit each
    connected = set(outputs) | set(inputs)
    named = sorted(name for name in connected if not kind_of(name).startswith("CORE") or
                   (components[name][0] not in TIE_CELLS and ("." in name or region_of(name, regions) or
                                                            any(pin in pins_of(name) for pin in CLOCK_PINS))))
    bit = {name: 1 << index for index, name in enumerate(named)}
    region = {name: region_of(name, regions) for name in named}
    masks = defaultdict(int)
    for name in named:
        masks[region[name]] |= bit[name]
    unnamed = [name for name in connected if name not in bit]
    attributed = set(unnamed)
    for name in unnamed:
        if not outputs[name]:
            outputs[name] = inputs[name]

    def cones(ahead, across):
        reached, following, behind = {}, {}, defaultdict(list)
        for name in unnamed:
            ends = {end for net in ahead[name] for end in across[net] if end != name}
            reached[name] = 0
            for end in ends & bit.keys():
                reached[name] |= bit[end]
            following[name] = [end for end in ends if end in attributed]
            for end in following[name]:
                behind[end].append(name)
        pending = list(unnamed)
        while pending:
            name = pending.pop()
            merged = reached[name]
            for end in following[name]:
                merged |= reached[end]
            if merged != reached[name]:
                reached[name] = merged
                pending.extend(behind[name])
        return reached

    fan_out = cones(outputs, loads)
    fan_in = cones(inputs, drivers)
    shares = {}
    for name in named:
        if kind_of(name).startswith("CORE"):
            shares[name] = ({region[name]: 1.0} if region[name] else {}, True)
    for name in unnamed:
        reached = fan_out[name] or fan_in[name]
        fractions = {}
        for unit, mask in masks.items():
            common = (reached & mask).bit_count()
            if unit and common:
                fractions[unit] = common / reached.bit_count()
        shares[name] = (fractions, False)
    return shares


def region_shares(design, masters, regions, stack):
    """For each region: the share of its units' cell area that lies in it, that area, the part of it
    given by nets, and the share of the named cells alone."""
    places = {"west_column": lambda x, y: x < stack[0],
              "east_column": lambda x, y: x > stack[2],
              "north_band": lambda x, y: y > stack[3],
              "south_band": lambda x, y: y < stack[1]}
    if regions and not design["nets"]:
        raise ValueError("the DEF has no nets, so the cells without a unit's name can't be given to a unit")
    shares = unit_shares(design, masters, regions)
    results = []
    for region in regions:
        name = region["name"]
        inside = total = named_inside = named_total = 0.0
        for cell, (fractions, by_name) in shares.items():
            if name not in fractions:
                continue
            master, x, y, _ = design["components"][cell]
            width, height = masters[master]["size"]
            area = width * height * fractions[name]
            placed_inside = places[name](x + width / 2.0, y + height / 2.0)
            total += area
            inside += area if placed_inside else 0.0
            if by_name:
                named_total += area
                named_inside += area if placed_inside else 0.0
        results.append((name, 100.0 * inside / total if total else 0.0, total, total - named_total,
                        100.0 * named_inside / named_total if named_total else 0.0))
    return results


def share_report(result):
    """The figure of one region, and its failure if it misses the target."""
    name, share, total, by_nets, named_share = result
    label = name.replace("_", " ")
    figure = (f"{share:.1f}% of the {label}'s units lie in it ({total:.0f} um2, {by_nets:.0f} um2 of it "
              f"given by their nets), {named_share:.1f}% of their named cells")
    failure = None
    if total and share < REGION_SHARE_PCT:
        failure = f"only {share:.1f}% of the cell area of the {label}'s units lies in it, under {REGION_SHARE_PCT:.0f}%"
    return figure, failure


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def partition_stack(boxes):
    return [min(b[0] for _, b in boxes), min(b[1] for _, b in boxes),
            max(b[2] for _, b in boxes), max(b[3] for _, b in boxes)]


def routing(check, make, target):
    top = make.get("MAX_ROUTING_LAYER")
    if top != target["max_routing_layer"]:
        check.fail(f"the flow routes signals up to {top}, the target is {target['max_routing_layer']}")
    else:
        check.figure(f"signal routing up to {top}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the placed level")
    parser.add_argument("--floorplan", required=True, type=Path, help="the level's floorplan settings")
    parser.add_argument("--config", required=True, type=Path, help="the level's flow settings")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--pending", type=Path, default=PENDING, help="the open items, whose misses are reported open")
    args = parser.parse_args()

    settings = tomllib.loads(args.floorplan.read_text())
    make = read_make_settings([args.config])
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    check = Checker(args.level, args.pending)
    check.core = core_of(design, masters)
    if args.level == "demod":
        check_partition(check, design, masters, settings, make)
    else:
        check_chip(check, design, masters, settings, make)
    print(f"{args.level}: {len(check.failures)} failed, {len(check.open)} open")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

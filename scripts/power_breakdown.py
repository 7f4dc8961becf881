#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_common import REPO, SRAM, CheckError, guarded, kit_liberty, need_files
from netlist import load_design

sys.path.insert(0, str(REPO / "flow"))
from check_targets import unit_shares  # noqa: E402

NAME = "power_breakdown"
TOTAL_TOLERANCE = 0.005
CLASS_TOLERANCE = 0.05
CLASSES = ["registers", "clock tree", "combinational", "SRAMs", "pads", "partitions"]
# Our classes against the sign-off figures; SRAMs and partitions are both macros there.
REPORT_CLASSES = [("registers", ["registers"], "sequential_power_mw"),
                  ("clock tree", ["clock tree"], "clock_power_mw"),
                  ("combinational", ["combinational"], "combinational_power_mw"),
                  ("SRAMs and partitions", ["SRAMs", "partitions"], "macro_power_mw"),
                  ("pads", ["pads"], "pad_power_mw")]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
MACRO_CLOCK_PIN = re.compile(r"(?i)clk")
MUX_CELL = "sg13g2_mux"
PHYSICAL_CELLS = ("bondpad_*", "sg13g2_Corner", "sg13g2_Filler*", "sg13g2_fill_*", "sg13g2_decap_*")

# Units are instance paths. Under these scopes a unit is one level deeper (every child, or
# the children listed), and generate indices are folded, so the four FIFOs make one unit.
DEEPER = {"demod": {"u_front": None, "u_back": None},
          "giresun_rx": {"u_host_path": {"g_fifo", "u_output"}}}
# Synchronizer stages take data that no enable of their own clock can predict.
NEVER_GATED = ("*sync*",)
TEST_CONTROL = ("u_adc_clock_mux", "u_host_clock_mux", "u_spi_clock_mux", "gen_scan_out", "scan_lockup")
PARTITION = re.compile(r"u_demod\d+")
PIN_REGISTERS = "pin registers"
TEST_UNIT = "test control"
PAD_UNIT = "pads"
NO_UNIT = "(no unit)"


# INPUTS
def read_power_table(path):
    lines = need_files([path])[0].read_text().splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(TABLE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TABLE_HEADER) or not fields[0]:
                raise ValueError
            watts = float(fields[5])
            parts = [float(value) for value in fields[2:5]]
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable line '{line[:100]}'")
        if abs(sum(parts) - watts) > 1e-6 * max(abs(watts), 1e-9) + 1e-15:
            raise CheckError(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        if fields[0] in rows:
            raise CheckError(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def read_activity(path):
    """Transitions per second of each pin and port, by the command's pin names (instance.PIN)."""
    lines = need_files([path])[0].read_text().splitlines()
    rates = {}
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            break
        found = ACTIVITY_LINE.fullmatch(line)
        try:
            rate = float(found.group(2))
            float(found.group(3))
        except (AttributeError, ValueError):
            raise CheckError(f"{path}:{number}: unreadable line '{line[:100]}'")
        rates[found.group(1).replace("\\", "")] = rate
    else:
        raise CheckError(f"{path} ends before the block that applies the activity, so it is cut short")
    if not rates:
        raise CheckError(f"{path} holds no activity")
    return rates


def read_figures(path, keys):
    try:
        figures = json.loads(need_files([path])[0].read_text())["figures"]
        return {key: float(figures[key]) for key in keys}
    except KeyError as error:
        raise CheckError(f"{path} has no figure {error}")
    except (ValueError, TypeError) as error:
        raise CheckError(f"{path} can't be read: {error}")


# UNITS
def unit_of(name, level):
    parts = name.split(".")
    if len(parts) == 1:
        if name.startswith(TEST_CONTROL):
            return TEST_UNIT
        return name if PARTITION.fullmatch(name) else PIN_REGISTERS
    head = re.sub(r"\[\d+\]", "", parts[0])
    if head in TEST_CONTROL:
        return TEST_UNIT
    child = re.sub(r"\[\d+\]", "", parts[1])
    children = DEEPER[level].get(head, set())
    if len(parts) > 2 and (children is None or child in children):
        return head + "." + child
    return head


def regions_of(names, level):
    """Unit patterns in the form that the area check's attribution takes, deepest first."""
    patterns = defaultdict(set)
    for name in names:
        unit = unit_of(name, level)
        if unit == PIN_REGISTERS:
            continue
        depth = unit.count(".") + 1
        prefix = ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in name.split(".")[:depth])
        patterns[unit].add(prefix + ".*" if "." in name else prefix)
    regions = [{"name": unit, "instances": sorted(found)}
               for unit, found in sorted(patterns.items(), key=lambda item: -item[0].count("."))]
    # Registers at the level's own scope keep no unit's name; they come last, so that nothing
    # else matches them.
    regions.append({"name": PIN_REGISTERS, "instances": ["*$_*"]})
    return regions


def layout_view(design):
    """The netlist as the area check reads a DEF: components, nets and each master's pins."""
    masters, components, nets = {}, {}, defaultdict(list)
    for instance in design.instances:
        cell = instance.cell
        if cell.name not in masters:
            kind = "PAD" if cell.pad else "BLOCK" if is_block(cell) else "CORE"
            pins = {pin: "OUTPUT" if way == "output" else "INPUT" for pin, way in cell.pins.items()}
            masters[cell.name] = {"class": kind, "size": (0.0, 0.0), "pins": pins}
        components[instance.name] = (cell.name, 0.0, 0.0, "R0")
        for pin, bits in instance.pins.items():
            for bit in bits:
                if not bit.startswith("<"):
                    nets[design.find(bit)].append((instance.name, pin))
    return {"components": components, "nets": dict(nets)}, masters


# CLOCK NETWORK
def clock_pins(cell):
    if cell.kind in ("flop", "latch"):
        return [re.match(r"\w+", cell.clock).group(0)]
    if cell.kind == "macro" and not cell.pad:
        return [pin for pin in cell.pins if MACRO_CLOCK_PIN.search(pin)]
    return []


def clock_inputs(cell):
    if cell.kind == "clock_gate":
        return ["CLK"]
    if cell.kind in ("buffer", "inverter") and not cell.pad:
        return [cell.input_of_buffer()]
    if cell.name.startswith(MUX_CELL):
        return ["A0", "A1"]
    return None


def clock_network(design):
    """Each clock cell with what it drives, and the registers and macros at the leaves.

    The walk goes up from every register and macro clock pin through buffers, inverters, delay
    cells, muxes and clock gates, and stops at a pad, a port or any other cell."""
    feeds = defaultdict(set)
    sinks = set()
    pending = []
    for instance in design.instances:
        for pin in clock_pins(instance.cell):
            if instance.net(pin) is not None:
                sinks.add(instance.name)
                pending.append((instance.net(pin), instance.name))
    while pending:
        net, below = pending.pop()
        driver, _ = design.driver(net)
        inputs = clock_inputs(driver.cell) if driver else None
        if inputs is None:
            continue
        if driver.name not in feeds:
            pending += [(driver.net(pin), driver.name) for pin in inputs if driver.net(pin) is not None]
        feeds[driver.name].add(below)
    return feeds, sinks


def gate_of(design, register):
    """The clock gate whose output reaches the register's clock pin through buffers alone."""
    net = register.net(clock_pins(register.cell)[0])
    for _ in range(64):
        driver, _ = design.driver(net)
        if driver is None or driver.cell.pad:
            return None
        if driver.cell.kind == "clock_gate":
            return driver
        if driver.cell.kind not in ("buffer", "inverter"):
            return None
        net = driver.net(driver.cell.input_of_buffer())
    return None


def sink_sets(feeds, sinks):
    """The sinks below each clock cell."""
    below = {}

    def collect(name):
        if name in below:
            return below[name]
        found = set()
        for child in feeds.get(name, ()):
            found |= {child} if child in sinks else collect(child)
        below[name] = frozenset(found)
        return below[name]

    for name in feeds:
        collect(name)
    return below


# TABLES
def table(header, rows, align=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{str(value):{a}{w}}" for value, a, w in zip(header, align, widths))]
    lines.append("  ".join("-" * w for w in widths))
    lines += ["  ".join(f"{str(value):{a}{w}}" for value, a, w in zip(row, align, widths)) for row in rows]
    return "\n".join(lines)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="A level's sign-off power by unit and class, its register banks, and "
                                                 "what gating the ungated ones could recover.")
    parser.add_argument("level", choices=sorted(DEEPER))
    parser.add_argument("--power", required=True, type=Path, help="the power check's folder (instances.tsv)")
    parser.add_argument("--activity", required=True, type=Path, help="the activity that the power check read")
    parser.add_argument("--report", required=True, type=Path, help="the level's report.json")
    parser.add_argument("--netlist", required=True, type=Path, help="the level's final netlist")
    parser.add_argument("--liberty", nargs="+", type=Path,
                        help="Liberty of every cell; by default the kit's typical libraries and the macro views "
                             "in the power folder")
    parser.add_argument("--partition-report", type=Path,
                        help="the partition's report.json, whose power each partition instance counts at")
    parser.add_argument("--clock", default="core_clk", help="the port of the clock whose banks may be gated")
    parser.add_argument("--residual-uw", type=float, default=0.8, help="a register's power behind a closed gate")
    parser.add_argument("--gate-uw", type=float, default=2.0, help="a new gate's own power, mostly closed")
    parser.add_argument("--load-share", type=float, default=0.10,
                        help="the largest share of cycles in which a candidate bank's busiest bit changes")
    parser.add_argument("--out", required=True, type=Path, help="folder for the three tables")
    options = parser.parse_args()
    level = options.level

    # READ
    figures = read_figures(options.report, ["power_mw"] + [key for _, _, key in REPORT_CLASSES])
    power = read_power_table(options.power / "instances.tsv")
    activity = read_activity(options.activity)
    liberty = options.liberty or kit_liberty("typ") + sorted(options.power.glob("macro*.lib"))
    design = load_design(need_files([options.netlist]), need_files(liberty), level, PHYSICAL_CELLS)
    instances = {instance.name: instance for instance in design.instances}

    missing = [name for name in instances if name not in power]
    if missing:
        raise CheckError(f"the power table lacks {len(missing)} instances of the netlist, such as {missing[0]}")
    # The netlist leaves out supply pads and fill, which have no signal pin.
    absent = [name for name, (cell, watts) in power.items() if name not in instances and watts]
    strays = [name for name in absent if not power[name][0].startswith("sg13g2_IOPad")]
    if strays:
        raise CheckError(f"{len(strays)} instances with power are not in the netlist, such as {strays[0]}")

    partitions = [name for name, instance in instances.items() if is_block(instance.cell)
                  and instance.cell.name != SRAM and "." not in name]
    partition_watts = 0.0
    if partitions:
        if not options.partition_report:
            raise CheckError("the level holds partitions: give --partition-report")
        partition_watts = read_figures(options.partition_report, ["power_mw"])["power_mw"] * 1e-3
        placed = [name for name in partitions if power[name][1]]
        if placed:
            raise CheckError(f"the power table already counts partition {placed[0]}")

    # CLASSES
    feeds, sinks = clock_network(design)
    below = sink_sets(feeds, sinks)
    watts_of = {name: watts for name, (_, watts) in power.items()}
    watts_of.update({name: partition_watts for name in partitions})
    cell_class = {}
    for name in power:
        cell = instances[name].cell if name in instances else None
        if cell is None:
            cell_class[name] = "pads" if name in absent else "combinational"
        elif cell.pad:
            cell_class[name] = "pads"
        elif name in partitions:
            cell_class[name] = "partitions"
        elif is_block(cell):
            cell_class[name] = "SRAMs"
        elif cell.kind in ("flop", "latch"):
            cell_class[name] = "registers"
        elif name in feeds:
            cell_class[name] = "clock tree"
        else:
            cell_class[name] = "combinational"

    # UNITS
    # Registers, macros and named cells keep their unit; the clock tree goes to the registers it
    # clocks and other cells to those their cone reaches, as in the area check.
    view, masters = layout_view(design)
    cone = unit_shares(view, masters, regions_of(instances, level))
    shares = {}
    for name in power:
        kind = cell_class[name]
        if kind == "pads":
            shares[name] = {PAD_UNIT: 1.0}
        elif kind in ("registers", "SRAMs", "partitions"):
            shares[name] = {unit_of(name, level): 1.0}
        elif below.get(name):
            shares[name] = fractions_of(unit_of(sink, level) for sink in below[name])
        elif name in cone and cone[name][1]:
            shares[name] = {unit_of(name, level): 1.0}
        elif name in cone and cone[name][0]:
            shares[name] = dict(cone[name][0])
    for name in power:
        if name not in shares:
            shares[name] = neighbour_units(design, instances.get(name), shares)
        left = 1.0 - sum(shares[name].values())
        if left > 1e-6:
            shares[name][NO_UNIT] = shares[name].get(NO_UNIT, 0.0) + left
    unattributed = [name for name in power if NO_UNIT in shares[name] and watts_of[name]]

    by_unit = defaultdict(lambda: defaultdict(float))
    for name, fractions in shares.items():
        for unit, fraction in fractions.items():
            by_unit[unit][cell_class[name]] += watts_of[name] * fraction
    class_watts = defaultdict(float)
    for row in by_unit.values():
        for kind, watts in row.items():
            class_watts[kind] += watts
    total = sum(class_watts.values())

    # TOTALS AGAINST SIGN-OFF
    failures = []
    table_watts = sum(watts for _, watts in power.values())
    expected = table_watts + partition_watts * len(partitions)
    if abs(total - expected) > 1e-9 * abs(expected):
        failures.append(f"the unit table adds up to {milliwatts(total)} mW, the power table with its partitions "
                        f"to {milliwatts(expected)} mW")
    signoff_watts = figures["power_mw"] * 1e-3
    deviation = abs(total - signoff_watts) / signoff_watts
    summary = [f"{level}: total {milliwatts(total)} mW (power table {milliwatts(table_watts)} mW"
               + (f", {len(partitions)} partitions at {milliwatts(partition_watts)} mW" if partitions else "")
               + f"), sign-off power_mw {figures['power_mw']:.3f} mW, {100 * deviation:.3f}% apart"]
    if deviation > TOTAL_TOLERANCE:
        failures.append(f"the total differs from the sign-off power_mw by {100 * deviation:.2f}%, over "
                        f"{100 * TOTAL_TOLERANCE:.1f}%")
    for label, kinds, key in REPORT_CLASSES:
        ours = sum(class_watts[kind] for kind in kinds)
        theirs = figures[key] * 1e-3
        apart = 100 * abs(ours - theirs) / theirs if theirs else 0.0
        summary.append(f"  {label:<22} {milliwatts(ours):>8} mW   {key} {figures[key]:.3f} mW   {apart:.2f}% apart")
        if abs(ours - theirs) > CLASS_TOLERANCE * abs(theirs) + 1e-9:
            failures.append(f"our {label} ({milliwatts(ours)} mW) and the sign-off {key} ({figures[key]:.3f} mW) "
                            f"are over {100 * CLASS_TOLERANCE:.0f}% apart, so that class is mapped otherwise")
    if unattributed:
        summary.append(f"  {len(unattributed)} cells reach no unit, such as {unattributed[0]}; their "
                       f"{sum(watts_of[name] for name in unattributed) * 1e6:.4f} uW stand under {NO_UNIT}")

    # UNIT TABLE
    # Standard cells are counted and their area added by the same shares, so the unit table
    # also gives each unit's cells and area; SRAMs, partitions and pads are left out of both.
    cells_of = defaultdict(float)
    area_of = defaultdict(float)
    for name, fractions in shares.items():
        if cell_class[name] in ("SRAMs", "partitions", "pads") or name not in instances:
            continue
        for unit, fraction in fractions.items():
            cells_of[unit] += fraction
            area_of[unit] += instances[name].cell.area * fraction
    rows = [[unit] + [milliwatts(by_unit[unit].get(kind, 0.0)) for kind in CLASSES]
            + [milliwatts(sum(by_unit[unit].values())), f"{cells_of[unit]:.0f}", f"{area_of[unit]:.0f}"]
            for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))]
    rows.append(["total"] + [milliwatts(class_watts[kind]) for kind in CLASSES] + [milliwatts(total)]
                + [f"{sum(cells_of.values()):.0f}", f"{sum(area_of.values()):.0f}"])
    unit_text = table(["unit"] + [f"{kind} mW" for kind in CLASSES] + ["total mW", "cells", "area um2"], rows)

    # REGISTER BANKS
    tree_of = defaultdict(float)
    leaf_of = defaultdict(float)
    for name, found in below.items():
        if cell_class[name] == "clock tree" and found:
            for sink in found:
                tree_of[sink] += watts_of[name] / len(found)
            for sink in feeds[name] & found:
                leaf_of[sink] += watts_of[name] / len(found)
    members = defaultdict(list)
    for name, instance in instances.items():
        if instance.cell.kind in ("flop", "latch"):
            members[BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))].append(instance)
    banks = []
    unread = []
    opened = []
    for bank, registers in members.items():
        loads, gates, clock_rate = [], set(), 0.0
        for register in registers:
            gate = gate_of(design, register)
            gates.add(gate.name if gate else None)
            clock = f"{register.name}.{clock_pins(register.cell)[0]}"
            # Load share counts workload cycles, so a gated register is measured against the
            # clock in front of its gate.
            free_clock = f"{gate.name}.CLK" if gate else clock
            output = f"{register.name}.Q"
            found = [key for key in (clock, free_clock, output) if key not in activity]
            if found:
                unread += found
                continue
            clock_rate = max(clock_rate, activity[free_clock])
            cycles = activity[free_clock] / 2.0
            if gate and activity[f"{gate.name}.CLK"]:
                opened.append((activity[f"{gate.name}.GCLK"] / activity[f"{gate.name}.CLK"],
                               watts_of[register.name]))
            loads.append(activity[output] / cycles if cycles else 0.0)
        banks.append({"bank": bank, "unit": unit_of(registers[0].name, level), "count": len(registers),
                      "watts": sum(watts_of[register.name] for register in registers),
                      "tree": sum(tree_of[register.name] for register in registers),
                      "leaf": sum(leaf_of[register.name] for register in registers),
                      "gated": "yes" if None not in gates else "no" if gates == {None} else "partly",
                      "clock_rate": clock_rate, "mean": sum(loads) / len(loads) if loads else 0.0,
                      "max": max(loads, default=0.0)})
    if unread:
        raise CheckError(f"{len(unread)} register pins have no activity, such as {unread[0]}")
    banks.sort(key=lambda bank: -bank["watts"])
    bank_text = table(["bank", "unit", "registers", "power mW", "uW each", "tree mW", "gated", "clock MHz",
                       "load mean %", "load max %"],
                      [[bank["bank"], bank["unit"], bank["count"], milliwatts(bank["watts"]),
                        f"{bank['watts'] * 1e6 / bank['count']:.2f}", milliwatts(bank["tree"]), bank["gated"],
                        f"{bank['clock_rate'] / 2e6:.1f}", f"{100 * bank['mean']:.2f}", f"{100 * bank['max']:.2f}"]
                       for bank in banks],
                      "<<>>>><>>>")

    # RECOVERY
    # A candidate runs on the named clock in every cycle, and its registers keep the residual and
    # its new gate costs its own power. The whole tree share is counted as saved, which the
    # trunk above the new gates will not quite give.
    if options.clock not in activity:
        raise CheckError(f"no activity for the clock port {options.clock}")
    clock_rate = activity[options.clock]
    candidates = []
    for bank in banks:
        every_cycle = abs(bank["clock_rate"] - clock_rate) <= 0.01 * clock_rate
        kept = any(fnmatch.fnmatchcase(bank["bank"], pattern) for pattern in NEVER_GATED)
        if bank["gated"] != "no" or not every_cycle or kept or bank["max"] > options.load_share:
            continue
        registers = bank["watts"] - options.residual_uw * 1e-6 * bank["count"]
        saving = registers + bank["tree"] - options.gate_uw * 1e-6
        if saving > 0.0:
            candidates.append(dict(bank, registers=registers, saving=saving))
    candidates.sort(key=lambda bank: -bank["saving"])
    per_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for bank in candidates:
        per_unit[bank["unit"]][0] += bank["count"]
        per_unit[bank["unit"]][1] += bank["registers"]
        per_unit[bank["unit"]][2] += bank["tree"]
    recoverable = sum(bank["saving"] for bank in candidates)
    count = sum(bank["count"] for bank in candidates)
    ranking = table(["bank", "unit", "registers", "load max %", "power mW", "tree mW", "saving mW"],
                    [[bank["bank"], bank["unit"], bank["count"], f"{100 * bank['max']:.2f}",
                      milliwatts(bank["watts"]), milliwatts(bank["tree"]), milliwatts(bank["saving"])]
                     for bank in candidates], "<<>>>>>")
    gates = defaultdict(int)
    for bank in candidates:
        gates[bank["unit"]] += 1
    unit_ranking = table(["unit", "banks", "registers", "registers mW", "tree mW", "gates mW", "saving mW"],
                         [[unit, gates[unit], found, milliwatts(registers), milliwatts(tree),
                           milliwatts(gates[unit] * options.gate_uw * 1e-6),
                           milliwatts(registers + tree - gates[unit] * options.gate_uw * 1e-6)]
                          for unit, (found, registers, tree) in sorted(per_unit.items(),
                                                                       key=lambda item: -sum(item[1][1:]))]
                         + [["total", len(candidates), count,
                             milliwatts(sum(bank["registers"] for bank in candidates)),
                             milliwatts(sum(bank["tree"] for bank in candidates)),
                             milliwatts(len(candidates) * options.gate_uw * 1e-6), milliwatts(recoverable)]])
    own = total - partition_watts * len(partitions)
    summary.append(f"  recoverable about {milliwatts(recoverable)} mW of {milliwatts(own)} mW"
                   + (" outside the partitions" if partitions else "") + ": "
                   f"{len(candidates)} ungated banks on {options.clock} ({count} registers) whose busiest bit "
                   f"changes in at most {100 * options.load_share:.0f}% of the cycles, at {options.residual_uw} uW "
                   f"a gated register and {options.gate_uw} uW a gate")
    leaf = sum(bank["leaf"] for bank in candidates)
    tree = sum(bank["tree"] for bank in candidates)
    summary.append(f"  {milliwatts(leaf)} mW of the {milliwatts(tree)} mW of tree is in the buffers that drive the "
                   f"registers; counting those alone the estimate is {milliwatts(recoverable - tree + leaf)} mW")
    quiet = [watts for share, watts in opened if share <= 0.01]
    if quiet:
        measured = sum(quiet) / len(quiet)
        summary.append(f"  registers behind a gate open in at most 1% of the cycles draw {measured * 1e6:.2f} uW "
                       f"each ({len(quiet)} registers); at that residual the estimate is "
                       f"{milliwatts(recoverable - (measured - options.residual_uw * 1e-6) * count)} mW")

    # OUTPUT
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / f"{level}_units.txt").write_text("\n".join(summary) + "\n\n" + unit_text + "\n")
    (options.out / f"{level}_banks.txt").write_text(bank_text + "\n")
    (options.out / f"{level}_recovery.txt").write_text(ranking + "\n\n" + unit_ranking + "\n")
    print("\n".join(summary))
    for failure in failures:
        print(f"  {failure}")
    print(f"{NAME}: {level} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def is_block(cell):
    return cell.kind == "macro" and not cell.pad and any(way == "output" for way in cell.pins.values())


def fractions_of(units):
    counts = defaultdict(int)
    for unit in units:
        counts[unit] += 1
    found = sum(counts.values())
    return {unit: value / found for unit, value in counts.items()}


def neighbour_units(design, instance, shares):
    """A cell that no cone reaches (a tie that holds only macro pins) goes with the cells on its nets."""
    found = defaultdict(float)
    for bits in (instance.pins.values() if instance else []):
        for bit in bits:
            net = design.find(bit)
            for other, _ in design.loads.get(net, []) + design.drivers.get(net, []):
                if other is not None and other is not instance and other.name in shares:
                    for unit, fraction in shares[other.name].items():
                        found[unit] += fraction
    weight = sum(found.values())
    return {unit: value / weight for unit, value in found.items()} if weight else {}


if __name__ == "__main__":
    guarded(NAME, main)

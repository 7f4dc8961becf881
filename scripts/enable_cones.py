#!/usr/bin/env python3
"""Cells and area that serve only the enable of each named clock gate, in one level's netlist."""
import argparse
import fnmatch
import sys

from check_common import kit_liberty
from netlist import NetlistError, load_design


def cone(design, gate):
    # The walk is repeated until no cell joins, since a driver with two loads in the cone joins
    # only once both have joined.
    members = set()
    while True:
        size = len(members)
        members = grow(design, gate, members)
        if len(members) == size:
            return [instance for instance in design.instances if id(instance) in members]


def grow(design, gate, members):
    waiting = [gate.net("GATE")]
    for instance in design.instances:
        if id(instance) in members:
            waiting.extend(bit for pin, role in instance.cell.pins.items()
                           if role == "input" and pin not in instance.cell.control
                           for bit in instance.pins.get(pin, []))
    seen = set()
    while waiting:
        net = design.find(waiting.pop())
        if net in seen:
            continue
        seen.add(net)
        for driver, _ in design.drivers.get(net, []):
            if driver is None or driver.cell.kind in ("clock_gate", "macro", "tie"):
                continue
            if id(driver) not in members:
                outputs = [pin for pin, role in driver.cell.pins.items() if role != "input"]
                loads = [load for pin in outputs for bit in driver.pins.get(pin, [])
                         for load in design.loads.get(design.find(bit), [])]
                if not loads or not all(instance is not None and (id(instance) in members
                                                                  or (instance is gate and pin == "GATE"))
                                        for instance, pin in loads):
                    continue
                members.add(id(driver))
            waiting.extend(bit for pin, role in driver.cell.pins.items()
                           if role == "input" and pin not in driver.cell.control
                           for bit in driver.pins.get(pin, []))
    return members


def reaches(design, gate, pattern):
    """Whether the enable's whole fan-in cone, through logic alone, reaches a cell whose name
    matches the pattern."""
    waiting = [gate.net("GATE")]
    seen = set()
    while waiting:
        net = design.find(waiting.pop())
        if net in seen:
            continue
        seen.add(net)
        for driver, _ in design.drivers.get(net, []):
            if driver is None:
                continue
            if fnmatch.fnmatchcase(driver.name, pattern):
                return True
            if driver.cell.kind in ("logic", "buffer", "inverter"):
                waiting.extend(bit for pin, role in driver.cell.pins.items() if role == "input"
                               for bit in driver.pins.get(pin, []))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="the level's netlist, with any blocks' netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gates", nargs="+", required=True, help="gate instance names (glob)")
    parser.add_argument("--liberty", nargs="+", default=kit_liberty("slow"))
    parser.add_argument("--reset-from", help="cells (glob) that drive the level's reset: gates whose enable "
                                             "reaches one are counted")
    options = parser.parse_args()
    try:
        design = load_design(options.netlist, options.liberty, options.top)
    except NetlistError as error:
        print(f"enable cones: {error}")
        return 1
    gates = [instance for instance in design.instances if instance.cell.kind == "clock_gate"]
    print("gates                                                      instances  cells  registers  area um2")
    for pattern in options.gates:
        matched = [gate for gate in gates if fnmatch.fnmatchcase(gate.name, pattern)]
        if not matched:
            print(f"{pattern:58s} {0:9d}      -          -        -   (no such gate)")
            continue
        cells = registers = 0
        area = 0.0
        for gate in matched:
            for instance in cone(design, gate):
                cells += 1
                registers += instance.cell.kind in ("flop", "latch")
                area += instance.cell.area
        print(f"{pattern:58s} {len(matched):9d} {cells:6d} {registers:10d} {area:8.1f}")
    if options.reset_from:
        held = sum(reaches(design, gate, options.reset_from) for gate in gates)
        print(f"{held} of {len(gates)} clock gates have an enable that the reset reaches ({options.reset_from})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Counts what an ECO changed between two DEFs of one design, and lists the cells that the sign-off
configuration's [frozen] except must name and the fillers that new cells displaced."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_liberty  # noqa: E402


def read_def(path):
    """Components as name -> (master, place), and nets as name -> (pins, wiring, use)."""
    components, nets = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if not words or words[0] != "-":
                continue
            if section == "components":
                place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[words[1]] = (words[2], place.group(2, 3, 4) if place else None)
            else:
                head, _, wiring = text.partition(" + ROUTED ")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])))
                use = re.search(r"\+ USE (\w+)", text)
                nets[words[1]] = (pins, wiring, use.group(1) if use else "SIGNAL")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("result", help="DEF of the changed layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--fillers", required=True, help="patterns of the filler cells")
    parser.add_argument("--counts", required=True, help="report of the counts")
    parser.add_argument("--except-list", required=True, help="names for the [frozen] except, one a line")
    parser.add_argument("--displaced", required=True, help="fillers that new cells displaced, one a line")
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
    except NetlistError as error:
        print(f"ECO counts: {error}", file=sys.stderr)
        return 1
    start_cells, start_nets = read_def(args.start)
    result_cells, result_nets = read_def(args.result)
    if not start_cells or not result_cells:
        print("ECO counts: a DEF has no components", file=sys.stderr)
        return 1

    def is_filler(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.fillers.split())

    added = sorted(set(result_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(result_cells))
    common = set(start_cells) & set(result_cells)
    resized = sorted(name for name in common if start_cells[name][0] != result_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != result_cells[name][1])
    displaced = [name for name in removed if is_filler(start_cells[name][0])]
    removed_logic = [name for name in removed if not is_filler(start_cells[name][0])]
    added_logic = [name for name in added if not is_filler(result_cells[name][0])]
    added_fillers = [name for name in added if is_filler(result_cells[name][0])]

    # A net is rerouted when its wiring differs from the start, when it is new, or when it is gone.
    rerouted = sorted(name for name, (pins, wiring, _) in result_nets.items()
                      if name not in start_nets or start_nets[name][1] != wiring)
    new_nets = [name for name in rerouted if name not in start_nets]
    gone_nets = sorted(set(start_nets) - set(result_nets))
    rerouted += gone_nets

    # The clock tree check counts new registers and latches, and any new cell on a clock net.
    clock_nets = {name for name, (_, _, use) in result_nets.items() if use == "CLOCK"}
    driven_clock = set()
    for name in clock_nets:
        for instance, pin in result_nets[name][0]:
            cell = cells.get(result_cells.get(instance, ("", None))[0])
            if cell is not None and cell.pins.get(pin) == "output":
                driven_clock.add(instance)
    sequential = [name for name in added_logic
                  if cells.get(result_cells[name][0]) is not None and cells[result_cells[name][0]].kind in ("flop", "latch")]
    clock_cells = [name for name in added_logic if name in driven_clock]

    lines = [
        f"cells_added {len(added_logic)}",
        f"cells_removed {len(removed_logic)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"nets_rerouted {len(rerouted)}",
        f"nets_new {len(new_nets)}",
        f"nets_removed {len(gone_nets)}",
        f"fillers_displaced {len(displaced)}",
        f"fillers_added {len(added_fillers)}",
    ]
    for label, names in (("added", added_logic), ("removed", removed_logic), ("resized", resized), ("moved", moved)):
        lines.extend(f"{label} {name} {result_cells.get(name, start_cells.get(name))[0]}" for name in names)
    Path(args.counts).write_text("\n".join(lines) + "\n")

    # Sign-off prints names without the DEF's escapes. Its placement check passes over fillers and
    # fails an except name that matches no change, so displaced fillers get a list of their own.
    except_names = sorted({name.replace("\\", "") for name in set(removed_logic) | set(sequential) | set(clock_cells)})
    Path(args.except_list).write_text("\n".join(except_names) + "\n")
    Path(args.displaced).write_text("".join(name.replace("\\", "") + "\n" for name in sorted(displaced)))
    print(f"ECO counts: {len(removed_logic)} removed cells, {len(sequential)} registers and latches and "
          f"{len(clock_cells)} clock cells for the frozen except; {len(displaced)} fillers displaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())

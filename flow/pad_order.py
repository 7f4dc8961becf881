#!/usr/bin/env python3
"""Reads the pad ring from the chip's final DEF, holds every pad to the edge that the plan's pinout
gives its signal, and writes the pad order as a CSV file and as the table of the integration notes."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

PAD_CELL = re.compile(r"sg13g2_IOPad\w+")
SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "supply"),
    "sg13g2_IOPadVss": ("VSS", "ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "supply"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground"),
}
SUPPLY_NETS = {net for net, _ in SUPPLIES.values()}

# PINOUT
# The edges that the plan allows each signal: ADC on the west, host bus and trigger on the east,
# SPI, clocks, reset and test on the north and south. The forwarded adc_clk goes with its data and
# host_clk with its bus, and core_clk and spi_clk stand on the north edge in the plan's clock table.
EDGES = [
    ("adc_data*", {"west"}),
    ("adc_clk", {"west"}),
    ("host_*", {"east"}),
    ("trigger", {"east"}),
    ("core_clk", {"north"}),
    ("spi_clk", {"north"}),
    ("spi_*", {"north", "south"}),
    ("rst_n", {"north", "south"}),
    ("test_mode", {"north", "south"}),
    ("scan_*", {"north", "south"}),
]

# Clockwise from the north-west corner
EDGE_ORDER = ["north", "east", "south", "west"]
FIRST_CORNER = {"north": "north-west", "east": "north-east", "south": "south-east", "west": "south-west"}


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if start is None or end is None:
        raise SystemExit(f"pad order: no {name} section in the DEF")
    return text[start.end():end.start()]


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_pads(def_path, sizes):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in
                      re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

    directions = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section(text, "PINS"), re.M | re.S):
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(2))
        directions[unescape(match.group(1))] = direction.group(1).lower() if direction else ""

    # The pad pins are joined by abutment, so each port's net stands among the special nets.
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \( PIN (\S+) \)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
        for pin in re.finditer(r"\( (\S+) pad \)", match.group(3)):
            ports[unescape(pin.group(1))] = unescape(match.group(2))

    pads = []
    placement = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(placement, section(text, "COMPONENTS"), re.M):
        name, cell, x, y, orientation = match.groups()
        if not PAD_CELL.fullmatch(cell):
            continue
        if cell not in sizes:
            raise SystemExit(f"pad order: no LEF gives the size of {cell}")
        width, depth = sizes[cell]
        x, y = int(x) / units, int(y) / units
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        # Placement gives the lower left corner of the turned cell.
        centre = x + width / 2 if edge in ("north", "south") else y + width / 2
        along = {"north": centre - x0, "east": y1 - centre, "south": x1 - centre, "west": centre - y0}[edge]
        name = unescape(name)
        if cell in SUPPLIES:
            signal, direction = SUPPLIES[cell]
            drive = "-"
        else:
            signal = ports.get(name, "")
            direction = directions.get(signal, "")
            strength = re.search(r"(\d+)mA", cell)
            drive = f"{strength.group(1)} mA" if strength else "-"
        pads.append({"edge": edge, "along_um": round(along, 2), "instance": name, "cell": cell,
                     "signal": signal, "direction": direction, "drive": drive})
    pads.sort(key=lambda pad: (EDGE_ORDER.index(pad["edge"]), pad["along_um"]))
    return pads, set(directions)


def check(pads, ports):
    faults = []
    for pad in pads:
        signal = pad["signal"]
        if signal in SUPPLY_NETS:
            continue
        if not signal:
            faults.append(f"{pad['instance']} ({pad['cell']}) reaches no port")
            continue
        allowed = next((edges for pattern, edges in EDGES if fnmatch.fnmatchcase(signal, pattern)), None)
        if allowed is None:
            faults.append(f"{signal} has no edge in the pinout")
        elif pad["edge"] not in allowed:
            faults.append(f"{signal} ({pad['instance']}) is on the {pad['edge']} edge, "
                          f"the pinout gives {' or '.join(sorted(allowed))}")
        wanted = {"input": "sg13g2_IOPadIn", "output": "sg13g2_IOPadOut"}.get(pad["direction"])
        if wanted is None or not pad["cell"].startswith(wanted):
            faults.append(f"{signal} is an {pad['direction'] or 'unknown'} port on {pad['cell']}")
    padded = [pad["signal"] for pad in pads if pad["signal"] not in SUPPLY_NETS]
    for port in sorted(ports - set(SUPPLY_NETS)):
        count = padded.count(port)
        if count != 1:
            faults.append(f"{port} has {count} pads")
    return faults


def write_csv(pads, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(pads[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(pads)


def rst_table(pads, def_name):
    lines = [f"The tables are generated by ``flow/pad_order.py`` from the chip's final DEF (``{def_name}``).",
             "Each position is the pad's centre, measured along its edge from the corner that the edge starts at."]
    for edge in EDGE_ORDER:
        lines += ["", f".. csv-table:: {edge.capitalize()} edge, clockwise from the {FIRST_CORNER[edge]} corner",
                  '   :header: "Position (um)", "Pad instance", "Cell", "Signal", "Direction", "Drive"',
                  '   :widths: 10, 24, 20, 14, 10, 12', ""]
        for pad in (pad for pad in pads if pad["edge"] == edge):
            cells = [f"{pad['along_um']:.1f}", f"``{pad['instance']}``", f"``{pad['cell']}``",
                     f"``{pad['signal']}``", pad["direction"], pad["drive"]]
            lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
    return "\n".join(lines) + "\n"


def replace_block(document, block):
    text = document.read_text()
    begin = ".. PAD ORDER BEGIN\n"
    end = ".. PAD ORDER END\n"
    if begin not in text or end not in text:
        raise SystemExit(f"pad order: {document} has no PAD ORDER BEGIN and END markers")
    head, _, rest = text.partition(begin)
    _, _, tail = rest.partition(end)
    document.write_text(head + begin + "\n" + block + "\n" + end + tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="the chip's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the pad cells' sizes")
    parser.add_argument("--csv", type=Path, help="pad order file to write")
    parser.add_argument("--document", type=Path, help="document whose PAD ORDER block is rewritten")
    parser.add_argument("--def-name", default="giresun_rx.def", help="the DEF's name as the document gives it")
    args = parser.parse_args()

    pads, ports = read_pads(args.def_path, cell_sizes(args.lef))
    if not pads:
        raise SystemExit(f"pad order: no pads in {args.def_path}")
    counts = {edge: sum(pad["edge"] == edge for pad in pads) for edge in EDGE_ORDER}
    print("pad order: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGE_ORDER))
    if args.csv:
        write_csv(pads, args.csv)
    if args.document:
        replace_block(args.document, rst_table(pads, args.def_name))

    faults = check(pads, ports)
    for fault in faults:
        print(f"pad order: {fault}")
    print(f"pad order: {len(pads)} pads, {len(faults)} against the pinout {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

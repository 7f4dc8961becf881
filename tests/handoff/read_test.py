#!/usr/bin/env python3
"""Reads a hand-off folder as a new user would, with nothing of the build but that folder: checks
its manifest, that its views agree with each other, that both netlists of each level hold every
cell that its DEF and SPEF name, opens both GDS files and times both levels at every corner in
both modes with the open timer, against the sign-off command's figures."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import timing_checks

HERE = Path(__file__).resolve().parent
LEVELS = ["giresun_rx", "demod"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
PARTITION = "demod"
PARTITION_INSTANCES = 4
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# LEF classes of layout cells: fillers and decaps, taps, pad fillers and corners, bond pads, end caps
LAYOUT_CLASSES = ("CORE SPACER", "CORE FEEDTHRU", "CORE WELLTAP", "PAD SPACER", "COVER", "RING", "ENDCAP")

# Kit Liberty of each corner: standard cells, I/O cells, SRAM, and the corner's voltage and temperature
KIT_LIBERTY = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", 1.08, 125.0),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib",
            "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", 1.2, 25.0),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib", 1.32, -40.0),
}

REQUIRED = (
    ["gds/giresun_rx.gds", "gds/demod.gds", "lef/demod.lef", "pads/giresun_rx_pad_order.csv",
     "results/reset_timing.txt", "results/clock_stop.txt"]
    + [f"{kind}/{level}{suffix}" for level in LEVELS
       for kind, suffix in (("netlist", ".v"), ("netlist", "_pg.v"), ("def", ".def"))]
    + [f"lib/demod_{corner}.lib" for corner in CORNERS]
    + [f"spef/{level}_{corner}.spef" for level in LEVELS for corner in CORNERS]
    + [f"sdc/{level}_{mode}_{corner}.sdc" for level in LEVELS for mode in MODES for corner in CORNERS]
    + [timing_checks.SIGNOFF_FIGURES]
)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# MANIFEST
def check_manifest(folder):
    faults = []
    manifest = folder / "MANIFEST.tsv"
    if not manifest.is_file():
        return ["no MANIFEST.tsv"]
    lines = manifest.read_text().splitlines()
    commit = next((line.split()[2] for line in lines if line.startswith("# commit ")), None)
    if commit is None or not re.fullmatch(r"[0-9a-f]{40}", commit):
        faults.append("the manifest names no commit")
    listed = {}
    for line in lines:
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "file":
            continue
        if len(fields) != 3:
            faults.append(f"manifest line not understood: {line}")
            continue
        listed[fields[0]] = fields[1]
    for name in REQUIRED:
        if name not in listed:
            faults.append(f"{name} is missing from the manifest")
    for name, expected in listed.items():
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is listed but missing")
        elif digest(path) != expected:
            faults.append(f"{name} does not match its checksum")
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    for name in sorted(present - set(listed) - {"MANIFEST.tsv"}):
        faults.append(f"{name} is not in the manifest")
    print(f"manifest: {len(listed)} files, commit {commit}{' (dirty tree)' if 'dirty' in lines[0] else ''}")
    return faults


# VIEWS
def expand(name, width_range):
    if width_range is None:
        return [name]
    high, low = (int(value) for value in width_range)
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def netlist_ports(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        return None
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  match.group(1), re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), (high, low) if high else None):
                ports[bit] = direction
    return ports


def lef_pins(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}", text, re.M | re.S)
    if match is None:
        return None, None
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(1))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(1), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        pins[name] = direction.group(1).lower() if direction else ""
    return pins, (float(size.group(1)), float(size.group(2))) if size else None


def liberty_cell(path, cell):
    text = Path(path).read_text()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    start = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)", text)
    pins = {}
    if start:
        body = text[start.end():]
        for name, direction in re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)",
                                          body, re.S):
            pins[name] = direction
    return {"library": library.group(1) if library else None, "pins": pins,
            "voltage": float(voltage.group(1)) if voltage else None,
            "temperature": float(temperature.group(1)) if temperature else None}


def spef_summary(path):
    """The design's name, its total capacitance and every instance that a net's connections name,
    with its cell."""
    design = None
    total = 0.0
    names = {}
    instances = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
            elif line.startswith("*I "):
                fields = line.split()
                instance = fields[1].rpartition(":")[0]
                instances[instance] = fields[fields.index("*D") + 1] if "*D" in fields else None
            elif line[:1] == "*":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return design, total, {names.get(name, name).replace("\\", ""): cell for name, cell in instances.items()}


# INSTANCES
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)", re.S)


def netlist_cells(path, module):
    """The module's ports and every instance in it, with its cell and its pins' connections."""
    text = Path(path).read_text(errors="replace")
    match = re.search(rf"^module {module}\b(.*?);(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        return None, None
    ports = {name.strip().lstrip("\\") for name in match.group(1).strip(" ()\n").split(",")}
    cells = {}
    for statement in match.group(2).split(";"):
        found = STATEMENT.match(statement)
        if found is None or found.group(1) in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        pins = {pin.lstrip("\\").strip(): net for pin, net in CONNECTION.findall(found.group(3))}
        cells[found.group(2).lstrip("\\")] = (found.group(1), pins)
    return ports, cells


def def_cells(path):
    """Every component of a DEF with its cell, and the components with a pin on a net that is not
    a supply net. A pad's net is a special net, whose bond pad only the special section names."""
    components = {}
    on_signal = set()
    section = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                components[statement[1].replace("\\", "")] = statement[2]
            elif section.endswith("NETS") and statement[0] == "-":
                head = statement[:statement.index("+")] if "+" in statement else statement
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                if use not in ("POWER", "GROUND"):
                    for position, word in enumerate(head[:-2]):
                        if word == "(" and head[position + 1] not in ("PIN", "*"):
                            on_signal.add(head[position + 1].replace("\\", ""))
            statement = []
    return components, on_signal


def lef_macros(paths):
    """Each macro's class and its supply pins."""
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            supplies = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S)
                        if re.search(r"USE (POWER|GROUND)", pin_body)}
            macros[name] = (" ".join(kind.group(1).split()) if kind else "", supplies)
    return macros


def cell_lefs(options, folder):
    return [options.cell_lef / "sg13g2_stdcell.lef", options.cell_lef / "sg13g2_io.lef",
            options.cell_lef / "bondpad_70x70.lef", options.kit / "libs.ref" / "sg13g2_sram" / "lef" / f"{SRAM}.lef",
            folder / "lef" / f"{PARTITION}.lef"]


def check_instances(folder, options, spef_cells):
    """The netlist must hold every instance that the DEF places on a signal net or that the SPEF
    names, antenna diodes included, and the power-aware netlist the same cells with every supply
    pin of every cell connected to a supply port."""
    faults = []
    paths = cell_lefs(options, folder)
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        return [f"no LEF {', '.join(missing)}"], set()
    macros = lef_macros(paths)
    for level in LEVELS:
        ports, cells = netlist_cells(folder / "netlist" / f"{level}.v", level)
        pg_ports, pg_cells = netlist_cells(folder / "netlist" / f"{level}_pg.v", level)
        if cells is None or pg_cells is None:
            faults.append(f"no module {level} in netlist/{level}.v or netlist/{level}_pg.v")
            continue
        components, on_signal = def_cells(folder / "def" / f"{level}.def")
        named = {}
        for corner in CORNERS:
            named.update(spef_cells[(level, corner)])
        if not cells or not on_signal or not named:
            faults.append(f"{level}: no instances read from its netlist ({len(cells)}), DEF ({len(on_signal)}) "
                          f"or SPEF ({len(named)})")
            continue

        lacking = sorted(name for name in on_signal | set(named) if name not in cells)
        if lacking:
            examples = ", ".join(f"{name} ({components.get(name) or named.get(name)})" for name in lacking[:3])
            faults.append(f"netlist/{level}.v lacks instances that the DEF or the SPEF names: {len(lacking)}, "
                          f"such as {examples}")
        unplaced = sorted(name for name in cells if name not in components)
        if unplaced:
            faults.append(f"netlist/{level}.v holds {len(unplaced)} instances that the DEF does not place, "
                          f"such as {unplaced[0]}")
        changed = sorted(name for name, (cell, _) in cells.items()
                         if (name in components and components[name] != cell) or named.get(name) not in (None, cell))
        if changed:
            faults.append(f"netlist/{level}.v gives {len(changed)} instances another cell than the DEF or the SPEF, "
                          f"such as {changed[0]}")
        unknown = sorted({cell for cell, _ in cells.values() if cell not in macros})
        if unknown:
            faults.append(f"netlist/{level}.v has cells without a LEF: {', '.join(unknown[:4])}")
        fillers = sorted(name for name, (cell, _) in cells.items()
                         if name not in on_signal and macros.get(cell, ("",))[0].startswith(LAYOUT_CLASSES))
        if fillers:
            faults.append(f"netlist/{level}.v holds {len(fillers)} layout cells with no pin on a signal net, "
                          f"such as {fillers[0]}")

        # POWER-AWARE NETLIST
        supplies = pg_ports - ports
        if set(pg_cells) != set(cells):
            faults.append(f"netlist/{level}_pg.v and netlist/{level}.v differ in their instances: "
                          f"{len(set(pg_cells) ^ set(cells))}, such as {sorted(set(pg_cells) ^ set(cells))[0]}")
        unpowered = []
        rewired = []
        for name, (cell, pins) in pg_cells.items():
            if name not in cells:
                continue
            needed = macros.get(cell, ("", set()))[1]
            if any(pins.get(pin) not in supplies for pin in needed):
                unpowered.append(name)
            signals = {pin: net for pin, net in pins.items() if pin not in needed}
            if cells[name][0] != cell or signals != cells[name][1]:
                rewired.append(name)
        if not supplies:
            faults.append(f"netlist/{level}_pg.v has no supply ports")
        if unpowered:
            faults.append(f"netlist/{level}_pg.v leaves a supply pin open or off the supply ports on instances: "
                          f"{len(unpowered)}, such as {unpowered[0]}")
        if rewired:
            faults.append(f"netlist/{level}_pg.v connects instances otherwise than netlist/{level}.v: "
                          f"{len(rewired)}, such as {rewired[0]}")

        diodes = sum(1 for cell, _ in cells.values() if macros.get(cell, ("",))[0] == "CORE ANTENNACELL")
        placed = sum(1 for cell in components.values() if macros.get(cell, ("",))[0] == "CORE ANTENNACELL")
        extracted = sum(1 for cell in named.values() if macros.get(cell, ("",))[0] == "CORE ANTENNACELL")
        print(f"instances: {level} netlist holds {len(cells)} cells, with the {len(on_signal)} that the DEF places "
              f"on signal nets and the {len(named)} that the SPEF names; its power-aware netlist holds the same on "
              f"{', '.join(sorted(supplies))}")
        print(f"diodes: {level} has {diodes} antenna diodes in its netlist, {placed} in its DEF and {extracted} "
              f"in its SPEF")
    return faults, {cell for cell, (kind, _) in macros.items() if kind.startswith("COVER")}


def check_views(folder):
    faults = []
    netlist = netlist_ports(folder / "netlist" / f"{PARTITION}.v", PARTITION)
    lef, outline = lef_pins(folder / "lef" / f"{PARTITION}.lef", PARTITION)
    if netlist is None or lef is None:
        return [f"no {PARTITION} module in its netlist or no macro in its LEF"], None, {}
    if set(lef) != set(netlist):
        faults.append(f"the LEF's pins and the netlist's ports differ: "
                      f"{sorted(set(lef) ^ set(netlist))[:4]}")
    for corner in CORNERS:
        *_, voltage, temperature = KIT_LIBERTY[corner]
        liberty = liberty_cell(folder / "lib" / f"{PARTITION}_{corner}.lib", PARTITION)
        if liberty["library"] != f"{PARTITION}_{corner}":
            faults.append(f"lib/{PARTITION}_{corner}.lib is the library {liberty['library']}")
        if liberty["voltage"] != voltage or liberty["temperature"] != temperature:
            faults.append(f"lib/{PARTITION}_{corner}.lib is at {liberty['voltage']} V and {liberty['temperature']} C, "
                          f"not {voltage} V and {temperature} C")
        if set(liberty["pins"]) != set(netlist):
            faults.append(f"lib/{PARTITION}_{corner}.lib's pins and the netlist's ports differ: "
                          f"{sorted(set(liberty['pins']) ^ set(netlist))[:4]}")
        else:
            mismatched = [pin for pin in netlist if liberty["pins"][pin] != netlist[pin]]
            if mismatched:
                faults.append(f"lib/{PARTITION}_{corner}.lib turns {mismatched[:4]} the other way")
    print(f"views: {PARTITION} has {len(netlist)} signal ports in its netlist, LEF and three Liberty corners")

    chip = (folder / "netlist" / "giresun_rx.v").read_text()
    instances = re.findall(rf"^\s*{PARTITION}\s+(\S+)\s*\(", chip, re.M)
    if len(instances) != PARTITION_INSTANCES:
        faults.append(f"the chip's netlist holds {len(instances)} instances of {PARTITION}")

    spef_cells = {}
    for level in LEVELS:
        totals = {}
        for corner in CORNERS:
            design, totals[corner], spef_cells[(level, corner)] = spef_summary(folder / "spef" / f"{level}_{corner}.spef")
            if design != level:
                faults.append(f"spef/{level}_{corner}.spef is the extraction of {design}")
        if not totals["fast"] < totals["typ"] < totals["slow"]:
            faults.append(f"{level}'s SPEF capacitance does not rise from fast to slow: "
                          + ", ".join(f"{corner} {totals[corner]:.1f} pF" for corner in CORNERS))
        print(f"views: {level} parasitics, " + ", ".join(f"{corner} {totals[corner]:.1f} pF" for corner in CORNERS))

    for name in ("reset_timing", "clock_stop"):
        lines = (folder / "results" / f"{name}.txt").read_text().strip().splitlines()
        if not lines or not lines[-1].endswith("PASS"):
            faults.append(f"results/{name}.txt does not end with PASS")
        else:
            print(f"results: {lines[-1]}")
    return faults, outline, spef_cells


# GDS
def check_gds(folder, options, outline):
    properties = options.kit / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
    runs = [[str(folder / "gds" / "giresun_rx.gds"), "giresun_rx", str(properties), "--seal-ring"]]
    if outline:
        runs.append([str(folder / "gds" / f"{PARTITION}.gds"), PARTITION, str(properties), "--outline",
                     str(outline[0]), str(outline[1])])
    faults = []
    for arguments in runs:
        result = subprocess.run([options.gds_python, str(HERE / "read_gds.py"), *arguments],
                                capture_output=True, text=True, timeout=options.timeout)
        print(result.stdout, end="")
        if result.returncode != 0 or "gds: " not in result.stdout:
            faults.append((result.stderr.strip().splitlines() or [f"{arguments[0]} could not be read"])[-1])
    return faults


# TIMING
def liberty_files(options, folder, corner, level):
    cells, pads, sram, *_ = KIT_LIBERTY[corner]
    files = [options.cell_liberty / cells, options.kit / "libs.ref" / "sg13g2_sram" / "lib" / sram]
    if level != PARTITION:
        files += [options.kit / "libs.ref" / "sg13g2_io" / "lib" / pads, folder / "lib" / f"{PARTITION}_{corner}.lib"]
    return files


def time_level(options, folder, level, corner, mode, bond_cells):
    work = options.work / f"{level}_{corner}_{mode}"
    work.mkdir(parents=True, exist_ok=True)
    result = work / "result.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ,
                       READ_LIBERTY=" ".join(str(path) for path in liberty_files(options, folder, corner, level)),
                       READ_NETLISTS=str(folder / "netlist" / f"{level}.v"), READ_TOP=level,
                       READ_SDC=str(folder / "sdc" / f"{level}_{mode}_{corner}.sdc"),
                       READ_SPEF=str(folder / "spef" / f"{level}_{corner}.spef"), READ_RESULT=str(result))
    with open(work / "sta.log", "w") as log:
        status = subprocess.run([options.sta, "-no_init", "-no_splash", "-exit", str(HERE / "read_views.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=work,
                                timeout=options.timeout).returncode
    name = f"{level} {corner} {mode}"
    text = result.read_text().splitlines() if result.is_file() else []
    if status != 0 or not text or text[-1] != "done":
        error = [line for line in (work / "sta.log").read_text(errors="replace").splitlines() if "rror" in line]
        return f"timing: {name:22} not timed", None, [f"{name}: the timer stopped: {(error or ['no result'])[-1]}"]

    faults = []
    slack = {fields[1]: float(fields[2]) * 1e9 for fields in (line.split() for line in text)
             if fields[0] == "slack" and re.fullmatch(r"[-+.\deE]+", fields[2])}
    if set(slack) != {"setup", "hold"} or any(abs(value) > 1e6 for value in slack.values()):
        faults.append(f"{name}: no path is timed")

    # The chip's pad nets are joined by abutment and have no wire.
    pads = unloaded = 0
    missing = []
    for fields in (line.split() for line in text if line.startswith(("unannotated ", "partial "))):
        kind, driver, loads, ports = fields[0], fields[1], int(fields[4]), int(fields[6])
        if kind == "partial":
            missing.append(f"{driver} is partly without parasitics")
        elif ports and level != PARTITION:
            pads += 1
        elif loads == 0:
            unloaded += 1
        else:
            missing.append(f"{driver} drives {loads} loads without parasitics")
    if missing:
        faults.append(f"{name}: {len(missing)} drivers lack parasitics, such as " + "; ".join(missing[:3]))

    # The bond pads (bondpad_70x70) are metal alone, with no Liberty view, and time as boxes. The
    # pad cells in front of them take the kit's pad Liberty. Any other warning is a fault, so an
    # instance or net of the SPEF that the netlist lacks fails the run.
    warnings = 0
    for line in (work / "sta.log").read_text(errors="replace").splitlines():
        if not line.startswith("Warning"):
            continue
        match = re.search(r"module (\S+) not found\. Creating black box", line)
        if match and match.group(1) in bond_cells:
            continue
        warnings += 1
        if warnings <= 3:
            faults.append(f"{name}: {line.strip()}")
    if warnings > 3:
        faults.append(f"{name}: {warnings - 3} more warnings")
    setup, hold = slack.get("setup", float("nan")), slack.get("hold", float("nan"))
    line = (f"timing: {name:22} setup {setup:+.3f} ns, hold {hold:+.3f} ns; without parasitics {pads} pad nets "
            f"and {unloaded} nets without loads; {warnings} warnings")
    return line, (setup, hold), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder for the timer's files")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2")
    parser.add_argument("--cell-liberty", type=Path, required=True, help="folder of the standard cells' Liberty")
    parser.add_argument("--cell-lef", type=Path, help="folder of the cells' LEF, by default the lef folder beside "
                                                      "the Liberty's")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--gds-python", default=sys.executable, help="a Python that has the klayout module")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--unreadable", nargs="*", type=Path, default=[],
                        help="files that must not be readable here, such as the sign-off command's SDC helper")
    options = parser.parse_args()
    folder = options.folder.resolve()
    options.work = options.work.resolve()
    options.cell_lef = options.cell_lef or options.cell_liberty.resolve().parent / "lef"

    faults = check_manifest(folder)
    readable = [str(path) for path in options.unreadable if os.access(path, os.R_OK)]
    if readable:
        faults.append("the test must run where these cannot be read: " + ", ".join(readable))
    elif options.unreadable:
        print("read: " + ", ".join(str(path) for path in options.unreadable) + " cannot be read here")
    missing = [name for name in REQUIRED if not (folder / name).is_file()]
    if missing:
        for fault in faults + [f"{name} is missing" for name in missing]:
            print(f"fault: {fault}")
        print(f"handoff_check: {len(missing)} views missing, nothing timed FAIL")
        return 1
    view_faults, outline, spef_cells = check_views(folder)
    faults += view_faults
    instance_faults, bond_cells = check_instances(folder, options, spef_cells)
    faults += instance_faults
    faults += check_gds(folder, options, outline)

    runs = [(level, corner, mode) for level in LEVELS for corner in CORNERS for mode in MODES]
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda run: time_level(options, folder, *run, bond_cells), runs))
    for line, _, run_faults in results:
        print(line)
        faults += run_faults
    figures, figure_faults = timing_checks.signoff_figures(folder)
    faults += figure_faults
    for run, (_, slack, _) in zip(runs, results):
        lines, run_faults = timing_checks.check_run(options.work, *run, slack, figures)
        print("\n".join(lines))
        faults += run_faults

    for fault in faults:
        print(f"fault: {fault}")
    timed = [slack for _, slack, _ in results if slack]
    worst = (f", worst setup {min(s for s, _ in timed):+.3f} ns, worst hold {min(h for _, h in timed):+.3f} ns"
             if timed else "")
    print(f"handoff_check: {len(results)} timing runs{worst}, {len(faults)} faults {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

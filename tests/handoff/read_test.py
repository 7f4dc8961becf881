#!/usr/bin/env python3
"""Reads a hand-off folder as a new user would, with nothing of the build but that folder: checks
its manifest, that its views agree with each other, opens both GDS files and times both levels
at the slow and fast corners in both modes with the open timer."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LEVELS = ["giresun_rx", "demod"]
CORNERS = ["slow", "typ", "fast"]
TIMED_CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
PARTITION = "demod"
PARTITION_INSTANCES = 4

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
    ["gds/giresun_rx.gds", "gds/demod.gds", "lef/demod.lef", "netlist/giresun_rx.v", "netlist/demod.v",
     "pads/giresun_rx_pad_order.csv", "results/reset_timing.txt", "results/clock_stop.txt"]
    + [f"lib/demod_{corner}.lib" for corner in CORNERS]
    + [f"spef/{level}_{corner}.spef" for level in LEVELS for corner in CORNERS]
    + [f"sdc/{level}_{mode}.sdc" for level in LEVELS for mode in MODES]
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
    """The design's name, its total capacitance and the instances that are antenna diodes."""
    design = None
    total = 0.0
    names = {}
    diodes = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
            elif line.startswith("*I ") and line.rstrip().endswith("sg13g2_antennanp"):
                diodes.add(line.split()[1].split(":")[0])
            elif line[:1] == "*":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return design, total, {names.get(diode, diode).replace("\\", "") for diode in diodes}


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

    diodes = {}
    for level in LEVELS:
        totals = {}
        for corner in CORNERS:
            design, totals[corner], diodes[(level, corner)] = spef_summary(folder / "spef" / f"{level}_{corner}.spef")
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
    return faults, outline, diodes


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


def time_level(options, folder, level, corner, mode, diodes):
    work = options.work / f"{level}_{corner}_{mode}"
    work.mkdir(parents=True, exist_ok=True)
    result = work / "result.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ,
                       READ_LIBERTY=" ".join(str(path) for path in liberty_files(options, folder, corner, level)),
                       READ_NETLISTS=str(folder / "netlist" / f"{level}.v"), READ_TOP=level,
                       READ_SDC=str(folder / "sdc" / f"{level}_{mode}.sdc"),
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

    # The final netlists leave out the antenna diodes, whose pins the extraction names.
    known = diodes[(level, corner)]
    left_out = set()
    warnings = 0
    for line in (work / "sta.log").read_text(errors="replace").splitlines():
        if not line.startswith("Warning"):
            continue
        match = re.search(r"(?:instance (\S+?):\S+|net (\S+)) not found", line)
        instance = match and (match.group(1) or match.group(2)).replace("\\", "")
        if match and instance in known:
            left_out.add(instance)
        else:
            warnings += 1
            if warnings <= 3:
                faults.append(f"{name}: {line.strip()}")
    if warnings > 3:
        faults.append(f"{name}: {warnings - 3} more warnings")
    setup, hold = slack.get("setup", float("nan")), slack.get("hold", float("nan"))
    line = (f"timing: {name:22} setup {setup:+.3f} ns, hold {hold:+.3f} ns; without parasitics {pads} pad nets "
            f"and {unloaded} nets without loads; {len(left_out)} antenna diodes not in the netlist")
    return line, (setup, hold), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder for the timer's files")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2")
    parser.add_argument("--cell-liberty", type=Path, required=True, help="folder of the standard cells' Liberty")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--gds-python", default=sys.executable, help="a Python that has the klayout module")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    folder = options.folder.resolve()
    options.work = options.work.resolve()

    faults = check_manifest(folder)
    missing = [name for name in REQUIRED if not (folder / name).is_file()]
    if missing:
        for fault in faults + [f"{name} is missing" for name in missing]:
            print(f"fault: {fault}")
        print(f"handoff_check: {len(missing)} views missing, nothing timed FAIL")
        return 1
    view_faults, outline, diodes = check_views(folder)
    faults += view_faults
    faults += check_gds(folder, options, outline)

    runs = [(level, corner, mode) for level in LEVELS for corner in TIMED_CORNERS for mode in MODES]
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda run: time_level(options, folder, *run, diodes), runs))
    for line, _, run_faults in results:
        print(line)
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

#!/usr/bin/env python3
"""Gives the hand-off read test and the pad order check one broken view each, taken from a good
hand-off and the chip's final DEF, and requires each to fail for that view's fault."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def mirror(good, folder):
    """A copy of the hand-off whose files link to the good ones."""
    shutil.rmtree(folder, ignore_errors=True)
    for path in good.rglob("*"):
        if path.is_file() and path.name != "MANIFEST.tsv":
            target = folder / path.relative_to(good)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(path)
    shutil.copyfile(good / "MANIFEST.tsv", folder / "MANIFEST.tsv")


def replace(folder, name, text=None, source=None):
    """Puts a broken view in place of a good one and lists it in the manifest as if it had been built."""
    target = folder / name
    target.unlink()
    if source is not None:
        shutil.copyfile(source, target)
    else:
        target.write_text(text)
    manifest = folder / "MANIFEST.tsv"
    lines = manifest.read_text().splitlines()
    lines = [f"{name}\t{digest(target)}\tbroken" if line.startswith(f"{name}\t") else line for line in lines]
    manifest.write_text("\n".join(lines) + "\n")


def tamper(folder, name, line):
    """Changes a view after the manifest was written."""
    target = folder / name
    text = target.read_text()
    target.unlink()
    target.write_text(text + line)


def remove(folder, name):
    (folder / name).unlink()
    manifest = folder / "MANIFEST.tsv"
    lines = [line for line in manifest.read_text().splitlines() if not line.startswith(f"{name}\t")]
    manifest.write_text("\n".join(lines) + "\n")


def drop_diode(netlist_text):
    """Takes the first antenna diode out of a netlist."""
    match = re.search(r"^\s*sg13g2_antennanp\s+(\S+)\s*\([^;]*;\n", netlist_text, re.M)
    if match is None:
        raise SystemExit("bad inputs: no antenna diode in the netlist")
    return netlist_text[:match.start()] + netlist_text[match.end():], match.group(1).lstrip("\\")


def move_pad(def_text, pad, other):
    """Swaps the placements of two pads."""
    places = {}
    for name in (pad, other):
        match = re.search(rf"^(\s*- {re.escape(name)} \S+ \+ FIXED )(\( -?\d+ -?\d+ \) \w+)", def_text, re.M)
        if match is None:
            raise SystemExit(f"bad inputs: no pad {name} in the DEF")
        places[name] = match
    first, second = places[pad], places[other]
    for match, placement in sorted(((first, second.group(2)), (second, first.group(2))),
                                   key=lambda item: item[0].start(), reverse=True):
        def_text = def_text[:match.start(2)] + placement + def_text[match.end(2):]
    return def_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="a good hand-off folder")
    parser.add_argument("--unsealed-gds", type=Path, required=True, help="the chip's GDS before its seal ring")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the chip's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the pad cells")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the read test's command, without folder and work")
    args = parser.parse_args()
    good = args.handoff.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    check = args.check[1:] if args.check[:1] == ["--"] else args.check

    # BROKEN VIEWS
    liberty = (good / "lib" / "demod_slow.lib").read_text()
    without_diode, diode = drop_diode((good / "netlist" / "giresun_rx.v").read_text())
    unpowered = (good / "netlist" / "demod_pg.v").read_text().replace(".VDD(VDD)", ".VDD()", 1)
    cases = [
        ("liberty_pins", "a partition Liberty whose pin crc_pass is named crc_passed",
         lambda folder: replace(folder, "lib/demod_slow.lib", liberty.replace('pin("crc_pass")', 'pin("crc_passed")')),
         "lib/demod_slow.lib's pins and the netlist's ports differ"),
        ("liberty_corner", "the slow Liberty in place of the fast one",
         lambda folder: replace(folder, "lib/demod_fast.lib", source=good / "lib" / "demod_slow.lib"),
         "lib/demod_fast.lib is the library demod_slow"),
        ("spef_level", "the partition's SPEF in place of the chip's at the fast corner",
         lambda folder: replace(folder, "spef/giresun_rx_fast.spef", source=good / "spef" / "demod_fast.spef"),
         "spef/giresun_rx_fast.spef is the extraction of demod"),
        ("no_seal_ring", "the chip's GDS before its seal ring and fill",
         lambda folder: replace(folder, "gds/giresun_rx.gds", source=args.unsealed_gds),
         "no seal ring"),
        ("missing_corner", "no fast Liberty of the partition",
         lambda folder: remove(folder, "lib/demod_fast.lib"),
         "lib/demod_fast.lib is missing"),
        ("missing_diode", f"the chip's netlist without the antenna diode {diode}",
         lambda folder: replace(folder, "netlist/giresun_rx.v", without_diode),
         "netlist/giresun_rx.v lacks instances that the DEF or the SPEF names: 1,"),
        ("open_supply", "the partition's power-aware netlist with one cell's VDD pin open",
         lambda folder: replace(folder, "netlist/demod_pg.v", unpowered),
         "netlist/demod_pg.v leaves a supply pin open or off the supply ports on instances: 1,"),
        ("checksum", "a changed constraint file with its old checksum",
         lambda folder: tamper(folder, "sdc/giresun_rx_func_slow.sdc", "set_max_delay 1.0 -to [all_outputs]\n"),
         "sdc/giresun_rx_func_slow.sdc does not match its checksum"),
    ]

    caught = 0
    for name, what, breaks, expected in cases:
        folder = work / name
        mirror(good, folder)
        breaks(folder)
        result = subprocess.run(check + [str(folder), "--work", str(work / f"{name}_timing")],
                                capture_output=True, text=True)
        (work / f"{name}.txt").write_text(result.stdout + result.stderr)
        lines = (result.stdout + result.stderr).splitlines()
        found = next((line for line in lines if expected in line), None)
        if result.returncode != 0 and found:
            caught += 1
            print(f"{name}: {what}: failed as it must ({found.strip()}; {lines[-1] if lines else ''})")
        else:
            print(f"{name}: {what}: NOT CAUGHT (exit {result.returncode}, {lines[-1] if lines else 'no output'})")

    # PAD ON A WRONG EDGE
    bad_def = work / "pad_edge.def"
    bad_def.write_text(move_pad(args.def_path.read_text(), "u_pad_trigger", "u_pad_vss_north0"))
    result = subprocess.run([sys.executable, str(REPO / "flow" / "pad_order.py"), str(bad_def), "--lef", *args.lef],
                            capture_output=True, text=True)
    (work / "pad_edge.txt").write_text(result.stdout + result.stderr)
    bad_def.unlink()
    lines = result.stdout.splitlines()
    found = next((line for line in lines if "trigger (u_pad_trigger) is on the north edge" in line), None)
    if result.returncode != 0 and found:
        caught += 1
        print(f"pad_edge: the trigger pad swapped with a north supply pad: failed as it must ({found}; {lines[-1]})")
    else:
        print(f"pad_edge: the trigger pad swapped with a north supply pad: NOT CAUGHT ({lines[-1] if lines else ''})")

    total = len(cases) + 1
    print(f"handoff_bad: {caught} of {total} bad inputs failed {'PASS' if caught == total else 'FAIL'}")
    return 0 if caught == total else 1


if __name__ == "__main__":
    sys.exit(main())

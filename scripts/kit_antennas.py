#!/usr/bin/env python3
"""Own check kit_antennas: the kit's antenna rules on each level's GDS, with a driver or diode
counted only from the metal layer that joins it.

The router's antenna check reads a hardened block's pins from its view, and the kit's antenna deck
counts a net's driver or diode at every layer once any metal joins it. The stricter form of the
deck that the sign-off command's notes give (signoff help closing, ihp-sg13g2) counts each layer's
metal only where no driver or diode is joined at that layer yet, and reads the metal and gates
inside the SRAMs and partitions in the GDS. It is derived here from the kit's deck in PDK_ROOT at
run time, into the work folder, and run on each GDS given; every marker of any antenna rule fails.
"""
import argparse
import concurrent.futures
import os
import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from check_common import CheckError, finish, guarded, run, work_folder

NAME = "kit_antennas"
KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / \
    "rule_decks"

# Each edit of the kit's deck, as the text it must find once and the text that replaces it.
EDITS = (
    # No net counts as protected as a whole.
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # Each layer's ratio is taken with the diodes and drivers that the metal up to that layer joins,
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    # and a layer's metal counts only where none is joined yet.
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
)
# The cumulative ratio that each metal layer's rule reads.
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
REQUIRED = ["Ant.a", "Ant.c"] + [f"Ant.b_{layer}" for layer in RATIOS]


def strict_deck(kit_deck, folder):
    text = kit_deck.read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"the kit's antenna deck has changed: '{old}' found {count} times in {kit_deck}")
        text = text.replace(old, new)
    # The deck finds its rule values beside itself.
    text, count = re.subn(r"(?m)^(\s*)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{kit_deck.parent}'",
                          text)
    if count != 1:
        raise CheckError(f"the kit's antenna deck has changed: {count} script_dir lines in {kit_deck}")
    deck = folder / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def categories(node, prefix=""):
    names = []
    for category in node.findall("category"):
        name = prefix + category.find("name").text.strip("'")
        names.append(name)
        inner = category.find("categories")
        if inner is not None:
            names += categories(inner, name + ".")
    return names


def read_report(path):
    """Each marker as (rule, place, ratio), and the rules that the report holds."""
    if not path.is_file():
        raise CheckError(f"no report {path}")
    root = ElementTree.parse(path).getroot()
    rules = categories(root.find("categories"))
    markers = []
    for item in root.find("items"):
        rule = item.find("category").text.strip("'")
        values = [value.text or "" for value in item.find("values")]
        place = ""
        numbers = {}
        for value in values:
            if value.startswith("polygon:"):
                points = [tuple(float(n) for n in point.split(",")) for point in value[8:].strip(" ()").split(";")]
                place = "({:.2f}, {:.2f})".format(sum(x for x, _ in points) / len(points),
                                                  sum(y for _, y in points) / len(points))
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found:
                numbers[found.group(1)] = float(found.group(2))
        layer = rule.split("_", 1)[1] if rule.startswith("Ant.b_") else None
        ratio = numbers.get(RATIOS.get(layer, ""), None)
        markers.append((rule, place, ratio))
    return rules, markers


def run_level(klayout, deck, top, gds, folder, timeout):
    report = folder / f"{top}.lyrdb"
    report.unlink(missing_ok=True)
    seconds = run([klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}"],
                  folder / f"{top}.log", timeout, cwd=folder)
    return seconds, read_report(report)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", nargs="+", required=True, help="TOP=GDS for each level")
    parser.add_argument("--kit-deck", default=str(KIT_DECKS / "antenna.drc"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work")
    options = parser.parse_args()

    folder = work_folder(options.work, NAME)
    kit_deck = Path(options.kit_deck)
    if not kit_deck.is_file():
        raise CheckError(f"no kit deck {kit_deck}")
    deck = strict_deck(kit_deck, folder)
    levels = []
    for text in options.gds:
        top, _, path = text.partition("=")
        if not path or not Path(path).is_file():
            raise CheckError(f"missing GDS for {top}: {path or 'none given'}")
        levels.append((top, Path(path).resolve()))

    failures = []
    counts = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(levels)) as pool:
        jobs = {top: pool.submit(run_level, options.klayout, deck, top, gds, folder, options.timeout)
                for top, gds in levels}
        for top, gds in levels:
            seconds, (rules, markers) = jobs[top].result()
            missing = [rule for rule in REQUIRED if rule not in rules]
            if missing:
                raise CheckError(f"{top}: the report holds no rule {', '.join(missing)}")
            print(f"  {top}: {gds}, {len(rules)} rules, {len(markers)} markers, {seconds:.0f} s")
            for rule, place, ratio in sorted(markers, key=lambda marker: (marker[0], marker[1])):
                detail = f", ratio {ratio:.1f} against 200" if ratio is not None else ""
                failures.append(f"{top}: {rule} at {place}{detail}")
            counts.append(f"{top} {len(markers)}")
    return finish(NAME, failures, "markers: " + ", ".join(counts))


if __name__ == "__main__":
    guarded(NAME, main)

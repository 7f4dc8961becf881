#!/usr/bin/env python3
"""Writes the worst setup and hold slack of every mode and corner from the sign-off command's report
of each level, for the hand-off's read test to compare its own timing with."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^(setup|hold)_slack_([a-z]+)_(slow|typ|fast)_\w+_ns$")
TIMING_CHECKS = ("parasitics", "corners", "slack", "clocks", "sdc", "constrained", "exceptions")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LEVEL=report.json of each level, or a report named as its level")
    parser.add_argument("--repo", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rows = {}
    opened = {}
    for argument in args.reports:
        given, _, path = argument.rpartition("=")
        path = Path(path)
        if not path.is_file():
            sys.exit(f"{path} is missing: run make signoff first")
        report = json.loads(path.read_text())
        level = given or report["name"]
        # An open verdict still gives sign-off's slack, as long as every timing check passed; the
        # open checks are named in the table's header.
        verdict = report.get("verdict")
        timing = {name: report["checks"].get(name, {}).get("status") for name in TIMING_CHECKS}
        if verdict not in ("PASS", "OPEN"):
            sys.exit(f"{path}: the verdict is {verdict}, not PASS or OPEN")
        if verdict == "OPEN" and any(status != "pass" for status in timing.values()):
            sys.exit(f"{path}: the verdict is OPEN and a timing check did not pass: {timing}")
        if verdict == "OPEN":
            opened[level] = sorted(name for name, check in report["checks"].items() if check.get("status") == "open")

        # A report of another build, or of other constraints, gives no figures for this one.
        changed = [name for name, expected in report["inputs"].items()
                   if not (args.repo / name).is_file() or digest(args.repo / name) != expected]
        if changed:
            sys.exit(f"{path}: {len(changed)} of its inputs differ from this build, such as {changed[0]}")

        for name, value in report["figures"].items():
            match = FIGURE.match(name)
            if match:
                kind, mode, corner = match.groups()
                rows.setdefault((level, mode, corner), {})[kind] = value
        if not any(key[0] == level for key in rows):
            sys.exit(f"{path}: no setup or hold slack of any mode and corner")

    incomplete = [key for key, slack in rows.items() if set(slack) != {"setup", "hold"}]
    if incomplete:
        sys.exit(f"setup or hold slack missing for {' '.join(incomplete[0])}")

    lines = ["# Worst slack of each level, mode and corner in ns, from the sign-off command's reports"]
    for level, names in sorted(opened.items()):
        lines.append(f"# {level}: SIGNOFF OPEN, with {', '.join(names)} open")
    lines.append("level\tmode\tcorner\tsetup_ns\thold_ns")
    for (level, mode, corner), slack in sorted(rows.items()):
        lines.append(f"{level}\t{mode}\t{corner}\t{slack['setup']:.6f}\t{slack['hold']:.6f}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(rows)} modes and corners from {len(args.reports)} reports")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Collects the hand-off views into one folder, writes the two reset results as short reports and
lists every file in a manifest with its checksum and the commit that it was built from."""

import argparse
import hashlib
import re
import shutil
import subprocess
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def git(repo, *arguments):
    result = subprocess.run(["git", "-C", str(repo), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"hand-off: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def reset_timing(log):
    """Recovery and removal of every corner and mode from the flat timing check's report."""
    text = log.read_text()
    rows = re.findall(r"^(slow|fast)\s+(func|shift)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
    verdict = re.search(r"^flat_timing: .* (PASS|FAIL)$", text, re.M)
    if len(rows) != 4 or verdict is None:
        raise SystemExit(f"hand-off: {log} has no table of four corner and mode runs and no verdict")
    lines = ["Recovery and removal on every asynchronous reset pin, the chip timed flat with its four partitions",
             "",
             f"{'corner':8}{'mode':8}{'recovery (ns)':>15}{'removal (ns)':>15}"]
    worst = []
    for corner, mode, _, _, recovery, removal in rows:
        lines.append(f"{corner:8}{mode:8}{float(recovery):>+15.3f}{float(removal):>+15.3f}")
        worst += [float(recovery), float(removal)]
    lines.append("")
    synchronizers = sorted(set(re.findall(r"removal left out at (\d+) reset synchronizer stages", text)))
    constants = sorted(set(re.findall(r"reset from constant: (\d+) pins", text)))
    if synchronizers:
        lines.append(f"Removal is not timed at the {', '.join(synchronizers)} reset synchronizer stages, "
                     f"whose own clock resolves the release.")
    if constants:
        lines.append(f"{', '.join(constants)} reset pins are held by a constant and have neither check.")
    passed = verdict.group(1) == "PASS" and min(worst) >= 0
    lines.append(f"reset timing: worst recovery or removal {min(worst):+.3f} ns, {'PASS' if passed else 'FAIL'}")
    return "\n".join(lines) + "\n", passed


def clock_stop(log):
    text = log.read_text().strip().splitlines()
    if not text or not re.match(r"clock_stop: .* (PASS|FAIL)$", text[-1]):
        raise SystemExit(f"hand-off: {log} ends with no verdict")
    lines = ["Netlist simulation of both final netlists in mid-packet traffic: adc_clk stops for 10 us at 100 us",
             "and host_clk for 10 us at 200 us, and every channel must capture its next packet whole",
             "",
             text[-1]]
    return "\n".join(lines) + "\n", text[-1].endswith("PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", nargs="+", help="NAME=SOURCE, NAME relative to the folder")
    parser.add_argument("--repo", type=Path, required=True)
    parser.add_argument("--reset-timing", type=Path, required=True, help="the flat timing check's report")
    parser.add_argument("--clock-stop", type=Path, required=True, help="the clock-stop simulation's report")
    parser.add_argument("--written", nargs="*", default=[],
                        help="NAME=HOW for files already written into the folder")
    args = parser.parse_args()
    repo = args.repo.resolve()

    def shown(path):
        path = Path(path).absolute()
        return str(path.relative_to(repo)) if path.is_relative_to(repo) else str(path)

    entries = []
    missing = []
    for spec in args.files:
        name, _, source = spec.partition("=")
        if not Path(source).is_file():
            missing.append(source)
            continue
        target = args.folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        entries.append((name, shown(source)))
    if missing:
        raise SystemExit("hand-off: missing " + ", ".join(missing))

    # RESET RESULTS
    failed = []
    for name, (text, passed), source in [
        ("results/reset_timing.txt", reset_timing(args.reset_timing), args.reset_timing),
        ("results/clock_stop.txt", clock_stop(args.clock_stop), args.clock_stop),
    ]:
        (args.folder / name).parent.mkdir(parents=True, exist_ok=True)
        (args.folder / name).write_text(text)
        entries.append((name, f"summary of {shown(source)}"))
        if not passed:
            failed.append(name)

    for spec in args.written:
        name, _, how = spec.partition("=")
        if not (args.folder / name).is_file():
            raise SystemExit(f"hand-off: {name} was not written")
        entries.append((name, how))

    # MANIFEST
    commit = git(repo, "rev-parse", "HEAD")
    described = git(repo, "describe", "--always", "--dirty")
    dirty = bool(git(repo, "status", "--porcelain", "--untracked-files=no"))
    with open(args.folder / "MANIFEST.tsv", "w") as handle:
        handle.write(f"# commit {commit}{' dirty' if dirty else ''}\n")
        handle.write(f"# describe {described}\n")
        handle.write("file\tsha256\tsource\n")
        for name, source in entries:
            handle.write(f"{name}\t{digest(args.folder / name)}\t{source}\n")
    print(f"hand-off: {len(entries)} files in {args.folder}, commit {described}")
    if failed:
        raise SystemExit("hand-off: reset result failed: " + ", ".join(failed))


if __name__ == "__main__":
    main()

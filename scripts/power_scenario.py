"""Chip configuration for a power scenario, with each partition at its own run's power."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", required=True, help="the scenario's file under signoff/power")
    parser.add_argument("--partition-report", required=True, help="report.json of the partition's run of the scenario")
    parser.add_argument("--partition", default="demod")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # PARTITION RUN
    try:
        report = json.loads(Path(args.partition_report).read_text())
        power = report["checks"]["power"]
        milliwatts = power["figures"]["power_mw"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"SCENARIO FAIL: no power figure in {args.partition_report} ({error})")
    if report.get("top") != args.partition or power.get("status") != "pass" or not milliwatts > 0:
        sys.exit(f"SCENARIO FAIL: {args.partition_report} is not a passing power run of {args.partition}")
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not Path(args.scenario).is_file():
        sys.exit(f"SCENARIO FAIL: no scenario file {args.scenario}")

    # CHIP CONFIGURATION
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(
        f"# Written by scripts/power_scenario.py from {args.partition_report}: {totals[0] if totals else ''}\n"
        f'include = "{args.scenario}"\n\n'
        "[power.macro_mw]\n"
        f"{args.partition} = {milliwatts!r}\n")
    print(f"SCENARIO {Path(args.scenario).stem}: {args.partition} at {milliwatts:.3f} mW for each instance")


if __name__ == "__main__":
    main()

"""Holds the read test's timing of the hand-off to the sign-off command's own figures, and the
hand-off's constraints to the clocks and the classes of check_setup warning that the integration
notes list."""

import re

SIGNOFF_FIGURES = "results/signoff_timing.tsv"
TOLERANCE_NS = 0.001

# The clocks of each level and mode, with their periods in ns and their source ports
CLOCKS = {
    ("demod", "func"): {"core_clk": (7.5, "core_clk")},
    ("demod", "shift"): {"scan_clk": (40.0, "core_clk")},
    ("giresun_rx", "func"): {"core_clk": (7.5, "core_clk"), "adc_clk": (12.5, "adc_clk"),
                             "host_clk": (20.0, "host_clk"), "spi_clk": (50.0, "spi_clk")},
    ("giresun_rx", "shift"): {"scan_clk": (40.0, "core_clk")},
}

# Every class of check_setup warning that the constraints leave, with the number of pins, ports,
# loops or clocks that the integration notes give and one of them. Each count follows from the
# design's ports and structure, so a count that changes is a new case that needs its own reason.
KNOWN_WARNINGS = {
    ("giresun_rx", "shift"): {"input ports missing set_input_delay": (3, "adc_clk")},
}

WARNING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.$")


def signoff_figures(folder):
    """Sign-off's worst setup and hold slack in ns for each (level, mode, corner)."""
    path = folder / SIGNOFF_FIGURES
    if not path.is_file():
        return {}, [f"no {SIGNOFF_FIGURES}"]
    figures = {}
    faults = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "level":
            continue
        try:
            level, mode, corner, setup, hold = fields
            figures[(level, mode, corner)] = (float(setup), float(hold))
        except ValueError:
            faults.append(f"{SIGNOFF_FIGURES}: line not understood: {line}")
    return figures, faults


def warning_classes(lines):
    """{class: (count, first pin)} from check_setup's report, one line of the report a line."""
    classes = {}
    current = None
    for line in lines:
        match = WARNING.match(line)
        if match:
            count, text = match.groups()
            current = re.sub(r"\b(pin|port|endpoint|loop|clock)\b", r"\1s", text)
            classes[current] = [int(count), None]
        elif current and line.startswith("  ") and line.strip():
            if classes[current][1] is None:
                classes[current][1] = line.strip()
        elif line.strip() and not line.startswith(("|", "---")):
            raise ValueError(f"check_setup line not understood: {line}")
    return {name: tuple(entry) for name, entry in classes.items()}


def check_run(work, level, corner, mode, slack, figures):
    """The printed lines and the faults of one timing run of the read test."""
    name = f"{level} {corner} {mode}"
    result = work / f"{level}_{corner}_{mode}" / "result.txt"
    text = result.read_text().splitlines() if result.is_file() else []
    if not text or text[-1] != "done":
        return [], [f"{name}: no result to check the constraints in"]
    lines = []
    faults = []

    # SIGN-OFF FIGURES
    expected = figures.get((level, mode, corner))
    if expected is None:
        faults.append(f"{name}: {SIGNOFF_FIGURES} has no figures")
    elif slack is not None:
        gaps = [(kind, ours, theirs) for kind, ours, theirs in zip(("setup", "hold"), slack, expected)]
        lines.append(f"signoff: {name:22} " + ", ".join(
            f"{kind} {ours:+.6f} against {theirs:+.6f} ns" for kind, ours, theirs in gaps))
        for kind, ours, theirs in gaps:
            if not abs(ours - theirs) <= TOLERANCE_NS:
                faults.append(f"{name}: {kind} slack {ours:+.6f} ns differs from sign-off's "
                              f"{theirs:+.6f} ns by {abs(ours - theirs) * 1000:.2f} ps")

    # CLOCKS
    clocks = {}
    states = {}
    for fields in (line.split() for line in text if line.startswith("clock ")):
        clocks[fields[1]] = (float(fields[2]), fields[-1])
        states[fields[1]] = fields[-2]
    if clocks != CLOCKS.get((level, mode), {}):
        faults.append(f"{name}: the clocks are " + ", ".join(
            f"{clock} {period:g} ns from {source}" for clock, (period, source) in sorted(clocks.items())))
    for clock, state in sorted(states.items()):
        if state != "propagated":
            faults.append(f"{name}: {clock} is {state}")
    lines.append(f"clocks: {name:22} " + ", ".join(
        f"{clock} {period:g} ns from {source}, {states[clock]}" for clock, (period, source) in sorted(clocks.items())))

    # SETUP CHECKS
    try:
        classes = warning_classes([line[len("check_setup "):] for line in text if line.startswith("check_setup ")])
    except ValueError as error:
        return lines, faults + [f"{name}: {error}"]
    known = KNOWN_WARNINGS.get((level, mode), {})
    for warning, (count, example) in sorted(classes.items()):
        if warning not in known:
            faults.append(f"{name}: check_setup gives a new class, {count} {warning}, such as {example}")
        elif count != known[warning][0]:
            faults.append(f"{name}: check_setup gives {count} {warning}, where the notes list "
                          f"{known[warning][0]}, such as {example}")
    for warning in sorted(set(known) - set(classes)):
        faults.append(f"{name}: check_setup no longer gives {warning}: remove it from the notes")
    lines.append(f"check_setup: {name:22} " + (", ".join(
        f"{count} {warning} ({example})" for warning, (count, example) in sorted(classes.items())) or "clean"))
    return lines, faults

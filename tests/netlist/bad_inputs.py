#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SCRIPTS = REPO / "scripts"
sys.path.insert(0, str(SCRIPTS))

from check_common import PHYSICAL_CELLS, kit_lefs, kit_liberty  # noqa: E402
from netlist import load_design  # noqa: E402

sys.path.insert(0, str(REPO / "tests" / "netlist" / "timing_fixture"))
sys.path.insert(0, str(REPO / "tests" / "netlist" / "layout_fixture"))
import make_def  # noqa: E402
import make_spef  # noqa: E402


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def instance_start(text, instance):
    found = re.search(rf"\s{re.escape(escaped(instance).rstrip())}\s*\(", text)
    if not found:
        raise SystemExit(f"no instance {instance} in the netlist")
    return found.start()


def connection(text, instance, pin):
    """The text that one pin of one instance is connected to."""
    start = instance_start(text, instance)
    match = re.compile(rf"\.{pin}\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)").search(text, start, text.index(";", start))
    if not match:
        raise SystemExit(f"no pin {pin} on {instance}")
    return match.group(1) + " "


def rewire(text, instance, pin, net):
    """Connect one pin of one instance of a netlist's text to another net."""
    start = instance_start(text, instance)
    end = text.index(";", start)
    body = text[start:end]
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({net})", body, count=1)
    if count != 1:
        raise SystemExit(f"no pin {pin} on {instance}")
    return text[:start] + changed + text[end:]


def add_before_end(text, module, lines):
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M).start()
    end = text.index("endmodule", start)
    return text[:end] + "".join(f" {line}\n" for line in lines) + text[end:]


# BAD INPUTS
# Each returns the command that must fail and a pattern its output must show, and sometimes a baseline
# command on the good input, which must pass, or the case proves nothing.

def scan_cut(options, folder):
    """One scan connection in the middle of a chain is cut and tied low."""
    text = Path(options.partition_netlist).read_text()
    hits = [match for match in re.finditer(r"\.SCD\(([^()']*)\)", text)]
    middle = hits[len(hits) // 2]
    bad = folder / "demod.v"
    bad.write_text(text[:middle.start()] + ".SCD(1'b0)" + text[middle.end():])
    return ([SCRIPTS / "scan_shift.py", "--netlist", bad, "--top", "demod", "--chains", "2",
             "--simulator", options.simulator, "--work", folder / "run"],
            r"shifted bits differ|never reached scan_out")


def trigger_extra_stage(options, folder):
    """A fourth register stage is placed in front of the trigger pad."""
    design = load_design([options.top_netlist, options.partition_netlist], kit_liberty("slow"), "giresun_rx", PHYSICAL_CELLS)
    pad, _ = design.driver(design.port_net("trigger"))
    text = Path(options.top_netlist).read_text()
    stage_in = connection(text, pad.name, "c2p")
    text = rewire(text, pad.name, "c2p", "extra_stage_q")
    text = add_before_end(text, "giresun_rx", [
        "wire extra_stage_q;",
        f"sg13g2_dfrbpq_1 extra_stage (.CLK(1'b0), .D({stage_in}), .Q(extra_stage_q), .RESET_B(1'b1));"])
    bad = folder / "giresun_rx.v"
    bad.write_text(text)
    return ([SCRIPTS / "trigger_stages.py", "--netlist", bad, options.partition_netlist],
            r"4 register stages after crc_pass")


def trigger_early(options, folder):
    """The trigger pad takes the stretched pulse ahead of its own register, one cycle early."""
    design = load_design([options.top_netlist, options.partition_netlist], kit_liberty("slow"), "giresun_rx", PHYSICAL_CELLS)
    pad, _ = design.driver(design.port_net("trigger"))
    register, _, _, _ = design.through_buffers(pad.net("c2p"))
    text = Path(options.top_netlist).read_text()
    text = rewire(text, pad.name, "c2p", connection(text, register.name, "D"))
    bad = folder / "giresun_rx.v"
    bad.write_text(text)
    return ([SCRIPTS / "reset_xcheck.py", "--netlist", bad, options.partition_netlist,
             "--simulator", options.simulator, "--work", folder / "run"], r"trigger out of step with crc_pass")


def crc_pass_tied_low(options, folder):
    """The partition's crc_pass pin is tied low behind its output buffers."""
    design = load_design([options.partition_netlist], kit_liberty("slow"), "demod", PHYSICAL_CELLS)
    driver, _ = design.driver(design.port_net("crc_pass"))
    text = Path(options.partition_netlist).read_text()
    text = rewire(text, driver.name, driver.cell.input_of_buffer(), "1'b0")
    bad = folder / "demod.v"
    bad.write_text(text)
    return ([SCRIPTS / "reset_xcheck.py", "--netlist", options.top_netlist, bad,
             "--simulator", options.simulator, "--work", folder / "run"], r"HEADERS of the partitions read")


def sram_data_to_out_valid(options, folder):
    """The partition's out_valid register takes the state RAM's unwritten read data."""
    design = load_design([options.partition_netlist], kit_liberty("slow"), "demod", PHYSICAL_CELLS)
    register, _, _, _ = design.through_buffers(design.port_net("out_valid"))
    sram = next(instance for instance in design.instances if instance.cell.kind == "macro"
                and "B_DOUT" in instance.pins)
    text = Path(options.partition_netlist).read_text()
    read_data = connection(text, sram.name, "B_DOUT").strip().strip("{}").split(",")[-1].strip() + " "
    text = rewire(text, register.name, "D", read_data)
    bad = folder / "demod.v"
    bad.write_text(text)
    return ([SCRIPTS / "reset_xcheck.py", "--top", "demod", "--netlist", bad, "--simulator", options.simulator,
             "--work", folder / "run"], r"unknown control output")


def host_valid_open(options, folder):
    """The host_valid pad is left without its core-side driver."""
    text = rewire(Path(options.top_netlist).read_text(), "u_pad_host_valid", "c2p", "")
    bad = folder / "giresun_rx.v"
    bad.write_text(text)
    return ([SCRIPTS / "reset_xcheck.py", "--netlist", bad, options.partition_netlist,
             "--simulator", options.simulator, "--work", folder / "run"], r"unknown control output")


def packet_changed(options, folder):
    """The expected packets of the clock-stop case have one payload byte changed after the stops."""
    case = folder / "stop"
    case.mkdir(exist_ok=True)
    shutil.copy(REPO / "tests" / "cases" / "stop" / "adc.hex", case / "adc.hex")
    lines = (REPO / "tests" / "cases" / "stop" / "packets.txt").read_text().splitlines()
    late = next(index for index, line in enumerate(lines)
                if line.startswith("packet") and int(line.split()[2]) > 230 * 80)
    word = int(lines[late + 3], 16)
    lines[late + 3] = f"{word ^ 0x00010000:08x}"
    (case / "packets.txt").write_text("\n".join(lines) + "\n")
    return ([SCRIPTS / "clock_stop.py", "--netlist", options.top_netlist, options.partition_netlist,
             "--case", case, "--simulator", options.simulator, "--work", folder / "run"],
            r"was not captured whole")


def clock_stop_timeout(options, folder):
    """The clock-stop run is given far too little time."""
    return ([SCRIPTS / "clock_stop.py", "--netlist", options.top_netlist, options.partition_netlist,
             "--simulator", options.simulator, "--work", folder / "run", "--timeout", "5"], r"timed out")


FIXTURE = REPO / "tests" / "netlist" / "timing_fixture"


def fixture_command(script, folder, top_spef=None, sdc=None, timer=None):
    """A timing check on the two-level fixture, whose own inputs pass."""
    return [SCRIPTS / script, "--top", "chip", "--partition", "part", "--instances", "2",
            "--top-netlist", FIXTURE / "chip.v", "--partition-netlist", FIXTURE / "part.v",
            "--top-spef", top_spef or FIXTURE / "chip.spef", "--partition-spef", FIXTURE / "part.spef",
            "--modes", "func", "--sdc", f"func={sdc or FIXTURE / 'chip_func.sdc'}", "--work", folder / "run",
            *(["--timer", timer] if timer else [])]


def tight_clock(options, folder):
    """The fixture's constraints ask for a 0.3 ns clock."""
    bad = folder / "chip_func.sdc"
    bad.write_text((FIXTURE / "chip_func.sdc").read_text().replace("-period 10.0", "-period 0.3"))
    return (fixture_command("flat_timing.py", folder, sdc=bad, timer=options.timer), r"setup slack -\d",
            fixture_command("flat_timing.py", folder / "baseline", timer=options.timer))


def late_reset(options, folder):
    """The fixture's reset net is given 5 Mohm to each partition and the output register."""
    bad = folder / "chip.spef"
    bad.write_text(make_spef.chip_spef(reset_kohm=5000.0))
    return (fixture_command("flat_timing.py", folder, top_spef=bad, timer=options.timer),
            r"recovery slack -\d+\.\d+ ns on reset reset_sync/CLK",
            fixture_command("flat_timing.py", folder / "baseline", timer=options.timer))


def late_clock_branch(options, folder):
    """The fixture's output register gets its clock through 2 Mohm."""
    bad = folder / "chip.spef"
    bad.write_text(make_spef.chip_spef(output_clock_kohm=2000.0))
    # The fixture has no pads, so its insertion counts from the clock port.
    return (fixture_command("clock_skew.py", folder, top_spef=bad, timer=options.timer) + ["--pad-cells", ""],
            r"core_clk: skew \d+\.\d+ ns over 0.7 ns(.|\n)*core_clk: insertion \d+\.\d+ ns",
            fixture_command("clock_skew.py", folder / "baseline", timer=options.timer) + ["--pad-cells", ""])


def without_net(text, name):
    start = text.index(f"*D_NET {name} ")
    return text[:start] + text[text.index("*END", start) + len("*END\n"):]


def unannotated_net(options, folder):
    """The fixture's top extraction lacks the net from the first partition to the second."""
    bad = folder / "chip.spef"
    bad.write_text(without_net(make_spef.chip_spef(), "q0"))
    return (fixture_command("flat_timing.py", folder, top_spef=bad, timer=options.timer),
            r"parasitics not read whole: 0 drivers without parasitics have loads, 1 are partly annotated",
            fixture_command("flat_timing.py", folder / "baseline", timer=options.timer))


def extracted_pin_missing(options, folder):
    """The fixture's top extraction names a diode on the reset net that the netlist lacks."""
    text = make_spef.chip_spef()
    start = text.index("*D_NET reset ")
    block = text[start:text.index("*END", start)]
    changed = (block.replace("*CAP\n", "*I diode:A I\n*CAP\n", 1).replace("*RES\n", "9 diode:A 0.0010\n*RES\n", 1)
               + "9 reset_sync:Q diode:A 0.0500\n")
    bad = folder / "chip.spef"
    bad.write_text(text.replace(block, changed))
    return (fixture_command("flat_timing.py", folder, top_spef=bad, timer=options.timer),
            r"0 are partly annotated, [1-9]\d* warnings in reading the parasitics",
            fixture_command("flat_timing.py", folder / "baseline", timer=options.timer))


def reset_unchecked(options, folder):
    """The fixture's constraints cut every path to the output register's reset pin."""
    bad = folder / "chip_func.sdc"
    bad.write_text((FIXTURE / "chip_func.sdc").read_text() + "set_false_path -to [get_pins out_flop/RESET_B]\n")
    return (fixture_command("flat_timing.py", folder, sdc=bad, timer=options.timer),
            r"no recovery check at out_flop/RESET_B",
            fixture_command("flat_timing.py", folder / "baseline", timer=options.timer))


def halves_apart(options, folder):
    """The routed levels timed by the open OpenROAD, which keeps the two halves of each net that
    crosses a partition pin apart."""
    return ([SCRIPTS / "flat_timing.py", "--top-netlist", options.top_netlist,
             "--partition-netlist", options.partition_netlist, "--top-spef", *options.top_spef,
             "--partition-spef", *options.partition_spef, "--corners", "slow", "--modes", "func",
             "--lef", *options.lef, "--timer", "openroad", "--work", folder / "run"],
            r"parasitics not read whole: \d+ drivers without parasitics have loads, [1-9]\d* are partly annotated")


def netlist_not_of_database(options, folder):
    """The partition's netlist holds one buffer more than its database."""
    text = Path(options.partition_netlist).read_text()
    bad = folder / "demod.v"
    bad.write_text(add_before_end(text, "demod", ["sg13g2_buf_1 extra_buffer (.A(1'b0), .X());"]))
    return ([SCRIPTS / "flat_timing.py", "--top-db", options.top_db, "--partition-db", options.partition_db,
             "--top-netlist", options.top_netlist, "--partition-netlist", bad, "--top-spef", *options.top_spef,
             "--partition-spef", *options.partition_spef, "--corners", "slow", "--modes", "func",
             "--lef", *options.lef, *(["--timer", options.timer] if options.timer else []), "--work", folder / "run"],
            r"the partition's database lacks 1 instances of \S+demod.v, such as extra_buffer")


def slow_corner_wire(options, folder):
    """A wire between the fixture's partitions meets the clock at nominal capacitance and misses it
    at the slow corner's."""
    text = make_spef.chip_spef()
    start = text.index("*D_NET q0 ")
    block = text[start:text.index("*END", start)]
    bad = folder / "chip.spef"
    bad.write_text(text.replace(block, block.replace("u_p0:q u_p1:d 0.0500", "u_p0:q u_p1:d 1220.0000")))
    return (fixture_command("flat_timing.py", folder, top_spef=bad, timer=options.timer),
            r"slow func: setup slack -\d+\.\d+ ns at u_p1/first",
            fixture_command("flat_timing.py", folder / "baseline", top_spef=bad, timer=options.timer)
            + ["--capacitance-scale", "slow=1", "fast=1"])


def routed_command(options, folder, sdc):
    return [SCRIPTS / "flat_timing.py", "--top-db", options.top_db, "--partition-db", options.partition_db,
            "--top-netlist", options.top_netlist, "--partition-netlist", options.partition_netlist,
            "--top-spef", *options.top_spef, "--partition-spef", *options.partition_spef, "--corners", "slow",
            "--modes", "shift", "--sdc", f"shift={sdc}", "--lef", *options.lef,
            *(["--timer", options.timer] if options.timer else []), "--work", folder / "run"]


def heavy_board_load(options, folder):
    """The routed levels in shift with 40 pF on every output. The pad nets have no wire and keep no
    parasitics, so the load at the pins alone must make spi_miso miss."""
    shift = REPO / "constraints" / "giresun_rx_shift.sdc"
    bad = folder / "giresun_rx_shift.sdc"
    text = shift.read_text()
    if "set_load 10.0 [all_outputs]" not in text:
        raise RuntimeError(f"{shift} sets no 10 pF board load")
    bad.write_text(text.replace("set_load 10.0 [all_outputs]", "set_load 40.0 [all_outputs]"))
    return (routed_command(options, folder, bad), r"slow shift: setup slack -\d+\.\d+ ns at spi_miso",
            routed_command(options, folder / "baseline", shift))


def kit_command(options, folder, cells):
    return [SCRIPTS / "kit_revision.py", "--top-db", options.top_db, "--partition-db", options.partition_db,
            "--top-netlist", options.top_netlist, "--partition-netlist", options.partition_netlist,
            "--top-spef", *options.top_spef, "--partition-spef", *options.partition_spef, "--levels", "flat",
            "--corners", "slow", "--modes", "func", "--liberty", *options.liberty, "--revision", cells,
            "--view-db", options.view_db, "--view-spef", options.view_spef, "--view-lef", options.view_lef,
            "--lef", *options.lef, *(["--timer", options.timer] if options.timer else []), "--work", folder / "run"]


def slower_revision(options, folder):
    """The kit's revision with every cell delay of the slow corner 15% longer."""
    if not (options.liberty and options.kit_cells):
        raise RuntimeError("give --liberty and --kit-cells for the kit revision case")
    name = "sg13g2_stdcell_slow_1p08V_125C.lib"
    text = (Path(options.kit_cells) / name).read_text()
    text = re.sub(r'(\$Revision:\s*)(\S+)', r'\1\2-slower', text, count=1)

    def slower(table):
        values = re.sub(r"\d+\.\d+(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * 1.15:.6g}",
                        table.group(2))
        return table.group(1) + values + ");"
    text, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^{}]*?values\s*\()(.*?)\);", slower, text,
                          flags=re.S)
    if count < 100:
        raise RuntimeError(f"only {count} delay tables in {name}")
    cells = folder / "cells"
    cells.mkdir(exist_ok=True)
    (cells / name).write_text(text)
    return (kit_command(options, folder, cells), r"\S+-slower flat slow func: setup slack -\d",
            kit_command(options, folder / "baseline", options.kit_cells))


def layout_command(options, folder, name, **settings):
    path = folder / f"{name}.def"
    path.write_text(make_def.layout_def(**settings))
    return [SCRIPTS / "layout_targets.py", "giresun_rx", "--def", path, "--lef", *options.lef]


def core_in_pad_ring(options, folder):
    """A die 80 um narrower than the fixture's leaves the core 300 um from each edge."""
    return (layout_command(options, folder, "bad", die_um=920.0, core_margin_um=300.0),
            r"the core is 300.0 um from the west die edge",
            layout_command(options, folder, "good"))


def pad_out_of_row(options, folder):
    """The fixture's pads sit 100 um from the die edge, inside the seal ring's offset."""
    return (layout_command(options, folder, "bad", pad_offset_um=100.0),
            r"4 pads outside the I/O row",
            layout_command(options, folder, "good"))


def utilization_over(options, folder):
    """Cells fill 60% of the fixture's core."""
    return (layout_command(options, folder, "bad", cell_share=0.6),
            r"utilization 59.\d+% is over 52%",
            layout_command(options, folder, "good"))


def column_command(options, folder, name, **settings):
    path = folder / f"{name}.def"
    path.write_text(make_def.column_def(**settings))
    partition = folder / "partition.lef"
    partition.write_text(make_def.partition_lef())
    # The real open items would report the east column's miss as open.
    pending = folder / "no_open_items"
    pending.write_text("")
    return [SCRIPTS / "layout_targets.py", "giresun_rx", "--def", path, "--lef", *options.lef, partition,
            "--floorplan", REPO / "flow" / "giresun_rx" / "floorplan.toml", "--pending", pending]


def east_logic_west(options, folder):
    """The host path's registers stay in the east column and the logic that feeds them is placed in
    the west column. A count of named cells alone reads 100% here."""
    return (column_command(options, folder, "bad", logic_west=True),
            r"only 63.\d% of the cell area of the east column's units lies in it, under 80%",
            column_command(options, folder, "good"))


def antenna_fixtures(folder):
    """The layout fixtures of tests/decks, written by KLayout into the case's folder."""
    subprocess.run(["klayout", "-b", "-r", str(REPO / "tests" / "decks" / "fixtures.py"), "-rd", f"out={folder}"],
                   check=True, capture_output=True)
    return folder


def antenna_diode_late(options, folder):
    """A gate with 100 um of Metal2 whose diode only Metal3 joins: the kit's plain deck passes it."""
    fixtures = antenna_fixtures(folder)
    return ([SCRIPTS / "kit_antennas.py", "--gds", f"fixture={fixtures / 'antenna_diode_metal3.gds'}",
             "--work", folder / "bad"],
            r"fixture: Ant.b_Metal2 at \S+ \S+ ratio 30\d\.\d against 200",
            [SCRIPTS / "kit_antennas.py", "--gds", f"fixture={fixtures / 'antenna_diode_metal1.gds'}",
             "--work", folder / "good"])


def missing_netlist(options, folder):
    """A netlist that is not there."""
    return ([SCRIPTS / "trigger_stages.py", "--netlist", folder / "none.v"], r"could not run.*missing")


CASES = {
    "scan_cut": scan_cut,
    "trigger_extra_stage": trigger_extra_stage,
    "trigger_early": trigger_early,
    "crc_pass_tied_low": crc_pass_tied_low,
    "sram_data_to_out_valid": sram_data_to_out_valid,
    "host_valid_open": host_valid_open,
    "packet_changed": packet_changed,
    "clock_stop_timeout": clock_stop_timeout,
    "tight_clock": tight_clock,
    "late_reset": late_reset,
    "late_clock_branch": late_clock_branch,
    "unannotated_net": unannotated_net,
    "halves_apart": halves_apart,
    "netlist_not_of_database": netlist_not_of_database,
    "extracted_pin_missing": extracted_pin_missing,
    "reset_unchecked": reset_unchecked,
    "slow_corner_wire": slow_corner_wire,
    "heavy_board_load": heavy_board_load,
    "slower_revision": slower_revision,
    "core_in_pad_ring": core_in_pad_ring,
    "pad_out_of_row": pad_out_of_row,
    "utilization_over": utilization_over,
    "east_logic_west": east_logic_west,
    "antenna_diode_late": antenna_diode_late,
    "missing_netlist": missing_netlist,
}


def main():
    parser = argparse.ArgumentParser(description="Give each netlist check a bad input and see it fail.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True, help="with its scan chains stitched")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timer")
    parser.add_argument("--top-db", help="the top's final database, for the routed timing cases")
    parser.add_argument("--partition-db", help="the partition's final database")
    parser.add_argument("--top-spef", nargs="+", help="the top's extraction, or CORNER=FILE for each corner")
    parser.add_argument("--partition-spef", nargs="+", help="the partition's extraction, or CORNER=FILE")
    parser.add_argument("--liberty", nargs="+", help="CORNER=FILE, the Liberty that sign-off reads")
    parser.add_argument("--kit-cells", help="folder of the kit's standard-cell Liberty")
    parser.add_argument("--view-db", help="the partition's database that its views are written from")
    parser.add_argument("--view-spef", help="the partition's extraction that its views are written from")
    parser.add_argument("--view-lef", help="the partition's abstract")
    parser.add_argument("--lef", nargs="+", default=[str(path) for path in kit_lefs()])
    parser.add_argument("--work", default=str(REPO / "build" / "netlist_checks" / "bad_inputs"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args()

    passed = failed = 0
    for name in options.cases:
        folder = Path(options.work) / name
        folder.mkdir(parents=True, exist_ok=True)
        command, pattern, *baseline = CASES[name](options, folder)
        process = subprocess.run([sys.executable, *[str(word) for word in command]], capture_output=True, text=True)
        output = process.stdout + process.stderr
        (folder / "output.txt").write_text(output)
        last = output.strip().splitlines()[-1] if output.strip() else ""
        seen = process.returncode != 0 and last.endswith("FAIL") and re.search(pattern, output)
        verdict = "failed as it must" if seen else "NOT SEEN"
        if seen and baseline:
            check = subprocess.run([sys.executable, *[str(word) for word in baseline[0]]], capture_output=True,
                                   text=True)
            (folder / "baseline.txt").write_text(check.stdout + check.stderr)
            if check.returncode != 0:
                seen = False
                verdict = "INCONCLUSIVE, the good input fails too"
        print(f"{name}: {verdict}: {last}")
        passed += bool(seen)
        failed += not seen
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

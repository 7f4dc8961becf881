#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 9 ]; then
  echo "usage: $0 WORK TOP rtl|netlist CLOCKS RESETS LIBERTY BOXES RELEASED_RTL NEW_RTL"
  exit 5
fi
work=$1 top=$2 golden=$3 clocks=$4 resets=$5 liberty=$6 boxes=$7 released=$8 new=$9
here=$(cd "$(dirname "$0")" && pwd)
synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}
python=${PYTHON:-python3}
strip="$python $here/../flow/strip_ports.py"
case $golden in
  rtl|netlist) ;;
  *) echo "golden must be rtl or netlist, not $golden"; exit 5 ;;
esac

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/golden" "$work/candidate" "$work/stages" "$work/synth" "$work/link"
mkdir -p "$work/golden" "$work/candidate" "$work/synth" "$work/link"
status=0

# SYNTHESIS
# The project's synthesis drops registers that nothing reads, which the released RTL still holds,
# so a second run keeps each of them by name and the record must then show none removed.
synthesize() {
  local side=$1 sources=$2 keep=${SYNTH_KEEP_CELLS:-} pass dropped
  local files=($sources)
  for pass in 1 2; do
    env SYNTH_TOP="$top" SYNTH_RTL="$sources" SYNTH_LIBERTY="$liberty" SYNTH_BLACKBOXES="$boxes" \
      SYNTH_OUT_DIR="$work/synth/$side" SYNTH_INCLUDE_DIR="$(dirname "${files[0]}")" \
      SYNTH_KEEP_CELLS="$keep" SYNTH_THREADS="${THREADS:-4}" \
      "$synth_exe" "$here/synth.tcl" > "$work/synth/$side.log" 2>&1 \
      || { tail -20 "$work/synth/$side.log"; return 1; }
    dropped=$(awk -F'\t' '$2 != "kept" && $1 !~ /^#/ {print $1}' "$work/synth/$side/registers.tsv")
    if [ -z "$dropped" ]; then
      return 0
    fi
    keep="$keep $dropped"
  done
  echo "synthesis of the $side RTL still drops registers:"
  echo "$dropped" | head -5
  return 1
}

synthesize new "$new"
if [ "$golden" = netlist ]; then
  synthesize released "$released"
fi

# A middle release, where given, stands between the two as the checker's hint: the proof then
# goes from the released design to the middle one and on to the new one, and believes nothing
# in between.
middle=${REGISTER_EQUIVALENCE_MIDDLE:-}
if [ -n "$middle" ] && [ "$golden" = netlist ]; then
  synthesize middle "$middle"
fi

# REFERENCE
lib_args=()
for lib in $liberty; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done
# shellcheck disable=SC2086
"$synth_exe" ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  -o "$work/golden/written.v" --findings "$work/golden/findings.txt" $released > "$work/reference.log" 2>&1
mv "$work/golden/written.v.boxes" "$work/golden/boxes.v"

# LINKS TO THE RTL
# A synthesized side stands for its RTL only once it is proved equal to it at the ports from reset.
link() {
  local side=$1 sources=$2 result=0
  echo "link, $side RTL to its netlist"
  # shellcheck disable=SC2086
  env EQUIVALENCE_WALL_S="${REGISTER_EQUIVALENCE_WALL_S:-300}" THREADS="${THREADS:-4}" \
    "$here/equivalence.sh" "$work/link/$side" "$top" "$work/synth/$side/$top.v" "$work/synth/$side/stages" \
    "$clocks" "$resets" "$liberty" "$boxes" $sources || result=$?
  return $result
}

linked=1
link new "$new" || { status=1; linked=0; }
if [ "$golden" = netlist ]; then
  link released "$released" || { status=1; linked=0; }
fi

# BOTH SIDES
# Pads are read as buffers on both sides, as in the level's own proof, and the scan outputs go.
if [ "$golden" = rtl ]; then
  $strip "$work/golden/written.v" "$work/golden/$top.v" --top "$top" --pads-as sg13g2_buf_1
  cp -r "$work/synth/new/stages" "$work/stages"
  for stage in "$work"/stages/*.v; do
    $strip "$stage" "$stage.pads" --top "$top" --pads-as sg13g2_buf_1 > /dev/null
    mv "$stage.pads" "$stage"
  done
else
  $strip "$work/synth/released/$top.v" "$work/golden/$top.v" --top "$top" --port scan_out --pads-as sg13g2_buf_1
fi
$strip "$work/synth/new/$top.v" "$work/candidate/$top.v" --top "$top" --port scan_out --pads-as sg13g2_buf_1

rm -rf "$work/hints"
if [ -n "$middle" ]; then
  mkdir -p "$work/hints"
  if [ "$golden" = rtl ]; then
    # shellcheck disable=SC2086
    "$synth_exe" ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
      -o "$work/hints/written.v" --findings "$work/hints/findings.txt" $middle > "$work/middle_reference.log" 2>&1
    rm -f "$work/hints/written.v.boxes"
    $strip "$work/hints/written.v" "$work/hints/body.v" --top "$top" --pads-as sg13g2_buf_1
  else
    $strip "$work/synth/middle/$top.v" "$work/hints/body.v" --top "$top" --port scan_out --pads-as sg13g2_buf_1
  fi
  cat "$work/hints/body.v" "$work/golden/boxes.v" > "$work/hints/middle.v"
  rm -f "$work/hints/body.v" "$work/hints/written.v"
  printf 'middle release middle.v %s\nguide release\n' "$top" > "$work/hints/hints.lec"
fi

# Against the RTL a register that resets to 1 pairs only as its complement, and the checker takes
# that only where every clear comes plainly from one input or synchronizer. The kit muxes of the
# clock mux and reset bypass wrappers block that, so each is read as its functional path (A0),
# which test_mode at 0 selects; a mux whose select does not come from test_mode stops the run.
if [ "$golden" = rtl ]; then
  "$python" - "$work/candidate/$top.v" test_mode <<'EOF'
import re
import sys

path, select_port = sys.argv[1], sys.argv[2]
statements = open(path).read().split(";")
pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

drivers = {}
for statement in statements:
    found = re.match(r"\s*sg13g2_buf_\d+\s+\S+\s*\((.*)\)\s*$", statement, re.S)
    if found:
        pins = dict(pin.findall(found.group(1)))
        drivers[pins["X"]] = pins["A"]
    found = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
    if found:
        drivers[found.group(1)] = found.group(2)

def source(net):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net = drivers[net]
    return net

count = 0
for index, statement in enumerate(statements):
    found = re.match(r"(\s*)sg13g2_mux2_\d+\s+(\S+\.u_cell)\s*\((.*)\)\s*$", statement, re.S)
    if not found:
        continue
    pins = dict(pin.findall(found.group(3)))
    if source(pins["S"]) != select_port:
        raise SystemExit(f"{found.group(2)}: select {pins['S']} comes from {source(pins['S'])}, not {select_port}")
    statements[index] = f"{found.group(1)}sg13g2_buf_1 {found.group(2)} (.A({pins['A0']} ), .X({pins['X']} ))"
    count += 1
open(path, "w").write(";".join(statements))
print(f"{path}: {count} muxes on {select_port} read as their functional path")
EOF
fi

# HELD REGISTERS
# The checker holds only top inputs at a constant, so the output of each held register's flop
# in the new netlist is driven from a new input instead, which the job holds at 0. The released
# side gets the same input unread. The flop must hold its register as it is, and the record says
# so, because a complement would be held at 1.
held=${REGISTER_EQUIVALENCE_HELD:-}
held_constants=""
rm -f "$work/held.txt"
if [ -n "$held" ]; then
  # shellcheck disable=SC2086
  "$python" - "$work/synth/new/registers.tsv" "$work/candidate/$top.v" "$work/golden/$top.v" "$top" \
    "$work/held.txt" $held <<'EOF' || exit 1
import re
import sys

record, candidate, golden, top, constants = sys.argv[1:6]
words = sys.argv[6:]
port = "held_registers"

bits = []
for line in open(record):
    if line.startswith("#"):
        continue
    source, fate, instance, pin, polarity, _ = line.rstrip("\n").split("\t")
    if re.sub(r"\[\d+\]$", "", source) not in words:
        continue
    if fate != "kept" or polarity != "same":
        raise SystemExit(f"{source} is {fate} with polarity {polarity}, so its flop can't be held")
    bits.append((source, instance, pin))
found = {re.sub(r"\[\d+\]$", "", source) for source, _, _ in bits}
if found != set(words):
    raise SystemExit(f"the register record has no {', '.join(sorted(set(words) - found))}")

def add_port(text, width):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"no module {top}")
    return (text[:header.end() - 2] + f", {port});\n  input [{width - 1}:0] {port};"
            + text[header.end():])

text = add_port(open(candidate).read(), len(bits))
driven = []
for index, (source, instance, pin) in enumerate(bits):
    flop = re.compile(r"(\\" + re.escape(instance) + r"\s+\([^;]*?\." + pin + r"\()\s*([^()]*?)\s*(\))", re.S)
    matches = flop.findall(text)
    if len(matches) != 1:
        raise SystemExit(f"{instance} is found {len(matches)} times in the netlist")
    text = flop.sub(r"\1\3", text)
    # The space ends an escaped name.
    driven.append(f"  assign {matches[0][1]} = {port}[{index}];\n")
    print(f"held at 0: {source} ({instance}/{pin}) from {port}[{index}]")
end = text.rindex("endmodule")
open(candidate, "w").write(text[:end] + "".join(driven) + text[end:])
text = add_port(open(golden).read(), len(bits))
open(golden, "w").write(text)
open(constants, "w").write("".join(f", '{port}[{index}]': 0" for index in range(len(bits))))
EOF
  held_constants=$(cat "$work/held.txt")
fi

# JOB
quoted() {
  local items=() item
  for item in $1; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

{
  echo "input_paths:"
  echo "  - ['golden/$top.v', 'golden/boxes.v']"
  echo "  - ['candidate/$top.v', 'golden/boxes.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "$liberty")"
  # The reset mode compares the ports alone from a reset, with registers free. Each clock gate
  # also opens while its region's reset is asserted, and its bank then takes its next value at the
  # edge where that reset ends, unless the clear still holds there. The region resets are released
  # by registers on core_clk, and sign-off times their recovery and removal, so the clear holds.
  if [ "${REGISTER_EQUIVALENCE_MODE:-strict}" = reset ]; then
    echo "registers: free"
    echo "mode: reset"
    echo "race: hold"
    held=()
    for reset in $resets; do
      held+=("$reset: 0")
    done
    echo "reset: {$(IFS=,; echo "${held[*]}" | sed 's/,/, /g')}"
    echo "reset_cycles: 3"
  else
    echo "registers: paired"
    echo "mode: strict"
  fi
  echo "clock_gates: as_enables"
  if [ "$golden" = rtl ]; then
    echo "coarse_cells: true"
    echo "golden_x: free"
  fi
  if [ "$golden" = rtl ] && [ "${REGISTER_EQUIVALENCE_MODE:-strict}" != reset ]; then
    echo "polarity: either"
    echo "controls: plain"
  fi
  echo "clock: $(quoted "$clocks")"
  echo "constants: {scan_en: 0, test_mode: 0$held_constants}"
  # Several clocks meet at the top, and the pulse rule pairs every control register with one of
  # its own. Glitches on clocks and resets go unchecked here.
  echo "control_rule: off"
  if [ "$golden" = rtl ] && [ "${REGISTER_EQUIVALENCE_MODE:-strict}" != reset ]; then
    echo "hints: ['stages']"
  elif [ -n "$middle" ]; then
    echo "hints: ['hints']"
  fi
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${REGISTER_EQUIVALENCE_WALL_S:-300}"
  echo "report_json: 'report.json'"
  echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

# PROOF
cd "$work"
proof=0
"$equiv_exe" --config job.yaml > eqcheck.log 2>&1 || proof=$?
grep -o "Verdict: .*" eqcheck.log | tail -1 || echo "no verdict, see $work/eqcheck.log"
if [ $proof -ne 0 ]; then
  "$python" - report.json "golden/$top.v" <<'EOF' || true
import json
import re
import sys

report = json.load(open(sys.argv[1]))

# The reference names a register by its cell, so each is given with the wire on its output.
outputs = dict(re.findall(r"\)\s*(_\d+_)\s*\((?:[^;]*?)\.Q\(\s*(\\?[^()]*?)\s*\)", open(sys.argv[2]).read()))

def named(point):
    cell = re.match(r"(_\d+_)", point)
    if cell and cell.group(1) in outputs:
        return f"{point} ({outputs[cell.group(1)].lstrip(chr(92))})"
    return point

print(report.get("why", ""))
diagnosis = report.get("diagnosis") or {}
for difference in (report.get("comparison") or {}).get("differences", []):
    print(f"trace: {difference['golden']} differs in frame {difference.get('frames')}")
for point in diagnosis.get("failing", []):
    print(f"differs: {named(point['golden'])} / {point['candidate']}, values {point['values']}")
for suspect in diagnosis.get("suspects", []):
    print(f"suspect: {suspect['cell']} ({suspect['type']}) net {suspect['net']}")
unmatched = diagnosis.get("unmatched", [])
for entry in unmatched:
    if entry["cause"] == "no partner":
        print(f"no partner: {entry['design']} {named(entry['register'])}")
dead = sum(entry["cause"] == "dead" for entry in unmatched)
gates = sum(entry["cause"].startswith("gate") for entry in unmatched)
print(f"also without partner: {dead} registers that no output reads, {gates} clock gates")
for point in diagnosis.get("open", []):
    print(f"open: {point['point']} ({point['reason']})")
EOF
  status=1
fi

# A design that is wrong on purpose passes only where both links hold and the checker shows a
# difference (exit 1); no answer or a refused job shows nothing.
if [ "${REGISTER_EQUIVALENCE_EXPECT:-equal}" = different ]; then
  if [ $linked -eq 1 ] && [ $proof -eq 1 ]; then
    echo "the designs differ, as expected"
    exit 0
  fi
  echo "no difference was shown"
  exit 1
fi
exit $status

#!/bin/sh
# Usage: tests/bench/time_runs.sh [out folder] [run names ...]
set -eu
cd "$(dirname "$0")/../.."

out=${1:-build/bench/timing}
[ $# -gt 0 ] && shift
budget=40
mkdir -p "$out"

# BUILD
# One model thread and -O1, as sign-off builds the bench. TIME_BUILD=0 keeps an earlier build, and
# TIME_BINARY times a bench built elsewhere, such as sign-off's own in build/signoff/NAME/bench/obj.
bench=${TIME_BINARY:-$out/obj/bench}
if [ -n "${TIME_BINARY:-}" ]; then
  [ -x "$bench" ] || { echo "TIMING FAIL: no bench at $bench"; exit 1; }
elif [ "${TIME_BUILD:-1}" != 0 ] || [ ! -x "$bench" ]; then
  rm -rf "$out/obj"
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  # shellcheck disable=SC2086
  verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module giresun_rx_tb -o bench \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-ZERODLY -DFUNCTIONAL \
    --Mdir "$out/obj" $sources -f tests/kit_models.f tb/giresun_rx_tb.sv > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }
  make -s -C "$out/obj" -f Vgiresun_rx_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
    || { tail -30 "$out/compile.log"; exit 1; }
fi

# RUNS
# Each run alone, one after another, with the plusargs that design.json gives sign-off.
if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
fi
echo "load before: $(uptime)"
printf '%-18s %8s %8s  %s\n' run "cpu s" "wall s" verdict
total_cpu=0
total_wall=0
failed=0
for run in $runs; do
  log=$out/run.$run.log
  start=$(date +%s.%N)
  "$bench" +verilator+seed+1 "+test=$run" +period_ns=7.5 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  wall=$(echo "$end - $start" | bc)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ -z "$cpu" ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=1
  fi
  total_cpu=$(echo "$total_cpu + ${cpu:-0}" | bc)
  total_wall=$(echo "$total_wall + $wall" | bc)
  printf '%-18s %8s %8.3f  %s\n' "$run" "${cpu:-?}" "$wall" "${verdict:-no verdict}"
done
printf '%-18s %8s %8.3f\n' total "$total_cpu" "$total_wall"
echo "load after: $(uptime)"

# VERDICT
# Sign-off adds up the model's cpu seconds over the runs.
if [ "$failed" -ne 0 ]; then
  echo "TIMING FAIL: a run did not end BENCH PASS or printed no cpu time"
  exit 1
fi
if [ "$(echo "$total_cpu > $budget" | bc)" -eq 1 ]; then
  echo "TIMING OVER: $total_cpu s against $budget s"
  exit 1
fi
echo "TIMING PASS: $total_cpu s against $budget s"

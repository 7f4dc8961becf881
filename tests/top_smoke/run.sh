#!/bin/sh
# Usage: tests/top_smoke/run.sh [source files ...]   (default: the design's files, else rtl/*.sv)
set -eu
cd "$(dirname "$0")/../.."

out=build/top_smoke
mkdir -p "$out"

if [ $# -gt 0 ]; then
  sources="$*"
elif [ -f design.json ]; then
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  sources=$(ls rtl/*.sv)
fi

# Builds one bench and runs it. A build error, a crash or a missing verdict fails like BENCH FAIL.
run_bench() {
  bench=$1
  shift
  if ! verilator --binary --timing --assert --timescale 1ns/1ps --top-module "$bench" -o "$bench" \
    -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL --build-jobs 2 --Mdir "$out/$bench" \
    "$@" "tests/top_smoke/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    tail -30 "$out/$bench.build.log"
    echo "$bench: BENCH FAIL, no build"
    return 1
  fi
  "$out/$bench/$bench" +period_ns=7.5 > "$out/$bench.log" 2>&1 || true
  grep -E '^(ok|ERROR|BENCH)|%Error' "$out/$bench.log" | sed "s/^/$bench: /"
  if grep -q '^BENCH FAIL' "$out/$bench.log"; then
    return 1
  fi
  [ "$(grep '^BENCH' "$out/$bench.log" | tail -1)" = "BENCH PASS" ]
}

# BENCHES
status=0
run_bench trigger_tb -f tests/kit_models.f rtl/trigger.sv rtl/clock_gate.sv || status=1
# shellcheck disable=SC2086
run_bench top_smoke_tb -f tests/kit_models.f $sources || status=1
exit $status

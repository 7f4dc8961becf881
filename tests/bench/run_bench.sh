#!/bin/sh
# Usage: tests/bench/run_bench.sh [rtl|stub] [run names ...]
set -eu
cd "$(dirname "$0")/../.."

design=${1:-rtl}
[ $# -gt 0 ] && shift
jobs=${BENCH_JOBS:-2}
out=build/bench/$design
rm -rf "$out/obj"
mkdir -p "$out"

case $design in
  stub)
    sources="tests/bench/giresun_rx_stub.sv"
    ;;
  rtl)
    if [ -f design.json ]; then
      sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    else
      sources=$(ls rtl/*.sv)
    fi
    sources="$sources -f tests/kit_models.f"
    ;;
  *)
    echo "unknown design $design" >&2
    exit 2
    ;;
esac

# BUILD
# shellcheck disable=SC2086
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module giresun_rx_tb -o bench \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-ZERODLY -DFUNCTIONAL \
  --Mdir "$out/obj" $sources tb/giresun_rx_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vgiresun_rx_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
  || { tail -30 "$out/compile.log"; exit 1; }
grep -E '^%Warning' "$out/build.log" | grep -v 'tests/models\|sg13g2' || true

# RUNS
if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
fi
for run in $runs; do echo "$run"; done | xargs -P "$jobs" -I{} sh -c \
  "'$out/obj/bench' +verilator+seed+1 +test={} +period_ns=7.5 > '$out/run.{}.log' 2>&1 || true"

# SUMMARY
total=0
for run in $runs; do
  log=$out/run.$run.log
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  total=$(echo "$total + ${cpu:-0}" | bc)
  printf '%-18s %8s s  %s\n' "$run" "${cpu:-?}" "${verdict:-no verdict}"
done
printf '%-18s %8s s\n' total "$total"

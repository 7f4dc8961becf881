#!/bin/sh
# Usage: tests/router/run.sh [seed]
set -eu
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=build/router/bench
mkdir -p "$out"

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps --top-module bin_router_tb -Wno-fatal -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --Mdir "$out/obj" -j "${BENCH_JOBS:-2}" -o bin_router_tb -f tests/kit_models.f \
    rtl/bin_router.sv rtl/clock_gate.sv tests/router/bin_router_tb.sv > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "router: build FAIL"
  exit 1
fi

# RUN
"$out/obj/bin_router_tb" +verilator+seed+"$seed" > "$out/run.log" 2>&1 || true
grep -E '^ERROR' "$out/run.log" | head -10 || true
grep -E '^blocks' "$out/run.log" || true
if grep -q '^ROUTER PASS' "$out/run.log"; then
  echo "router: PASS"
else
  echo "router: FAIL"
  exit 1
fi

#!/bin/sh
set -e

build=build/demod_front
cases="${CASES:-rates flush shared adjacent project_rates project_workload project_rates_partition}"
mkdir -p "$build"
export OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2

for name in $cases; do
  python3 tests/demod_front/make_stimulus.py "$name" "$build/$name" > "$build/$name.model.log"
done

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-EOFNEWLINE \
  --top-module demod_front_tb -Mdir "$build/obj" -o demod_front_tb \
  -f tests/kit_models.f \
  rtl/sram_2p_256x32.sv rtl/clock_gate.sv rtl/demod_front_bank.sv rtl/demod_front_control.sv \
  rtl/demod_front_input.sv rtl/demod_front_agc.sv rtl/demod_front_detector.sv \
  rtl/demod_front_interpolator.sv rtl/demod_front_chip.sv rtl/demod_front_events.sv \
  rtl/demod_front_cck.sv rtl/demod_front_cck_timing.sv rtl/demod_front_cordic.sv \
  rtl/demod_front_decision.sv rtl/demod_front.sv \
  tests/demod_front/demod_front_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

failed=0
for name in $cases; do
  if ! "$build/obj/demod_front_tb" +case="$build/$name" > "$build/$name.log" 2>&1; then
    failed=$((failed + 1))
  elif ! grep -qx "BENCH PASS" "$build/$name.log"; then
    failed=$((failed + 1))
  fi
  echo "$name:"
  grep -v "^- \|^\[" "$build/$name.log" | head -n 24
done

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-EOFNEWLINE \
  --top-module detector_tb -Mdir "$build/detector_obj" -o detector_tb \
  -f tests/kit_models.f \
  rtl/clock_gate.sv rtl/demod_front_bank.sv rtl/demod_front_detector.sv \
  tests/demod_front/detector_tb.sv > "$build/detector_build.log" 2>&1 || { tail -30 "$build/detector_build.log"; exit 1; }

if ! "$build/detector_obj/detector_tb" > "$build/detector.log" 2>&1; then
  failed=$((failed + 1))
elif ! grep -qx "BENCH PASS" "$build/detector.log"; then
  failed=$((failed + 1))
fi
echo "detector:"
grep -v "^- \|^\[" "$build/detector.log" | head -n 24

total=$(($(echo $cases | wc -w) + 1))
echo "$((total - failed)) passed, $failed failed"
test "$failed" -eq 0

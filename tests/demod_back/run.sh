#!/bin/sh
# Builds the back end, register and partition testbenches in Verilator and runs every case; run from the repository root.
set -e

rtl=${RTL:-rtl}
build=${BUILD:-build/demod_back}
cases="traffic lengths errors disable flush burst"
sequences="sfd_count sfd_count_flush sfd_count_config carrier_phase"
flags="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-EOFNEWLINE"

python3 tests/demod_back/make_vectors.py "$build/vectors" $cases

# The whole partition takes the front end's emulated bins
mkdir -p "$build/partition"
for stimulus in rates flush; do
  python3 tests/demod_front/make_stimulus.py $stimulus "$build/partition/$stimulus" > "$build/partition/$stimulus.log"
  python3 tests/demod_back/partition_expect.py "$build/partition/$stimulus"
done
for sequence in $sequences; do
  python3 tests/demod_back/make_sequences.py $sequence "$build/partition/$sequence" \
    > "$build/partition/$sequence.log"
done

# The state RAM starts from random contents, as silicon does
verilator $flags --x-assign unique --x-initial unique \
  --top-module demod_back_tb -Mdir "$build/obj" -o demod_back_tb \
  -f tests/kit_models.f \
  $rtl/sram_2p_256x32.sv $rtl/clock_gate.sv $rtl/demod_back_queue.sv $rtl/demod_back_update.sv $rtl/demod_back.sv \
  tests/demod_back/demod_back_tb.sv

verilator $flags --top-module demod_registers_tb -Mdir "$build/obj_registers" -o demod_registers_tb \
  -f tests/kit_models.f $rtl/clock_gate.sv $rtl/demod_registers.sv tests/demod_back/demod_registers_tb.sv

verilator $flags --x-assign unique --x-initial unique \
  --top-module demod_tb -Mdir "$build/obj_partition" -o demod_tb \
  -f tests/kit_models.f \
  $rtl/sram_2p_256x32.sv $rtl/clock_gate.sv $rtl/reset_bypass.sv \
  $rtl/demod_front_bank.sv $rtl/demod_front_control.sv $rtl/demod_front_input.sv $rtl/demod_front_agc.sv \
  $rtl/demod_front_detector.sv $rtl/demod_front_interpolator.sv $rtl/demod_front_chip.sv \
  $rtl/demod_front_events.sv $rtl/demod_front_cck.sv $rtl/demod_front_cck_timing.sv \
  $rtl/demod_front_cordic.sv $rtl/demod_front_decision.sv $rtl/demod_front.sv \
  $rtl/demod_back_queue.sv $rtl/demod_back_update.sv $rtl/demod_back.sv $rtl/demod_registers.sv $rtl/demod.sv \
  tests/demod_back/demod_tb.sv

passed=0
failed=0
for name in $cases registers partition_rates partition_flush $(printf 'partition_%s ' $sequences); do
  if [ "$name" = registers ]; then
    command="$build/obj_registers/demod_registers_tb"
  elif [ "${name#partition_}" != "$name" ]; then
    command="$build/obj_partition/demod_tb +case=$build/partition/${name#partition_} +verilator+rand+reset+2 +verilator+seed+7"
  else
    command="$build/obj/demod_back_tb +vectors=$build/vectors +case=$name +verilator+rand+reset+2 +verilator+seed+7"
  fi
  if $command > "$build/$name.log" 2>&1 && grep -qx "BENCH PASS" "$build/$name.log" \
      && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name failed, see $build/$name.log"
  fi
  grep -v "^- \|^\[" "$build/$name.log" | head -n 8
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0

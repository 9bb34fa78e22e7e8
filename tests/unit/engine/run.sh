#!/bin/sh
# Build and run the kernel engine unit bench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/engine"
mkdir -p "$build"
cd "$root"
echo "engine bench: building in $build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module engine_tb --Mdir "$build/obj" -o engine_tb \
  rtl/ester_dft_pkg.sv rtl/kernel_modular_adder.sv rtl/kernel_address_generator.sv \
  rtl/kernel_butterfly_generator.sv rtl/kernel_slot_buffer.sv rtl/kernel_sequencer.sv \
  rtl/crossbar.sv tests/unit/engine/engine_bank_model.sv tests/unit/engine/engine_lane_model.sv \
  tests/unit/engine/engine_tb.sv "$@" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
echo "engine bench: running"
"$build/obj/engine_tb" | tee "$build/run.log"
grep -q "^ENGINE PASS" "$build/run.log"

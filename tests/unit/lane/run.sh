#!/usr/bin/env bash
# Lane pair and twiddle unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/lane
here=$root/tests/unit/lane
rtl=$root/rtl
seeds=${SEEDS:-"1 2 3"}
failures=0

mkdir -p "$build"
cd "$root"

# build both testbenches
echo "lane tests: building the lane pair testbench"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
  -Mdir "$build/obj_lane_pair" --top-module lane_pair_tb \
  "$rtl/ester_dft_pkg.sv" "$rtl/radix_engine.sv" "$rtl/twiddle_tree.sv" "$rtl/twiddle_rotator.sv" \
  "$rtl/lane_pair.sv" "$here/lane_pair_tb.sv" > "$build/lane_pair_build.log" 2>&1 \
  || { echo "lane tests: FAIL, the lane pair testbench does not build (see $build/lane_pair_build.log)"; exit 1; }

echo "lane tests: building the twiddle unit testbench"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
  -Mdir "$build/obj_twiddle_unit" --top-module twiddle_unit_tb \
  "$rtl/ester_dft_pkg.sv" "$rtl/twiddle_unit.sv" "$rtl/sram_bank.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$here/twiddle_unit_tb.sv" > "$build/twiddle_unit_build.log" 2>&1 \
  || { echo "lane tests: FAIL, the twiddle unit testbench does not build (see $build/twiddle_unit_build.log)"; exit 1; }

# Run one testbench and demand the expected verdict. A run passes only on a
# PASS line without an error, and a run meant to fail must not pass.
run() {
  local expect=$1 name=$2
  shift 2
  local log=$build/$name.log
  local verdict=FAIL
  if "$@" > "$log" 2>&1 && grep -qx PASS "$log" && ! grep -q "ERROR\|%Error" "$log"; then
    verdict=PASS
  fi
  if [[ $verdict == "$expect" ]]; then
    echo "lane tests: $name ran as expected ($verdict)"
  else
    echo "lane tests: $name gave $verdict, expected $expect (see $log)"
    failures=$((failures + 1))
  fi
}

# lane pair, random and extreme butterflies
for seed in $seeds; do
  python3 "$here/lane_vectors.py" --seed "$seed" "$build/vectors_$seed"
  run PASS "lane_pair_seed_$seed" "$build/obj_lane_pair/Vlane_pair_tb" "+vectors=$build/vectors_$seed"
done

# twiddle unit, every exponent of every table
python3 "$here/twiddle_vectors.py" "$build/twiddle"
run PASS twiddle_unit "$build/obj_twiddle_unit/Vtwiddle_unit_tb" "+vectors=$build/twiddle"

# each check must catch a bad input
for corrupt in word cycle spacing; do
  python3 "$here/lane_vectors.py" --corrupt $corrupt "$build/vectors_$corrupt" > /dev/null
  run FAIL "lane_pair_bad_$corrupt" "$build/obj_lane_pair/Vlane_pair_tb" "+vectors=$build/vectors_$corrupt"
done
python3 "$here/twiddle_vectors.py" --corrupt "$build/twiddle_corrupt" > /dev/null
run FAIL twiddle_unit_bad_word "$build/obj_twiddle_unit/Vtwiddle_unit_tb" "+vectors=$build/twiddle_corrupt"
run FAIL twiddle_unit_load_conflict "$build/obj_twiddle_unit/Vtwiddle_unit_tb" "+vectors=$build/twiddle" +load_conflict
run FAIL twiddle_unit_bank_conflict "$build/obj_twiddle_unit/Vtwiddle_unit_tb" "+vectors=$build/twiddle" +bank_conflict

if (( failures > 0 )); then
  echo "lane tests: FAIL, $failures runs not as expected"
  exit 1
fi
echo "lane tests: PASS"

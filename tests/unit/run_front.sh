#!/usr/bin/env bash
# Builds and runs the unit benches of the front end; any failure fails the run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit}
jobs=${JOBS:-4}
rtl=$root/rtl
sram="$rtl/sram_256x256.sv $rtl/sram_256x128.sv $rtl/clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv $root/tb/macros/fakeram7_256x256.sv $root/tb/macros/fakeram_256x128.sv"

declare -A sources=(
  [tone_input_tb]="$rtl/evm_pkg.sv $rtl/tone_input.sv"
  [combiner_tb]="$rtl/evm_pkg.sv $rtl/combiner.sv $rtl/clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  [weight_store_tb]="$rtl/weight_store.sv $sram"
  [dmrs_estimator_tb]="$rtl/evm_pkg.sv $rtl/dmrs_estimator.sv $rtl/gold_sequence.sv $rtl/clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  [grid_buffer_tb]="$rtl/grid_buffer.sv $sram"
  [estimate_buffer_tb]="$rtl/estimate_buffer.sv $sram"
)

declare -A vectors=(
  [tone_input_tb]=tone_input_vectors.py
  [combiner_tb]=combiner_vectors.py
  [weight_store_tb]=weight_store_vectors.py
  [dmrs_estimator_tb]=dmrs_estimator_vectors.py
)

benches=${*:-tone_input_tb combiner_tb weight_store_tb dmrs_estimator_tb grid_buffer_tb estimate_buffer_tb}
failed=0

for bench in $benches; do
  out=$build/$bench
  mkdir -p "$out"
  arguments=""
  if [[ -n "${vectors[$bench]:-}" ]]; then
    if ! python3 "$root/tests/unit/${vectors[$bench]}" "$out/vectors.txt"; then
      echo "FAIL $bench: vector generation"
      failed=1
      continue
    fi
    arguments="+vectors=$out/vectors.txt"
  fi
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$jobs" --timescale 1ps/1ps -Wno-fatal -Wno-lint \
      --top-module "$bench" -Mdir "$out/obj" "$root/tests/unit/$bench.sv" ${sources[$bench]} > "$out/build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/build.log"
    failed=1
    continue
  fi
  "$out/obj/V$bench" $arguments > "$out/run.log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] || ! grep -q "^PASS $bench" "$out/run.log"; then
    echo "FAIL $bench, see $out/run.log"
    grep "FAIL" "$out/run.log" | head -5
    failed=1
  else
    grep "^PASS" "$out/run.log"
  fi
done

exit $failed

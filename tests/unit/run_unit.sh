#!/usr/bin/env bash
# Builds and runs the unit benches of the back end; any failure fails the run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit}
jobs=${JOBS:-4}
cells="$root/tb/cells/ICGx1_ASAP7_75t_L.sv $root/tb/macros/fakeram7_256x256.sv $root/tb/macros/fakeram_256x128.sv $root/tb/macros/fakeram7_64x256.sv"
rtl=$root/rtl

declare -A sources=(
  [sram_wrapper_tb]="$rtl/sram_256x256.sv $rtl/sram_256x128.sv $rtl/sram_64x256.sv $rtl/clock_gate.sv $cells"
  [phase_tracker_tb]="$rtl/phase_tracker.sv"
  [tone_lane_tb]="$rtl/evm_pkg.sv $rtl/tone_lane.sv"
  [slicer_tb]="$rtl/slicer.sv"
  [accumulator_store_tb]="$rtl/accumulator_store.sv $rtl/sram_64x256.sv $rtl/clock_gate.sv $cells"
  [measurement_tb]="$rtl/measurement.sv $rtl/slicer.sv $rtl/report_readout.sv $rtl/accumulator_store.sv $rtl/sram_64x256.sv $rtl/clock_gate.sv $cells"
  [output_stage_tb]="$rtl/evm_pkg.sv $rtl/output_stage.sv"
  [apb_registers_tb]="$rtl/apb_registers.sv $rtl/status_counters.sv $rtl/sync_cell.sv $rtl/reset_sync.sv"
)

declare -A vectors=(
  [phase_tracker_tb]=phase_vectors.py
  [tone_lane_tb]=../cases/lane_vectors.py
  [slicer_tb]=slicer_vectors.py
  [accumulator_store_tb]=accumulator_vectors.py
  [measurement_tb]=measurement_vectors.py
)

benches=${*:-sram_wrapper_tb phase_tracker_tb tone_lane_tb slicer_tb accumulator_store_tb measurement_tb output_stage_tb apb_registers_tb}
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
  if ! verilator --binary --timing -j "$jobs" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-MULTIDRIVEN \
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

#!/usr/bin/env bash
# Builds and runs the lane scheduler bench and the smoke run of the top for one to three lanes; any failure fails the run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit}
jobs=${JOBS:-4}
lanes=${LANES:-1 2 3}
models="$root/tb/cells/ICGx1_ASAP7_75t_L.sv $root/tb/macros/fakeram7_256x256.sv $root/tb/macros/fakeram_256x128.sv $root/tb/macros/fakeram7_64x256.sv"
design=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")

declare -A sources=(
  [lane_scheduler_tb]="$root/rtl/evm_pkg.sv $root/rtl/lane_scheduler.sv"
  [evm_analyzer_smoke_tb]="$design $models"
)

declare -A verdicts=(
  [lane_scheduler_tb]="BENCH PASS"
  [evm_analyzer_smoke_tb]="SMOKE PASS"
)

benches=${*:-lane_scheduler_tb evm_analyzer_smoke_tb}
failed=0

for bench in $benches; do
  for count in $lanes; do
    name=$bench.lanes$count
    out=$build/$name
    mkdir -p "$out"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -GLANES="$count" \
        --top-module "$bench" -Mdir "$out/obj" ${sources[$bench]} "$root/tests/unit/$bench.sv" > "$out/build.log" 2>&1; then
      echo "FAIL $name: build, see $out/build.log"
      failed=1
      continue
    fi
    "$out/obj/V$bench" > "$out/run.log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] || ! grep -q "^${verdicts[$bench]}" "$out/run.log"; then
      echo "FAIL $name, see $out/run.log"
      grep "MISMATCH" "$out/run.log" | head -5
      failed=1
    else
      echo "PASS $name: $(grep "passed" "$out/run.log" | tail -n 1)"
    fi
  done
done

exit $failed

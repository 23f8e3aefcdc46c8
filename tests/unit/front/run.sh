#!/bin/bash
# front-end unit benches: run.sh [bench ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/front/unit}
benches=${*:-split feeder load}
status=0

# Loops are kept rolled because unrolled bench loops over the memories took the
# compiler a quarter of an hour.
for bench in $benches; do
  mkdir -p "$build/$bench"
  verilator --binary --timing -j 2 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ${bench}_tb --Mdir "$build/$bench" -o ${bench}_tb \
    "$root/rtl/gemm_pkg.sv" \
    "$root/rtl/gemm_load.sv" "$root/rtl/gemm_splitter.sv" "$root/rtl/gemm_split_lane.sv" \
    "$root/rtl/gemm_a_feeder.sv" "$root/rtl/gemm_b_feeder.sv" "$root/rtl/gemm_control.sv" \
    "$root/rtl/gemm_sram_256x256.sv" "$root/rtl/gemm_sram_256x128.sv" "$root/rtl/gemm_clock_gate.sv" \
    "$root/tb/cells/ICGx1_ASAP7_75t_R.v" "$root/tb/macros/fakeram7_256x256.v" "$root/tb/macros/fakeram_256x128.v" \
    "$root/tests/unit/front/${bench}_tb.sv" > "$build/$bench/build.log" 2>&1 || {
      echo "$bench: build failed, see $build/$bench/build.log"
      status=1
      continue
    }
  "$build/$bench/${bench}_tb" +seed=${SEED:-1} | tee "$build/$bench/run.log"
  grep -q "^1 passed, 0 failed" "$build/$bench/run.log" || status=1
done

exit $status

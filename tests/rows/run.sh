#!/bin/sh
set -eu

rows=$1
jobs=${2:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/bench/rows$rows
cases=tests/cases/rows$rows

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"
sed -i "s/localparam int TILE_ROWS = [0-9]*;/localparam int TILE_ROWS = $rows;/" "$out/rtl/gemm_pkg.sv"
grep -q "localparam int TILE_ROWS = $rows;" "$out/rtl/gemm_pkg.sv" || { echo "rows$rows: TILE_ROWS not set in the copy"; exit 1; }

sources="$out/rtl/gemm_pkg.sv $(ls "$out"/rtl/*.sv | grep -v '/gemm_pkg.sv$')"
models=$(ls "$root"/tb/cells/*.v "$root"/tb/macros/*.v 2>/dev/null || true)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module gemm_tb \
  --build-jobs "$jobs" --verilate-jobs "$jobs" --threads 1 --Mdir "$out/obj" -o gemm_tb \
  $sources $models "$root/tb/gemm_tb.sv" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

cd "$root"
found=0
failed=0
for meta in "$cases"/*.meta.hex; do
  [ -e "$meta" ] || break
  name=$(basename "$meta" .meta.hex)
  # each case streams back to back, and again under back-pressure
  for run in "short +case=$name" "backpressure_rows +case=$name"; do
    found=$((found + 1))
    label=$(echo "$run" | cut -d' ' -f1)
    log="$out/$label.$name.log"
    "$out/obj/gemm_tb" +verilator+rand+reset+2 +test=$run +cases=$cases +period_ns=0.889 > "$log" 2>&1 || true
    if grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
      echo "rows$rows: $label $name pass"
    else
      echo "rows$rows: $label $name FAIL"
      grep -m 1 '^error' "$log" || tail -n 3 "$log"
      failed=$((failed + 1))
    fi
  done
done
[ "$found" -gt 0 ] || { echo "rows$rows: no cases in $cases"; exit 1; }
[ "$failed" -eq 0 ]

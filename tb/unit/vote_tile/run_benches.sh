#!/bin/bash
# Build and run the vote tile unit benches in the simulator; exits non-zero on any failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/vote_tile_rtl/unit}
threads=${THREADS:-2}
mkdir -p "$build"
cd "$root"

common="rtl/common/fpd_coeff_pkg.sv rtl/common/sram_1r1w_128x64.sv rtl/common/clock_gate.sv
        tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"

run_bench() {
  local name=$1 top=$2 params=$3 sources=$4
  echo "building $name"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module "$top" $params \
    -Mdir "$build/$name" $sources > "$build/$name.build.log" 2>&1 || { echo "$name: build failed"; exit 1; }
  echo "running $name"
  "$build/$name/V$top" | tee "$build/$name.log"
  grep -q "bench: PASS" "$build/$name.log" || { echo "$name: FAIL"; exit 1; }
}

run_bench tracker vote_tile_tracker_tb "" "rtl/vote_tile/vote_tile_tracker.sv tb/unit/vote_tile/vote_tile_tracker_tb.sv"
for setting in "4 1" "3 1" "8 1" "4 2"; do
  set -- $setting
  run_bench "ring_l$1_s$2" vote_tile_tb "-GVOTE_LANES=$1 -GSUPPRESS=$2" \
    "$common $(ls rtl/vote_tile/*.sv | tr '\n' ' ') tb/unit/vote_tile/vote_tile_tb.sv"
done
echo "vote tile unit benches: PASS"

#!/bin/bash
# Build and run the verifier unit benches in the simulator; exits non-zero on any failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/verifier_rtl/unit}
threads=${THREADS:-2}
mkdir -p "$build"
cd "$root"

run_bench() {
  local name=$1 top=$2 sources=$3
  echo "building $name"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$build/$name" $sources > "$build/$name.build.log" 2>&1 || { echo "$name: build failed"; exit 1; }
  echo "running $name"
  "$build/$name/V$top" | tee "$build/$name.log"
  grep -q "^PASS $top" "$build/$name.log" || { echo "$name: FAIL"; exit 1; }
}

run_bench period verifier_period_tb "rtl/verifier/verifier_period.sv rtl/verifier/verifier_divider.sv
  rtl/verifier/verifier_size_snap.sv tb/unit/verifier/verifier_period_tb.sv"
run_bench partition verifier_tb "rtl/common/fpd_coeff_pkg.sv $(ls rtl/common/*.sv | grep -v fpd_coeff_pkg | tr '\n' ' ')
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv
  $(ls rtl/verifier/*.sv | tr '\n' ' ') tb/unit/verifier/verifier_tb.sv"
echo "verifier unit benches: PASS"

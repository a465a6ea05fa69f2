#!/bin/bash
# Build and run the verifier unit benches in the simulator; exits non-zero on any failure.
set -euo pipefail
source "$(dirname "$0")/../bench_common.sh"
unit_setup build/verifier_rtl/unit

run_bench period verifier_period_tb "PASS verifier_period_tb \([0-9]+ cases\)" "" \
  "rtl/verifier/verifier_period.sv rtl/verifier/verifier_divider.sv
   rtl/verifier/verifier_size_snap.sv tb/unit/verifier/verifier_period_tb.sv"
run_bench partition verifier_tb "PASS verifier_tb" "" \
  "rtl/common/fpd_coeff_pkg.sv $(ls rtl/common/*.sv | grep -v fpd_coeff_pkg | tr '\n' ' ')
   tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv
   $(ls rtl/verifier/*.sv | tr '\n' ' ') tb/unit/verifier/verifier_tb.sv"
unit_finish verifier

#!/bin/bash
# Build and run the verifier unit benches in the simulator; exits non-zero on any failure.
set -euo pipefail
source "$(dirname "$0")/../bench_common.sh"
unit_setup build/verifier_rtl/unit

run_bench period verifier_period_tb "PASS verifier_period_tb \([0-9]+ cases\)" "" \
  "rtl/verifier/verifier_period.sv rtl/verifier/verifier_divider.sv
   rtl/verifier/verifier_size_snap.sv tb/unit/verifier/verifier_period_tb.sv"
# The comparison bench reads sides that the reference model writes into the build folder
echo "period_model: writing the model's cases"
python3 tests/cases/period_sides.py "$build/period_sides.txt" --jobs "$threads"
run_bench period_model verifier_period_model_tb \
  "PASS verifier_period_model_tb \([0-9]+ sides, at most [0-9]+ cycles a side\)" "+define+SIDES_FILE=$build/period_sides.txt" \
  "rtl/verifier/verifier_period.sv rtl/verifier/verifier_divider.sv tb/unit/verifier/verifier_period_model_tb.sv"
run_bench line_table verifier_line_table_tb "bench: PASS" "" \
  "rtl/verifier/verifier_line_table.sv tb/unit/verifier/verifier_line_table_tb.sv"
# The simulator would unroll the bench's histogram check, 32 lines of 64 words of 8 bins at each of its
# two calls, into one function of some 700,000 lines that the compiler had not built after 42 minutes;
# kept as loops, the bench builds in about 20 s
run_bench partition verifier_tb "PASS verifier_tb" "--unroll-count 4" \
  "rtl/common/fpd_coeff_pkg.sv $(ls rtl/common/*.sv | grep -v fpd_coeff_pkg | tr '\n' ' ')
   tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv
   $(ls rtl/verifier/*.sv | tr '\n' ' ') tb/unit/verifier/verifier_tb.sv"
unit_finish verifier

#!/bin/bash
# Build and run the vote tile unit benches in the simulator; exits non-zero on any failure.
set -euo pipefail
source "$(dirname "$0")/../bench_common.sh"
unit_setup build/vote_tile_rtl/unit

common="rtl/common/fpd_coeff_pkg.sv rtl/common/sram_1r1w_128x64.sv rtl/common/clock_gate.sv
        tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"

run_bench tracker vote_tile_tracker_tb "tracker bench: PASS" "" \
  "rtl/vote_tile/vote_tile_tracker.sv tb/unit/vote_tile/vote_tile_tracker_tb.sv"
for setting in "4 1" "3 1" "8 1" "4 2"; do
  set -- $setting
  run_bench "ring_l$1_s$2" vote_tile_tb "vote tile ring bench: PASS" "-GVOTE_LANES=$1 -GSUPPRESS=$2" \
    "$common $(ls rtl/vote_tile/*.sv | tr '\n' ' ') tb/unit/vote_tile/vote_tile_tb.sv"
done
unit_finish "vote tile"

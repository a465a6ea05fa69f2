#!/bin/bash
# Build and run the top's unit benches in the simulator; exits non-zero on any failure.
set -euo pipefail
source "$(dirname "$0")/../bench_common.sh"
unit_setup build/top_rtl/unit

# Register port, register file and configuration registers across the two clocks
run_bench register_crossing top_register_crossing_tb "PASS register crossing, [0-9]+ acknowledges" "" \
  "rtl/common/reset_sync.sv rtl/common/sync_2ff.sv rtl/top/top_register_port.sv rtl/top/top_register_file.sv
   rtl/top/top_config_registers.sv tb/unit/top/top_register_crossing_tb.sv"
# Edge input, sequencer, distributor and the partition ports, with stand-ins for the tiles and the verifier
run_bench sequencer top_sequencer_tb "PASS sequencer, [0-9]+ frames checked, [0-9]+ records accepted" "" \
  "rtl/common/reset_sync.sv rtl/top/top_edge_input.sv rtl/top/top_sequencer.sv rtl/top/top_distributor.sv
   rtl/top/top_record_queue.sv rtl/top/top_tile_port.sv rtl/top/top_verifier_port.sv
   tb/unit/top/top_tile_model.sv tb/unit/top/top_verifier_model.sv tb/unit/top/top_sequencer_tb.sv"
unit_finish top

{
  "top": "eggplant_fpd",
  "files": [
    "rtl/common/fpd_coeff_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/vote_tile/vote_tile.sv",
    "rtl/vote_tile/vote_tile_bank.sv",
    "rtl/vote_tile/vote_tile_control.sv",
    "rtl/vote_tile/vote_tile_crossbar.sv",
    "rtl/vote_tile/vote_tile_dispatch.sv",
    "rtl/vote_tile/vote_tile_fifo.sv",
    "rtl/vote_tile/vote_tile_issue.sv",
    "rtl/vote_tile/vote_tile_lanes.sv",
    "rtl/vote_tile/vote_tile_matcher.sv",
    "rtl/vote_tile/vote_tile_peak_list.sv",
    "rtl/vote_tile/vote_tile_peak_sort.sv",
    "rtl/vote_tile/vote_tile_peak_test.sv",
    "rtl/vote_tile/vote_tile_pos_fifo.sv",
    "rtl/vote_tile/vote_tile_positions.sv",
    "rtl/vote_tile/vote_tile_scan.sv",
    "rtl/vote_tile/vote_tile_segments.sv",
    "rtl/vote_tile/vote_tile_tracker.sv",
    "rtl/verifier/verifier.sv",
    "rtl/verifier/verifier_autocorr.sv",
    "rtl/verifier/verifier_control.sv",
    "rtl/verifier/verifier_dashed.sv",
    "rtl/verifier/verifier_divider.sv",
    "rtl/verifier/verifier_hist_bank.sv",
    "rtl/verifier/verifier_hist_clear.sv",
    "rtl/verifier/verifier_lag_mac.sv",
    "rtl/verifier/verifier_line_table.sv",
    "rtl/verifier/verifier_pairing.sv",
    "rtl/verifier/verifier_period.sv",
    "rtl/verifier/verifier_pos_lane.sv",
    "rtl/verifier/verifier_size_snap.sv",
    "rtl/top/eggplant_fpd.sv",
    "rtl/top/top_config_registers.sv",
    "rtl/top/top_distributor.sv",
    "rtl/top/top_edge_input.sv",
    "rtl/top/top_record_queue.sv",
    "rtl/top/top_register_file.sv",
    "rtl/top/top_register_port.sv",
    "rtl/top/top_result_queue.sv",
    "rtl/top/top_ring_repeater.sv",
    "rtl/top/top_sequencer.sv",
    "rtl/top/top_stream_repeater.sv",
    "rtl/top/top_tile_port.sv",
    "rtl/top/top_verifier_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eggplant_fpd_tb",
    "files": [
      "tb/eggplant_fpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=frames",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=markers",
      "+test=registers",
      "+test=config_during_verify",
      "+test=backpressure +seed=3",
      "+test=stall +set=frames",
      "+test=synthetic +seed=3 +frames=2",
      "+test=line_update",
      "+test=periods +set=periods"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frame.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/macros/fakeram_256x64.sv"
      ]
    },
    {
      "name": "vote_tile"
    },
    {
      "name": "verifier"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eggplant_fpd.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

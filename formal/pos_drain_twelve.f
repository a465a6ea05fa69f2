// Units cut for the twelve-lane drain check
--blackboxed-module top_edge_input
--blackboxed-module top_sequencer
--blackboxed-module top_distributor
--blackboxed-module top_config_registers
--blackboxed-module top_register_file
--blackboxed-module top_register_port
--blackboxed-module top_result_queue
--blackboxed-module top_ring_repeater
--blackboxed-module vote_tile_control
--blackboxed-module vote_tile_issue
--blackboxed-module vote_tile_lanes
--blackboxed-module vote_tile_bank
--blackboxed-module vote_tile_crossbar
--blackboxed-module vote_tile_dispatch
--blackboxed-module vote_tile_matcher
--blackboxed-module vote_tile_peak_list
--blackboxed-module vote_tile_peak_sort
--blackboxed-module vote_tile_peak_test
--blackboxed-module vote_tile_positions
--blackboxed-module vote_tile_scan
--blackboxed-module vote_tile_tracker
--blackboxed-module vote_tile_segments
--blackboxed-module sram_sp_256x64
--blackboxed-module verifier_hist_clear
--blackboxed-module verifier_line_table
--blackboxed-module verifier_control
--blackboxed-module verifier_pairing
--blackboxed-module verifier_dashed
--blackboxed-module verifier_autocorr
--blackboxed-module verifier_period
--blackboxed-module verifier_size_snap

// Eggplant-FPD top level

module eggplant_fpd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [39:0]  edge_data,
  input  logic         edge_pass,
  input  logic         edge_first,
  input  logic         edge_last,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [127:0] cand_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic port_core_rst_n;
  logic port_rst_n;

  // Input stage and sequencer
  logic        head_valid;
  logic [30:0] head_edge;
  logic        head_pass;
  logic        head_first;
  logic        head_last;
  logic        head_empty;
  logic [3:0]  head_targets;
  logic        take;
  logic        push;
  logic        accept_open_next;
  logic        queue_flush;
  logic [3:0]  queue_full;
  logic        queues_empty;

  // Distributor to tiles
  logic [3:0]   dist_valid;
  logic [3:0]   dist_ready;
  logic [127:0] dist_data;

  // Sequencer pulses and status
  logic        snapshot_take;
  logic        seq_clear;
  logic        seq_frame_reset;
  logic        seq_scan;
  logic        seq_pass2;
  logic        seq_segments;
  logic        seq_hist_clear;
  logic [3:0]  state_code;
  logic        frame_in_progress;
  logic [15:0] discard_count;
  logic [15:0] frame_count;
  logic        frame_done;

  // Configuration snapshot
  logic [11:0] snapshot_cx;
  logic [11:0] snapshot_cy;
  logic [2:0]  snapshot_dist_shift;
  logic [2:0]  snapshot_pos_shift;
  logic [7:0]  snapshot_floor;
  logic [11:0] snapshot_gap;
  logic [3:0]  snapshot_solid_frac;
  logic [3:0]  snapshot_angle_tol;
  logic [7:0]  snapshot_corner_radius;
  logic [3:0]  snapshot_fall_frac;

  // Register access
  logic        config_write;
  logic [7:0]  config_address;
  logic [31:0] config_write_data;
  logic [31:0] config_read_data;
  logic        request_level;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_level;
  logic [31:0] acknowledge_data;
  logic [6:0]  sts_line_addr;
  logic [31:0] sts_line_data;

  // Tile ports
  logic [3:0]       tile_ctl_clear;
  logic [3:0]       tile_ctl_frame_reset;
  logic [3:0]       tile_ctl_scan;
  logic [3:0]       tile_ctl_pass2;
  logic [3:0]       tile_ctl_segments;
  logic [3:0][11:0] tile_cfg_cx;
  logic [3:0][11:0] tile_cfg_cy;
  logic [3:0][2:0]  tile_cfg_dist_shift;
  logic [3:0][2:0]  tile_cfg_pos_shift;
  logic [3:0][7:0]  tile_cfg_floor;
  logic [3:0][11:0] tile_cfg_gap;
  logic [3:0]       tile_sts_idle;
  logic [3:0]       tile_sts_clear_busy;
  logic [3:0]       tile_sts_scan_done;
  logic [3:0]       tile_idle;
  logic [3:0]       tile_clear_busy;
  logic [3:0]       tile_scan_done;

  // Ring links
  logic [3:0]       ring_prev_out_valid;
  logic [3:0][63:0] ring_prev_out_data;
  logic [3:0]       ring_prev_in_valid;
  logic [3:0][63:0] ring_prev_in_data;
  logic [3:0]       ring_next_out_valid;
  logic [3:0][63:0] ring_next_out_data;
  logic [3:0]       ring_next_in_valid;
  logic [3:0][63:0] ring_next_in_data;

  // Position and segment streams
  logic [11:0]      tile_pos_valid;
  logic [11:0]      tile_pos_ready;
  logic [143:0]     tile_pos_data;
  logic [11:0]      verifier_pos_valid;
  logic [11:0]      verifier_pos_ready;
  logic [143:0]     verifier_pos_data;
  logic [11:0]      pos_lane_empty;
  logic [3:0]       tile_seg_valid;
  logic [3:0]       tile_seg_ready;
  logic [3:0][95:0] tile_seg_data;
  logic [3:0]       verifier_seg_valid;
  logic [3:0]       verifier_seg_ready;
  logic [383:0]     verifier_seg_data;

  // Verifier ports
  logic         verifier_ctl_pass2;
  logic         verifier_ctl_hist_clear;
  logic [11:0]  verifier_cfg_cx;
  logic [11:0]  verifier_cfg_cy;
  logic [2:0]   verifier_cfg_dist_shift;
  logic [3:0]   verifier_cfg_solid_frac;
  logic [3:0]   verifier_cfg_angle_tol;
  logic [7:0]   verifier_cfg_corner_radius;
  logic [3:0]   verifier_cfg_fall_frac;
  logic         verifier_sts_hist_ready;
  logic         verifier_sts_pos_idle;
  logic         verifier_sts_busy;
  logic         verifier_hist_ready;
  logic         verifier_pos_idle;
  logic         verifier_busy;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;

  // Synchronize both resets
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_port_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (port_rst_n)
  );

  // Bring the core reset into reg_clk, so that reg_ack stays low while the core is in reset
  reset_sync u_port_core_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (port_core_rst_n)
  );

  // Take edge records in
  top_edge_input u_edge_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_data        (edge_data),
    .edge_pass        (edge_pass),
    .edge_first       (edge_first),
    .edge_last        (edge_last),
    .accept_open_next (accept_open_next),
    .take             (take),
    .head_valid       (head_valid),
    .head_edge        (head_edge),
    .head_pass        (head_pass),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_empty       (head_empty),
    .head_targets     (head_targets)
  );

  // Pass sequencer
  top_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .head_valid          (head_valid),
    .head_pass           (head_pass),
    .head_first          (head_first),
    .head_last           (head_last),
    .head_empty          (head_empty),
    .head_targets        (head_targets),
    .take                (take),
    .push                (push),
    .accept_open_next    (accept_open_next),
    .queue_full          (queue_full),
    .queues_empty        (queues_empty),
    .queue_flush         (queue_flush),
    .tiles_idle          (&tile_idle),
    .tiles_clear_done    (~|tile_clear_busy),
    .tiles_scan_done     (&tile_scan_done),
    .pos_repeaters_empty (&pos_lane_empty),
    .verifier_pos_idle   (verifier_pos_idle),
    .verifier_hist_ready (verifier_hist_ready),
    .segment_sent        (verifier_seg_valid & verifier_seg_ready),
    .frame_done          (frame_done),
    .snapshot_take       (snapshot_take),
    .ctl_clear           (seq_clear),
    .ctl_frame_reset     (seq_frame_reset),
    .ctl_scan            (seq_scan),
    .ctl_pass2           (seq_pass2),
    .ctl_segments        (seq_segments),
    .ctl_hist_clear      (seq_hist_clear),
    .state_code          (state_code),
    .frame_in_progress   (frame_in_progress),
    .discard_count       (discard_count),
    .frame_count         (frame_count)
  );

  // Distributor queues
  top_distributor u_distributor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .flush        (queue_flush),
    .push         (push),
    .push_targets (head_targets),
    .push_record  ({head_pass, head_edge}),
    .queue_full   (queue_full),
    .queues_empty (queues_empty),
    .dist_valid   (dist_valid),
    .dist_ready   (dist_ready),
    .dist_data    (dist_data)
  );

  // Configuration registers
  top_config_registers u_config (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .write_enable           (config_write),
    .address                (config_address),
    .write_data             (config_write_data),
    .read_data              (config_read_data),
    .snapshot_take          (snapshot_take),
    .snapshot_cx            (snapshot_cx),
    .snapshot_cy            (snapshot_cy),
    .snapshot_dist_shift    (snapshot_dist_shift),
    .snapshot_pos_shift     (snapshot_pos_shift),
    .snapshot_floor         (snapshot_floor),
    .snapshot_gap           (snapshot_gap),
    .snapshot_solid_frac    (snapshot_solid_frac),
    .snapshot_angle_tol     (snapshot_angle_tol),
    .snapshot_corner_radius (snapshot_corner_radius),
    .snapshot_fall_frac     (snapshot_fall_frac)
  );

  // Register file on clk
  top_register_file u_register_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .acknowledge_data  (acknowledge_data),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_read_data  (config_read_data),
    .state_code        (state_code),
    .frame_in_progress (frame_in_progress),
    .verifier_busy     (verifier_busy),
    .discard_count     (discard_count),
    .frame_count       (frame_count),
    .sts_line_addr     (sts_line_addr),
    .sts_line_data     (sts_line_data)
  );

  // Register port on reg_clk
  top_register_port u_register_port (
    .reg_clk           (reg_clk),
    .rst_n             (port_rst_n),
    .core_rst_n        (port_core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .acknowledge_data  (acknowledge_data)
  );

  // Send candidate records out
  top_result_queue u_result_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .frame_done (frame_done)
  );

  // Register control, configuration and status at each tile
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile_port
    top_tile_port u_tile_port (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .ctl_clear_in       (seq_clear),
      .ctl_frame_reset_in (seq_frame_reset),
      .ctl_scan_in        (seq_scan),
      .ctl_pass2_in       (seq_pass2),
      .ctl_segments_in    (seq_segments),
      .cfg_cx_in          (snapshot_cx),
      .cfg_cy_in          (snapshot_cy),
      .cfg_dist_shift_in  (snapshot_dist_shift),
      .cfg_pos_shift_in   (snapshot_pos_shift),
      .cfg_floor_in       (snapshot_floor),
      .cfg_gap_in         (snapshot_gap),
      .ctl_clear          (tile_ctl_clear[tile]),
      .ctl_frame_reset    (tile_ctl_frame_reset[tile]),
      .ctl_scan           (tile_ctl_scan[tile]),
      .ctl_pass2          (tile_ctl_pass2[tile]),
      .ctl_segments       (tile_ctl_segments[tile]),
      .cfg_cx             (tile_cfg_cx[tile]),
      .cfg_cy             (tile_cfg_cy[tile]),
      .cfg_dist_shift     (tile_cfg_dist_shift[tile]),
      .cfg_pos_shift      (tile_cfg_pos_shift[tile]),
      .cfg_floor          (tile_cfg_floor[tile]),
      .cfg_gap            (tile_cfg_gap[tile]),
      .sts_idle           (tile_sts_idle[tile]),
      .sts_clear_busy     (tile_sts_clear_busy[tile]),
      .sts_scan_done      (tile_sts_scan_done[tile]),
      .idle               (tile_idle[tile]),
      .clear_busy         (tile_clear_busy[tile]),
      .scan_done          (tile_scan_done[tile])
    );
  end

  // Register every ring link, the wrap between tile 3 and tile 0 included
  for (genvar tile = 0; tile < 4; tile++) begin : g_ring
    top_ring_repeater u_next_link (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (ring_next_out_valid[tile]),
      .in_data   (ring_next_out_data[tile]),
      .out_valid (ring_prev_in_valid[(tile + 1) % 4]),
      .out_data  (ring_prev_in_data[(tile + 1) % 4])
    );

    top_ring_repeater u_prev_link (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (ring_prev_out_valid[tile]),
      .in_data   (ring_prev_out_data[tile]),
      .out_valid (ring_next_in_valid[(tile + 3) % 4]),
      .out_data  (ring_next_in_data[(tile + 3) % 4])
    );
  end

  // Repeat position lane j of tile k as verifier lane 3k+j
  for (genvar lane = 0; lane < 12; lane++) begin : g_pos_lane
    top_stream_repeater #(
      .WIDTH (12)
    ) u_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (tile_pos_valid[lane]),
      .in_ready  (tile_pos_ready[lane]),
      .in_data   (tile_pos_data[12*lane+11:12*lane]),
      .out_valid (verifier_pos_valid[lane]),
      .out_ready (verifier_pos_ready[lane]),
      .out_data  (verifier_pos_data[12*lane+11:12*lane]),
      .empty     (pos_lane_empty[lane])
    );
  end

  // Repeat the segment streams
  // verilator lint_off PINCONNECTEMPTY
  for (genvar tile = 0; tile < 4; tile++) begin : g_seg_stream
    top_stream_repeater #(
      .WIDTH (96)
    ) u_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (tile_seg_valid[tile]),
      .in_ready  (tile_seg_ready[tile]),
      .in_data   (tile_seg_data[tile]),
      .out_valid (verifier_seg_valid[tile]),
      .out_ready (verifier_seg_ready[tile]),
      .out_data  (verifier_seg_data[96*tile+95:96*tile]),
      .empty     ()
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  // Register control, configuration and status at the verifier
  top_verifier_port u_verifier_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ctl_pass2_in         (seq_pass2),
    .ctl_hist_clear_in    (seq_hist_clear),
    .cfg_cx_in            (snapshot_cx),
    .cfg_cy_in            (snapshot_cy),
    .cfg_dist_shift_in    (snapshot_dist_shift),
    .cfg_solid_frac_in    (snapshot_solid_frac),
    .cfg_angle_tol_in     (snapshot_angle_tol),
    .cfg_corner_radius_in (snapshot_corner_radius),
    .cfg_fall_frac_in     (snapshot_fall_frac),
    .ctl_pass2            (verifier_ctl_pass2),
    .ctl_hist_clear       (verifier_ctl_hist_clear),
    .cfg_cx               (verifier_cfg_cx),
    .cfg_cy               (verifier_cfg_cy),
    .cfg_dist_shift       (verifier_cfg_dist_shift),
    .cfg_solid_frac       (verifier_cfg_solid_frac),
    .cfg_angle_tol        (verifier_cfg_angle_tol),
    .cfg_corner_radius    (verifier_cfg_corner_radius),
    .cfg_fall_frac        (verifier_cfg_fall_frac),
    .sts_hist_ready       (verifier_sts_hist_ready),
    .sts_pos_idle         (verifier_sts_pos_idle),
    .sts_busy             (verifier_sts_busy),
    .hist_ready           (verifier_hist_ready),
    .pos_idle             (verifier_pos_idle),
    .busy                 (verifier_busy)
  );

  // Instantiate the vote tiles, whose scan outputs are joined in layout
  // verilator lint_off PINCONNECTEMPTY

  vote_tile u_tile0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .tile_id             (2'd0),
    .dist_valid          (dist_valid[0]),
    .dist_ready          (dist_ready[0]),
    .dist_data           (dist_data[31:0]),
    .cfg_cx              (tile_cfg_cx[0]),
    .cfg_cy              (tile_cfg_cy[0]),
    .cfg_dist_shift      (tile_cfg_dist_shift[0]),
    .cfg_pos_shift       (tile_cfg_pos_shift[0]),
    .cfg_floor           (tile_cfg_floor[0]),
    .cfg_gap             (tile_cfg_gap[0]),
    .ctl_clear           (tile_ctl_clear[0]),
    .ctl_frame_reset     (tile_ctl_frame_reset[0]),
    .ctl_scan            (tile_ctl_scan[0]),
    .ctl_pass2           (tile_ctl_pass2[0]),
    .ctl_segments        (tile_ctl_segments[0]),
    .sts_idle            (tile_sts_idle[0]),
    .sts_clear_busy      (tile_sts_clear_busy[0]),
    .sts_scan_done       (tile_sts_scan_done[0]),
    .ring_prev_out_valid (ring_prev_out_valid[0]),
    .ring_prev_out_data  (ring_prev_out_data[0]),
    .ring_prev_in_valid  (ring_prev_in_valid[0]),
    .ring_prev_in_data   (ring_prev_in_data[0]),
    .ring_next_out_valid (ring_next_out_valid[0]),
    .ring_next_out_data  (ring_next_out_data[0]),
    .ring_next_in_valid  (ring_next_in_valid[0]),
    .ring_next_in_data   (ring_next_in_data[0]),
    .pos_valid           (tile_pos_valid[2:0]),
    .pos_ready           (tile_pos_ready[2:0]),
    .pos_data            (tile_pos_data[35:0]),
    .seg_valid           (tile_seg_valid[0]),
    .seg_ready           (tile_seg_ready[0]),
    .seg_data            (tile_seg_data[0])
  );

  vote_tile u_tile1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .tile_id             (2'd1),
    .dist_valid          (dist_valid[1]),
    .dist_ready          (dist_ready[1]),
    .dist_data           (dist_data[63:32]),
    .cfg_cx              (tile_cfg_cx[1]),
    .cfg_cy              (tile_cfg_cy[1]),
    .cfg_dist_shift      (tile_cfg_dist_shift[1]),
    .cfg_pos_shift       (tile_cfg_pos_shift[1]),
    .cfg_floor           (tile_cfg_floor[1]),
    .cfg_gap             (tile_cfg_gap[1]),
    .ctl_clear           (tile_ctl_clear[1]),
    .ctl_frame_reset     (tile_ctl_frame_reset[1]),
    .ctl_scan            (tile_ctl_scan[1]),
    .ctl_pass2           (tile_ctl_pass2[1]),
    .ctl_segments        (tile_ctl_segments[1]),
    .sts_idle            (tile_sts_idle[1]),
    .sts_clear_busy      (tile_sts_clear_busy[1]),
    .sts_scan_done       (tile_sts_scan_done[1]),
    .ring_prev_out_valid (ring_prev_out_valid[1]),
    .ring_prev_out_data  (ring_prev_out_data[1]),
    .ring_prev_in_valid  (ring_prev_in_valid[1]),
    .ring_prev_in_data   (ring_prev_in_data[1]),
    .ring_next_out_valid (ring_next_out_valid[1]),
    .ring_next_out_data  (ring_next_out_data[1]),
    .ring_next_in_valid  (ring_next_in_valid[1]),
    .ring_next_in_data   (ring_next_in_data[1]),
    .pos_valid           (tile_pos_valid[5:3]),
    .pos_ready           (tile_pos_ready[5:3]),
    .pos_data            (tile_pos_data[71:36]),
    .seg_valid           (tile_seg_valid[1]),
    .seg_ready           (tile_seg_ready[1]),
    .seg_data            (tile_seg_data[1])
  );

  vote_tile u_tile2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .tile_id             (2'd2),
    .dist_valid          (dist_valid[2]),
    .dist_ready          (dist_ready[2]),
    .dist_data           (dist_data[95:64]),
    .cfg_cx              (tile_cfg_cx[2]),
    .cfg_cy              (tile_cfg_cy[2]),
    .cfg_dist_shift      (tile_cfg_dist_shift[2]),
    .cfg_pos_shift       (tile_cfg_pos_shift[2]),
    .cfg_floor           (tile_cfg_floor[2]),
    .cfg_gap             (tile_cfg_gap[2]),
    .ctl_clear           (tile_ctl_clear[2]),
    .ctl_frame_reset     (tile_ctl_frame_reset[2]),
    .ctl_scan            (tile_ctl_scan[2]),
    .ctl_pass2           (tile_ctl_pass2[2]),
    .ctl_segments        (tile_ctl_segments[2]),
    .sts_idle            (tile_sts_idle[2]),
    .sts_clear_busy      (tile_sts_clear_busy[2]),
    .sts_scan_done       (tile_sts_scan_done[2]),
    .ring_prev_out_valid (ring_prev_out_valid[2]),
    .ring_prev_out_data  (ring_prev_out_data[2]),
    .ring_prev_in_valid  (ring_prev_in_valid[2]),
    .ring_prev_in_data   (ring_prev_in_data[2]),
    .ring_next_out_valid (ring_next_out_valid[2]),
    .ring_next_out_data  (ring_next_out_data[2]),
    .ring_next_in_valid  (ring_next_in_valid[2]),
    .ring_next_in_data   (ring_next_in_data[2]),
    .pos_valid           (tile_pos_valid[8:6]),
    .pos_ready           (tile_pos_ready[8:6]),
    .pos_data            (tile_pos_data[107:72]),
    .seg_valid           (tile_seg_valid[2]),
    .seg_ready           (tile_seg_ready[2]),
    .seg_data            (tile_seg_data[2])
  );

  vote_tile u_tile3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .tile_id             (2'd3),
    .dist_valid          (dist_valid[3]),
    .dist_ready          (dist_ready[3]),
    .dist_data           (dist_data[127:96]),
    .cfg_cx              (tile_cfg_cx[3]),
    .cfg_cy              (tile_cfg_cy[3]),
    .cfg_dist_shift      (tile_cfg_dist_shift[3]),
    .cfg_pos_shift       (tile_cfg_pos_shift[3]),
    .cfg_floor           (tile_cfg_floor[3]),
    .cfg_gap             (tile_cfg_gap[3]),
    .ctl_clear           (tile_ctl_clear[3]),
    .ctl_frame_reset     (tile_ctl_frame_reset[3]),
    .ctl_scan            (tile_ctl_scan[3]),
    .ctl_pass2           (tile_ctl_pass2[3]),
    .ctl_segments        (tile_ctl_segments[3]),
    .sts_idle            (tile_sts_idle[3]),
    .sts_clear_busy      (tile_sts_clear_busy[3]),
    .sts_scan_done       (tile_sts_scan_done[3]),
    .ring_prev_out_valid (ring_prev_out_valid[3]),
    .ring_prev_out_data  (ring_prev_out_data[3]),
    .ring_prev_in_valid  (ring_prev_in_valid[3]),
    .ring_prev_in_data   (ring_prev_in_data[3]),
    .ring_next_out_valid (ring_next_out_valid[3]),
    .ring_next_out_data  (ring_next_out_data[3]),
    .ring_next_in_valid  (ring_next_in_valid[3]),
    .ring_next_in_data   (ring_next_in_data[3]),
    .pos_valid           (tile_pos_valid[11:9]),
    .pos_ready           (tile_pos_ready[11:9]),
    .pos_data            (tile_pos_data[143:108]),
    .seg_valid           (tile_seg_valid[3]),
    .seg_ready           (tile_seg_ready[3]),
    .seg_data            (tile_seg_data[3])
  );

  // Instantiate the verifier
  verifier u_verifier (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .pos_valid         (verifier_pos_valid),
    .pos_ready         (verifier_pos_ready),
    .pos_data          (verifier_pos_data),
    .seg_valid         (verifier_seg_valid),
    .seg_ready         (verifier_seg_ready),
    .seg_data          (verifier_seg_data),
    .cfg_cx            (verifier_cfg_cx),
    .cfg_cy            (verifier_cfg_cy),
    .cfg_dist_shift    (verifier_cfg_dist_shift),
    .cfg_solid_frac    (verifier_cfg_solid_frac),
    .cfg_angle_tol     (verifier_cfg_angle_tol),
    .cfg_corner_radius (verifier_cfg_corner_radius),
    .cfg_fall_frac     (verifier_cfg_fall_frac),
    .ctl_pass2         (verifier_ctl_pass2),
    .ctl_hist_clear    (verifier_ctl_hist_clear),
    .sts_hist_ready    (verifier_sts_hist_ready),
    .sts_pos_idle      (verifier_sts_pos_idle),
    .sts_busy          (verifier_sts_busy),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .sts_line_addr     (sts_line_addr),
    .sts_line_data     (sts_line_data)
  );

  // verilator lint_on PINCONNECTEMPTY

  // Tie the top's own scan outputs low; its chains are stitched in layout
  assign scan_out[11:10] = '0;

endmodule

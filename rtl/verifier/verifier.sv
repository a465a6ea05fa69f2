// Verifier partition

module verifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  input  logic [11:0]  pos_valid,
  output logic [11:0]  pos_ready,
  input  logic [143:0] pos_data,

  input  logic [3:0]   seg_valid,
  output logic [3:0]   seg_ready,
  input  logic [383:0] seg_data,

  input  logic [11:0]  cfg_cx,
  input  logic [11:0]  cfg_cy,
  input  logic [2:0]   cfg_dist_shift,
  input  logic [3:0]   cfg_solid_frac,
  input  logic [3:0]   cfg_angle_tol,
  input  logic [7:0]   cfg_corner_radius,
  input  logic [3:0]   cfg_fall_frac,

  input  logic         ctl_pass2,
  input  logic         ctl_hist_clear,
  output logic         sts_hist_ready,
  output logic         sts_pos_idle,
  output logic         sts_busy,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic [6:0]   sts_line_addr,
  output logic [31:0]  sts_line_data
);

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  logic         pass2_q;
  logic         hist_clear_q;

  logic [11:0]  frame_cx;
  logic [11:0]  frame_cy;
  logic [2:0]   frame_dist_shift;
  logic [3:0]   frame_solid_frac;
  logic [3:0]   frame_angle_tol;
  logic [7:0]   frame_corner_radius;
  logic [3:0]   frame_fall_frac;

  logic [11:0]  verify_cx;
  logic [11:0]  verify_cy;
  logic [2:0]   verify_dist_shift;
  logic [3:0]   verify_angle_tol;
  logic [7:0]   verify_corner_radius;
  logic [3:0]   verify_fall_frac;

  logic [11:0]  lane_pop;
  logic [11:0]  lane_head_valid;
  logic [143:0] lane_head_data;
  logic [11:0]  lane_transfer;
  logic [11:0]  lane_empty;
  logic         accept_enable;

  logic [11:0]  bank_grant [8];
  logic [7:0]   bank_busy;
  logic [7:0]   bank_stages_busy;
  logic [511:0] bank_words;
  logic         update_enable;
  logic         any_grant;

  logic         clear_request;
  logic         clear_idle;
  logic         clear_active;
  logic [7:0]   clear_address;
  logic         clear_pending;
  logic         clear_start;
  logic         hist_dirty;
  logic         pos_idle;

  logic         all_in;
  logic         segments_started;
  logic         collect_enable;
  logic         table_restart;
  logic [4:0]   read_index;
  logic         read_present;
  logic         read_solid;
  logic [6:0]   read_bin;
  logic [7:0]   read_distance;
  logic [11:0]  read_start_x;
  logic [11:0]  read_start_y;
  logic [11:0]  read_end_x;
  logic [11:0]  read_end_y;
  logic [9:0]   read_length;

  logic         verify_start;
  logic         hist_in_use;
  logic         hist_release;
  logic         busy;
  logic [4:0]   setup_index;

  logic         pair_start;
  logic         pair_active;
  logic         pair_done;
  logic [4:0]   pair_index;
  logic [3:0]   pair_count;
  logic [4:0]   pair_line_a [8];
  logic [4:0]   pair_line_b [8];
  logic [1:0]   pair_corner [8];

  logic         dash_start;
  logic         dash_active;
  logic         dash_done;
  logic [4:0]   dash_index;
  logic [6:0]   dash_bin;
  logic [11:0]  dash_x;
  logic [11:0]  dash_y;
  logic [4:0]   dash_exclude_a;
  logic [4:0]   dash_exclude_b;
  logic         dash_found;
  logic [4:0]   dash_line;

  logic         auto_start;
  logic         auto_active;
  logic         auto_done;
  logic [4:0]   auto_line;
  logic [7:0]   stream_read;
  logic [7:0]   stream_address;
  logic [6:0]   lag_index;
  logic [24:0]  lag_value;

  logic         period_start;
  logic         period_done;
  logic [9:0]   period_length;
  logic         period_found;
  logic [10:0]  period_value;
  logic [11:0]  period_modules;

  logic         snap_start;
  logic         snap_done;
  logic [11:0]  snap_modules_a;
  logic [11:0]  snap_modules_b;
  logic [7:0]   snap_rows;
  logic [7:0]   snap_cols;

  // Register the reset input like every other input; the layout buffers its fanout
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Control pulses enter through registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass2_q <= 1'b0;
      hist_clear_q <= 1'b0;
    end else begin
      pass2_q <= ctl_pass2;
      hist_clear_q <= ctl_hist_clear;
    end
  end

  // Copy the frame configuration when pass two starts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_cx <= 12'h800;
      frame_cy <= 12'h800;
      frame_dist_shift <= 3'd3;
      frame_solid_frac <= 4'd12;
      frame_angle_tol <= 4'd2;
      frame_corner_radius <= 8'd6;
      frame_fall_frac <= 4'd8;
    end else if (pass2_q) begin
      frame_cx <= cfg_cx;
      frame_cy <= cfg_cy;
      frame_dist_shift <= cfg_dist_shift;
      frame_solid_frac <= cfg_solid_frac;
      frame_angle_tol <= cfg_angle_tol;
      frame_corner_radius <= cfg_corner_radius;
      frame_fall_frac <= cfg_fall_frac;
    end
  end

  // Keep a second copy for verification, because the next frame's pass two may start before it ends
  always_ff @(posedge clk) begin
    if (verify_start) begin
      verify_cx <= frame_cx;
      verify_cy <= frame_cy;
      verify_dist_shift <= frame_dist_shift;
      verify_angle_tol <= frame_angle_tol;
      verify_corner_radius <= frame_corner_radius;
      verify_fall_frac <= frame_fall_frac;
    end
  end

  // Position lanes
  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    verifier_pos_lane u_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .accept_enable (accept_enable),
      .pos_valid     (pos_valid[lane]),
      .pos_ready     (pos_ready[lane]),
      .pos_data      (pos_data[12*lane +: 12]),
      .pop           (lane_pop[lane]),
      .head_valid    (lane_head_valid[lane]),
      .head_data     (lane_head_data[12*lane +: 12]),
      .transfer      (lane_transfer[lane]),
      .empty         (lane_empty[lane])
    );
  end

  // Histogram banks, one per peak slot
  assign update_enable = !hist_in_use;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    verifier_hist_bank #(
      .SLOT (3'(bank))
    ) u_bank (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .head_valid     (lane_head_valid),
      .head_data      (lane_head_data),
      .update_enable  (update_enable),
      .grant          (bank_grant[bank]),
      .busy           (bank_busy[bank]),
      .stages_busy    (bank_stages_busy[bank]),
      .clear_active   (clear_active),
      .clear_address  (clear_address),
      .stream_read    (stream_read[bank]),
      .stream_address (stream_address),
      .read_word      (bank_words[64*bank +: 64])
    );
  end

  always_comb begin
    lane_pop = '0;
    for (int bank = 0; bank < 8; bank++) begin
      lane_pop = lane_pop | bank_grant[bank];
    end
  end

  assign any_grant = |lane_pop;
  assign pos_idle = (&lane_empty) & !(|bank_busy);

  // Histogram clear after reset, on request and once a frame is verified
  assign clear_request = hist_clear_q | hist_release;
  assign clear_idle = pos_idle & !hist_in_use & !auto_active;

  verifier_hist_clear u_clear (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (clear_request),
    .idle    (clear_idle),
    .active  (clear_active),
    .address (clear_address),
    .pending (clear_pending),
    .start   (clear_start)
  );

  // Take no position record while a clear waits or runs
  assign accept_enable = !clear_pending & !clear_active & !clear_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_dirty <= 1'b0;
    end else if (pass2_q || any_grant) begin
      hist_dirty <= 1'b1;
    end else if (clear_start) begin
      hist_dirty <= 1'b0;
    end
  end

  // Status outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_hist_ready <= 1'b0;
      sts_pos_idle <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      sts_hist_ready <= !hist_dirty & !pass2_q & !clear_pending & !clear_active & !hist_in_use & !clear_request;
      sts_pos_idle <= (&lane_empty) & !(|lane_transfer) & !(|bank_stages_busy);
      sts_busy <= busy | clear_active;
    end
  end

  // Line table
  assign read_index = pair_active ? pair_index : (dash_active ? dash_index : setup_index);

  verifier_line_table u_line_table (
    .clk              (clk),
    .rst_n            (reset_n),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_data         (seg_data),
    .solid_frac       (frame_solid_frac),
    .collect_enable   (collect_enable),
    .restart          (table_restart),
    .all_in           (all_in),
    .started          (segments_started),
    .read_index       (read_index),
    .read_present     (read_present),
    .read_solid       (read_solid),
    .read_bin         (read_bin),
    .read_distance    (read_distance),
    .read_start_x     (read_start_x),
    .read_start_y     (read_start_y),
    .read_end_x       (read_end_x),
    .read_end_y       (read_end_y),
    .read_length      (read_length),
    .register_address (sts_line_addr),
    .register_data    (sts_line_data)
  );

  // Verification units
  verifier_pairing u_pairing (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (pair_start),
    .angle_tol     (verify_angle_tol),
    .corner_radius (verify_corner_radius),
    .read_index    (pair_index),
    .read_solid    (read_solid),
    .read_bin      (read_bin),
    .read_start_x  (read_start_x),
    .read_start_y  (read_start_y),
    .read_end_x    (read_end_x),
    .read_end_y    (read_end_y),
    .active        (pair_active),
    .done          (pair_done),
    .count         (pair_count),
    .line_a        (pair_line_a),
    .line_b        (pair_line_b),
    .corner        (pair_corner)
  );

  verifier_dashed u_dashed (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (dash_start),
    .arm_bin       (dash_bin),
    .point_x       (dash_x),
    .point_y       (dash_y),
    .exclude_a     (dash_exclude_a),
    .exclude_b     (dash_exclude_b),
    .angle_tol     (verify_angle_tol),
    .center_x      (verify_cx),
    .center_y      (verify_cy),
    .dist_shift    (verify_dist_shift),
    .read_index    (dash_index),
    .read_present  (read_present),
    .read_bin      (read_bin),
    .read_distance (read_distance),
    .active        (dash_active),
    .done          (dash_done),
    .found         (dash_found),
    .found_line    (dash_line)
  );

  verifier_autocorr u_autocorr (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (auto_start),
    .line           (auto_line),
    .stream_read    (stream_read),
    .stream_address (stream_address),
    .bank_words     (bank_words),
    .active         (auto_active),
    .done           (auto_done),
    .lag_index      (lag_index),
    .lag_value      (lag_value)
  );

  verifier_period u_period (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (period_start),
    .fall_frac    (verify_fall_frac),
    .arm_length   (period_length),
    .lag_index    (lag_index),
    .lag_value    (lag_value),
    .done         (period_done),
    .has_period   (period_found),
    .period       (period_value),
    .module_count (period_modules)
  );

  verifier_size_snap u_size_snap (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (snap_start),
    .modules_a (snap_modules_a),
    .modules_b (snap_modules_b),
    .done      (snap_done),
    .rows      (snap_rows),
    .cols      (snap_cols)
  );

  verifier_control u_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .all_in           (all_in),
    .segments_started (segments_started),
    .pos_idle         (pos_idle),
    .collect_enable   (collect_enable),
    .table_restart    (table_restart),
    .verify_start     (verify_start),
    .hist_in_use      (hist_in_use),
    .hist_release     (hist_release),
    .busy             (busy),
    .setup_index      (setup_index),
    .read_bin         (read_bin),
    .read_start_x     (read_start_x),
    .read_start_y     (read_start_y),
    .read_end_x       (read_end_x),
    .read_end_y       (read_end_y),
    .read_length      (read_length),
    .pair_start       (pair_start),
    .pair_done        (pair_done),
    .pair_count       (pair_count),
    .pair_line_a      (pair_line_a),
    .pair_line_b      (pair_line_b),
    .pair_corner      (pair_corner),
    .dash_start       (dash_start),
    .dash_bin         (dash_bin),
    .dash_x           (dash_x),
    .dash_y           (dash_y),
    .dash_exclude_a   (dash_exclude_a),
    .dash_exclude_b   (dash_exclude_b),
    .dash_done        (dash_done),
    .dash_found       (dash_found),
    .dash_line        (dash_line),
    .auto_start       (auto_start),
    .auto_line        (auto_line),
    .auto_done        (auto_done),
    .period_start     (period_start),
    .period_length    (period_length),
    .period_done      (period_done),
    .period_found     (period_found),
    .period_value     (period_value),
    .period_modules   (period_modules),
    .snap_start       (snap_start),
    .snap_modules_a   (snap_modules_a),
    .snap_modules_b   (snap_modules_b),
    .snap_done        (snap_done),
    .snap_rows        (snap_rows),
    .snap_cols        (snap_cols),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data)
  );

endmodule

// Histogram hand-over check

module pos_drain_control_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         all_in,
  input  logic         segments_started,
  input  logic         pos_idle,
  input  logic [6:0]   read_bin,
  input  logic [11:0]  read_start_x,
  input  logic [11:0]  read_start_y,
  input  logic [11:0]  read_end_x,
  input  logic [11:0]  read_end_y,
  input  logic [9:0]   read_length,
  input  logic         pair_done,
  input  logic [3:0]   pair_count,
  input  logic [4:0]   pair_line_a [8],
  input  logic [4:0]   pair_line_b [8],
  input  logic [1:0]   pair_corner [8],
  input  logic         dash_done,
  input  logic         dash_found,
  input  logic [4:0]   dash_line,
  input  logic         auto_done,
  input  logic         period_done,
  input  logic         period_found,
  input  logic [10:0]  period_value,
  input  logic [11:0]  period_modules,
  input  logic         snap_done,
  input  logic [7:0]   snap_rows,
  input  logic [7:0]   snap_cols,
  input  logic         res_ready
);

  logic         collect_enable;
  logic         table_restart;
  logic         verify_start;
  logic         hist_in_use;
  logic         hist_release;
  logic         busy;
  logic [4:0]   setup_index;
  logic         pair_start;
  logic         dash_start;
  logic [6:0]   dash_bin;
  logic [11:0]  dash_x;
  logic [11:0]  dash_y;
  logic [4:0]   dash_exclude_a;
  logic [4:0]   dash_exclude_b;
  logic         auto_start;
  logic [4:0]   auto_line;
  logic         period_start;
  logic [9:0]   period_length;
  logic         snap_start;
  logic [11:0]  snap_modules_a;
  logic [11:0]  snap_modules_b;
  logic         res_valid;
  logic [127:0] res_data;

  // The control's state and candidate, read through the hierarchy
  logic [3:0]   state;
  logic [3:0]   candidates;
  logic         last_candidate;

  logic         initial_cycle = 1'b1;
  logic         in_use_last;
  logic         start_condition_last;

  verifier_control dut (
    .clk              (clk),
    .rst_n            (rst_n),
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

  assign state = dut.state;
  assign candidates = dut.candidates;
  assign last_candidate = dut.last_candidate;

  // Keep the histogram flag and the start condition of the cycle before
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    in_use_last <= hist_in_use;
    start_condition_last <= collect_enable & all_in & pos_idle;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // The histograms are taken only from a full line table and released exactly once, with a one-cycle pulse
  always_comb begin
    if (!initial_cycle && rst_n) begin
`ifdef RELEASE_HELD
      assert (!hist_release || hist_in_use);
`else
      assert (!hist_release || (!hist_in_use && in_use_last));
`endif
      assert (!(hist_in_use && !in_use_last) || (verify_start && start_condition_last));
      assert (!verify_start || hist_in_use);
      assert (!collect_enable || !hist_in_use);

      // Histogram flag in each control state
      assert (state <= 4'd14);
      if (state == 4'd0 || state == 4'd12 || state == 4'd14) begin
        assert (!hist_in_use);
      end
      if (state >= 4'd1 && state <= 4'd9) begin
        assert (hist_in_use);
      end
      if (state == 4'd10 || state == 4'd11) begin
        assert (hist_in_use == !last_candidate);
      end
      if (state == 4'd12) begin
        assert (candidates == 4'd0);
      end
      if (state >= 4'd2 && state <= 4'd11) begin
        assert (candidates != 4'd0);
      end
      if (state == 4'd13) begin
        assert (hist_in_use == (candidates != 4'd0 && !last_candidate));
      end
    end
  end

endmodule

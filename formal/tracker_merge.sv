// Tracker merge check

module tracker_merge_check (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic [11:0] gap,
  input logic        update_valid,
  input logic [13:0] update_position,
  input logic [11:0] update_x,
  input logic [11:0] update_y,
  input logic        offer_first,
  input logic        offer_second
);

  logic        busy;
  logic        best_valid;
  logic [14:0] best_length;
  logic [23:0] best_start;
  logic [23:0] best_end;
  logic [9:0]  best_run;
  logic [15:0] update_reach_low;
  logic [15:0] update_reach_high;

  // Connected to the tracker's intervals and decisions after flattening
  logic [1:0]         open;
  logic signed [13:0] low0;
  logic signed [13:0] low1;
  logic signed [13:0] high0;
  logic signed [13:0] high1;
  logic               compare_valid;
  logic               apply_valid;
  logic               merge_into_second;
  logic signed [13:0] position;
  logic signed [15:0] reach_low;
  logic signed [15:0] reach_high;
  logic [1:0]         near_low;
  logic [1:0]         near_high;
  logic               overlap_first_second;
  logic               overlap_second_first;

  logic               initial_cycle = 1'b1;
  logic               update_last;
  logic [11:0]        gap_last;
  logic               quiet_last;

  // Send the reach as the positions unit does: the position minus and plus the gap
  assign update_reach_low = 16'($signed(update_position)) - 16'({4'd0, gap});
  assign update_reach_high = 16'($signed(update_position)) + 16'({4'd0, gap});

  vote_tile_tracker dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .gap               (gap),
    .update_valid      (update_valid),
    .update_position   (update_position),
    .update_reach_low  (update_reach_low),
    .update_reach_high (update_reach_high),
    .update_x          (update_x),
    .update_y          (update_y),
    .offer_first       (offer_first),
    .offer_second      (offer_second),
    .busy              (busy),
    .best_valid        (best_valid),
    .best_length       (best_length),
    .best_start        (best_start),
    .best_end          (best_end),
    .best_run          (best_run)
  );

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    update_last <= update_valid;
    gap_last <= gap;
    quiet_last <= open == 2'b00 && !compare_valid && !apply_valid && !update_valid;
  end

  // Environment: the dispatcher never sends one slot in two consecutive cycles, and the gap changes
  // only at a frame start, after the frame reset has closed both intervals and before any update
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end else begin
      assume (!(update_valid && update_last));
`ifndef FREE_GAP
      assume (gap == gap_last || quiet_last);
`endif
    end
  end

  // Open intervals stay more than the gap apart, so an update that misses the first never merges
  // into the second
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assert (!merge_into_second);
      assert (!(compare_valid || apply_valid) || (reach_low == 16'(position) - 16'({4'd0, gap})
                                                   && reach_high == 16'(position) + 16'({4'd0, gap})));
      assert (!apply_valid || (near_low[0] == (16'(low0) <= reach_high) && near_low[1] == (16'(low1) <= reach_high)
                               && near_high[0] == (reach_low <= 16'(high0))
                               && near_high[1] == (reach_low <= 16'(high1))));
      assert (!apply_valid || (overlap_second_first
                               == ($signed(17'(low1) - 17'(high0) - {5'd0, gap} - 17'd1) < 17'sd0)));
      assert (!apply_valid || (overlap_first_second
                               == ($signed(17'(low0) - 17'(high1) - {5'd0, gap} - 17'd1) < 17'sd0)));
      assert (!open[0] || low0 <= high0);
      assert (!open[1] || low1 <= high1);
      assert (open != 2'b11 || ($signed(17'(high0)) + $signed({5'd0, gap}) < $signed(17'(low1)))
              || ($signed(17'(high1)) + $signed({5'd0, gap}) < $signed(17'(low0))));
    end
  end

endmodule

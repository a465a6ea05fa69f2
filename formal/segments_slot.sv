// Segment sender slot check

module segments_slot_check (
  input logic             clk,
  input logic             rst_n,
  input logic             flush,
  input logic             start,
  input logic             trackers_busy,
  input logic [1:0]       tile_id,
  input logic [2:0]       pos_shift,
  input logic [7:0]       peak_valid,
  input logic [7:0][7:0]  peak_count,
  input logic [7:0][4:0]  peak_column,
  input logic [7:0][7:0]  peak_distance,
  input logic [7:0]       best_valid,
  input logic [7:0][14:0] best_length,
  input logic [7:0][23:0] best_start,
  input logic [7:0][23:0] best_end,
  input logic [7:0][9:0]  best_run,
  input logic             seg_ready
);

  logic        offer_first;
  logic        offer_second;
  logic        seg_valid;
  logic [95:0] seg_data;

  // Connected to the sender's state and slot after flattening
  logic [2:0]  state;
  logic [3:0]  slot;

  logic        started;
  logic        initial_cycle = 1'b1;

  vote_tile_segments dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .start         (start),
    .trackers_busy (trackers_busy),
    .tile_id       (tile_id),
    .pos_shift     (pos_shift),
    .peak_valid    (peak_valid),
    .peak_count    (peak_count),
    .peak_column   (peak_column),
    .peak_distance (peak_distance),
    .best_valid    (best_valid),
    .best_length   (best_length),
    .best_start    (best_start),
    .best_end      (best_end),
    .best_run      (best_run),
    .offer_first   (offer_first),
    .offer_second  (offer_second),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_ready     (seg_ready)
  );

  // Note a start until the next frame reset
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!rst_n || flush) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  // Environment of the tile: one segment start per frame, with a frame reset between two starts
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
`ifndef OPEN_START
    if (started && !flush && rst_n) begin
      assume (!start);
    end
`endif
  end

  // Slot is already zero where SETTLE_SECOND zeroes it
  always_comb begin
    if (!initial_cycle) begin
      assert (state != 3'd5 || slot == 4'd0);
      assert (slot == 4'd0 || started);
      assert (state == 3'd0 || started);
      assert (state == 3'd0 || state == 3'd6 || slot == 4'd0);
      assert (state != 3'd7);
    end
  end

endmodule

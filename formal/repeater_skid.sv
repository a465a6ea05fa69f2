// Segment repeater skid check

module repeater_skid_check (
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
  input logic             collect_enable,
  input logic             restart
);

  logic        offer_first;
  logic        offer_second;
  logic        seg_valid;
  logic [95:0] seg_data;
  logic        seg_ready;
  logic        out_valid;
  logic        out_ready;
  logic [95:0] out_data;
  logic        empty;

  // Connected to the sender's state and slot and to the repeater's skid flag after flattening
  logic [2:0]  state;
  logic [3:0]  slot;
  logic        skid_valid;

  // Receiver of the verifier's line table: ready looks one transfer ahead and stops at eight records
  logic        in_valid;
  logic [3:0]  received;
  logic [4:0]  outstanding;

  logic        started;
  logic        initial_cycle = 1'b1;
  logic        collect_last;
  logic [4:0]  loaded;
  logic [4:0]  delivered;

  vote_tile_segments sender (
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

  top_stream_repeater #(
    .WIDTH (96)
  ) repeater (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (seg_valid),
    .in_ready  (seg_ready),
    .in_data   (seg_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .empty     (empty)
  );

  assign outstanding = 5'(received) + 5'(in_valid) + 5'(out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      received <= 4'd0;
      out_ready <= 1'b0;
    end else begin
      in_valid <= out_valid & out_ready;
      if (restart) begin
        received <= 4'd0;
        out_ready <= 1'b0;
      end else begin
        if (in_valid) begin
          received <= received + 4'd1;
        end
        out_ready <= collect_enable & (outstanding < 5'd8);
      end
    end
  end

  // Count the records that the sender has loaded since its start
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    collect_last <= collect_enable;
    if (!rst_n || flush) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
    if (!rst_n || start) begin
      loaded <= 5'd0;
      delivered <= 5'd0;
    end else begin
      if (state == 3'd6 && (!seg_valid || seg_ready)) begin
        loaded <= loaded + 5'd1;
      end
      if (out_valid && out_ready) begin
        delivered <= delivered + 5'd1;
      end
    end
  end

  // Environment. The sequencer starts the sender once per frame, and it starts or clears a frame only after the
  // verifier has taken all eight records of the frame before, so the sender is idle and the repeater empty then. The verifier restarts its count only
  // outside COLLECT, enters COLLECT with the count at zero, and leaves it only once all eight records are in.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end else begin
      if (started && !flush && rst_n) begin
        assume (!start);
      end
      if (start) begin
        assume (!out_valid && !skid_valid && !seg_valid && state == 3'd0);
        assume (received == 4'd8 || received == 4'd0);
      end
`ifndef FLUSH_ANY
      if (flush) begin
        assume (!out_valid && !skid_valid && !seg_valid && state == 3'd0);
      end
`endif
      if (restart) begin
        assume (!collect_enable && !in_valid);
      end
      if (collect_enable && !collect_last) begin
        assume (received == 4'd0 && !in_valid);
      end
      if (!collect_enable && collect_last) begin
        assume (received == 4'd8);
      end
    end
  end

  // Each stall with the skid empty has the sender's next record at the input, so the skid is filled in the same
  // cycle whether or not the flag is held
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assert (!(out_valid && !out_ready && !skid_valid && !seg_valid));

      // Record counts of the sender, the repeater and the receiver
      assert (loaded == delivered + 5'(seg_valid) + 5'(out_valid) + 5'(skid_valid));
      assert (loaded <= 5'd8);
      assert (state == 3'd0 || state == 3'd6 || (loaded == 5'd0 && !seg_valid));
      assert (state != 3'd6 || loaded == 5'(slot));
      assert (state != 3'd6 || slot == 4'd0 || seg_valid);
      assert (state != 3'd0 || loaded == 5'd8 || loaded == 5'd0);
      assert (state != 3'd7);
      assert (delivered == 5'd0 || delivered == 5'd8 || 5'(received) + 5'(in_valid) == delivered);
      assert (delivered == 5'd0 || delivered == 5'd8 || (out_ready && out_valid && collect_last));
      assert (!out_ready || 5'(received) + 5'(in_valid) < 5'd8);
      assert (delivered != 5'd0 || (!in_valid && (received == 4'd0 || received == 4'd8)));
      assert (received <= 4'd8);
    end
  end

endmodule

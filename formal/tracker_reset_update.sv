// Tracker stray update check

module tracker_reset_update_check (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic [11:0] gap,
  input logic        update_valid,
  input logic [13:0] update_position,
  input logic [15:0] update_reach_low,
  input logic [15:0] update_reach_high,
  input logic [11:0] update_x,
  input logic [11:0] update_y,
  input logic        offer_first,
  input logic        offer_second
);

  logic        stray_valid;
  logic        stray_busy;
  logic        stray_best_valid;
  logic [14:0] stray_best_length;
  logic [23:0] stray_best_start;
  logic [23:0] stray_best_end;
  logic [9:0]  stray_best_run;
  logic        plain_busy;
  logic        plain_best_valid;
  logic [14:0] plain_best_length;
  logic [23:0] plain_best_start;
  logic [23:0] plain_best_end;
  logic [9:0]  plain_best_run;

  logic        initial_cycle = 1'b1;
  logic        reset_last;
  logic        update_last;
  logic        settled;
  logic        settled_last;
  logic        apply_last;

  // The stray copy also takes an update in every reset cycle and in the first cycle after reset,
  // as the tracker of the selected slot does when final_track leaves reset nonzero
  assign stray_valid = update_valid || !rst_n || reset_last;

  vote_tile_tracker stray (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .gap               (gap),
    .update_valid      (stray_valid),
    .update_position   (update_position),
    .update_reach_low  (update_reach_low),
    .update_reach_high (update_reach_high),
    .update_x          (update_x),
    .update_y          (update_y),
    .offer_first       (offer_first),
    .offer_second      (offer_second),
    .busy              (stray_busy),
    .best_valid        (stray_best_valid),
    .best_length       (stray_best_length),
    .best_start        (stray_best_start),
    .best_end          (stray_best_end),
    .best_run          (stray_best_run)
  );

  vote_tile_tracker plain (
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
    .busy              (plain_busy),
    .best_valid        (plain_best_valid),
    .best_length       (plain_best_length),
    .best_start        (plain_best_start),
    .best_end          (plain_best_end),
    .best_run          (plain_best_run)
  );

  // Note the first clear after each reset
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    reset_last <= !rst_n;
    update_last <= update_valid;
    apply_last <= plain.apply_valid;
    settled_last <= settled;
    if (!rst_n) begin
      settled <= 1'b0;
    end else if (clear) begin
      settled <= 1'b1;
    end
  end

  // Environment of the tracker in the tile
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end else begin
      // The dispatcher never sends one slot in two consecutive cycles
      assume (!(update_valid && update_last));

      // Records reach the tile only after the sequencer's frame reset, which clears the trackers,
      // and the segment sender offers only after a later segment start
      if (!settled) begin
        assume (!update_valid);
`ifndef EARLY_OFFER
        assume (!offer_first && !offer_second);
`endif
      end

      // The sender offers after a cycle in which the trackers and the position units were idle,
      // so no update is in flight in the cycle before an offer
      if (offer_first || offer_second) begin
        assume (!apply_last && !plain.compare_valid);
      end
    end
  end

  // After the frame reset the stray update leaves no trace at the tracker outputs
  always_comb begin
    if (!initial_cycle) begin
      assert (stray_best_valid == plain_best_valid);
      assert (!plain_best_valid || (stray_best_length == plain_best_length && stray_best_start == plain_best_start
                                    && stray_best_end == plain_best_end && stray_best_run == plain_best_run));
      assert (!settled || stray_busy == plain_busy);

      // Lemmas: before the frame reset only the stray copy has an interval, and it has one at most
      assert (settled || (plain.open == 2'b00 && !plain_busy && !plain_best_valid && !stray.open[1]));

      // Lemmas: after it both copies hold the same open intervals and updates in flight
      if (settled) begin
        assert (stray.open == plain.open);
        assert (stray.compare_valid == plain.compare_valid && stray.apply_valid == plain.apply_valid);
        assert (!(plain.compare_valid || plain.apply_valid)
                || (stray.position == plain.position && stray.reach_low == plain.reach_low
                    && stray.reach_high == plain.reach_high && stray.point == plain.point));
        for (int index = 0; index < 2; index++) begin
          assert (!plain.open[index]
                  || (stray.low[index] == plain.low[index] && stray.high[index] == plain.high[index]
                      && stray.low_point[index] == plain.low_point[index]
                      && stray.high_point[index] == plain.high_point[index] && stray.run[index] == plain.run[index]));
          assert (!(plain.apply_valid && plain.open[index])
                  || (stray.near_low[index] == plain.near_low[index] && stray.near_high[index] == plain.near_high[index]
                      && stray.extends_low[index] == plain.extends_low[index]
                      && stray.extends_high[index] == plain.extends_high[index]
                      && stray.reaches_low[index] == plain.reaches_low[index]
                      && stray.reaches_high[index] == plain.reaches_high[index]
                      && stray.beats_best[index] == plain.beats_best[index]));
          assert (!(settled_last && !apply_last && plain.open[index])
                  || stray.beats_best[index] == plain.beats_best[index]);
        end
        assert (!(plain.apply_valid && plain.open == 2'b11)
                || (stray.overlap_second_first == plain.overlap_second_first
                    && stray.overlap_first_second == plain.overlap_first_second
                    && stray.first_low_wins == plain.first_low_wins && stray.second_low_wins == plain.second_low_wins
                    && stray.first_high_wins == plain.first_high_wins
                    && stray.second_high_wins == plain.second_high_wins
                    && stray.retire_first == plain.retire_first));
      end
    end
  end

endmodule

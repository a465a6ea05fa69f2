// Position drain lag check

module pos_drain_lanes_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [11:0] push_data,
  input  logic        pop,
  input  logic        accept_enable,
  input  logic        tile_other_idle,
  input  logic        bank_stages_busy
);

  logic        fifo_valid;
  logic        fifo_ready;
  logic [11:0] fifo_data;
  logic        credit_return;
  logic        queue_idle;
  logic        lane_valid;
  logic        lane_ready;
  logic [11:0] lane_data;
  logic        repeater_empty;
  logic        head_valid;
  logic [11:0] head_data;
  logic        transfer;
  logic        lane_empty;

  // Partition status registers as written in vote_tile and verifier
  logic        reset_n;
  logic        sts_idle;
  logic        sts_pos_idle;
  logic        tiles_idle;
  logic        verifier_pos_idle;

  // Connected to the lane's occupancy after flattening
  logic [1:0]  count;

  logic        initial_cycle = 1'b1;
  logic [2:0]  reset_age;
  logic [2:0]  accept_history;

  vote_tile_pos_fifo #(
    .DEPTH (8)
  ) queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_data     (push_data),
    .out_valid     (fifo_valid),
    .out_data      (fifo_data),
    .out_ready     (fifo_ready),
    .credit_return (credit_return),
    .idle          (queue_idle)
  );

  top_stream_repeater #(
    .WIDTH (12)
  ) repeater (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fifo_valid),
    .in_ready  (fifo_ready),
    .in_data   (fifo_data),
    .out_valid (lane_valid),
    .out_ready (lane_ready),
    .out_data  (lane_data),
    .empty     (repeater_empty)
  );

  verifier_pos_lane lane (
    .clk           (clk),
    .rst_n         (reset_n),
    .accept_enable (accept_enable),
    .pos_valid     (lane_valid),
    .pos_ready     (lane_ready),
    .pos_data      (lane_data),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .transfer      (transfer),
    .empty         (lane_empty)
  );

  // Register the reset and the status inside the partitions
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= tile_other_idle & queue_idle;
    end
    if (!reset_n) begin
      sts_pos_idle <= 1'b0;
    end else begin
      sts_pos_idle <= lane_empty & !transfer & !bank_stages_busy;
    end
  end

  // Register the status again at the top's ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_idle <= 1'b0;
      verifier_pos_idle <= 1'b0;
    end else begin
      tiles_idle <= sts_idle;
      verifier_pos_idle <= sts_pos_idle;
    end
  end

  // Count the cycles since reset and keep the last three accept enables
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!rst_n) begin
      reset_age <= 3'd0;
    end else if (reset_age != 3'd7) begin
      reset_age <= reset_age + 3'd1;
    end
    accept_history <= {accept_history[1:0], accept_enable};
  end

  // Environment. The banks pop a lane only at its head.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end else if (pop) begin
      assume (head_valid);
    end
  end

  // With no histogram clear in the last three cycles, idle status on both sides means an empty repeater
  always_comb begin
    if (!initial_cycle && rst_n) begin
`ifdef DURING_CLEAR
      if (reset_age >= 3'd4 && tiles_idle && verifier_pos_idle) begin
`else
      if (reset_age >= 3'd4 && accept_history == 3'b111 && tiles_idle && verifier_pos_idle) begin
`endif
        assert (repeater_empty);
      end
      assert (count != 2'd3 || !lane_ready);
    end
  end

endmodule

// Position drain check on all twelve lanes

module pos_drain_twelve_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        edge_valid,
  input  logic [39:0] edge_data,
  input  logic        edge_pass,
  input  logic        edge_first,
  input  logic        edge_last,
  input  logic        cand_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        scan_en,
  input  logic [11:0] scan_in
);

  // Whole top, whose cut units drive free values
  eggplant_fpd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (clk),
    .reg_rst_n  (reg_rst_n),
    .edge_valid (edge_valid),
    .edge_ready (),
    .edge_data  (edge_data),
    .edge_pass  (edge_pass),
    .edge_first (edge_first),
    .edge_last  (edge_last),
    .cand_valid (),
    .cand_ready (cand_ready),
    .cand_data  (),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  // The sequencer's three drain inputs, as the top wires them
  logic        core_reset_n;
  logic        accept_enable;
  logic        tiles_idle;
  logic        verifier_pos_idle;
  logic [11:0] repeater_empty;

  assign core_reset_n = dut.core_rst_n;
  assign accept_enable = dut.u_verifier.accept_enable;
`ifdef THREE_TILES
  assign tiles_idle = &dut.tile_idle[2:0];
`else
  assign tiles_idle = &dut.tile_idle;
`endif
  assign verifier_pos_idle = dut.verifier_pos_idle;
  assign repeater_empty = dut.pos_lane_empty;

  // Occupancy and ready of every verifier lane
  logic [1:0]  lane_count [12];
  logic [11:0] lane_ready;

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    assign lane_count[lane] = dut.u_verifier.g_lane[lane].u_lane.count;
    assign lane_ready[lane] = dut.u_verifier.g_lane[lane].u_lane.pos_ready;
  end

  logic        initial_cycle = 1'b1;
  logic [2:0]  reset_age;
  logic [2:0]  accept_history;

  // Count the cycles since the core reset and keep the last three accept enables
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!core_reset_n) begin
      reset_age <= 3'd0;
    end else if (reset_age != 3'd7) begin
      reset_age <= reset_age + 3'd1;
    end
    accept_history <= {accept_history[1:0], accept_enable};
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // With no histogram clear in the last three cycles, idle status on both sides means that every
  // position repeater is empty
  for (genvar lane = 0; lane < 12; lane++) begin : g_check
    always_comb begin
      if (!initial_cycle && core_reset_n) begin
        if (reset_age >= 3'd4 && accept_history == 3'b111 && tiles_idle && verifier_pos_idle) begin
          assert (repeater_empty[lane]);
        end
        assert (lane_count[lane] != 2'd3 || !lane_ready[lane]);
      end
    end
  end

endmodule

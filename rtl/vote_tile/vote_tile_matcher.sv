// Vote tile pass-two matcher

module vote_tile_matcher #(
  parameter int VOTE_LANES = 4,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic [VOTE_LANES-1:0]      lane_valid,
  input  logic [VOTE_LANES-1:0][6:0] lane_bin,
  input  logic [VOTE_LANES-1:0][7:0] lane_distance,
  input  logic                       cycle_valid,
  input  logic                       cycle_pass,
  input  logic                       cycle_last,
  input  logic [11:0]                cycle_x,
  input  logic [11:0]                cycle_y,
  input  logic [7:0]                 peak_valid,
  input  logic [7:0][4:0]            peak_column,
  input  logic [7:0][7:0]            peak_distance,
  input  logic                       reserve,
  output logic                       room,
  output logic                       queue_empty,
  output logic [31:0]                queue_head,
  input  logic                       queue_pop,
  input  logic                       entry_done,
  output logic                       idle
);

  localparam int RESERVE_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [VOTE_LANES-1:0][7:0] lane_hit;
  logic [VOTE_LANES-1:0][7:0] lane_match;
  logic                       match_valid;
  logic                       match_last;
  logic [11:0]                match_x;
  logic [11:0]                match_y;
  logic [7:0]                 cycle_mask;
  logic [7:0]                 edge_mask;
  logic [7:0]                 gathered;
  logic                       edge_push;
  logic                       edge_empty;
  logic [RESERVE_WIDTH-1:0]   reserved;
  logic [RESERVE_WIDTH-1:0]   unused_queue_count;

  // Compare every lane with every peak
  // Within a tile the lane bins of one edge differ, so an edge meets each peak at most once.
  always_comb begin
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [8:0] difference;
        difference = {1'b0, lane_distance[lane]} - {1'b0, peak_distance[slot]};
        lane_hit[lane][slot] = lane_valid[lane] && peak_valid[slot] &&
                               lane_bin[lane][4:0] == peak_column[slot] &&
                               (difference == 9'd0 || difference == 9'd1 || difference == 9'h1FF);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      match_valid <= 1'b0;
      lane_match <= '0;
    end else begin
      match_valid <= cycle_valid && cycle_pass;
      lane_match <= (cycle_valid && cycle_pass) ? lane_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    match_last <= cycle_last;
    match_x <= cycle_x;
    match_y <= cycle_y;
  end

  // Gather the matches of an edge over its lane cycles
  always_comb begin
    cycle_mask = '0;
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      cycle_mask = cycle_mask | lane_match[lane];
    end
  end

  assign edge_mask = gathered | cycle_mask;
  assign edge_push = match_valid && match_last && (edge_mask != '0);
  assign edge_empty = match_valid && match_last && (edge_mask == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      gathered <= '0;
    end else if (match_valid) begin
      gathered <= match_last ? '0 : edge_mask;
    end
  end

  vote_tile_fifo #(
    .WIDTH (32),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .push      (edge_push),
    .push_data ({match_y, match_x, edge_mask}),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .count     (unused_queue_count)
  );

  // Reserve a queue entry for every pass-two edge before it enters the lanes
  // The lanes never stall, so an edge starts only when its entry is certain.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVE_WIDTH'(reserve) - RESERVE_WIDTH'(edge_empty) -
                  RESERVE_WIDTH'(entry_done);
    end
  end

  assign room = (reserved < RESERVE_WIDTH'(QUEUE_DEPTH));
  assign idle = (reserved == '0) && !match_valid;

endmodule

// Vote tile edge input and issue

module vote_tile_issue #(
  parameter int VOTE_LANES = 4,
  parameter int INPUT_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic [1:0]                   tile_id,
  input  logic [11:0]                  center_x,
  input  logic [11:0]                  center_y,
  input  logic                         dist_valid,
  input  logic [31:0]                  dist_data,
  output logic                         dist_ready,
  input  logic                         accept_enable,
  input  logic                         vote_hold,
  input  logic                         match_room,
  output logic                         match_reserve,
  output logic [VOTE_LANES-1:0]        lane_valid,
  output logic [VOTE_LANES-1:0][6:0]   lane_bin,
  output logic                         cycle_valid,
  output logic                         cycle_pass,
  output logic                         cycle_last,
  output logic signed [12:0]           cycle_dx,
  output logic signed [12:0]           cycle_dy,
  output logic [11:0]                  cycle_x,
  output logic [11:0]                  cycle_y,
  output logic                         idle
);

  localparam int ENTRY_WIDTH = 36;
  localparam int COUNT_WIDTH = $clog2(INPUT_DEPTH + 1);

  logic                   capture_valid;
  logic                   capture_taken;
  logic [31:0]            capture_data;
  logic                   capture_push;
  logic [6:0]             first_bin;
  logic [3:0]             bins_in_tile;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   queue_empty;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic                   queue_pop;
  logic                   head_pass;
  logic                   head_allowed;

  logic                   edge_valid;
  logic                   edge_pass;
  logic [11:0]            edge_x;
  logic [11:0]            edge_y;
  logic signed [12:0]     edge_dx;
  logic signed [12:0]     edge_dy;
  logic [6:0]             edge_bin;
  logic [3:0]             edge_remaining;
  logic                   edge_last;
  logic                   edge_free;

  // Capture the port before any logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_taken <= 1'b0;
    end else begin
      capture_valid <= dist_valid;
      capture_taken <= dist_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= dist_data;
  end

  assign capture_push = capture_valid && capture_taken && !flush;

  // Find the run of vote bins that fall in this tile
  always_comb begin
    logic [6:0] offset_bin;
    logic       found;
    first_bin = '0;
    bins_in_tile = '0;
    found = 1'b0;
    for (int offset = 0; offset < 9; offset++) begin
      offset_bin = capture_data[30:24] + 7'(offset) - 7'd4;
      if (offset_bin[6:5] == tile_id) begin
        bins_in_tile = bins_in_tile + 4'd1;
        if (!found) begin
          first_bin = offset_bin;
          found = 1'b1;
        end
      end
    end
  end

  assign push_entry = {capture_data[31], capture_data[23:0], first_bin, bins_in_tile};

  vote_tile_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (INPUT_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .push      (capture_push),
    .push_data (push_entry),
    .pop       (queue_pop),
    .head_data (head_entry),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // Offer room for the record in capture and the one that may follow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_ready <= 1'b0;
    end else begin
      dist_ready <= accept_enable &&
                    ((COUNT_WIDTH+1)'(queue_count) + (COUNT_WIDTH+1)'(capture_push) +
                     (COUNT_WIDTH+1)'(dist_ready) < (COUNT_WIDTH+1)'(INPUT_DEPTH));
    end
  end

  // Start an edge once its pass may proceed
  assign head_pass = head_entry[35];
  assign head_allowed = head_pass ? match_room : !vote_hold;
  assign edge_last = (edge_remaining <= 4'(VOTE_LANES));
  assign edge_free = !edge_valid || edge_last;
  assign queue_pop = edge_free && !queue_empty && head_allowed && !flush;
  assign match_reserve = queue_pop && head_pass;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      edge_valid <= 1'b0;
    end else if (queue_pop) begin
      edge_valid <= 1'b1;
    end else if (edge_valid && edge_last) begin
      edge_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      edge_pass <= head_pass;
      edge_x <= head_entry[22:11];
      edge_y <= head_entry[34:23];
      edge_dx <= $signed({1'b0, head_entry[22:11]}) - $signed({1'b0, center_x});
      edge_dy <= $signed({1'b0, head_entry[34:23]}) - $signed({1'b0, center_y});
      edge_bin <= head_entry[10:4];
      edge_remaining <= head_entry[3:0];
    end else if (edge_valid) begin
      edge_bin <= edge_bin + 7'(VOTE_LANES);
      edge_remaining <= edge_remaining - 4'(VOTE_LANES);
    end
  end

  // Hand consecutive bins to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lane_valid <= '0;
      cycle_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < VOTE_LANES; lane++) begin
        lane_valid[lane] <= edge_valid && (edge_remaining > 4'(lane));
      end
      cycle_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      lane_bin[lane] <= edge_bin + 7'(lane);
    end
    cycle_pass <= edge_pass;
    cycle_last <= edge_last;
    cycle_dx <= edge_dx;
    cycle_dy <= edge_dy;
    cycle_x <= edge_x;
    cycle_y <= edge_y;
  end

  assign idle = !(capture_valid && capture_taken) && queue_empty && !edge_valid && !cycle_valid;

endmodule

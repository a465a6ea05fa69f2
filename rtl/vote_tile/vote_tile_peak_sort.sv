// Vote tile peak sort

module vote_tile_peak_sort #(
  parameter int GROUPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   in_stage_valid,
  input  logic                   in_final,
  input  logic [4:0]             in_column,
  input  logic [GROUPS-1:0]      in_valid,
  input  logic [GROUPS-1:0][7:0] in_count,
  input  logic [GROUPS-1:0][7:0] in_distance,
  output logic                   out_stage_valid,
  output logic                   out_final,
  output logic [4:0]             out_column,
  output logic [GROUPS-1:0]      out_valid,
  output logic [GROUPS-1:0][7:0] out_count,
  output logic [GROUPS-1:0][7:0] out_distance
);

  localparam int RANK_WIDTH = $clog2(GROUPS + 1);

  logic [RANK_WIDTH-1:0]    rank [GROUPS];
  logic [GROUPS-1:0]        sorted_valid;
  logic [GROUPS-1:0][7:0]   sorted_count;
  logic [GROUPS-1:0][7:0]   sorted_distance;

  // Rank the word's peaks by count, earlier distance first on a tie
  always_comb begin
    for (int target = 0; target < GROUPS; target++) begin
      rank[target] = '0;
      for (int other = 0; other < GROUPS; other++) begin
        if (other != target && in_valid[other]) begin
          if (in_count[other] > in_count[target] ||
              (in_count[other] == in_count[target] && other < target)) begin
            rank[target] = rank[target] + 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    sorted_valid = '0;
    sorted_count = '0;
    sorted_distance = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      for (int source = 0; source < GROUPS; source++) begin
        if (in_valid[source] && rank[source] == RANK_WIDTH'(slot)) begin
          sorted_valid[slot] = 1'b1;
          sorted_count[slot] = sorted_count[slot] | in_count[source];
          sorted_distance[slot] = sorted_distance[slot] | in_distance[source];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_stage_valid <= 1'b0;
      out_valid <= '0;
    end else begin
      out_stage_valid <= in_stage_valid;
      out_valid <= sorted_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_final <= in_final;
    out_column <= in_column;
    out_count <= sorted_count;
    out_distance <= sorted_distance;
  end

endmodule

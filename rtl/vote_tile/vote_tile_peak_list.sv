// Vote tile peak list

module vote_tile_peak_list #(
  parameter int GROUPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   frame_reset,
  input  logic                   pass_two_start,
  input  logic                   in_stage_valid,
  input  logic                   in_final,
  input  logic [4:0]             in_column,
  input  logic [GROUPS-1:0]      in_valid,
  input  logic [GROUPS-1:0][7:0] in_count,
  input  logic [GROUPS-1:0][7:0] in_distance,
  output logic [7:0]             entry_valid,
  output logic [7:0][7:0]        entry_count,
  output logic [7:0][4:0]        entry_column,
  output logic [7:0][7:0]        entry_distance,
  output logic                   scan_done
);

  logic [GROUPS-1:0] beats [8];
  logic [7:0]        merged_valid;
  logic [7:0][7:0]   merged_count;
  logic [7:0][4:0]   merged_column;
  logic [7:0][7:0]   merged_distance;

  // Compare every new peak with every entry
  // A new peak passes an entry only with a higher count, because the entry came earlier in
  // scan order. Both lists are sorted, so each row and column of this matrix is a thermometer.
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      for (int peak = 0; peak < GROUPS; peak++) begin
        beats[entry][peak] = in_valid[peak] &&
                             (!entry_valid[entry] || in_count[peak] > entry_count[entry]);
      end
    end
  end

  // Merge the two sorted lists and keep the first eight
  always_comb begin
    merged_valid = '0;
    merged_count = '0;
    merged_column = '0;
    merged_distance = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int entry = 0; entry <= slot; entry++) begin
        logic moved_here;
        if (slot - entry <= GROUPS) begin
          if (slot == entry) begin
            moved_here = !beats[entry][0];
          end else if (slot - entry == GROUPS) begin
            moved_here = beats[entry][GROUPS-1];
          end else begin
            moved_here = beats[entry][slot-entry-1] && !beats[entry][slot-entry];
          end
          if (moved_here) begin
            merged_valid[slot] = merged_valid[slot] | entry_valid[entry];
            merged_count[slot] = merged_count[slot] | entry_count[entry];
            merged_column[slot] = merged_column[slot] | entry_column[entry];
            merged_distance[slot] = merged_distance[slot] | entry_distance[entry];
          end
        end
      end
      for (int peak = 0; peak < GROUPS; peak++) begin
        logic placed_here;
        if (slot >= peak) begin
          if (slot == peak) begin
            placed_here = beats[0][peak];
          end else begin
            placed_here = !beats[slot-peak-1][peak] && beats[slot-peak][peak];
          end
          if (placed_here) begin
            merged_valid[slot] = 1'b1;
            merged_count[slot] = merged_count[slot] | in_count[peak];
            merged_column[slot] = merged_column[slot] | in_column;
            merged_distance[slot] = merged_distance[slot] | in_distance[peak];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || frame_reset) begin
      entry_valid <= '0;
    end else if (in_stage_valid) begin
      entry_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_stage_valid) begin
      entry_count <= merged_count;
      entry_column <= merged_column;
      entry_distance <= merged_distance;
    end
  end

  // Report the end of the scan until the frame moves on
  always_ff @(posedge clk) begin
    if (!rst_n || clear || frame_reset || pass_two_start) begin
      scan_done <= 1'b0;
    end else if (in_stage_valid && in_final) begin
      scan_done <= 1'b1;
    end
  end

endmodule

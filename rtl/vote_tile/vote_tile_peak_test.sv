// Vote tile peak test

module vote_tile_peak_test #(
  parameter int SUPPRESS = 1
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           flush,
  input  logic [1:0]                                     tile_id,
  input  logic [7:0]                                     floor_count,
  input  logic                                           word_valid,
  input  logic                                           word_final,
  input  logic [4:0]                                     word_column,
  input  logic [4:0]                                     word_index,
  input  logic [2:0][63:0]                               word_current,
  input  logic [2:0][8*SUPPRESS-1:0]                     word_tail,
  input  logic [2:0][8*SUPPRESS-1:0]                     word_ahead,
  output logic                                           candidate_stage_valid,
  output logic                                           candidate_final,
  output logic [4:0]                                     candidate_column,
  output logic [(8+SUPPRESS)/(SUPPRESS+1)-1:0]           candidate_valid,
  output logic [(8+SUPPRESS)/(SUPPRESS+1)-1:0][7:0]      candidate_count,
  output logic [(8+SUPPRESS)/(SUPPRESS+1)-1:0][7:0]      candidate_distance
);

  // Window layout
  // Each column is extended by SUPPRESS counts on either side. A window of 2*SUPPRESS+1 counts
  // is the maximum of a few power-of-two ranges, and the range maxima are shared by all eight
  // positions, so a wider window adds one maximum level per column.
  localparam int EXTENDED = 8 + 2 * SUPPRESS;
  localparam int WINDOW = 2 * SUPPRESS + 1;
  localparam int LEVELS = $clog2(WINDOW + 1) - 1;
  localparam int GROUP_SIZE = SUPPRESS + 1;
  localparam int GROUPS = (8 + SUPPRESS) / (SUPPRESS + 1);

  function automatic int range_count(input int length);
    int found;
    found = 0;
    for (int level = 7; level >= 0; level--) begin
      if (((length >> level) & 1) == 1) begin
        found++;
      end
    end
    return found;
  endfunction

  function automatic int range_level(input int length, input int index);
    int found;
    found = 0;
    for (int level = 7; level >= 0; level--) begin
      if (((length >> level) & 1) == 1) begin
        if (found == index) begin
          return level;
        end
        found++;
      end
    end
    return 0;
  endfunction

  function automatic int range_offset(input int length, input int index);
    int found;
    int offset;
    found = 0;
    offset = 0;
    for (int level = 7; level >= 0; level--) begin
      if (((length >> level) & 1) == 1) begin
        if (found == index) begin
          return offset;
        end
        found++;
        offset += 1 << level;
      end
    end
    return 0;
  endfunction

  localparam int WINDOW_RANGES = range_count(WINDOW);
  localparam int SIDE_RANGES = range_count(SUPPRESS);

  logic [7:0] extended [3][EXTENDED];
  logic [7:0] range_max [3][LEVELS+1][EXTENDED];

  logic                    test_valid;
  logic                    test_final;
  logic [4:0]              test_column;
  logic [4:0]              test_index;
  logic [7:0]              test_count [8];
  logic [7:0]              test_prev [8][WINDOW_RANGES];
  logic [7:0]              test_next [8][WINDOW_RANGES];
  logic [7:0]              test_below [8][SIDE_RANGES];
  logic [7:0]              test_above [8][SIDE_RANGES];

  logic                    prev_before;
  logic                    next_before;
  logic [7:0]              peak;
  logic [GROUPS-1:0]       group_found;
  logic [7:0]              group_count [GROUPS];
  logic [2:0]              group_offset [GROUPS];

  // Extend each column by the neighbouring words, zero beyond the column ends
  always_comb begin
    for (int column = 0; column < 3; column++) begin
      for (int index = 0; index < SUPPRESS; index++) begin
        extended[column][index] = (word_index == 5'd0) ? 8'd0 : word_tail[column][8*index +: 8];
        extended[column][SUPPRESS + 8 + index] = (word_index == 5'd31) ? 8'd0 :
                                                 word_ahead[column][8*index +: 8];
      end
      for (int index = 0; index < 8; index++) begin
        extended[column][SUPPRESS + index] = word_current[column][8*index +: 8];
      end
    end
  end

  // Form the shared range maxima
  always_comb begin
    for (int column = 0; column < 3; column++) begin
      for (int start = 0; start < EXTENDED; start++) begin
        range_max[column][0][start] = extended[column][start];
      end
      for (int level = 1; level <= LEVELS; level++) begin
        for (int start = 0; start < EXTENDED; start++) begin
          range_max[column][level][start] = 8'd0;
          if (start + (1 << level) <= EXTENDED) begin
            if (range_max[column][level-1][start + (1 << (level - 1))] > range_max[column][level-1][start]) begin
              range_max[column][level][start] = range_max[column][level-1][start + (1 << (level - 1))];
            end else begin
              range_max[column][level][start] = range_max[column][level-1][start];
            end
          end
        end
      end
    end
  end

  // Register each count with the range maxima of its window
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= word_valid;
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_position
    for (genvar range = 0; range < WINDOW_RANGES; range++) begin : g_window
      localparam int LEVEL = range_level(WINDOW, range);
      localparam int START = position + range_offset(WINDOW, range);
      always_ff @(posedge clk) begin
        test_prev[position][range] <= range_max[0][LEVEL][START];
        test_next[position][range] <= range_max[2][LEVEL][START];
      end
    end
    for (genvar range = 0; range < SIDE_RANGES; range++) begin : g_side
      localparam int LEVEL = range_level(SUPPRESS, range);
      localparam int BELOW = position + range_offset(SUPPRESS, range);
      localparam int ABOVE = position + SUPPRESS + 1 + range_offset(SUPPRESS, range);
      always_ff @(posedge clk) begin
        test_below[position][range] <= range_max[1][LEVEL][BELOW];
        test_above[position][range] <= range_max[1][LEVEL][ABOVE];
      end
    end
    always_ff @(posedge clk) begin
      test_count[position] <= extended[1][SUPPRESS + position];
    end
  end

  always_ff @(posedge clk) begin
    test_final <= word_final;
    test_column <= word_column;
    test_index <= word_index;
  end

  // Apply the peak rule
  // Neighbours before a count in scan order must be lower, those after it no higher. Across
  // the wrap, bin 127 lies after bin 0, so the outer columns swap roles there.
  assign prev_before = !(tile_id == 2'd0 && test_column == 5'd0);
  assign next_before = (tile_id == 2'd3 && test_column == 5'd31);

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic accepted;
      accepted = test_valid && (test_count[position] > floor_count);
      for (int range = 0; range < SIDE_RANGES; range++) begin
        accepted = accepted && (test_count[position] > test_below[position][range]);
        accepted = accepted && (test_count[position] >= test_above[position][range]);
      end
      for (int range = 0; range < WINDOW_RANGES; range++) begin
        accepted = accepted && (prev_before ? (test_count[position] > test_prev[position][range]) :
                                              (test_count[position] >= test_prev[position][range]));
        accepted = accepted && (next_before ? (test_count[position] > test_next[position][range]) :
                                              (test_count[position] >= test_next[position][range]));
      end
      peak[position] = accepted;
    end
  end

  // Keep the one possible peak of each group of SUPPRESS+1 neighbouring counts
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_found[group] = 1'b0;
      group_count[group] = '0;
      group_offset[group] = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        if (group * GROUP_SIZE + member < 8) begin
          if (peak[group * GROUP_SIZE + member]) begin
            group_found[group] = 1'b1;
            group_count[group] = group_count[group] | test_count[group * GROUP_SIZE + member];
            group_offset[group] = group_offset[group] | 3'(group * GROUP_SIZE + member);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      candidate_stage_valid <= 1'b0;
      candidate_valid <= '0;
    end else begin
      candidate_stage_valid <= test_valid;
      candidate_valid <= group_found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_final <= test_final;
    candidate_column <= test_column;
    for (int group = 0; group < GROUPS; group++) begin
      candidate_count[group] <= group_count[group];
      candidate_distance[group] <= {test_index, group_offset[group]};
    end
  end

endmodule

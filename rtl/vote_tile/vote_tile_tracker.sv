// Vote tile segment tracker

module vote_tile_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [11:0]        gap,
  input  logic               update_valid,
  input  logic [13:0]        update_position,
  input  logic [15:0]        update_reach_low,
  input  logic [15:0]        update_reach_high,
  input  logic [11:0]        update_x,
  input  logic [11:0]        update_y,
  input  logic               offer_first,
  input  logic               offer_second,
  output logic               busy,
  output logic               best_valid,
  output logic [14:0]        best_length,
  output logic [23:0]        best_start,
  output logic [23:0]        best_end,
  output logic [9:0]         best_run
);

  // Two open intervals of the position along the line
  logic [1:0]               open;
  logic signed [13:0]       low [2];
  logic signed [13:0]       high [2];
  logic [23:0]              low_point [2];
  logic [23:0]              high_point [2];
  logic [9:0]               run [2];

  // Update held for its compare and apply cycles
  logic                     compare_valid;
  logic                     apply_valid;
  logic signed [13:0]       position;
  logic signed [15:0]       reach_low;
  logic signed [15:0]       reach_high;
  logic [23:0]              point;

  // Comparisons registered between the two cycles
  logic [1:0]               near_low;
  logic [1:0]               near_high;
  logic [1:0]               extends_low;
  logic [1:0]               extends_high;
  logic [1:0]               reaches_low;
  logic [1:0]               reaches_high;
  logic [1:0]               beats_best;
  logic                     overlap_second_first;
  logic                     overlap_first_second;
  logic                     first_low_wins;
  logic                     second_low_wins;
  logic                     first_high_wins;
  logic                     second_high_wins;
  logic                     retire_first;

  logic [14:0]              length [2];

  logic                     inside_first;
  logic                     inside_second;
  logic                     take_first;
  logic                     take_second;
  logic                     merge_into_first;
  logic                     merge_into_second;
  logic                     no_interval;
  logic                     start_first;
  logic                     start_second;
  logic                     retire;
  logic                     retire_index;
  logic signed [13:0]       extended_low [2];
  logic signed [13:0]       extended_high [2];
  logic [23:0]              extended_low_point [2];
  logic [23:0]              extended_high_point [2];
  logic [9:0]               extended_run [2];
  logic [10:0]              run_sum;
  logic [9:0]               merged_run;

  // Hold the update
  // The dispatcher never sends one slot in two consecutive cycles, so the update register stays
  // stable through the apply cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      compare_valid <= 1'b0;
      apply_valid <= 1'b0;
    end else begin
      compare_valid <= update_valid;
      apply_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      position <= $signed(update_position);
      reach_low <= $signed(update_reach_low);
      reach_high <= $signed(update_reach_high);
      point <= {update_y, update_x};
    end
  end

  // Compare the update with both intervals
  // The update comes with the position minus and plus the gap. The tests between the two
  // intervals are each the sign of one sum, so that no adder output feeds a second carry chain.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      length[index] = 15'(16'(high[index]) - 16'(low[index]));
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      near_low[index] <= 16'(low[index]) <= reach_high;
      near_high[index] <= reach_low <= 16'(high[index]);
      extends_low[index] <= position < low[index];
      extends_high[index] <= position > high[index];
      reaches_low[index] <= position <= low[index];
      reaches_high[index] <= position >= high[index];
      beats_best[index] <= !best_valid || (length[index] > best_length);
    end
    overlap_second_first <= $signed(17'(low[1]) - 17'(high[0]) - {5'd0, gap} - 17'd1) < 17'sd0;
    overlap_first_second <= $signed(17'(low[0]) - 17'(high[1]) - {5'd0, gap} - 17'd1) < 17'sd0;
    first_low_wins <= low[0] <= low[1];
    second_low_wins <= low[1] <= low[0];
    first_high_wins <= high[0] >= high[1];
    second_high_wins <= high[1] >= high[0];
    retire_first <= run[0] < run[1];
  end

  // Decide the update
  assign inside_first = open[0] && near_low[0] && near_high[0];
  assign inside_second = open[1] && near_low[1] && near_high[1];
  assign take_first = apply_valid && inside_first;
  assign take_second = apply_valid && !inside_first && inside_second;
  assign merge_into_first = take_first && open[1] && (overlap_second_first || near_low[1]) &&
                            (overlap_first_second || near_high[1]);
  assign merge_into_second = take_second && open[0] && (overlap_first_second || near_low[0]) &&
                             (overlap_second_first || near_high[0]);
  assign no_interval = apply_valid && !inside_first && !inside_second;
  assign start_first = no_interval && !open[0];
  assign start_second = no_interval && open[0] && !open[1];
  assign retire = no_interval && open[0] && open[1];
  assign retire_index = !retire_first;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      extended_low[index] = extends_low[index] ? position : low[index];
      extended_low_point[index] = extends_low[index] ? point : low_point[index];
      extended_high[index] = extends_high[index] ? position : high[index];
      extended_high_point[index] = extends_high[index] ? point : high_point[index];
      extended_run[index] = (run[index] == 10'd1023) ? 10'd1023 : run[index] + 10'd1;
    end
    run_sum = 11'(run[0]) + 11'(run[1]) + 11'd1;
    merged_run = run_sum[10] ? 10'd1023 : run_sum[9:0];
  end

  // Apply the update to the intervals
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      open <= '0;
    end else begin
      if (merge_into_first || start_second || (retire && retire_index)) begin
        open[1] <= !merge_into_first;
      end
      if (merge_into_second || start_first || (retire && !retire_index)) begin
        open[0] <= !merge_into_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      if (merge_into_first && !(first_low_wins || reaches_low[1])) begin
        low[0] <= low[1];
        low_point[0] <= low_point[1];
      end else begin
        low[0] <= extended_low[0];
        low_point[0] <= extended_low_point[0];
      end
      if (merge_into_first && !(first_high_wins || reaches_high[1])) begin
        high[0] <= high[1];
        high_point[0] <= high_point[1];
      end else begin
        high[0] <= extended_high[0];
        high_point[0] <= extended_high_point[0];
      end
      run[0] <= merge_into_first ? merged_run : extended_run[0];
    end else if (start_first || (retire && !retire_index)) begin
      low[0] <= position;
      high[0] <= position;
      low_point[0] <= point;
      high_point[0] <= point;
      run[0] <= 10'd1;
    end

    if (take_second) begin
      if (merge_into_second && !(second_low_wins || reaches_low[0])) begin
        low[1] <= low[0];
        low_point[1] <= low_point[0];
      end else begin
        low[1] <= extended_low[1];
        low_point[1] <= extended_low_point[1];
      end
      if (merge_into_second && !(second_high_wins || reaches_high[0])) begin
        high[1] <= high[0];
        high_point[1] <= high_point[0];
      end else begin
        high[1] <= extended_high[1];
        high_point[1] <= extended_high_point[1];
      end
      run[1] <= merge_into_second ? merged_run : extended_run[1];
    end else if (start_second || (retire && retire_index)) begin
      low[1] <= position;
      high[1] <= position;
      low_point[1] <= point;
      high_point[1] <= point;
      run[1] <= 10'd1;
    end
  end

  // Offer a closed interval to the best record
  // An interval retired by an update is offered in its apply cycle. The end-of-pass offers come
  // two cycles apart, so each sees the comparison with the best record it may have changed.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
    end else if ((retire && beats_best[retire_index]) ||
                 (!apply_valid && offer_first && open[0] && beats_best[0]) ||
                 (!apply_valid && offer_second && open[1] && beats_best[1])) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (retire && beats_best[retire_index]) begin
      best_length <= length[retire_index];
      best_start <= low_point[retire_index];
      best_end <= high_point[retire_index];
      best_run <= run[retire_index];
    end else if (!apply_valid && offer_first && open[0] && beats_best[0]) begin
      best_length <= length[0];
      best_start <= low_point[0];
      best_end <= high_point[0];
      best_run <= run[0];
    end else if (!apply_valid && offer_second && open[1] && beats_best[1]) begin
      best_length <= length[1];
      best_start <= low_point[1];
      best_end <= high_point[1];
      best_run <= run[1];
    end
  end

  assign busy = compare_valid || apply_valid;

endmodule

// Vote tile position units

module vote_tile_positions (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic [1:0]         tile_id,
  input  logic [11:0]        center_x,
  input  logic [11:0]        center_y,
  input  logic [2:0]         pos_shift,
  input  logic [11:0]        gap,
  input  logic [7:0][4:0]    peak_column,
  input  logic [2:0]         unit_valid,
  input  logic [2:0][2:0]    unit_slot,
  input  logic [11:0]        unit_x,
  input  logic [11:0]        unit_y,
  output logic [2:0]         record_valid,
  output logic [2:0][11:0]   record_data,
  output logic [2:0]         record_drop,
  output logic [7:0]         track_valid,
  output logic [7:0][13:0]   track_position,
  output logic [7:0][15:0]   track_reach_low,
  output logic [7:0][15:0]   track_reach_high,
  output logic [11:0]        track_x,
  output logic [11:0]        track_y,
  output logic               idle
);

  // The three units work on one queue entry at a time, so they share the point.
  logic [2:0]          start_valid;
  logic [2:0]          start_track;
  logic [2:0][2:0]     start_slot;
  logic [11:0]         start_x;
  logic [11:0]         start_y;

  logic [2:0]          coeff_valid;
  logic [2:0]          coeff_track;
  logic [2:0][2:0]     coeff_slot;
  logic [2:0][11:0]    coeff_cos;
  logic [2:0][11:0]    coeff_sin;
  logic signed [12:0]  coeff_dx;
  logic signed [12:0]  coeff_dy;
  logic [11:0]         coeff_x;
  logic [11:0]         coeff_y;

  logic [2:0]          product_valid;
  logic [2:0]          product_track;
  logic [2:0][2:0]     product_slot;
  logic [2:0][19:0]    product_dy_low;
  logic [2:0][18:0]    product_dy_high;
  logic [2:0][19:0]    product_dx_low;
  logic [2:0][18:0]    product_dx_high;
  logic [11:0]         product_x;
  logic [11:0]         product_y;

  logic [2:0]          along_valid;
  logic [2:0]          along_track;
  logic [2:0][2:0]     along_slot;
  logic [2:0][13:0]    along_position;
  logic [11:0]         along_x;
  logic [11:0]         along_y;
  logic signed [25:0]  along_raw [3];
  logic [2:0][13:0]    scaled;
  logic [2:0]          in_range;

  logic [2:0]          final_track;
  logic [2:0][7:0]     final_slot_select;
  logic [2:0][13:0]    final_position;
  logic [2:0][15:0]    final_reach_low;
  logic [2:0][15:0]    final_reach_high;

  // Take the dispatched matches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= '0;
      start_track <= '0;
    end else begin
      start_valid <= unit_valid;
      start_track <= flush ? '0 : unit_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= unit_slot;
    start_x <= unit_x;
    start_y <= unit_y;
  end

  // Look up the coefficients of the peak bin and offset the point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_valid <= '0;
      coeff_track <= '0;
    end else begin
      coeff_valid <= start_valid;
      coeff_track <= flush ? '0 : start_track;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 3; unit++) begin
      coeff_slot[unit] <= start_slot[unit];
      coeff_cos[unit] <= fpd_coeff_pkg::cos_coeff({tile_id, peak_column[start_slot[unit]]});
      coeff_sin[unit] <= fpd_coeff_pkg::sin_coeff({tile_id, peak_column[start_slot[unit]]});
    end
    coeff_dx <= $signed({1'b0, start_x}) - $signed({1'b0, center_x});
    coeff_dy <= $signed({1'b0, start_y}) - $signed({1'b0, center_y});
    coeff_x <= start_x;
    coeff_y <= start_y;
  end

  // Multiply by the coefficient halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_track <= '0;
    end else begin
      product_valid <= coeff_valid;
      product_track <= flush ? '0 : coeff_track;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 3; unit++) begin
      product_slot[unit] <= coeff_slot[unit];
      product_dy_low[unit] <= coeff_dy * $signed({1'b0, coeff_cos[unit][5:0]});
      product_dy_high[unit] <= coeff_dy * $signed(coeff_cos[unit][11:6]);
      product_dx_low[unit] <= coeff_dx * $signed({1'b0, coeff_sin[unit][5:0]});
      product_dx_high[unit] <= coeff_dx * $signed(coeff_sin[unit][11:6]);
    end
    product_x <= coeff_x;
    product_y <= coeff_y;
  end

  // Form the position along the line
  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      along_raw[unit] = (26'($signed(product_dy_high[unit])) <<< 6) + 26'($signed(product_dy_low[unit])) -
                        (26'($signed(product_dx_high[unit])) <<< 6) - 26'($signed(product_dx_low[unit]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      along_valid <= '0;
      along_track <= '0;
    end else begin
      along_valid <= product_valid;
      along_track <= flush ? '0 : product_track;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 3; unit++) begin
      along_slot[unit] <= product_slot[unit];
      along_position[unit] <= 14'(along_raw[unit] >>> 10);
    end
    along_x <= product_x;
    along_y <= product_y;
  end

  // Scale to a position bin and drop bins outside 0..511
  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      scaled[unit] = $signed(along_position[unit]) >>> pos_shift;
      in_range[unit] = (scaled[unit][13:8] == '0) || (scaled[unit][13:8] == '1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_drop <= '0;
      final_track <= '0;
    end else begin
      record_valid <= along_valid & in_range;
      record_drop <= along_valid & ~in_range;
      final_track <= flush ? '0 : along_track;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 3; unit++) begin
      record_data[unit] <= {~scaled[unit][8], scaled[unit][7:0], along_slot[unit]};
      final_position[unit] <= along_position[unit];
      final_reach_low[unit] <= 16'($signed(along_position[unit])) - 16'({4'd0, gap});
      final_reach_high[unit] <= 16'($signed(along_position[unit])) + 16'({4'd0, gap});
      for (int slot = 0; slot < 8; slot++) begin
        final_slot_select[unit][slot] <= (along_slot[unit] == 3'(slot));
      end
    end
    track_x <= along_x;
    track_y <= along_y;
  end

  // Route each update to the tracker of its slot
  // The position is sent with the gap already taken off and added, so that the tracker's
  // interval tests are plain comparisons.
  always_comb begin
    track_valid = '0;
    track_position = '0;
    track_reach_low = '0;
    track_reach_high = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int unit = 0; unit < 3; unit++) begin
        if (final_track[unit] && final_slot_select[unit][slot]) begin
          track_valid[slot] = 1'b1;
          track_position[slot] = track_position[slot] | final_position[unit];
          track_reach_low[slot] = track_reach_low[slot] | final_reach_low[unit];
          track_reach_high[slot] = track_reach_high[slot] | final_reach_high[unit];
        end
      end
    end
  end

  assign idle = !(|start_valid) && !(|coeff_valid) && !(|product_valid) && !(|along_valid) &&
                !(|record_valid) && !(|record_drop) && !(|final_track);

endmodule

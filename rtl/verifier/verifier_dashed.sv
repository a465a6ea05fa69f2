// Dashed side search

module verifier_dashed
  import fpd_coeff_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  arm_bin,
  input  logic [11:0] point_x,
  input  logic [11:0] point_y,
  input  logic [4:0]  exclude_a,
  input  logic [4:0]  exclude_b,
  input  logic [3:0]  angle_tol,
  input  logic [11:0] center_x,
  input  logic [11:0] center_y,
  input  logic [2:0]  dist_shift,

  output logic [4:0]  read_index,
  input  logic        read_present,
  input  logic [6:0]  read_bin,
  input  logic [7:0]  read_distance,

  output logic        active,
  output logic        done,
  output logic        found,
  output logic [4:0]  found_line
);

  localparam int DEPTH = 8;

  logic               issuing;
  logic [4:0]         index;
  logic [3:0]         drain_count;
  logic               draining;

  logic signed [12:0] offset_x;
  logic signed [12:0] offset_y;

  logic               fetch_valid;
  logic [4:0]         fetch_line;
  logic               fetch_present;
  logic [6:0]         fetch_bin;
  logic [7:0]         fetch_distance;

  logic [6:0]         bin_delta;
  logic               parallel;

  logic               table_valid;
  logic               table_candidate;
  logic [4:0]         table_line;
  logic [7:0]         table_distance;
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;

  logic               partial_valid;
  logic               partial_candidate;
  logic [4:0]         partial_line;
  logic [7:0]         partial_distance;
  logic signed [14:0] cos_digit [6];
  logic signed [14:0] sin_digit [6];

  logic               slice_valid;
  logic               slice_candidate;
  logic [4:0]         slice_line;
  logic [7:0]         slice_distance;
  logic signed [16:0] cos_slice [3];
  logic signed [16:0] sin_slice [3];

  logic               term_valid;
  logic               term_candidate;
  logic [4:0]         term_line;
  logic [7:0]         term_distance;
  logic signed [25:0] term_x;
  logic signed [25:0] term_y;

  logic               rho_valid;
  logic               rho_candidate;
  logic [4:0]         rho_line;
  logic [7:0]         rho_distance;
  logic signed [25:0] rho_raw;

  logic               bin_valid;
  logic               bin_candidate;
  logic [4:0]         bin_line;
  logic [7:0]         bin_distance;
  logic signed [16:0] distance_full;
  logic signed [15:0] rho_shifted;

  logic signed [9:0]  distance_error;
  logic               hit;

  assign active = issuing | draining;
  assign read_index = index;

  // Issue lines 0..31 once, then let the pipeline drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      draining <= 1'b0;
      index <= 5'd0;
      drain_count <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        issuing <= 1'b1;
        index <= 5'd0;
      end else if (issuing) begin
        index <= index + 5'd1;
        if (index == 5'd31) begin
          issuing <= 1'b0;
          draining <= 1'b1;
          drain_count <= 4'd0;
        end
      end else if (draining) begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'(DEPTH)) begin
          draining <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Offsets of the far end from the centre
  always_ff @(posedge clk) begin
    if (start) begin
      offset_x <= $signed({1'b0, point_x}) - $signed({1'b0, center_x});
      offset_y <= $signed({1'b0, point_y}) - $signed({1'b0, center_y});
    end
  end

  // Stage 1: fetch line p
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    fetch_line <= index;
    fetch_present <= read_present;
    fetch_bin <= read_bin;
    fetch_distance <= read_distance;
  end

  // Stage 2: parallel test and coefficient lookup
  assign bin_delta = fetch_bin - arm_bin;
  assign parallel = ($signed(bin_delta) <= $signed({3'd0, angle_tol}))
                    & ($signed(bin_delta) >= -$signed({3'd0, angle_tol}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_candidate <= fetch_present & parallel & (fetch_line != exclude_a) & (fetch_line != exclude_b);
    table_line <= fetch_line;
    table_distance <= fetch_distance;
    table_cos <= cos_coeff(fetch_bin);
    table_sin <= sin_coeff(fetch_bin);
  end

  // Stage 3: one partial product per 2-bit coefficient digit, the top digit signed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_candidate <= table_candidate;
    partial_line <= table_line;
    partial_distance <= table_distance;
    for (int digit = 0; digit < 5; digit++) begin
      cos_digit[digit] <= (table_cos[2*digit] ? 15'(offset_x) : 15'sd0) + (table_cos[2*digit+1] ? (15'(offset_x) <<< 1) : 15'sd0);
      sin_digit[digit] <= (table_sin[2*digit] ? 15'(offset_y) : 15'sd0) + (table_sin[2*digit+1] ? (15'(offset_y) <<< 1) : 15'sd0);
    end
    cos_digit[5] <= (table_cos[10] ? 15'(offset_x) : 15'sd0) - (table_cos[11] ? (15'(offset_x) <<< 1) : 15'sd0);
    sin_digit[5] <= (table_sin[10] ? 15'(offset_y) : 15'sd0) - (table_sin[11] ? (15'(offset_y) <<< 1) : 15'sd0);
  end

  // Stage 4: 4-bit slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_candidate <= partial_candidate;
    slice_line <= partial_line;
    slice_distance <= partial_distance;
    for (int slice = 0; slice < 3; slice++) begin
      cos_slice[slice] <= 17'(cos_digit[2*slice]) + (17'(cos_digit[2*slice+1]) <<< 2);
      sin_slice[slice] <= 17'(sin_digit[2*slice]) + (17'(sin_digit[2*slice+1]) <<< 2);
    end
  end

  // Stage 5: one product per offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_candidate <= slice_candidate;
    term_line <= slice_line;
    term_distance <= slice_distance;
    term_x <= 26'(cos_slice[0]) + (26'(cos_slice[1]) <<< 4) + (26'(cos_slice[2]) <<< 8);
    term_y <= 26'(sin_slice[0]) + (26'(sin_slice[1]) <<< 4) + (26'(sin_slice[2]) <<< 8);
  end

  // Stage 6: rho_raw
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rho_valid <= 1'b0;
    end else begin
      rho_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    rho_candidate <= term_candidate;
    rho_line <= term_line;
    rho_distance <= term_distance;
    rho_raw <= term_x + term_y;
  end

  // Stage 7: distance bin
  assign rho_shifted = 16'(rho_raw >>> (5'd10 + {2'd0, dist_shift}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= rho_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_candidate <= rho_candidate;
    bin_line <= rho_line;
    bin_distance <= rho_distance;
    distance_full <= 17'(rho_shifted) + 17'sd128;
  end

  // Stage 8: range and tolerance test, first hit in line order
  assign distance_error = $signed({1'b0, distance_full[8:0]}) - $signed({2'b0, bin_distance});
  assign hit = bin_valid & bin_candidate & (distance_full[16:8] == 9'd0)
               & (distance_error <= 10'sd1) & (distance_error >= -10'sd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      found_line <= 5'd0;
    end else if (start) begin
      found <= 1'b0;
      found_line <= 5'd0;
    end else if (hit && !found) begin
      found <= 1'b1;
      found_line <= bin_line;
    end
  end

endmodule

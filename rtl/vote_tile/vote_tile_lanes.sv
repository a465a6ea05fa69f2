// Vote tile lanes

module vote_tile_lanes #(
  parameter int VOTE_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic [2:0]                 dist_shift,
  input  logic [VOTE_LANES-1:0]      in_valid,
  input  logic [VOTE_LANES-1:0][6:0] in_bin,
  input  logic                       in_cycle_valid,
  input  logic                       in_pass,
  input  logic                       in_last,
  input  logic signed [12:0]         in_dx,
  input  logic signed [12:0]         in_dy,
  input  logic [11:0]                in_x,
  input  logic [11:0]                in_y,
  output logic [VOTE_LANES-1:0]      out_valid,
  output logic [VOTE_LANES-1:0][6:0] out_bin,
  output logic [VOTE_LANES-1:0][7:0] out_distance,
  output logic [VOTE_LANES-1:0][7:0] out_bank,
  output logic                       out_cycle_valid,
  output logic                       out_pass,
  output logic                       out_last,
  output logic [11:0]                out_x,
  output logic [11:0]                out_y,
  output logic                       idle
);

  // Coefficient stage
  logic [VOTE_LANES-1:0]              coeff_valid;
  logic [VOTE_LANES-1:0][6:0]         coeff_bin;
  logic [VOTE_LANES-1:0][11:0]        coeff_cos;
  logic [VOTE_LANES-1:0][11:0]        coeff_sin;
  logic                               coeff_cycle_valid;
  logic                               coeff_pass;
  logic                               coeff_last;
  logic signed [12:0]                 coeff_dx;
  logic signed [12:0]                 coeff_dy;
  logic [11:0]                        coeff_x;
  logic [11:0]                        coeff_y;

  // Partial product stage
  logic [VOTE_LANES-1:0]              product_valid;
  logic [VOTE_LANES-1:0][6:0]         product_bin;
  logic [VOTE_LANES-1:0][19:0]        product_dx_low;
  logic [VOTE_LANES-1:0][18:0]        product_dx_high;
  logic [VOTE_LANES-1:0][19:0]        product_dy_low;
  logic [VOTE_LANES-1:0][18:0]        product_dy_high;
  logic                               product_cycle_valid;
  logic                               product_pass;
  logic                               product_last;
  logic [11:0]                        product_x;
  logic [11:0]                        product_y;

  // Distance stage
  logic [VOTE_LANES-1:0]              rho_valid;
  logic [VOTE_LANES-1:0][6:0]         rho_bin;
  logic [VOTE_LANES-1:0][13:0]        rho_value;
  logic                               rho_cycle_valid;
  logic                               rho_pass;
  logic                               rho_last;
  logic [11:0]                        rho_x;
  logic [11:0]                        rho_y;
  logic signed [25:0]                 rho_raw [VOTE_LANES];
  logic [VOTE_LANES-1:0][13:0]        scaled;

  // Look up the angle coefficients
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      coeff_valid <= '0;
      coeff_cycle_valid <= 1'b0;
    end else begin
      coeff_valid <= in_valid;
      coeff_cycle_valid <= in_cycle_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      coeff_bin[lane] <= in_bin[lane];
      coeff_cos[lane] <= fpd_coeff_pkg::cos_coeff(in_bin[lane]);
      coeff_sin[lane] <= fpd_coeff_pkg::sin_coeff(in_bin[lane]);
    end
    coeff_pass <= in_pass;
    coeff_last <= in_last;
    coeff_dx <= in_dx;
    coeff_dy <= in_dy;
    coeff_x <= in_x;
    coeff_y <= in_y;
  end

  // Multiply by the coefficient halves
  // Each 12-bit coefficient is split into a signed upper and an unsigned lower six bits, so
  // that one stage holds only a 13x6 product and the next stage adds the four.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      product_valid <= '0;
      product_cycle_valid <= 1'b0;
    end else begin
      product_valid <= coeff_valid;
      product_cycle_valid <= coeff_cycle_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      product_bin[lane] <= coeff_bin[lane];
      product_dx_low[lane] <= coeff_dx * $signed({1'b0, coeff_cos[lane][5:0]});
      product_dx_high[lane] <= coeff_dx * $signed(coeff_cos[lane][11:6]);
      product_dy_low[lane] <= coeff_dy * $signed({1'b0, coeff_sin[lane][5:0]});
      product_dy_high[lane] <= coeff_dy * $signed(coeff_sin[lane][11:6]);
    end
    product_pass <= coeff_pass;
    product_last <= coeff_last;
    product_x <= coeff_x;
    product_y <= coeff_y;
  end

  // Add the products and drop the fraction
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rho_valid <= '0;
      rho_cycle_valid <= 1'b0;
    end else begin
      rho_valid <= product_valid;
      rho_cycle_valid <= product_cycle_valid;
    end
  end

  always_comb begin
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      rho_raw[lane] = (26'($signed(product_dx_high[lane])) <<< 6) + 26'($signed(product_dx_low[lane])) +
                      (26'($signed(product_dy_high[lane])) <<< 6) + 26'($signed(product_dy_low[lane]));
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      rho_value[lane] <= 14'(rho_raw[lane] >>> 10);
      rho_bin[lane] <= product_bin[lane];
    end
    rho_pass <= product_pass;
    rho_last <= product_last;
    rho_x <= product_x;
    rho_y <= product_y;
  end

  // Scale to a distance bin and drop bins outside 0..255
  always_comb begin
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      scaled[lane] = $signed(rho_value[lane]) >>> dist_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= '0;
      out_cycle_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < VOTE_LANES; lane++) begin
        out_valid[lane] <= rho_valid[lane] && (scaled[lane][13:7] == '0 || scaled[lane][13:7] == '1);
      end
      out_cycle_valid <= rho_cycle_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VOTE_LANES; lane++) begin
      out_distance[lane] <= {~scaled[lane][7], scaled[lane][6:0]};
      out_bin[lane] <= rho_bin[lane];
      for (int bank = 0; bank < 8; bank++) begin
        out_bank[lane][bank] <= (rho_bin[lane][2:0] == 3'(bank));
      end
    end
    out_pass <= rho_pass;
    out_last <= rho_last;
    out_x <= rho_x;
    out_y <= rho_y;
  end

  assign idle = !coeff_cycle_valid && !product_cycle_valid && !rho_cycle_valid && !out_cycle_valid;

endmodule

// Lag multiply-accumulate unit

module verifier_lag_mac (
  input  logic        clk,
  input  logic        clear,
  input  logic [7:0]  sample_q,
  input  logic [7:0]  lagged,
  output logic [24:0] sum
);

  logic [7:0]  lagged_q;
  logic [11:0] product_low;
  logic [11:0] product_high;
  logic [15:0] product;
  logic [16:0] low_next;
  logic [15:0] sum_low;
  logic        carry;
  logic [8:0]  sum_high;

  // Stage 1: lagged operand, in step with the shared sample register
  always_ff @(posedge clk) begin
    lagged_q <= lagged;
  end

  // Stage 2: two 8x4 partial products
  always_ff @(posedge clk) begin
    product_low <= sample_q * lagged_q[3:0];
    product_high <= sample_q * lagged_q[7:4];
  end

  // Stage 3: product
  always_ff @(posedge clk) begin
    product <= {4'd0, product_low} + {product_high, 4'd0};
  end

  // Stage 4: accumulate in two halves; the carry reaches the upper half a cycle later
  assign low_next = {1'b0, sum_low} + {1'b0, product};

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_low <= 16'd0;
      carry <= 1'b0;
      sum_high <= 9'd0;
    end else begin
      sum_low <= low_next[15:0];
      carry <= low_next[16];
      sum_high <= sum_high + {8'd0, carry};
    end
  end

  assign sum = {sum_high, sum_low};

endmodule

// Sequential restoring divider

module verifier_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        short_dividend,
  input  logic [24:0] dividend,
  input  logic [10:0] divisor,
  output logic        done,
  output logic [24:0] quotient
);

  logic        running;
  logic [4:0]  step;
  logic [24:0] remaining;
  logic [10:0] divisor_q;
  logic [10:0] remainder;
  logic [11:0] trial;
  logic [11:0] difference;

  // One quotient bit per cycle, most significant first
  assign trial = {remainder, remaining[24]};
  assign difference = trial - {1'b0, divisor_q};

  // An 11-bit dividend skips the 14 leading steps, whose quotient bits are zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      step <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= short_dividend ? 5'd14 : 5'd0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd24) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= short_dividend ? {dividend[10:0], 14'd0} : dividend;
      divisor_q <= divisor;
      remainder <= 11'd0;
      quotient <= 25'd0;
    end else if (running) begin
      remaining <= {remaining[23:0], 1'b0};
      if (!difference[11]) begin
        remainder <= difference[10:0];
        quotient <= {quotient[23:0], 1'b1};
      end else begin
        remainder <= trial[10:0];
        quotient <= {quotient[23:0], 1'b0};
      end
    end
  end

endmodule

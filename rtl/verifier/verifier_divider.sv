// Sequential restoring divider

module verifier_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [20:0] dividend,
  input  logic [6:0]  divisor,
  output logic        done,
  output logic [20:0] quotient
);

  logic        running;
  logic [4:0]  step;
  logic [20:0] remaining;
  logic [6:0]  divisor_q;
  logic [6:0]  remainder;
  logic [7:0]  trial;
  logic [7:0]  difference;

  // One quotient bit per cycle, most significant first
  assign trial = {remainder, remaining[20]};
  assign difference = trial - {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      step <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= 5'd0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd20) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= dividend;
      divisor_q <= divisor;
      remainder <= 7'd0;
      quotient <= 21'd0;
    end else if (running) begin
      remaining <= {remaining[19:0], 1'b0};
      if (!difference[7]) begin
        remainder <= difference[6:0];
        quotient <= {quotient[19:0], 1'b1};
      end else begin
        remainder <= trial[6:0];
        quotient <= {quotient[19:0], 1'b0};
      end
    end
  end

endmodule

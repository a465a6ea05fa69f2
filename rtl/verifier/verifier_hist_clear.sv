// Histogram clear sequencer

module verifier_hist_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic       idle,
  output logic       active,
  output logic [7:0] address,
  output logic       pending,
  output logic       start
);

  assign start = pending & !active & idle;

  // Hold a request until the position pipelines are empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else if (request) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // Write zero to every word of every bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      address <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      address <= 8'd0;
    end else if (active) begin
      address <= address + 8'd1;
      if (address == 8'hFF) begin
        active <= 1'b0;
      end
    end
  end

endmodule

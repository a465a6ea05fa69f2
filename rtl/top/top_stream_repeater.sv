// Valid/ready repeater stage

module top_stream_repeater #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             output_free;
  logic             accept;

  // Take ready from the skid flag alone, so that it is a register output
  assign in_ready = !skid_valid;
  assign accept = in_valid & !skid_valid;
  assign output_free = !out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (accept) begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && accept) begin
      skid_data <= in_data;
    end
  end

  assign empty = !out_valid;

endmodule

// Two-port 128x64 register file model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Return X for the bits that a write to the same word changes in this cycle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          rdata_out[bit_index] <= wmask_in[bit_index] ? 1'bx : memory[raddr_in][bit_index];
        end
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index]) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

endmodule

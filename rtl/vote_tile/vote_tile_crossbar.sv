// Vote tile lane to bank crossbar

module vote_tile_crossbar #(
  parameter int VOTE_LANES = 4
) (
  input  logic [VOTE_LANES-1:0]      lane_valid,
  input  logic [VOTE_LANES-1:0][6:0] lane_bin,
  input  logic [VOTE_LANES-1:0][7:0] lane_bank,
  input  logic [VOTE_LANES-1:0][7:0] lane_distance,
  output logic [7:0]                 bank_valid,
  output logic [7:0][6:0]            bank_address,
  output logic [7:0][2:0]            bank_byte
);

  // Steer each vote to the bank of its angle bin
  // Lanes carry consecutive bins, so no two lanes meet at one bank.
  always_comb begin
    bank_valid = '0;
    bank_address = '0;
    bank_byte = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < VOTE_LANES; lane++) begin
        if (lane_valid[lane] && lane_bank[lane][bank]) begin
          bank_valid[bank] = 1'b1;
          bank_address[bank] = bank_address[bank] | {lane_bin[lane][4:3], lane_distance[lane][7:3]};
          bank_byte[bank] = bank_byte[bank] | lane_distance[lane][2:0];
        end
      end
    end
  end

endmodule

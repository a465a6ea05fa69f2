// Vote tile accumulator bank

module vote_tile_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        vote_valid,
  input  logic [6:0]  vote_address,
  input  logic [2:0]  vote_byte,
  input  logic        scan_read,
  input  logic [6:0]  scan_address,
  input  logic        clear_request,
  input  logic [6:0]  clear_request_address,
  output logic [63:0] read_data,
  output logic        idle
);

  function automatic logic [7:0] saturating_increment(input logic [7:0] count);
    logic [7:0] carry;
    for (int index = 0; index < 8; index++) begin
      carry[index] = &(count | ~8'((1 << index) - 1));
    end
    return (&count) ? 8'hFF : (count ^ carry);
  endfunction

  logic        read_enable;
  logic [6:0]  read_address;
  logic        read_vote;
  logic [7:0]  read_byte_select;

  logic        write_vote;
  logic [6:0]  write_vote_address;
  logic [7:0]  write_byte_select;
  logic [7:0]  forward_select;
  logic [7:0]  forward_count;

  logic        clear_active;
  logic [6:0]  clear_address;
  logic [63:0] incremented;
  logic [7:0]  selected_count;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Register the read request at the bank
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_enable <= 1'b0;
      read_vote <= 1'b0;
    end else begin
      read_enable <= vote_valid || scan_read;
      read_vote <= vote_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= scan_read ? scan_address : vote_address;
    for (int index = 0; index < 8; index++) begin
      read_byte_select[index] <= (vote_byte == 3'(index));
    end
  end

  // Move the vote to the write stage
  // A vote that reads the word written by the vote just ahead gets X from the macro in that
  // byte, so the byte is taken from the forwarding register instead.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_vote <= 1'b0;
      forward_select <= '0;
    end else begin
      write_vote <= read_vote;
      forward_select <= (read_vote && write_vote && read_address == write_vote_address) ?
                        write_byte_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_vote_address <= read_address;
    write_byte_select <= read_byte_select;
  end

  // Keep a local copy of the clear sweep
  // Each bank registers the sweep itself, because the clear select fans out to every write data
  // and mask pin of its macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
    end else begin
      clear_active <= clear_request;
    end
  end

  always_ff @(posedge clk) begin
    clear_address <= clear_request_address;
  end

  // Increment every byte and write only the selected one
  // The forwarding register already holds the count plus one, so the path from the macro
  // outputs to its write data pins is one incrementer and one multiplexer.
  always_comb begin
    selected_count = '0;
    for (int index = 0; index < 8; index++) begin
      incremented[8*index +: 8] = forward_select[index] ? forward_count :
                                  saturating_increment(read_data[8*index +: 8]);
      if (write_byte_select[index]) begin
        selected_count = selected_count | read_data[8*index +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_vote) begin
      forward_count <= (|(forward_select & write_byte_select)) ? saturating_increment(forward_count) :
                                                                saturating_increment(saturating_increment(selected_count));
    end
  end

  // Share the write port with the clear sweep
  always_comb begin
    write_enable = clear_active || write_vote;
    write_address = clear_active ? clear_address : write_vote_address;
    write_data = clear_active ? '0 : incremented;
    for (int index = 0; index < 8; index++) begin
      write_mask[8*index +: 8] = {8{clear_active || write_byte_select[index]}};
    end
  end

  sram_1r1w_128x64 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  assign idle = !read_vote && !write_vote;

endmodule

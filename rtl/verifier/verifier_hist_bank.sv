// Histogram bank

module verifier_hist_bank #(
  parameter logic [2:0] SLOT = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  head_valid,
  input  logic [143:0] head_data,
  input  logic         update_enable,
  output logic [11:0]  grant,
  output logic         busy,
  output logic         stages_busy,

  input  logic         clear_active,
  input  logic [7:0]   clear_address,

  input  logic         stream_read,
  input  logic [7:0]   stream_address,
  output logic [63:0]  read_word
);

  logic [11:0] request;
  logic [3:0]  tile_request;
  logic [1:0]  round_robin;
  logic [1:0]  winner_tile;
  logic        winner_valid;
  logic [11:0] lane_first;
  logic        grant_allowed;
  logic        grant_any;
  logic [8:0]  grant_position;
  logic [7:0]  grant_address;

  logic        read_valid;
  logic [7:0]  read_address;
  logic [2:0]  read_byte;
  logic        fetch_valid;
  logic [7:0]  fetch_address;
  logic [2:0]  fetch_byte;
  logic        write_valid;

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] sram_data;
  logic        forward;
  logic [63:0] fetched_word;

  logic [7:0]  count_old;
  logic [7:0]  count_new;
  logic [63:0] merged_word;

  // Requests of the lane heads for this slot
  for (genvar lane = 0; lane < 12; lane++) begin : g_request
    assign request[lane] = head_valid[lane] & (head_data[12*lane +: 3] == SLOT);
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile_request
    assign tile_request[tile] = |request[3*tile +: 3];
  end

  // Round-robin among tiles, lowest lane first within a tile
  always_comb begin
    logic [1:0] candidate;
    winner_tile = 2'd0;
    winner_valid = 1'b0;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate = round_robin + 2'(offset);
      if (tile_request[candidate]) begin
        winner_tile = candidate;
        winner_valid = 1'b1;
      end
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_lane_first
    assign lane_first[3*tile] = request[3*tile];
    assign lane_first[3*tile + 1] = request[3*tile + 1] & !request[3*tile];
    assign lane_first[3*tile + 2] = request[3*tile + 2] & !request[3*tile + 1] & !request[3*tile];
  end

  // A read may not land on a write slot, which follows its read by two cycles
  assign grant_allowed = update_enable & !clear_active & !stream_read & !fetch_valid;
  assign grant_any = winner_valid & grant_allowed;

  for (genvar lane = 0; lane < 12; lane++) begin : g_grant
    assign grant[lane] = grant_allowed & lane_first[lane] & (winner_tile == 2'(lane / 3));
  end

  always_comb begin
    grant_position = 9'd0;
    for (int lane = 0; lane < 12; lane++) begin
      grant_position = grant_position | ({9{lane_first[lane] & (winner_tile == 2'(lane / 3))}} & head_data[12*lane + 3 +: 9]);
    end
  end

  assign grant_address = {winner_tile, grant_position[8:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (grant_any) begin
      round_robin <= winner_tile + 2'd1;
    end
  end

  // Update pipeline: read, fetch and modify, write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= grant_any;
      fetch_valid <= read_valid;
      write_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= grant_address;
    read_byte <= grant_position[2:0];
    fetch_address <= read_address;
    fetch_byte <= read_byte;
  end

  assign busy = read_valid | fetch_valid | write_valid;
  assign stages_busy = read_valid | fetch_valid;

  // Take the word being written when this read met the write of the update just before it
  assign forward = port_enable & port_write & (port_address == fetch_address);
  assign fetched_word = forward ? port_data : sram_data;

  // Increment the selected count, saturating at 255
  assign count_old = fetched_word[8*fetch_byte +: 8];
  assign count_new = (count_old == 8'hFF) ? count_old : count_old + 8'd1;

  always_comb begin
    merged_word = fetched_word;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (fetch_byte == 3'(byte_index)) begin
        merged_word[8*byte_index +: 8] = count_new;
      end
    end
  end

  // Memory port, driven from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= clear_active | stream_read | fetch_valid | grant_any;
      port_write <= clear_active | (fetch_valid & !stream_read);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      port_address <= clear_address;
      port_data <= '0;
    end else if (stream_read) begin
      port_address <= stream_address;
    end else if (fetch_valid) begin
      port_address <= fetch_address;
      port_data <= merged_word;
    end else if (grant_any) begin
      port_address <= grant_address;
    end
  end

  sram_sp_256x64 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (port_data),
    .read_data    (sram_data)
  );

  // The macro holds its read data until the next access, which the stream relies on
  assign read_word = sram_data;

endmodule

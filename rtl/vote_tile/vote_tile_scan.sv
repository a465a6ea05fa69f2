// Vote tile peak scan reader

module vote_tile_scan #(
  parameter int SUPPRESS = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           flush,
  input  logic [1:0]                     tile_id,
  input  logic                           start,
  output logic [7:0]                     read_request,
  output logic [7:0][6:0]                read_address,
  input  logic [7:0][63:0]               read_data,
  output logic                           ring_prev_out_valid,
  output logic [63:0]                    ring_prev_out_data,
  input  logic                           ring_prev_in_valid,
  input  logic [63:0]                    ring_prev_in_data,
  output logic                           ring_next_out_valid,
  output logic [63:0]                    ring_next_out_data,
  input  logic                           ring_next_in_valid,
  input  logic [63:0]                    ring_next_in_data,
  output logic                           word_valid,
  output logic                           word_final,
  output logic [4:0]                     word_column,
  output logic [4:0]                     word_index,
  output logic [2:0][63:0]               word_current,
  output logic [2:0][8*SUPPRESS-1:0]     word_tail,
  output logic [2:0][8*SUPPRESS-1:0]     word_ahead
);

  localparam int TAIL_BITS = 8 * SUPPRESS;

  logic        wrap_next;
  logic        wrap_prev;

  logic        send_active;
  logic [9:0]  send_step;
  logic        local_active_early;
  logic [9:0]  local_step_early;
  logic        local_active;
  logic [9:0]  local_step;

  logic [4:0]  local_column;
  logic [4:0]  local_word;
  logic [4:0]  prev_column;
  logic [4:0]  next_column;
  logic        send_next;
  logic        send_prev;
  logic [4:0]  send_word;

  logic        fetch_valid;
  logic [9:0]  fetch_step;
  logic        data_valid;
  logic [9:0]  data_step;
  logic [7:0]  select_prev;
  logic [7:0]  select_current;
  logic [7:0]  select_next;
  logic        fetch_send_next;
  logic        fetch_send_prev;
  logic        data_send_next;
  logic        data_send_prev;

  logic [63:0] column_prev;
  logic [63:0] column_current;
  logic [63:0] column_next;

  logic        ring_prev_valid;
  logic [63:0] ring_prev_word;
  logic        ring_next_valid;
  logic [63:0] ring_next_word;

  logic        stage_valid;
  logic        stage_final;
  logic [4:0]  stage_column;
  logic [4:0]  stage_word;
  logic [2:0][63:0] stage_data;
  logic [2:0][63:0] stage_effective;

  assign wrap_next = (tile_id == 2'd3);
  assign wrap_prev = (tile_id == 2'd0);

  // Step through the outgoing columns two steps ahead of the local reads
  // Words for the ring are read two steps early, so that after the three link registers they
  // meet the local words of the same step at the first column stage.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      send_active <= 1'b0;
      send_step <= '0;
      local_active_early <= 1'b0;
      local_active <= 1'b0;
    end else begin
      if (start) begin
        send_active <= 1'b1;
        send_step <= '0;
      end else if (send_active) begin
        send_step <= send_step + 1'b1;
        if (send_step == 10'd1023) begin
          send_active <= 1'b0;
        end
      end
      local_active_early <= send_active;
      local_active <= local_active_early;
    end
  end

  always_ff @(posedge clk) begin
    local_step_early <= send_step;
    local_step <= local_step_early;
  end

  // Read three columns, and the outgoing column where the local banks leave room
  assign local_column = local_step[9:5];
  assign local_word = local_step[4:0];
  assign prev_column = local_column - 5'd1;
  assign next_column = local_column + 5'd1;
  assign send_next = send_active && (send_step[9:5] == 5'd0);
  assign send_prev = send_active && (send_step[9:5] == 5'd31);
  assign send_word = send_step[4:0];

  always_comb begin
    read_request = '0;
    read_address = '0;
    if (local_active) begin
      read_request[local_column[2:0]] = 1'b1;
      read_address[local_column[2:0]] = {local_column[4:3], local_word};
      if (local_column != 5'd0) begin
        read_request[prev_column[2:0]] = 1'b1;
        read_address[prev_column[2:0]] = {prev_column[4:3], local_word};
      end
      if (local_column != 5'd31) begin
        read_request[next_column[2:0]] = 1'b1;
        read_address[next_column[2:0]] = {next_column[4:3], local_word};
      end
    end
    if (send_next) begin
      read_request[7] = 1'b1;
      read_address[7] = {2'd3, wrap_next ? ~send_word : send_word};
    end
    if (send_prev) begin
      read_request[0] = 1'b1;
      read_address[0] = {2'd0, wrap_prev ? ~send_word : send_word};
    end
  end

  // Follow the reads to the macro outputs
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
      fetch_send_next <= 1'b0;
      fetch_send_prev <= 1'b0;
      data_send_next <= 1'b0;
      data_send_prev <= 1'b0;
    end else begin
      fetch_valid <= local_active;
      data_valid <= fetch_valid;
      fetch_send_next <= send_next;
      fetch_send_prev <= send_prev;
      data_send_next <= fetch_send_next;
      data_send_prev <= fetch_send_prev;
    end
  end

  always_ff @(posedge clk) begin
    fetch_step <= local_step;
    data_step <= fetch_step;
    for (int bank = 0; bank < 8; bank++) begin
      select_current[bank] <= (fetch_step[7:5] == 3'(bank));
      select_prev[bank] <= (fetch_step[7:5] - 3'd1 == 3'(bank));
      select_next[bank] <= (fetch_step[7:5] + 3'd1 == 3'(bank));
    end
  end

  always_comb begin
    column_prev = '0;
    column_current = '0;
    column_next = '0;
    for (int bank = 0; bank < 8; bank++) begin
      column_prev = column_prev | ({64{select_prev[bank]}} & read_data[bank]);
      column_current = column_current | ({64{select_current[bank]}} & read_data[bank]);
      column_next = column_next | ({64{select_next[bank]}} & read_data[bank]);
    end
  end

  // Send the boundary columns, mirrored on the wrap links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_next_out_valid <= 1'b0;
      ring_prev_out_valid <= 1'b0;
    end else begin
      ring_next_out_valid <= data_send_next;
      ring_prev_out_valid <= data_send_prev;
    end
  end

  always_ff @(posedge clk) begin
    if (data_send_next) begin
      for (int count = 0; count < 8; count++) begin
        ring_next_out_data[8*count +: 8] <= wrap_next ? read_data[7][8*(7-count) +: 8] :
                                                       read_data[7][8*count +: 8];
      end
    end
    if (data_send_prev) begin
      for (int count = 0; count < 8; count++) begin
        ring_prev_out_data[8*count +: 8] <= wrap_prev ? read_data[0][8*(7-count) +: 8] :
                                                       read_data[0][8*count +: 8];
      end
    end
  end

  // Register the ring inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_prev_valid <= 1'b0;
      ring_next_valid <= 1'b0;
    end else begin
      ring_prev_valid <= ring_prev_in_valid;
      ring_next_valid <= ring_next_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_prev_word <= ring_prev_in_data;
    ring_next_word <= ring_next_in_data;
  end

  // Column stage
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_final <= (data_step == 10'd1023);
    stage_column <= data_step[9:5];
    stage_word <= data_step[4:0];
    stage_data[0] <= column_prev;
    stage_data[1] <= column_current;
    stage_data[2] <= column_next;
  end

  // Take the edge columns from the ring
  always_comb begin
    stage_effective = stage_data;
    if (stage_column == 5'd0) begin
      stage_effective[0] = ring_prev_valid ? ring_prev_word : '0;
    end
    if (stage_column == 5'd31) begin
      stage_effective[2] = ring_next_valid ? ring_next_word : '0;
    end
  end

  // Hold the word under test and the tail of the word before it
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_final <= stage_final;
    word_column <= stage_column;
    word_index <= stage_word;
    word_current <= stage_effective;
    for (int column = 0; column < 3; column++) begin
      word_tail[column] <= word_current[column][63 -: TAIL_BITS];
    end
  end

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      word_ahead[column] = stage_effective[column][TAIL_BITS-1:0];
    end
  end

endmodule

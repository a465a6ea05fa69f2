// Segment line table

module verifier_line_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   seg_valid,
  output logic [3:0]   seg_ready,
  input  logic [383:0] seg_data,
  input  logic [3:0]   solid_frac,
  input  logic         collect_enable,
  input  logic         restart,
  output logic         all_in,
  output logic         started,

  input  logic [4:0]   read_index,
  output logic         read_present,
  output logic         read_solid,
  output logic [6:0]   read_bin,
  output logic [7:0]   read_distance,
  output logic [11:0]  read_start_x,
  output logic [11:0]  read_start_y,
  output logic [11:0]  read_end_x,
  output logic [11:0]  read_end_y,
  output logic [9:0]   read_length,

  input  logic [6:0]   register_address,
  output logic [31:0]  register_data
);

  logic [3:0]   in_valid;
  logic [95:0]  in_data [4];
  logic [3:0]   received [4];
  logic [3:0]   outstanding [4];

  logic [13:0]  product [4];
  logic [3:0]   record_solid;

  logic [31:0]  written;
  logic [31:0]  present;
  logic [31:0]  solid;
  logic [6:0]   bin [32];
  logic [7:0]   distance [32];
  logic [7:0]   peak_count [32];
  logic [11:0]  start_x [32];
  logic [11:0]  start_y [32];
  logic [11:0]  end_x [32];
  logic [11:0]  end_y [32];
  logic [9:0]   length [32];
  logic [9:0]   run [32];

  logic [6:0]   register_address_q;
  logic [4:0]   register_line;
  logic [31:0]  register_word;

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile

    // Register the stream first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[tile] <= 1'b0;
      end else begin
        in_valid[tile] <= seg_valid[tile] & seg_ready[tile];
      end
    end

    always_ff @(posedge clk) begin
      in_data[tile] <= seg_data[96*tile +: 96];
    end

    // Count records; a transfer may still be in flight while ready is high
    assign outstanding[tile] = received[tile] + {3'd0, in_valid[tile]} + {3'd0, seg_ready[tile]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        received[tile] <= 4'd0;
        seg_ready[tile] <= 1'b0;
      end else if (restart) begin
        received[tile] <= 4'd0;
        seg_ready[tile] <= 1'b0;
      end else begin
        if (in_valid[tile]) begin
          received[tile] <= received[tile] + 4'd1;
        end
        seg_ready[tile] <= collect_enable & (outstanding[tile] < 4'd8);
      end
    end

    // Judge the record as it is stored, so that a read never sees its fields with the old solid bit
    assign product[tile] = (solid_frac[0] ? {4'd0, in_data[tile][85:76]} : 14'd0)
                           + (solid_frac[1] ? {3'd0, in_data[tile][85:76], 1'b0} : 14'd0)
                           + (solid_frac[2] ? {2'd0, in_data[tile][85:76], 2'd0} : 14'd0)
                           + (solid_frac[3] ? {1'b0, in_data[tile][85:76], 3'd0} : 14'd0);
    assign record_solid[tile] = in_data[tile][3] & in_data[tile][4] & ({in_data[tile][95:86], 4'd0} >= product[tile]);

  end

  // Store each record at line 8k + slot
  for (genvar line = 0; line < 32; line++) begin : g_line
    localparam int TILE = line / 8;
    localparam logic [2:0] SLOT = 3'(line % 8);

    logic store;

    assign store = in_valid[TILE] & (in_data[TILE][2:0] == SLOT);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[line] <= 1'b0;
      end else if (store) begin
        written[line] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (store) begin
        present[line] <= in_data[TILE][3];
        bin[line] <= in_data[TILE][11:5];
        distance[line] <= in_data[TILE][19:12];
        peak_count[line] <= in_data[TILE][27:20];
        start_x[line] <= in_data[TILE][39:28];
        start_y[line] <= in_data[TILE][51:40];
        end_x[line] <= in_data[TILE][63:52];
        end_y[line] <= in_data[TILE][75:64];
        length[line] <= in_data[TILE][85:76];
        run[line] <= in_data[TILE][95:86];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        solid[line] <= 1'b0;
      end else if (store) begin
        solid[line] <= record_solid[TILE];
      end
    end
  end

  // All 32 records stored
  always_comb begin
    all_in = 1'b1;
    started = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      if (received[tile] != 4'd8 || in_valid[tile]) begin
        all_in = 1'b0;
      end
      if (received[tile] != 4'd0 || in_valid[tile]) begin
        started = 1'b1;
      end
    end
  end

  // Verification read port
  assign read_present = present[read_index];
  assign read_solid = solid[read_index];
  assign read_bin = bin[read_index];
  assign read_distance = distance[read_index];
  assign read_start_x = start_x[read_index];
  assign read_start_y = start_y[read_index];
  assign read_end_x = end_x[read_index];
  assign read_end_y = end_y[read_index];
  assign read_length = length[read_index];

  // Register read port; a line not yet written reads as zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_address_q <= 7'd0;
    end else begin
      register_address_q <= register_address;
    end
  end

  assign register_line = register_address_q[4:0];

  always_comb begin
    case (register_address_q[6:5])
      2'd0: register_word = {present[register_line], 7'd0, peak_count[register_line], 1'b0, bin[register_line], distance[register_line]};
      2'd1: register_word = {run[register_line][7:0], start_y[register_line], start_x[register_line]};
      2'd2: register_word = {solid[register_line], 5'd0, run[register_line][9:8], end_y[register_line], end_x[register_line]};
      default: register_word = {22'd0, length[register_line]};
    endcase
  end

  assign register_data = written[register_line] ? register_word : 32'd0;

endmodule

// Verifier line table testbench

`timescale 1ns / 1ps

module verifier_line_table_tb;

  localparam int SOLID_FRAC = 12;
  localparam int STORE_EDGES = 1;
  localparam int WATCH_CYCLES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   seg_valid = '0;
  logic [3:0]   seg_ready;
  logic [383:0] seg_data = '0;
  logic         restart = 1'b0;
  logic         all_in;
  logic         started;
  logic         read_present;
  logic         read_solid;
  logic [6:0]   read_bin;
  logic [7:0]   read_distance;
  logic [11:0]  read_start_x;
  logic [11:0]  read_start_y;
  logic [11:0]  read_end_x;
  logic [11:0]  read_end_y;
  logic [9:0]   read_length;
  logic [6:0]   register_address = '0;
  logic [31:0]  register_data;

  verifier_line_table dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_data         (seg_data),
    .solid_frac       (4'(SOLID_FRAC)),
    .collect_enable   (1'b1),
    .restart          (restart),
    .all_in           (all_in),
    .started          (started),
    .read_index       (5'd0),
    .read_present     (read_present),
    .read_solid       (read_solid),
    .read_bin         (read_bin),
    .read_distance    (read_distance),
    .read_start_x     (read_start_x),
    .read_start_y     (read_start_y),
    .read_end_x       (read_end_x),
    .read_end_y       (read_end_y),
    .read_length      (read_length),
    .register_address (register_address),
    .register_data    (register_data)
  );

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // Segment record of the tile stream, slot in [2:0]
  function automatic logic [95:0] record(input int slot, input int run, input int length, input int x, input int y);
    return {10'(run), 10'(length), 12'(y), 12'(x), 12'(y + 7), 12'(x + 5), 8'(run / 2), 8'(slot + 100), 7'(slot + 40),
            1'b1, 1'b1, 3'(slot)};
  endfunction

  // Word of a LINE register for a record, as the register map gives it
  function automatic logic [31:0] line_word(input logic [95:0] value, input int word);
    logic solid;
    solid = value[3] & value[4] & (int'(value[95:86]) * 16 >= int'(value[85:76]) * SOLID_FRAC);
    case (word)
      0: return {value[3], 7'd0, value[27:20], 1'b0, value[11:5], value[19:12]};
      1: return {value[93:86], value[51:40], value[39:28]};
      2: return {solid, 5'd0, value[95:94], value[75:64], value[63:52]};
      default: return {22'd0, value[85:76]};
    endcase
  endfunction

  // Send one record on tile 0 and watch one word of its line around the transfer
  task automatic replace_line(input logic [95:0] value, input int word, input logic [31:0] old_word);
    logic [31:0] new_word;
    int edge_count;
    int first_new;
    new_word = line_word(value, word);
    register_address = 7'(32 * word + int'(value[2:0]));
    @(negedge clk);
    seg_data[95:0] = value;
    seg_valid[0] = 1'b1;
    do begin
      @(posedge clk);
    end while (!seg_ready[0]);
    @(negedge clk);
    seg_valid[0] = 1'b0;
    first_new = -1;
    for (edge_count = 0; edge_count < WATCH_CYCLES; edge_count++) begin
      if (register_data === new_word) begin
        if (first_new < 0) begin
          first_new = edge_count;
        end
      end else if (register_data !== old_word || first_new >= 0) begin
        fail($sformatf("word %0d of line %0d reads %08h %0d edges after the transfer, old %08h new %08h", word,
                       value[2:0], register_data, edge_count, old_word, new_word));
      end
      @(negedge clk);
    end

    // Start a new frame, as the table takes 8 records of each tile per frame
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;

    if (first_new != STORE_EDGES) begin
      fail($sformatf("word %0d of line %0d took the new record %0d edges after the transfer, expected %0d", word,
                     value[2:0], first_new, STORE_EDGES));
    end
    $display("word %0d of line %0d: %08h to %08h, %0d edges after the transfer", word, value[2:0], old_word,
             new_word, first_new);
  endtask

  initial begin
    logic [95:0] solid_record;
    logic [95:0] broken_record;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Alternate a solid record and one without a run on line 3, reading each word in turn
    solid_record = record(3, 120, 59, 1988, 2088);
    broken_record = record(3, 0, 10, 0, 0);
    replace_line(solid_record, 2, 32'd0);
    for (int word = 0; word < 4; word++) begin
      replace_line(broken_record, word, line_word(solid_record, word));
      replace_line(solid_record, word, line_word(broken_record, word));
    end

    if (errors == 0) begin
      $display("bench: PASS");
    end else begin
      $display("bench: FAIL (%0d errors)", errors);
      $error("verifier_line_table_tb failed");
    end
    $finish;
  end

endmodule

// Register port crossing testbench

`timescale 1ns / 1ps

module top_register_crossing_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        core_rst_n;
  logic        port_core_rst_n;
  logic        port_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        request_level;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_level;
  logic [31:0] acknowledge_data;
  logic        config_write;
  logic [7:0]  config_address;
  logic [31:0] config_write_data;
  logic [31:0] config_read_data;
  logic [6:0]  sts_line_addr;
  logic [31:0] sts_line_data;
  logic        snapshot_take = 1'b0;
  logic [11:0] snapshot_cx;
  logic [11:0] snapshot_cy;
  logic [2:0]  snapshot_dist_shift;
  logic [2:0]  snapshot_pos_shift;
  logic [7:0]  snapshot_floor;
  logic [11:0] snapshot_gap;
  logic [3:0]  snapshot_solid_frac;
  logic [3:0]  snapshot_angle_tol;
  logic [7:0]  snapshot_corner_radius;
  logic [3:0]  snapshot_fall_frac;

  logic [3:0]  state_code = 4'd5;
  logic        frame_in_progress = 1'b1;
  logic        verifier_busy = 1'b0;
  logic [15:0] discard_count = 16'h1234;
  logic [15:0] frame_count = 16'hBEEF;

  int errors = 0;
  int acks_seen = 0;

  // Core clock 1.0 ns, register clock about 5 ns and unrelated to it
  realtime clk_half_period = 0.5;
  always #(clk_half_period) clk = !clk;
  always #2.493 reg_clk = !reg_clk;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_port_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (port_rst_n)
  );

  reset_sync u_port_core_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (port_core_rst_n)
  );

  top_register_port u_register_port (
    .reg_clk           (reg_clk),
    .rst_n             (port_rst_n),
    .core_rst_n        (port_core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .acknowledge_data  (acknowledge_data)
  );

  top_register_file u_register_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .acknowledge_data  (acknowledge_data),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_read_data  (config_read_data),
    .state_code        (state_code),
    .frame_in_progress (frame_in_progress),
    .verifier_busy     (verifier_busy),
    .discard_count     (discard_count),
    .frame_count       (frame_count),
    .sts_line_addr     (sts_line_addr),
    .sts_line_data     (sts_line_data)
  );

  top_config_registers u_config (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .write_enable           (config_write),
    .address                (config_address),
    .write_data             (config_write_data),
    .read_data              (config_read_data),
    .snapshot_take          (snapshot_take),
    .snapshot_cx            (snapshot_cx),
    .snapshot_cy            (snapshot_cy),
    .snapshot_dist_shift    (snapshot_dist_shift),
    .snapshot_pos_shift     (snapshot_pos_shift),
    .snapshot_floor         (snapshot_floor),
    .snapshot_gap           (snapshot_gap),
    .snapshot_solid_frac    (snapshot_solid_frac),
    .snapshot_angle_tol     (snapshot_angle_tol),
    .snapshot_corner_radius (snapshot_corner_radius),
    .snapshot_fall_frac     (snapshot_fall_frac)
  );

  // Line table stand-in: a registered table read combinationally
  function automatic logic [31:0] line_word(input logic [6:0] address);
    return {address, 1'b1, ~address, 3'b101, address, 7'h2A};
  endfunction

  assign sts_line_data = line_word(sts_line_addr);

  // Expected value of a read from the register map
  function automatic logic [31:0] expected_line(input logic [7:0] address);
    logic [1:0] block;
    block = address[7:5] == 3'd2 ? 2'd0 : address[7:5] == 3'd3 ? 2'd1 : address[7:5] == 3'd4 ? 2'd2 : 2'd3;
    return line_word({block, address[4:0]});
  endfunction

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: read %08h, expected %08h", what, seen, wanted);
      errors++;
    end
  endtask

  // Port monitor: acknowledge is one cycle, data is zero outside it. The acknowledge
  // seen at an edge rose at the edge before, so under rst_n it may be seen only at the
  // first edge after rst_n falls.
  logic ack_last = 1'b0;
  int   core_reset_edges = 0;
  always @(posedge reg_clk) begin
    if (reg_ack) begin
      acks_seen++;
      if (ack_last) begin
        $display("FAIL reg_ack high for two cycles at %0t", $time);
        errors++;
      end
      if (!reg_rst_n || core_reset_edges > 0) begin
        $display("FAIL reg_ack during a reset at %0t", $time);
        errors++;
      end
    end else if (reg_rdata !== 32'd0) begin
      $display("FAIL reg_rdata %08h outside the acknowledge at %0t", reg_rdata, $time);
      errors++;
    end
    ack_last = reg_ack;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
  end

  // Requester: holds the fields until reg_ack; keep_request leaves reg_req high for the next access
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, input bit keep_request = 0);
    int cycles;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 400) begin
        $display("FAIL no acknowledge for address %02h", address);
        errors++;
        break;
      end
    end while (!reg_ack);
    read_value = reg_rdata;
    if (!keep_request) begin
      reg_req <= 1'b0;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_check(input string what, input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    access(1'b0, address, 32'hDEAD_BEEF, value);
    check(what, value, wanted);
  endtask

  logic [31:0] value;
  int          latency;
  int          start_acks;
  realtime     start_time;

  initial begin
    $display("register crossing: reset values");
    repeat (3) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    read_check("CENTER reset", 8'h00, 32'h0800_0800);
    read_check("SHIFT reset", 8'h01, 32'h0000_0003);
    read_check("FLOOR reset", 8'h02, 32'h0000_0010);
    read_check("GAP reset", 8'h03, 32'h0000_0004);
    read_check("VERIFY reset", 8'h04, 32'h8006_020C);
    read_check("STATUS", 8'h08, 32'h0000_0105);
    read_check("DISCARDS", 8'h09, 32'h0000_1234);
    read_check("FRAMES", 8'h0A, 32'h0000_BEEF);

    $display("register crossing: latency");
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 8'h02;
    latency = 0;
    do begin
      @(posedge reg_clk);
      latency++;
    end while (!reg_ack);
    reg_req <= 1'b0;
    $display("FIGURE register_read_latency_reg_clk %0d", latency);
    check("FLOOR latency read", reg_rdata, 32'h10);

    $display("register crossing: access period back to back");
    start_time = $realtime;
    for (int index = 0; index < 10; index++) begin
      access(1'b0, 8'h02, 32'h0, value, index != 9);
    end
    $display("FIGURE register_access_period_reg_clk %.1f", ($realtime - start_time) / 10.0 / 4.986);

    $display("register crossing: writes and read back");
    write_register(8'h00, 32'hFFFF_FFFF);
    read_check("CENTER fields", 8'h00, 32'h0FFF_0FFF);
    write_register(8'h00, 32'h0123_0456);
    write_register(8'h01, 32'hFFFF_FF75);
    write_register(8'h02, 32'h0000_0021);
    write_register(8'h03, 32'h0000_0ABC);
    write_register(8'h04, 32'h5A3C_0F09);
    read_check("CENTER", 8'h00, 32'h0123_0456);
    read_check("SHIFT", 8'h01, 32'h0000_0075);
    read_check("FLOOR", 8'h02, 32'h0000_0021);
    read_check("GAP", 8'h03, 32'h0000_0ABC);
    read_check("VERIFY", 8'h04, 32'h503C_0F09);

    $display("register crossing: read-only and unmapped addresses");
    write_register(8'h08, 32'hFFFF_FFFF);
    write_register(8'h09, 32'hFFFF_FFFF);
    write_register(8'h05, 32'hFFFF_FFFF);
    write_register(8'h41, 32'hFFFF_FFFF);
    read_check("STATUS after write", 8'h08, 32'h0000_0105);
    read_check("DISCARDS after write", 8'h09, 32'h0000_1234);
    read_check("unmapped 05", 8'h05, 32'h0);
    read_check("unmapped 0B", 8'h0B, 32'h0);
    read_check("unmapped 3F", 8'h3F, 32'h0);
    read_check("unmapped C0", 8'hC0, 32'h0);
    read_check("unmapped FF", 8'hFF, 32'h0);
    read_check("CENTER unchanged", 8'h00, 32'h0123_0456);

    $display("register crossing: line table");
    for (int address = 8'h40; address <= 8'hBF; address += 7) begin
      read_check($sformatf("LINE %02h", address), 8'(address), expected_line(8'(address)));
    end
    read_check("LINE BF", 8'hBF, expected_line(8'hBF));

    $display("register crossing: back-to-back without an idle cycle");
    access(1'b1, 8'h02, 32'h77, value, 1);
    access(1'b0, 8'h02, 32'h0, value, 1);
    check("FLOOR back-to-back", value, 32'h77);
    access(1'b1, 8'h03, 32'h123, value, 1);
    access(1'b0, 8'h00, 32'h0, value, 1);
    check("CENTER back-to-back", value, 32'h0123_0456);
    access(1'b0, 8'h03, 32'h0, value, 0);
    check("GAP back-to-back", value, 32'h123);

    $display("register crossing: snapshot holds through later writes");
    @(posedge clk);
    snapshot_take <= 1'b1;
    @(posedge clk);
    snapshot_take <= 1'b0;
    write_register(8'h02, 32'h99);
    write_register(8'h00, 32'h0001_0002);
    @(posedge clk);
    check("snapshot floor", 32'(snapshot_floor), 32'h77);
    check("snapshot cx", 32'(snapshot_cx), 32'h456);
    check("snapshot cy", 32'(snapshot_cy), 32'h123);
    check("snapshot pos_shift", 32'(snapshot_pos_shift), 32'h7);
    check("snapshot fall_frac", 32'(snapshot_fall_frac), 32'h5);

    $display("register crossing: reg_rst_n alone at several points of a write");
    for (int delay = 0; delay < 12; delay++) begin
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 8'h03;
      reg_wdata <= 32'(12'h200 + delay);
      repeat (delay) @(posedge reg_clk);
      #1.1;
      reg_rst_n = 1'b0;
      #0.1;
      if (reg_ack) begin
        $display("FAIL reg_ack high while reg_rst_n is asserted");
        errors++;
      end
      reg_req <= 1'b0;
      repeat (3) @(posedge reg_clk);
      #0.7;
      reg_rst_n = 1'b1;
      // Request in the first cycle after the reset ends
      access(1'b0, 8'h03, 32'h0, value);
      if (value !== 32'h123 && value !== 32'(12'h200 + delay)) begin
        $display("FAIL GAP after port reset at delay %0d: %08h", delay, value);
        errors++;
      end
      read_check("FLOOR after port reset", 8'h02, 32'h99);
    end

    $display("register crossing: rst_n alone with a write pending");
    for (int delay = 0; delay < 8; delay++) begin
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 8'h02;
      reg_wdata <= 32'(8'h40 + delay);
      @(negedge reg_clk);
      start_acks = acks_seen;
      repeat (delay) @(posedge reg_clk);
      #0.3;
      if (acks_seen != start_acks) begin
        $display("FAIL write acknowledged too early at delay %0d", delay);
        errors++;
      end
      rst_n = 1'b0;
      repeat (40) @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      do @(posedge reg_clk); while (!reg_ack);
      reg_req <= 1'b0;
      @(posedge reg_clk);
      // The write, still requested, lands after the reset values
      read_check($sformatf("FLOOR after core reset, delay %0d", delay), 8'h02, 32'(8'h40 + delay));
      read_check("CENTER after core reset", 8'h00, 32'h0800_0800);
    end

    $display("register crossing: rst_n while the acknowledge is crossing back");
    for (int delay = 0; delay < 12; delay++) begin
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 8'h03;
      reg_wdata <= 32'(12'h300 + delay);
      @(negedge reg_clk);
      start_acks = acks_seen;
      do @(posedge clk); while (!acknowledge_level);
      repeat (delay) @(posedge clk);
      #0.2;
      if (acks_seen != start_acks) begin
        reg_req <= 1'b0;
        @(posedge reg_clk);
        read_check("GAP acknowledged before the core reset", 8'h03, 32'(12'h300 + delay));
        continue;
      end
      rst_n = 1'b0;
      repeat (40) @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      do @(posedge reg_clk); while (!reg_ack);
      reg_req <= 1'b0;
      @(posedge reg_clk);
      read_check($sformatf("GAP repeated after core reset, delay %0d", delay), 8'h03, 32'(12'h300 + delay));
    end

    $display("register crossing: read pending across rst_n");
    write_register(8'h03, 32'h0555);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 8'h03;
    @(negedge reg_clk);
    rst_n = 1'b0;
    start_acks = acks_seen;
    repeat (100) @(posedge clk);
    if (acks_seen != start_acks) begin
      $display("FAIL read completed while the core was in reset");
      errors++;
    end
    rst_n = 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    check("GAP read across reset", reg_rdata, 32'h4);
    reg_req <= 1'b0;

    $display("register crossing: request held in the first cycle after rst_n ends");
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 8'h01;
    @(posedge clk);
    rst_n = 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    check("SHIFT right after reset", reg_rdata, 32'h3);
    reg_req <= 1'b0;

    // The handshake does not rely on the ratio of the clocks: repeat the port
    // resets with a core clock far slower than reg_clk
    $display("register crossing: reg_rst_n alone with a slow core clock");
    write_register(8'h02, 32'h99);
    write_register(8'h03, 32'h123);
    clk_half_period = 11.5;
    for (int delay = 0; delay < 24; delay++) begin
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 8'h03;
      reg_wdata <= 32'(12'h400 + delay);
      repeat (delay) @(posedge reg_clk);
      #1.1;
      reg_rst_n = 1'b0;
      reg_req <= 1'b0;
      @(posedge reg_clk);
      #0.7;
      reg_rst_n = 1'b1;
      read_check($sformatf("FLOOR after port reset, slow clock, delay %0d", delay), 8'h02, 32'h99);
      access(1'b0, 8'h03, 32'h0, value);
      if (value !== 32'h123 && value !== 32'(12'h400 + delay)) begin
        $display("FAIL GAP after port reset, slow clock, delay %0d: %08h", delay, value);
        errors++;
      end
      write_register(8'h03, 32'h123);
    end
    clk_half_period = 0.5;

    $display("register crossing: both resets together");
    #0.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    read_check("VERIFY after both resets", 8'h04, 32'h8006_020C);

    repeat (10) @(posedge reg_clk);
    if (errors == 0) begin
      $display("PASS register crossing, %0d acknowledges", acks_seen);
    end else begin
      $display("FAIL register crossing, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL register crossing timed out");
    $finish;
  end

endmodule

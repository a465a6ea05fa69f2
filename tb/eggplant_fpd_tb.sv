// Eggplant-FPD top-level testbench

module eggplant_fpd_tb;

  // Case memory sizes
  localparam int EDGE_CAPACITY = 1 << 19;
  localparam int CAND_CAPACITY = 1 << 14;
  localparam int FRAME_CAPACITY = 512;
  localparam int LINE_WORDS = 128;

  // Bench timing
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.37;
  localparam real SETTLE_NS = 0.01;
  localparam real RESET_SKEW_NS = 0.003;
  localparam int CLEAR_CYCLES = 256;
  localparam int STEADY_SKIP = 32;
  localparam int STEADY_MIN = 96;
  localparam int LINE_SETTLE_CYCLES = 64;
  localparam int STALL_CYCLES = 200000;
  localparam int REG_ACK_TIMEOUT = 4000;
  localparam int ERROR_LIMIT = 20;
  localparam int MARKER_CLOSED_IDLE = 173;
  localparam int MARKER_CLOSED_HELD = 45;
  localparam int MARKER_CLOSED_MIN = 16;

  // Register map
  localparam logic [7:0] ADDR_CENTER = 8'h00;
  localparam logic [7:0] ADDR_SHIFT = 8'h01;
  localparam logic [7:0] ADDR_FLOOR = 8'h02;
  localparam logic [7:0] ADDR_GAP = 8'h03;
  localparam logic [7:0] ADDR_VERIFY = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_DISCARDS = 8'h09;
  localparam logic [7:0] ADDR_FRAMES = 8'h0A;
  localparam logic [7:0] ADDR_LINE_A = 8'h40;

  // Candidate ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_HELD_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic edge_valid = 1'b0;
  logic edge_ready;
  logic [39:0] edge_data = '0;
  logic edge_pass = 1'b0;
  logic edge_first = 1'b0;
  logic edge_last = 1'b0;
  logic cand_valid;
  logic cand_ready = 1'b0;
  logic [127:0] cand_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  eggplant_fpd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .edge_valid (edge_valid),
    .edge_ready (edge_ready),
    .edge_data  (edge_data),
    .edge_pass  (edge_pass),
    .edge_first (edge_first),
    .edge_last  (edge_last),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case memories
  logic [63:0] frame_memory [0:FRAME_CAPACITY-1];
  logic [31:0] config_memory [0:5*FRAME_CAPACITY-1];
  logic [43:0] edge_memory [0:EDGE_CAPACITY-1];
  logic [127:0] cand_memory [0:CAND_CAPACITY-1];
  logic [31:0] line_memory [0:LINE_WORDS*FRAME_CAPACITY-1];
  int frame_total = 0;
  int edge_base [0:FRAME_CAPACITY-1];
  int edge_count [0:FRAME_CAPACITY-1];
  int pass_one_count [0:FRAME_CAPACITY-1];
  int cand_base [0:FRAME_CAPACITY-1];
  int cand_count [0:FRAME_CAPACITY-1];

  // Run state
  string test_name = "frames";
  string set_name = "";
  string wait_reason = "start";
  int error_count = 0;
  longint cycle = 0;
  longint last_progress_cycle = 0;
  longint max_cycles = 4000000;
  bit checks_on = 1'b0;
  longint core_quiet_until = 0;
  realtime core_release_time = 0.0;
  logic [31:0] random_state = 32'h2545_F491;

  // Sample the ports just after each falling edge, as they stand at the next rising edge. Simulators differ in
  // whether a process resumed by a rising edge sees the flops before or after that edge.
  logic s_rst_n = 1'b0;
  logic s_edge_valid = 1'b0;
  logic s_edge_ready = 1'b0;
  logic s_cand_valid = 1'b0;
  logic s_cand_ready = 1'b0;
  logic [127:0] s_cand_data = '0;
  logic [11:0] s_scan_out = '0;
  logic s_reg_rst_n = 1'b0;
  logic s_reg_req = 1'b0;
  logic s_reg_ack = 1'b0;
  logic [31:0] s_reg_rdata = '0;

  // Edge source
  typedef struct packed {
    logic [42:0] record;
    logic        wait_config;
    logic        marker_error;
    logic        tiles_idle;
    logic [15:0] frame;
  } source_item_t;

  source_item_t source_queue [$];
  source_item_t source_current = '0;
  bit source_offering = 1'b0;
  longint edges_accepted = 0;
  longint source_popped = 0;
  longint frame_starts = 0;
  longint last_accept_cycle = 0;
  longint marker_low_cycles = 0;
  bit marker_pending = 1'b0;
  bit marker_tiles_idle = 1'b0;
  int marker_reopens = 0;
  int config_tokens = 0;
  int gap_percent = 0;
  int gap_max = 1;
  bit random_reserved = 1'b0;

  // Throughput of each measured pass
  int pass_index = 0;
  longint steady_cycle = 0;
  real rate_value [$];
  int rate_frame [$];
  int rate_pass [$];
  int rate_records [$];

  // Candidate sink
  int cand_mode = READY_ALWAYS;
  int cand_ready_percent = 50;
  int cand_expect [$];
  int cand_pushed = 0;
  longint cands_received = 0;
  logic prev_cand_valid = 1'b0;
  logic prev_cand_ready = 1'b0;
  logic [127:0] prev_cand_data = '0;
  logic prev_rst_n = 1'b0;

  // Register port
  bit reg_busy = 1'b0;
  realtime reg_drive_time = -1.0;
  longint reg_acks = 0;
  logic [31:0] reg_ack_data = '0;
  bit reg_req_pending = 1'b0;
  logic prev_reg_ack = 1'b0;

  // Pipelined frame runs
  int pipeline_order [$];
  int pipeline_targets [$];
  longint pipeline_starts_before = 0;
  realtime held_write_ack_time = 0.0;
  int held_write_frame = 0;
  string pipeline_label = "";
  bit pipeline_writer_done = 1'b0;
  bit pipeline_reader_done = 1'b0;

  // Clocks
  real clk_half_ns = 0.5;

  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin : register_clock
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Random numbers, the same in every simulator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % 32'(limit));
  endfunction

  // Reporting
  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, test=%s)", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end
  endtask

  function automatic string candidate_fields(input logic [127:0] value);
    string geometry;
    string size;
    geometry = $sformatf("corner (%0d,%0d) far A (%0d,%0d) far B (%0d,%0d) lines %0d,%0d", value[11:0],
                         value[23:12], value[35:24], value[47:36], value[59:48], value[71:60], value[76:72],
                         value[81:77]);
    size = $sformatf("size %0dx%0d periods %0d,%0d size_valid %0d index %0d empty %0d last %0d", value[89:82],
                     value[97:90], value[108:98], value[119:109], value[120], value[123:121], value[126],
                     value[127]);
    return {geometry, " ", size};
  endfunction

  function automatic string register_name(input logic [7:0] address);
    string bank;
    case (address)
      ADDR_CENTER: return "CENTER";
      ADDR_SHIFT: return "SHIFT";
      ADDR_FLOOR: return "FLOOR";
      ADDR_GAP: return "GAP";
      ADDR_VERIFY: return "VERIFY";
      ADDR_STATUS: return "STATUS";
      ADDR_DISCARDS: return "DISCARDS";
      ADDR_FRAMES: return "FRAMES";
      default: begin
        if (address >= 8'h40 && address < 8'hC0) begin
          case (address[7:5])
            3'd2: bank = "LINE_A";
            3'd3: bank = "LINE_B";
            3'd4: bank = "LINE_C";
            default: bank = "LINE_D";
          endcase
          return $sformatf("%s[%0d]", bank, address[4:0]);
        end
        return $sformatf("0x%02h", address);
      end
    endcase
  endfunction

  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Sample the clk side just after the falling edge
  always @(negedge clk) begin
    #(SETTLE_NS);
    s_rst_n = rst_n;
    s_edge_valid = edge_valid;
    s_edge_ready = edge_ready;
    s_cand_valid = cand_valid;
    s_cand_ready = cand_ready;
    s_cand_data = cand_data;
    s_scan_out = scan_out;
  end

  // Sample the reg_clk side just after the falling edge
  always @(negedge reg_clk) begin
    #(SETTLE_NS);
    s_reg_rst_n = reg_rst_n;
    s_reg_req = reg_req;
    s_reg_ack = reg_ack;
    s_reg_rdata = reg_rdata;
  end

  // Check the clk side at each rising edge
  always @(posedge clk) begin
    int expected_index;
    cycle = cycle + 1;

    // Count accepted edge records
    if (s_edge_valid && s_edge_ready) begin
      edges_accepted++;
      last_accept_cycle = cycle;
      last_progress_cycle = cycle;
    end

    // Compare accepted candidate records
    if (s_cand_valid && s_cand_ready) begin
      last_progress_cycle = cycle;
      if (cand_expect.size() == 0) begin
        fail($sformatf("unexpected candidate record %032h (%s)", s_cand_data, candidate_fields(s_cand_data)));
      end else begin
        expected_index = cand_expect.pop_front();
        if (s_cand_data !== cand_memory[expected_index]) begin
          fail($sformatf("candidate record %0d of cands.hex: expected %032h got %032h\n  expected %s\n  got      %s",
                         expected_index, cand_memory[expected_index], s_cand_data,
                         candidate_fields(cand_memory[expected_index]), candidate_fields(s_cand_data)));
        end
      end
      cands_received++;
    end

    // Hold a stalled candidate record
    if (checks_on && prev_rst_n && s_rst_n && prev_cand_valid && !prev_cand_ready) begin
      if (s_cand_valid !== 1'b1) begin
        fail("cand_valid fell while cand_ready was low");
      end else if (s_cand_data !== prev_cand_data) begin
        fail($sformatf("cand_data changed while stalled: %032h became %032h", prev_cand_data, s_cand_data));
      end
    end

    // Keep both ports closed in reset and while the core clears
    if (checks_on && (!s_rst_n || cycle <= core_quiet_until)) begin
      if (s_edge_ready !== 1'b0) begin
        fail("edge_ready high while the core is in reset or clearing");
      end
      if (s_cand_valid !== 1'b0) begin
        fail("cand_valid high while the core is in reset or clearing");
      end
    end

    // Look for unknown control outputs
    if (checks_on) begin
      if ($isunknown(s_edge_ready) || $isunknown(s_cand_valid)) begin
        fail($sformatf("unknown control output: edge_ready %b cand_valid %b", s_edge_ready, s_cand_valid));
      end
      if (s_cand_valid === 1'b1 && $isunknown(s_cand_data)) begin
        fail($sformatf("unknown bits in cand_data %032h", s_cand_data));
      end
    end

    // Time the flush after a marker error. A full queue or the skid register closes the port for a few
    // cycles only, so shorter low runs are skipped.
    if (marker_pending) begin
      if (s_edge_ready === 1'b0) begin
        marker_low_cycles++;
      end else begin
        if (marker_low_cycles >= MARKER_CLOSED_MIN) begin
          check_marker_flush(marker_low_cycles);
          marker_pending = 1'b0;
        end
        marker_low_cycles = 0;
      end
    end

    prev_cand_valid = s_cand_valid;
    prev_cand_ready = s_cand_ready;
    prev_cand_data = s_cand_data;
    prev_rst_n = s_rst_n;

    // Watchdog
    if (cycle - last_progress_cycle > STALL_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles while waiting for %s", STALL_CYCLES, wait_reason));
      finish_bench();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles while waiting for %s", max_cycles, wait_reason));
      finish_bench();
    end
  end

  // Check the reg_clk side at each rising edge
  always @(posedge reg_clk) begin
    if (checks_on && $isunknown(s_reg_ack)) begin
      fail("reg_ack unknown");
    end
    if (s_reg_ack === 1'b1) begin
      if (checks_on && prev_reg_ack === 1'b1) begin
        fail("reg_ack high for more than one cycle");
      end
      if (checks_on && !s_reg_rst_n) begin
        fail("reg_ack high while reg_rst_n is asserted");
      end
      if (checks_on && !reg_req_pending) begin
        fail("reg_ack without a request");
      end
      if (checks_on && $isunknown(s_reg_rdata)) begin
        fail($sformatf("unknown bits in reg_rdata %08h", s_reg_rdata));
      end
      reg_acks++;
      reg_ack_data = s_reg_rdata;
      reg_req_pending = 1'b0;
      last_progress_cycle = cycle;
    end else begin
      if (checks_on && s_reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata is %08h outside the acknowledge cycle", s_reg_rdata));
      end
      if (s_reg_req === 1'b1) begin
        reg_req_pending = 1'b1;
      end
    end
    if (!s_reg_rst_n) begin
      reg_req_pending = 1'b0;
    end
    prev_reg_ack = s_reg_ack;
  end

  // Drive edge records on the falling edge
  initial begin : edge_source
    longint seen;
    int gap_left;
    bit gap_taken;
    logic [31:0] junk;
    seen = 0;
    gap_left = 0;
    gap_taken = 1'b0;
    forever begin
      @(negedge clk);

      // Retire the record taken at the last rising edge
      if (source_offering && edges_accepted != seen) begin
        source_offering = 1'b0;
        void'(source_queue.pop_front());
        source_popped++;
        if (source_current.record[41] && !source_current.record[40]) begin
          frame_starts++;
        end
        note_throughput(source_current);
        if (source_current.marker_error) begin
          if (marker_pending) begin
            fail("a marker error was accepted before edge_ready reopened after the one before");
          end
          marker_low_cycles = 0;
          marker_tiles_idle = source_current.tiles_idle;
          marker_pending = 1'b1;
        end
        if (source_current.record[42] && source_current.record[40]) begin
          $display("source: frame %0d streamed, cycle %0d", int'(source_current.frame) + 1, last_accept_cycle);
        end
      end
      seen = edges_accepted;

      // Choose the next record or a gap
      if (!source_offering) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (source_queue.size() > 0 && (!source_queue[0].wait_config || config_tokens > 0)) begin
          if (!gap_taken && gap_percent > 0 && random_below(100) < gap_percent) begin
            gap_left = random_below(gap_max);
            gap_taken = 1'b1;
          end else begin
            source_current = source_queue[0];
            if (random_reserved) begin
              junk = random_word();
              source_current.record[38:31] = junk[7:0];
            end
            if (source_current.wait_config) begin
              config_tokens--;
            end
            source_offering = 1'b1;
            gap_taken = 1'b0;
          end
        end
      end

      // Drive the record, or junk with valid low
      if (source_offering) begin
        edge_valid = 1'b1;
        edge_last = source_current.record[42];
        edge_first = source_current.record[41];
        edge_pass = source_current.record[40];
        edge_data = source_current.record[39:0];
      end else begin
        junk = random_word();
        edge_valid = 1'b0;
        edge_last = junk[31];
        edge_first = junk[30];
        edge_pass = junk[29];
        edge_data = {junk[7:0], random_word()};
      end
    end
  end

  // Drive cand_ready on the falling edge
  initial begin : candidate_sink
    forever begin
      @(negedge clk);
      case (cand_mode)
        READY_ALWAYS: cand_ready = 1'b1;
        READY_HELD_LOW: cand_ready = 1'b0;
        default: cand_ready = random_below(100) < cand_ready_percent;
      endcase
    end
  end

  // Measure cycles per edge record over the steady part of each pass
  task automatic note_throughput(input source_item_t item);
    real rate;
    if (item.record[41]) begin
      pass_index = 0;
    end
    if (pass_index == STEADY_SKIP) begin
      steady_cycle = last_accept_cycle;
    end
    pass_index++;
    if (item.record[42] && pass_index >= STEADY_MIN) begin
      rate = real'(last_accept_cycle - steady_cycle) / real'(pass_index - 1 - STEADY_SKIP);
      rate_value.push_back(rate);
      rate_frame.push_back(int'(item.frame));
      rate_pass.push_back(int'(item.record[40]));
      rate_records.push_back(pass_index);
    end
  endtask

  // Case loading
  task automatic load_cases(input string folder, input string variant);
    int edge_total;
    int cand_total;
    int index;
    for (int frame = 0; frame < FRAME_CAPACITY; frame++) begin
      frame_memory[frame] = '1;
    end
    $readmemh({folder, "/frames", variant, ".hex"}, frame_memory);
    frame_total = 0;
    while (frame_total < FRAME_CAPACITY && frame_memory[frame_total][63:48] === 16'd0) begin
      frame_total++;
    end
    if (frame_total == 0) begin
      fail($sformatf("no frames in %s/frames%s.hex", folder, variant));
      finish_bench();
    end

    edge_total = 0;
    cand_total = 0;
    for (int frame = 0; frame < frame_total; frame++) begin
      edge_base[frame] = edge_total;
      edge_count[frame] = int'(frame_memory[frame][15:0]);
      cand_base[frame] = cand_total;
      cand_count[frame] = int'(frame_memory[frame][31:16]);
      edge_total += edge_count[frame];
      cand_total += cand_count[frame];
    end
    if (edge_total > EDGE_CAPACITY || cand_total > CAND_CAPACITY) begin
      fail($sformatf("case set too large: %0d records, %0d candidate records", edge_total, cand_total));
      finish_bench();
    end

    for (int entry = 0; entry < EDGE_CAPACITY; entry++) begin
      edge_memory[entry] = '1;
    end
    $readmemh({folder, "/config.hex"}, config_memory);
    $readmemh({folder, "/edges.hex"}, edge_memory);
    $readmemh({folder, "/cands", variant, ".hex"}, cand_memory);
    $readmemh({folder, "/lines", variant, ".hex"}, line_memory);

    // Check the stream's markers and find the end of each pass one
    for (int frame = 0; frame < frame_total; frame++) begin
      pass_one_count[frame] = 0;
      for (int record = 0; record < edge_count[frame]; record++) begin
        index = edge_base[frame] + record;
        if (edge_memory[index][43] !== 1'b0) begin
          fail($sformatf("edges.hex line %0d is missing or malformed", index + 1));
          finish_bench();
        end
        if (edge_memory[index][40] == 1'b0) begin
          pass_one_count[frame]++;
        end
      end
      index = edge_base[frame];
      if (edge_count[frame] < 2 || edge_memory[index][41:40] !== 2'b10
          || edge_memory[index + edge_count[frame] - 1][42] !== 1'b1
          || edge_memory[index + edge_count[frame] - 1][40] !== 1'b1) begin
        fail($sformatf("frame %0d of %s does not start with pass one and end with pass two", frame, folder));
      end
      if (cand_count[frame] < 1 || cand_memory[cand_base[frame] + cand_count[frame] - 1][127] !== 1'b1) begin
        fail($sformatf("frame %0d of %s has no last candidate record", frame, folder));
      end
    end
    $display("cases %s%s: %0d frames, %0d edge records, %0d candidate records", folder, variant, frame_total,
             edge_total, cand_total);
  endtask

  function automatic logic [42:0] frame_record(input int frame, input int record);
    return edge_memory[edge_base[frame] + record][42:0];
  endfunction

  function automatic logic [31:0] frame_config(input int frame, input int index);
    return config_memory[5 * frame + index];
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0: return 32'h0FFF_0FFF;
      1: return 32'h0000_0077;
      2: return 32'h0000_00FF;
      3: return 32'h0000_0FFF;
      default: return 32'hF0FF_0F0F;
    endcase
  endfunction

  function automatic logic [31:0] config_reset_value(input int index);
    case (index)
      0: return 32'h0800_0800;
      1: return 32'h0000_0003;
      2: return 32'h0000_0010;
      3: return 32'h0000_0004;
      default: return 32'h8006_020C;
    endcase
  endfunction

  // Choose a frame whose passes both hold a few records, else any other frame
  function automatic int pick_frame(input int avoid);
    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame != avoid && pass_one_count[frame] >= 3 && edge_count[frame] - pass_one_count[frame] >= 2) begin
        return frame;
      end
    end
    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame != avoid) begin
        return frame;
      end
    end
    return 0;
  endfunction

  // Edge source queue
  task automatic push_record(input int frame, input logic [42:0] record, input bit wait_config);
    source_item_t item;
    item.record = record;
    item.wait_config = wait_config;
    item.marker_error = 1'b0;
    item.tiles_idle = 1'b0;
    item.frame = 16'(frame);
    source_queue.push_back(item);
  endtask

  task automatic push_range(input int frame, input int first, input int count, input bit wait_config);
    for (int record = first; record < first + count; record++) begin
      push_record(frame, frame_record(frame, record), wait_config && record == first);
    end
  endtask

  task automatic push_frame(input int frame, input bit wait_config);
    push_range(frame, 0, edge_count[frame], wait_config);
  endtask

  // Mark the queued record that the sequencer will find out of order
  task automatic mark_marker_error(input int from_end, input bit tiles_idle);
    source_queue[source_queue.size() - from_end].marker_error = 1'b1;
    source_queue[source_queue.size() - from_end].tiles_idle = tiles_idle;
  endtask

  // Check how long edge_ready stays low while a marker error is flushed
  task automatic check_marker_flush(input longint low_cycles);
    marker_reopens++;
    if (marker_tiles_idle) begin
      if (low_cycles != MARKER_CLOSED_IDLE) begin
        fail($sformatf("edge_ready low for %0d cycles after a marker error with the tiles idle, expected %0d",
                       low_cycles, MARKER_CLOSED_IDLE));
      end
    end else if (low_cycles < MARKER_CLOSED_IDLE || low_cycles > MARKER_CLOSED_IDLE + MARKER_CLOSED_HELD) begin
      fail($sformatf("edge_ready low for %0d cycles after a marker error, expected %0d to %0d", low_cycles,
                     MARKER_CLOSED_IDLE, MARKER_CLOSED_IDLE + MARKER_CLOSED_HELD));
    end
    $display("%s: edge_ready low for %0d cycles after the marker error, reopened at cycle %0d", test_name,
             low_cycles, cycle);
  endtask

  task automatic wait_source_drained(input string reason);
    wait_reason = reason;
    while (source_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_popped(input longint target, input string reason);
    wait_reason = reason;
    while (source_popped < target) begin
      @(negedge clk);
    end
  endtask

  // Candidate expectations
  function automatic int expect_frame(input int frame);
    for (int record = 0; record < cand_count[frame]; record++) begin
      cand_expect.push_back(cand_base[frame] + record);
    end
    cand_pushed += cand_count[frame];
    return cand_pushed;
  endfunction

  task automatic wait_candidates(input int target, input string reason);
    wait_reason = reason;
    while (cands_received < target) begin
      @(negedge clk);
    end
  endtask

  // Register port transfer: drives on the falling edge of reg_clk, or at once after a reset release
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] value,
                              output logic [31:0] read_value, input int idle_cycles, input bit drive_now);
    longint acks_before;
    int waited;
    logic [31:0] junk;
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    if (!drive_now && $realtime != reg_drive_time) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    junk = random_word();
    reg_wdata = write ? value : junk;
    acks_before = reg_acks;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited == REG_ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of %s", access_name(write), register_name(address)));
        finish_bench();
      end
    end while (reg_acks == acks_before);
    reg_drive_time = $realtime;
    read_value = reg_ack_data;

    // Hold the request for a back-to-back transfer, else go idle
    if (idle_cycles > 0) begin
      junk = random_word();
      reg_req = 1'b0;
      reg_write = junk[31];
      reg_addr = junk[7:0];
      reg_wdata = random_word();
      repeat (idle_cycles - 1) begin
        @(negedge reg_clk);
      end
      reg_drive_time = -1.0;
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] value);
    reg_transfer(1'b0, address, 32'd0, value, 1, 1'b0);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string label);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %s reads %08h, expected %08h (mask %08h)", label, register_name(address), value,
                     expected, mask));
    end
  endtask

  task automatic write_config(input int frame, input bit drive_now);
    logic [31:0] unused;
    for (int index = 0; index < 5; index++) begin
      reg_transfer(1'b1, 8'(index), frame_config(frame, index), unused, index == 4 ? 1 : 0, drive_now && index == 0);
    end
    config_tokens++;
  endtask

  task automatic write_junk_config(input int frame, input string label);
    logic [31:0] value;
    logic [31:0] unused;
    for (int index = 0; index < 5; index++) begin
      value = (frame_config(frame, index) ^ 32'hA5A5_A5A5 ^ (random_word() & 32'h0101_0101)) & config_mask(index);
      if (index == 2) begin
        value = ~frame_config(frame, index) & 32'hFF;
      end
      reg_transfer(1'b1, 8'(index), value, unused, index == 4 ? 1 : 0, 1'b0);
    end
    check_register(ADDR_FLOOR, ~frame_config(frame, 2) & 32'hFF, 32'hFF, label);
  endtask

  // Read LINE_A..LINE_D and compare with the frame, or with the next frame where an update may land
  task automatic check_lines(input int frame, input int alternate, input string label);
    logic [31:0] value;
    logic [31:0] expected;
    int mismatches;
    int from_alternate;
    mismatches = 0;
    from_alternate = 0;
    for (int word = 0; word < LINE_WORDS; word++) begin
      reg_transfer(1'b0, 8'(ADDR_LINE_A + word), 32'd0, value, word == LINE_WORDS - 1 ? 1 : 0, 1'b0);
      expected = line_memory[LINE_WORDS * frame + word];
      if (value === expected) begin
        continue;
      end
      if (alternate >= 0 && value === line_memory[LINE_WORDS * alternate + word]) begin
        from_alternate++;
        continue;
      end
      mismatches++;
      fail($sformatf("%s: frame %0d %s reads %08h, expected %08h", label, frame + 1,
                     register_name(8'(ADDR_LINE_A + word)), value, expected));
    end
    if (mismatches > 0) begin
      $display("%s: frame %0d of %0d: %0d line table words differ, cycle %0d", label, frame + 1, frame_total,
               mismatches, cycle);
    end else if (from_alternate > 0) begin
      $display("%s: frame %0d of %0d: line table matches (%0d words already from the next frame), cycle %0d",
               label, frame + 1, frame_total, from_alternate, cycle);
    end else begin
      $display("%s: frame %0d of %0d: line table matches, cycle %0d", label, frame + 1, frame_total, cycle);
    end
  endtask

  // Core and register-port resets
  task automatic core_reset_assert();
    @(negedge clk);
    #(RESET_SKEW_NS);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge reg_clk);
    #(RESET_SKEW_NS);
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_quiet_until = cycle + CLEAR_CYCLES;
    reg_drive_time = $realtime;
  endtask

  task automatic apply_initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) begin
      @(negedge reg_clk);
    end
    checks_on = 1'b1;
    repeat (2) begin
      @(negedge reg_clk);
    end
    #(RESET_SKEW_NS);
    reg_rst_n = 1'b1;
    core_reset_release();
    last_progress_cycle = cycle;
  endtask

  // Start an access, assert reg_rst_n in the middle of it, and release the reset on a falling edge
  task automatic reg_reset_during(input bit write, input logic [7:0] address, input logic [31:0] value,
                                  input int cycles_into, input int reset_cycles);
    longint acks_before;
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    if ($realtime != reg_drive_time) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    acks_before = reg_acks;
    repeat (cycles_into) begin
      @(negedge reg_clk);
      if (reg_acks != acks_before) begin
        reg_req = 1'b0;
      end
    end
    #(RESET_SKEW_NS);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    if (reg_acks != acks_before) begin
      $display("%s: reg_rst_n asserted %0d cycles into the %s of %s, after its acknowledge", test_name,
               cycles_into, access_name(write), register_name(address));
    end else begin
      $display("%s: reg_rst_n asserted %0d cycles into the %s of %s", test_name, cycles_into, access_name(write),
               register_name(address));
    end
    repeat (reset_cycles) begin
      @(negedge reg_clk);
    end
    #(RESET_SKEW_NS);
    reg_rst_n = 1'b1;
    reg_drive_time = $realtime;
    reg_busy = 1'b0;
  endtask

  // One frame at a time: configure, stream, collect candidates, read the line table
  task automatic run_frame_serial(input int frame, input string label);
    int target;
    $display("%s: frame %0d of %0d: %0d records, %0d candidate records", label, frame + 1, frame_total,
             edge_count[frame], cand_count[frame]);
    write_config(frame, 1'b0);
    target = expect_frame(frame);
    push_frame(frame, 1'b1);
    wait_candidates(target, $sformatf("the candidates of frame %0d", frame + 1));
    check_lines(frame, -1, label);
    check_register(ADDR_STATUS, 32'h0000_0005, 32'hFFFF_FFFF, {label, " STATUS after a frame"});
  endtask

  // One frame with pauses in each pass, reading STATUS in every state that the pauses hold
  task automatic run_frame_paused(input int frame, input string label);
    int target;
    int part;
    int pass_two_count;
    $display("%s: frame %0d of %0d streamed with pauses", label, frame + 1, frame_total);
    write_config(frame, 1'b0);
    target = expect_frame(frame);
    part = pass_one_count[frame] > 1 ? pass_one_count[frame] / 2 : 0;
    if (part > 0) begin
      push_range(frame, 0, part, 1'b1);
      wait_source_drained("the first part of pass one");
      check_register(ADDR_STATUS, 32'h0000_0102, 32'hFFFF_FFFF, {label, " STATUS in pass one"});
    end
    push_range(frame, part, pass_one_count[frame] - part, part == 0);
    wait_source_drained("the rest of pass one");
    check_register(ADDR_STATUS, 32'h0000_0103, 32'hFFFF_FFFF, {label, " STATUS between the passes"});
    pass_two_count = edge_count[frame] - pass_one_count[frame];
    part = pass_two_count > 1 ? pass_two_count / 2 : 0;
    if (part > 0) begin
      push_range(frame, pass_one_count[frame], part, 1'b0);
      wait_source_drained("the first part of pass two");
      check_register(ADDR_STATUS, 32'h0000_0104, 32'hFFFF_FFFF, {label, " STATUS in pass two"});
    end
    push_range(frame, pass_one_count[frame] + part, pass_two_count - part, 1'b0);
    wait_candidates(target, $sformatf("the candidates of frame %0d", frame + 1));
    check_lines(frame, -1, label);
    check_register(ADDR_STATUS, 32'h0000_0005, 32'hFFFF_FFFF, {label, " STATUS after a frame"});
  endtask

  // Frames back to back: each frame's configuration is written once the frame before it has started
  task automatic run_frames_pipelined(input string label);
    int count;
    count = pipeline_order.size();
    pipeline_label = label;
    pipeline_targets.delete();
    pipeline_writer_done = 1'b0;
    pipeline_reader_done = 1'b0;
    pipeline_starts_before = frame_starts;
    write_config(pipeline_order[0], 1'b0);
    for (int position = 0; position < count; position++) begin
      pipeline_targets.push_back(expect_frame(pipeline_order[position]));
      push_frame(pipeline_order[position], 1'b1);
    end
    fork
      begin : config_writer
        for (int position = 1; position < pipeline_order.size(); position++) begin
          while (frame_starts < pipeline_starts_before + position) begin
            @(negedge clk);
          end
          write_config(pipeline_order[position], 1'b0);
        end
        pipeline_writer_done = 1'b1;
      end
      begin : line_reader
        for (int position = 0; position < pipeline_order.size(); position++) begin
          wait_candidates(pipeline_targets[position], $sformatf("the candidates of frame %0d",
                                                                pipeline_order[position] + 1));
          $display("%s: frame %0d of %0d: %0d candidate records received, %0d errors so far, cycle %0d",
                   pipeline_label, pipeline_order[position] + 1, frame_total, cand_count[pipeline_order[position]],
                   error_count, cycle);
          check_lines(pipeline_order[position],
                      position + 1 < pipeline_order.size() ? pipeline_order[position + 1] : -1, pipeline_label);
        end
        pipeline_reader_done = 1'b1;
      end
    join_none
    while (!(pipeline_writer_done && pipeline_reader_done)) begin
      @(negedge clk);
    end
  endtask

  task automatic check_counters(input int frames, input int discards, input string label);
    check_register(ADDR_FRAMES, 32'(frames), 32'hFFFF, label);
    check_register(ADDR_DISCARDS, 32'(discards), 32'hFFFF, label);
  endtask

  // test=frames: the line table is read while the verifier works on the frame and the next frame's pass one
  // streams. The next frame's pass two waits for the reads, because its segment records replace the table.
  task automatic test_frames();
    int target;
    longint starts_before;
    logic [31:0] status;
    starts_before = frame_starts;
    write_config(0, 1'b0);
    push_range(0, 0, pass_one_count[0], 1'b1);
    for (int frame = 0; frame < frame_total; frame++) begin
      $display("frames: frame %0d of %0d: %0d records, %0d candidate records, cycle %0d", frame + 1, frame_total,
               edge_count[frame], cand_count[frame], cycle);
      target = expect_frame(frame);
      push_range(frame, pass_one_count[frame], edge_count[frame] - pass_one_count[frame], 1'b0);
      wait_reason = $sformatf("the start of frame %0d", frame + 1);
      while (frame_starts <= starts_before + frame) begin
        @(negedge clk);
      end
      if (frame + 1 < frame_total) begin
        write_config(frame + 1, 1'b0);
      end

      // Wait for the verifier to take the segment records, then give the last of them time to land
      wait_source_drained($sformatf("pass two of frame %0d", frame + 1));
      status = '0;
      while (status[9] !== 1'b1 && cands_received < target) begin
        reg_read_word(ADDR_STATUS, status);
      end
      if (status[9] === 1'b1) begin
        repeat (LINE_SETTLE_CYCLES) begin
          @(negedge clk);
        end
      end
      if (frame + 1 < frame_total) begin
        push_range(frame + 1, 0, pass_one_count[frame + 1], 1'b1);
      end
      check_lines(frame, -1, "frames");
      wait_candidates(target, $sformatf("the candidates of frame %0d", frame + 1));
      $display("frames: frame %0d of %0d: %0d candidate records received, %0d errors so far, cycle %0d", frame + 1,
               frame_total, cand_count[frame], error_count, cycle);
    end
    check_counters(frame_total, 0, "frames");
  endtask

  // test=workload
  task automatic test_workload();
    real worst;
    int worst_position;
    pipeline_order.delete();
    for (int frame = 0; frame < frame_total; frame++) begin
      pipeline_order.push_back(frame);
    end
    rate_value.delete();
    rate_frame.delete();
    rate_pass.delete();
    rate_records.delete();
    run_frames_pipelined("workload");
    check_counters(frame_total, 0, "workload");

    worst = 0.0;
    worst_position = -1;
    for (int position = 0; position < rate_value.size(); position++) begin
      $display("workload: frame %0d pass %0d: %0d records, %0.3f cycles per edge record in steady state",
               rate_frame[position] + 1, rate_pass[position] + 1, rate_records[position], rate_value[position]);
      if (rate_value[position] > worst) begin
        worst = rate_value[position];
        worst_position = position;
      end
    end
    if (worst_position < 0) begin
      fail($sformatf("no pass of %0d records or more to measure", STEADY_MIN));
    end else begin
      $display("workload: slowest pass is pass %0d of frame %0d", rate_pass[worst_position] + 1,
               rate_frame[worst_position] + 1);
      $display("FIGURE worst_cycles_per_edge %0.3f", worst);
      if (worst > 3.0) begin
        fail($sformatf("workload: %0.3f cycles per edge record, limit 3.0", worst));
      end
    end
  endtask

  // test=reset_core
  task automatic test_reset_core();
    int first;
    int second;
    int target;
    longint popped_target;
    first = pick_frame(-1);
    second = pick_frame(first);

    run_frame_serial(first, "reset_core");

    // Core reset in pass one
    write_config(second, 1'b0);
    popped_target = source_popped + (pass_one_count[second] > 1 ? pass_one_count[second] / 2 : 1);
    push_frame(second, 1'b1);
    wait_popped(popped_target, "the middle of pass one");
    $display("reset_core: rst_n asserted after record %0d of pass one of frame %0d", pass_one_count[second] / 2,
             second + 1);
    core_reset_assert();
    repeat (12) begin
      @(negedge clk);
    end
    core_reset_release();
    if (!source_offering || !edge_valid) begin
      fail("no edge record offered in the first cycle after the core reset");
    end
    write_config(first, 1'b1);
    target = expect_frame(first);
    push_frame(first, 1'b1);
    wait_candidates(target, "the candidates of the frame after the reset in pass one");
    check_lines(first, -1, "reset_core");
    check_counters(1, 1, "reset_core after the reset in pass one");

    // Core reset in pass two, with a register write waiting through it
    write_config(second, 1'b0);
    popped_target = source_popped + pass_one_count[second]
                    + ((edge_count[second] - pass_one_count[second]) > 1
                       ? (edge_count[second] - pass_one_count[second]) / 2 : 1);
    push_frame(second, 1'b1);
    wait_popped(popped_target, "the middle of pass two");
    $display("reset_core: rst_n asserted in the middle of pass two of frame %0d", second + 1);
    core_reset_assert();
    held_write_ack_time = 0.0;
    held_write_frame = second;
    fork
      begin : write_in_reset
        logic [31:0] ignored;
        repeat (2) begin
          @(negedge reg_clk);
        end
        reg_transfer(1'b1, ADDR_CENTER, frame_config(held_write_frame, 0), ignored, 0, 1'b0);
        held_write_ack_time = $realtime;
        for (int index = 1; index < 5; index++) begin
          reg_transfer(1'b1, 8'(index), frame_config(held_write_frame, index), ignored, index == 4 ? 1 : 0, 1'b0);
        end
        config_tokens++;
      end
    join_none
    repeat (30) begin
      @(negedge clk);
    end
    core_reset_release();
    wait_reason = "the register write held through the reset";
    while (held_write_ack_time == 0.0 || reg_busy) begin
      @(negedge clk);
    end
    if (held_write_ack_time < core_release_time) begin
      fail("a register write issued during the core reset was acknowledged before the reset ended");
    end
    check_register(ADDR_CENTER, frame_config(second, 0), 32'hFFFF_FFFF, "reset_core write held through reset");
    target = expect_frame(second);
    push_frame(second, 1'b1);
    wait_candidates(target, "the candidates of the frame after the reset in pass two");
    check_lines(second, -1, "reset_core");
    check_counters(1, 0, "reset_core after the reset in pass two");
  endtask

  // test=reset_reg
  task automatic test_reset_reg();
    int first;
    int second;
    int target;
    longint starts_before;
    logic [31:0] value;
    logic [31:0] unused;
    first = pick_frame(-1);
    second = pick_frame(first);

    write_config(first, 1'b0);
    target = expect_frame(first);
    starts_before = frame_starts;
    push_frame(first, 1'b1);
    wait_reason = "the start of the first frame";
    while (frame_starts == starts_before) begin
      @(negedge clk);
    end

    // Read interrupted, then a read in the first cycle after the reset
    reg_reset_during(1'b0, ADDR_FLOOR, 32'd0, 2, 4);
    reg_transfer(1'b0, ADDR_FLOOR, 32'd0, value, 1, 1'b1);
    if (value !== frame_config(first, 2)) begin
      fail($sformatf("reset_reg: FLOOR read after the reset gives %08h, expected %08h", value,
                     frame_config(first, 2)));
    end

    // Write interrupted, then a write in the first cycle after the reset and a read back to back
    reg_reset_during(1'b1, ADDR_GAP, frame_config(first, 3) ^ 32'h0000_0A5A, 6, 3);
    reg_transfer(1'b1, ADDR_GAP, frame_config(second, 3), unused, 0, 1'b1);
    reg_transfer(1'b0, ADDR_GAP, 32'd0, value, 1, 1'b0);
    if (value !== frame_config(second, 3)) begin
      fail($sformatf("reset_reg: GAP reads %08h after the write that followed the reset, expected %08h", value,
                     frame_config(second, 3)));
    end

    // Reset after the core has answered
    reg_reset_during(1'b0, ADDR_FRAMES, 32'd0, 12, 2);
    reg_transfer(1'b0, ADDR_CENTER, 32'd0, value, 1, 1'b1);
    if (value !== frame_config(first, 0)) begin
      fail($sformatf("reset_reg: CENTER reads %08h after the reset, expected %08h", value, frame_config(first, 0)));
    end

    wait_candidates(target, "the candidates of the first frame");
    check_lines(first, -1, "reset_reg");

    // Second frame with a reset in the middle of a write while it streams
    write_config(second, 1'b0);
    target = expect_frame(second);
    starts_before = frame_starts;
    push_frame(second, 1'b1);
    wait_reason = "the start of the second frame";
    while (frame_starts == starts_before) begin
      @(negedge clk);
    end
    reg_reset_during(1'b1, ADDR_VERIFY, ~frame_config(second, 4) & config_mask(4), 4, 5);
    reg_transfer(1'b1, ADDR_VERIFY, frame_config(second, 4), unused, 0, 1'b1);
    reg_transfer(1'b0, ADDR_VERIFY, 32'd0, value, 1, 1'b0);
    if (value !== frame_config(second, 4)) begin
      fail($sformatf("reset_reg: VERIFY reads %08h, expected %08h", value, frame_config(second, 4)));
    end
    wait_candidates(target, "the candidates of the second frame");
    check_lines(second, -1, "reset_reg");
    check_counters(2, 0, "reset_reg");
  endtask

  // test=markers
  task automatic test_markers();
    int first;
    int second;
    int target;
    int middle;
    int discards;
    longint starts_before;
    logic [42:0] record;
    first = pick_frame(-1);
    second = pick_frame(first);
    discards = 0;

    // Pass two with no pass one: its first record is dropped in SYNC
    $display("markers: pass two of frame %0d sent alone after reset", first + 1);
    push_range(first, pass_one_count[first], edge_count[first] - pass_one_count[first], 1'b0);
    wait_source_drained("the lone pass two");
    discards++;
    check_counters(0, discards, "markers after a lone pass two");
    run_frame_serial(first, "markers");
    check_counters(1, discards, "markers");

    // Last marker of pass two dropped: the next frame's first record abandons pass two and starts its frame
    $display("markers: frame %0d with the last marker of pass two dropped", second + 1);
    write_config(second, 1'b0);
    starts_before = frame_starts;
    push_range(second, 0, edge_count[second] - 1, 1'b1);
    record = frame_record(second, edge_count[second] - 1);
    record[42] = 1'b0;
    push_record(second, record, 1'b0);
    target = expect_frame(first);
    push_frame(first, 1'b1);
    mark_marker_error(edge_count[first], 1'b0);
    wait_reason = "the start of the frame with the dropped marker";
    while (frame_starts == starts_before) begin
      @(negedge clk);
    end
    write_config(first, 1'b0);
    wait_candidates(target, "the candidates of the frame after the dropped pass-two marker");
    discards++;
    check_counters(2, discards, "markers after a dropped pass-two last marker");

    // Last marker of pass one dropped: pass two's first record abandons pass one and is itself dropped in SYNC,
    // so both passes count
    $display("markers: frame %0d with the last marker of pass one dropped", second + 1);
    write_config(second, 1'b0);
    starts_before = frame_starts;
    push_range(second, 0, pass_one_count[second] - 1, 1'b1);
    record = frame_record(second, pass_one_count[second] - 1);
    record[42] = 1'b0;
    push_record(second, record, 1'b0);
    push_range(second, pass_one_count[second], edge_count[second] - pass_one_count[second], 1'b0);
    mark_marker_error(edge_count[second] - pass_one_count[second], 1'b0);
    target = expect_frame(first);
    push_frame(first, 1'b1);
    wait_reason = "the start of the frame with the dropped marker";
    while (frame_starts == starts_before) begin
      @(negedge clk);
    end
    write_config(first, 1'b0);
    wait_candidates(target, "the candidates of the frame after the dropped pass-one marker");
    discards += 2;
    check_counters(3, discards, "markers after a dropped pass-one last marker");

    // Empty flag inside pass one: pass one is abandoned, pass two's first record is dropped in SYNC
    middle = pass_one_count[second] > 2 ? pass_one_count[second] / 2 : pass_one_count[second] - 1;
    $display("markers: frame %0d with the empty flag on record %0d of pass one", second + 1, middle);
    write_config(second, 1'b0);
    starts_before = frame_starts;
    push_range(second, 0, middle, 1'b1);
    record = frame_record(second, middle);
    record[39] = 1'b1;
    push_record(second, record, 1'b0);
    mark_marker_error(1, 1'b0);
    push_range(second, middle + 1, edge_count[second] - middle - 1, 1'b0);
    target = expect_frame(second);
    push_frame(second, 1'b1);
    wait_reason = "the start of the frame with the misplaced empty flag";
    while (frame_starts == starts_before) begin
      @(negedge clk);
    end
    write_config(second, 1'b0);
    wait_candidates(target, "the candidates of the frame after the misplaced empty flag");
    check_lines(second, -1, "markers");
    discards += 2;
    check_counters(4, discards, "markers after a misplaced empty flag");

    // Pass two missing: the next frame's first record abandons the frame between the passes and starts its own.
    // A lone pass two then follows that frame's last record, which abandons nothing.
    $display("markers: frame %0d without pass two, then a lone pass two after the next frame", second + 1);
    write_config(second, 1'b0);
    starts_before = frame_starts;
    push_range(second, 0, pass_one_count[second], 1'b1);
    target = expect_frame(first);
    push_frame(first, 1'b1);
    mark_marker_error(edge_count[first], 1'b1);
    push_range(second, pass_one_count[second], edge_count[second] - pass_one_count[second], 1'b0);
    wait_reason = "the start of the frame without pass two";
    while (frame_starts == starts_before) begin
      @(negedge clk);
    end
    write_config(first, 1'b0);
    wait_candidates(target, "the candidates of the frame after the missing pass two");
    wait_source_drained("the lone pass two after a complete frame");
    check_lines(first, -1, "markers");
    discards += 2;
    check_counters(5, discards, "markers after a missing pass two and a lone pass two");
    check_register(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "markers STATUS after a lone pass two");
    if (marker_reopens != 4) begin
      fail($sformatf("edge_ready reopened after %0d of the 4 marker errors", marker_reopens));
    end
  endtask

  // test=registers
  task automatic test_registers();
    logic [31:0] model [0:4];
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] unused;
    logic [31:0] line_before;
    logic [31:0] status_before;
    logic [7:0] address;
    logic [7:0] unknown [0:11];
    int index;
    int operation;
    bit write;

    // Reset values
    for (index = 0; index < 5; index++) begin
      model[index] = config_reset_value(index);
      check_register(8'(index), model[index], 32'hFFFF_FFFF, "registers reset value");
    end
    check_counters(0, 0, "registers reset value");

    // Unknown addresses read zero, before and after writes to them
    unknown = '{8'h05, 8'h06, 8'h07, 8'h0B, 8'h0C, 8'h10, 8'h20, 8'h3F, 8'hC0, 8'hD5, 8'hFE, 8'hFF};
    for (int position = 0; position < 12; position++) begin
      check_register(unknown[position], 32'd0, 32'hFFFF_FFFF, "registers unknown address");
      reg_transfer(1'b1, unknown[position], 32'hFFFF_FFFF, unused, 0, 1'b0);
      reg_transfer(1'b0, unknown[position], 32'd0, value, 1, 1'b0);
      if (value !== 32'd0) begin
        fail($sformatf("registers: unknown address %s reads %08h after a write", register_name(unknown[position]),
                       value));
      end
    end

    // Idle after the clears: SYNC, no frame, verifier idle
    check_register(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "registers STATUS when idle");

    // Writes to read-only registers are ignored
    reg_read_word(ADDR_LINE_A + 8'd5, line_before);
    reg_read_word(ADDR_STATUS, status_before);
    reg_transfer(1'b1, ADDR_STATUS, ~status_before, unused, 0, 1'b0);
    reg_transfer(1'b1, ADDR_DISCARDS, 32'hFFFF_FFFF, unused, 0, 1'b0);
    reg_transfer(1'b1, ADDR_FRAMES, 32'h0000_1234, unused, 0, 1'b0);
    reg_transfer(1'b1, ADDR_LINE_A + 8'd5, ~line_before, unused, 1, 1'b0);
    check_register(ADDR_STATUS, status_before, 32'hFFFF_FFFF, "registers STATUS after a write");
    check_register(ADDR_LINE_A + 8'd5, line_before, 32'hFFFF_FFFF, "registers LINE_A after a write");
    check_counters(0, 0, "registers after writes to read-only registers");
    for (index = 0; index < 5; index++) begin
      check_register(8'(index), model[index], 32'hFFFF_FFFF, "registers after other writes");
    end

    // Back-to-back writes, then back-to-back reads, with no idle cycle
    for (index = 0; index < 5; index++) begin
      model[index] = random_word() & config_mask(index);
      reg_transfer(1'b1, 8'(index), model[index], unused, 0, 1'b0);
    end
    for (index = 0; index < 5; index++) begin
      reg_transfer(1'b0, 8'(index), 32'd0, value, index == 4 ? 1 : 0, 1'b0);
      if (value !== model[index]) begin
        fail($sformatf("registers: back-to-back read of %s gives %08h, expected %08h", register_name(8'(index)),
                       value, model[index]));
      end
    end

    // Read after write of each register, with and without an idle cycle
    for (index = 4; index >= 0; index--) begin
      model[index] = random_word() & config_mask(index);
      reg_transfer(1'b1, 8'(index), model[index], unused, index % 2, 1'b0);
      reg_transfer(1'b0, 8'(index), 32'd0, value, 1, 1'b0);
      if (value !== model[index]) begin
        fail($sformatf("registers: read after write of %s gives %08h, expected %08h", register_name(8'(index)),
                       value, model[index]));
      end
    end

    // Random accesses with 0 to 2 idle cycles between them
    for (int access = 0; access < 60; access++) begin
      operation = random_below(6);
      write = operation < 2 || operation == 4;
      case (operation)
        0, 1, 2, 3: address = 8'(random_below(5));
        4: address = 8'(8'hC0 + random_below(64));
        default: address = 8'(random_below(2) == 0 ? ADDR_DISCARDS : 8'h0D);
      endcase
      written = random_word();
      reg_transfer(write, address, written, value, random_below(3), 1'b0);
      if (address < 8'd5 && write) begin
        model[address[2:0]] = written & config_mask(int'(address));
      end
      if (!write) begin
        if (address < 8'd5 && value !== model[address[2:0]]) begin
          fail($sformatf("registers: random read of %s gives %08h, expected %08h", register_name(address), value,
                         model[address[2:0]]));
        end
        if (address == 8'h0D && value !== 32'd0) begin
          fail($sformatf("registers: unknown address 0x0d reads %08h", value));
        end
        if (address == ADDR_DISCARDS && value[15:0] !== 16'd0) begin
          fail($sformatf("registers: DISCARDS reads %08h", value));
        end
      end
    end
    reg_transfer(1'b0, ADDR_STATUS, 32'd0, value, 1, 1'b0);
    $display("registers: %0d accesses checked, STATUS %08h", reg_acks, value);

    // The registers still configure a frame
    run_frame_paused(pick_frame(-1), "registers");
    check_counters(1, 0, "registers");
  endtask

  // test=config_during_verify
  task automatic test_config_during_verify();
    int first;
    int second;
    int first_target;
    int second_target;
    int waited;
    first = pick_frame(-1);
    second = pick_frame(first);

    // Stream the first frame with cand_ready held low
    cand_mode = READY_HELD_LOW;
    $display("config_during_verify: frame %0d streamed with cand_ready held low", first + 1);
    write_config(first, 1'b0);
    first_target = expect_frame(first);
    push_frame(first, 1'b1);
    wait_source_drained("the records of the first frame");

    // Rewrite every configuration register while the frame is verified
    write_junk_config(first, "config_during_verify write during verification");
    if (cands_received != 0) begin
      fail("config_during_verify: a candidate record passed while cand_ready was low");
    end

    // Start the next frame's pass one behind the stalled candidates
    write_config(second, 1'b0);
    second_target = expect_frame(second);
    push_range(second, 0, pass_one_count[second], 1'b1);
    waited = 0;
    while (source_queue.size() > 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (source_queue.size() > 0) begin
      $display("config_during_verify: note: pass one of frame %0d waits for the stalled candidates", second + 1);
    end
    waited = 0;
    while (s_cand_valid !== 1'b1 && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (s_cand_valid !== 1'b1) begin
      fail("config_during_verify: no candidate record offered while cand_ready was held low");
    end
    repeat (100) begin
      @(negedge clk);
    end

    // Release the candidates: they must carry the first frame's settings
    cand_mode = READY_ALWAYS;
    wait_candidates(first_target, "the candidates of the first frame");
    wait_source_drained("pass one of the second frame");
    check_lines(first, -1, "config_during_verify");

    // Rewrite the configuration between pass one and pass two
    $display("config_during_verify: configuration rewritten between the passes of frame %0d", second + 1);
    write_junk_config(second, "config_during_verify write between passes");
    push_range(second, pass_one_count[second], edge_count[second] - pass_one_count[second], 1'b0);
    wait_candidates(second_target, "the candidates of the second frame");
    check_lines(second, -1, "config_during_verify");

    // The registers configure the next frame again
    run_frame_serial(first, "config_during_verify");
    check_counters(3, 0, "config_during_verify");
  endtask

  // test=backpressure
  task automatic test_backpressure();
    gap_percent = 30;
    gap_max = 6;
    random_reserved = 1'b1;
    cand_mode = READY_RANDOM;
    cand_ready_percent = 40;
    pipeline_order.delete();
    pipeline_order.push_back(pick_frame(-1));
    pipeline_order.push_back(pick_frame(pick_frame(-1)));
    pipeline_order.push_back(pick_frame(-1));
    run_frames_pipelined("backpressure");
    check_counters(3, 0, "backpressure");
  endtask

  // test=stall: candidate records held back across three frames. The first frame's four records fill the result
  // queue, the verifier then waits on the second frame's record, and the third frame's segment records wait on
  // the verifier.
  task automatic test_stall();
    int order [3];
    int targets [3];
    longint starts_before;
    order[0] = -1;
    for (int frame = 0; frame < frame_total; frame++) begin
      if (cand_count[frame] == 4 && (order[0] < 0 || edge_count[frame] < edge_count[order[0]])) begin
        order[0] = frame;
      end
    end
    if (order[0] < 0) begin
      fail("stall: no frame with four candidate records");
      return;
    end
    order[1] = order[0];
    order[2] = order[0];
    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame != order[0] && cand_count[frame] == 1 && (order[1] == order[0]
                                                         || edge_count[frame] < edge_count[order[1]])) begin
        order[1] = frame;
      end
    end
    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame != order[0] && frame != order[1] && (order[2] == order[0]
                                                     || edge_count[frame] < edge_count[order[2]])) begin
        order[2] = frame;
      end
    end
    $display("stall: frames %0d, %0d and %0d with cand_ready held low", order[0] + 1, order[1] + 1, order[2] + 1);

    cand_mode = READY_HELD_LOW;
    starts_before = frame_starts;
    write_config(order[0], 1'b0);
    for (int position = 0; position < 3; position++) begin
      targets[position] = expect_frame(order[position]);
      push_frame(order[position], 1'b1);
    end
    for (int position = 1; position < 3; position++) begin
      wait_reason = $sformatf("the start of frame %0d", order[position - 1] + 1);
      while (frame_starts < starts_before + position) begin
        @(negedge clk);
      end
      write_config(order[position], 1'b0);
    end
    wait_source_drained("the records of the three frames");
    repeat (4000) begin
      @(negedge clk);
    end
    if (cands_received != 0) begin
      fail("stall: a candidate record passed while cand_ready was low");
    end
    check_counters(1, 0, "stall with the result queue full");
    check_register(ADDR_STATUS, 32'h0000_0305, 32'hFFFF_FFFF, "stall STATUS while segment records wait");

    // Release the candidates, then every frame completes in order
    cand_mode = READY_ALWAYS;
    wait_candidates(targets[2], "the candidates of the three frames");
    check_lines(order[2], -1, "stall");
    check_counters(3, 0, "stall");
  endtask

  // Frames made by the bench: slots after the loaded case set in the case memories
  int synth_frames = 0;
  int synth_cands = 0;

  function automatic int synth_frame_slot();
    int frame;
    frame = frame_total + synth_frames;
    synth_frames++;
    return frame;
  endfunction

  function automatic int synth_cand_slot();
    int index;
    index = cand_base[frame_total - 1] + cand_count[frame_total - 1] + synth_cands;
    synth_cands++;
    return index;
  endfunction

  // Reference arithmetic of the specification, for the frames that the bench makes
  int cos_table [0:127];
  int sin_table [0:127];
  bit table_ready = 1'b0;

  function automatic int round_away(input real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  task automatic build_table();
    real angle;
    for (int bin = 0; bin < 128; bin++) begin
      angle = 3.14159265358979323846 * real'(bin) / 128.0;
      cos_table[bin] = round_away(1024.0 * $cos(angle));
      sin_table[bin] = round_away(1024.0 * $sin(angle));
    end
    table_ready = 1'b1;
  endtask

  function automatic int distance_bin(input int x, input int y, input int bin, input int cx, input int cy,
                                      input int shift);
    int rho;
    rho = ((x - cx) * cos_table[bin] + (y - cy) * sin_table[bin]) >>> 10;
    return 128 + (rho >>> shift);
  endfunction

  // Accumulator and peak lists of the reference
  int reference_counts [0:127][0:255];
  int peak_bin [0:3][0:7];
  int peak_distance [0:3][0:7];
  int peak_count [0:3][0:7];
  int peak_total [0:3];

  task automatic reference_votes(input logic [42:0] records [$], input logic [31:0] settings [0:4]);
    int cx;
    int cy;
    int shift;
    int bin;
    int d;
    logic [39:0] data;
    cx = int'(settings[0][11:0]);
    cy = int'(settings[0][27:16]);
    shift = int'(settings[1][2:0]);
    for (int angle = 0; angle < 128; angle++) begin
      for (int distance = 0; distance < 256; distance++) begin
        reference_counts[angle][distance] = 0;
      end
    end
    foreach (records[index]) begin
      data = records[index][39:0];
      if (records[index][40] || data[39]) begin
        continue;
      end
      for (int offset = -4; offset <= 4; offset++) begin
        bin = (int'(data[30:24]) + offset + 128) % 128;
        d = distance_bin(int'(data[11:0]), int'(data[23:12]), bin, cx, cy, shift);
        if (d >= 0 && d < 256 && reference_counts[bin][d] < 255) begin
          reference_counts[bin][d]++;
        end
      end
    end
  endtask

  function automatic bit reference_is_peak(input int bin, input int d, input int floor);
    int count;
    int near_bin;
    int near_d;
    int other;
    bit earlier;
    count = reference_counts[bin][d];
    if (count <= floor) begin
      return 1'b0;
    end
    for (int angle_step = -1; angle_step <= 1; angle_step++) begin
      for (int distance_step = -1; distance_step <= 1; distance_step++) begin
        if (angle_step == 0 && distance_step == 0) begin
          continue;
        end
        near_d = d + distance_step;
        if (near_d < 0 || near_d > 255) begin
          continue;
        end
        near_bin = bin + angle_step;
        if (near_bin > 127) begin
          near_bin = 0;
          near_d = 255 - near_d;
          earlier = 1'b1;
        end else if (near_bin < 0) begin
          near_bin = 127;
          near_d = 255 - near_d;
          earlier = 1'b0;
        end else begin
          earlier = angle_step < 0 || (angle_step == 0 && distance_step < 0);
        end
        other = reference_counts[near_bin][near_d];
        if ((earlier && count <= other) || (!earlier && count < other)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic reference_scan(input int floor);
    int position;
    int count;
    for (int tile = 0; tile < 4; tile++) begin
      peak_total[tile] = 0;
      for (int bin = 32 * tile; bin < 32 * tile + 32; bin++) begin
        for (int d = 0; d < 256; d++) begin
          if (!reference_is_peak(bin, d, floor)) begin
            continue;
          end
          count = reference_counts[bin][d];
          if (peak_total[tile] == 8 && count <= peak_count[tile][7]) begin
            continue;
          end

          // Insert behind every entry of equal or higher count
          position = peak_total[tile];
          while (position > 0 && peak_count[tile][position - 1] < count) begin
            position--;
          end
          for (int slot = (peak_total[tile] < 8 ? peak_total[tile] : 7); slot > position; slot--) begin
            peak_bin[tile][slot] = peak_bin[tile][slot - 1];
            peak_distance[tile][slot] = peak_distance[tile][slot - 1];
            peak_count[tile][slot] = peak_count[tile][slot - 1];
          end
          peak_bin[tile][position] = bin;
          peak_distance[tile][position] = d;
          peak_count[tile][position] = count;
          if (peak_total[tile] < 8) begin
            peak_total[tile]++;
          end
        end
      end
    end
  endtask

  // test=random_peaks: frames of random edges and repeated edges, weighted towards tile 3 and the wrap, with a low
  // floor, so that every tile finds many peaks, several in one word and many of equal count. Pass two is empty, so
  // the lines have no run, no line is solid and each frame sends one empty record.
  task automatic test_random_peaks(input int frames_before);
    int frame_count;
    int frame;
    int cand_index;
    int edge_total;
    int repeats;
    int x;
    int y;
    int gradient;
    int centre_x;
    int centre_y;
    int spread;
    int step;
    logic [31:0] settings [0:4];
    logic [42:0] records [$];
    logic [31:0] word;
    if (!$value$plusargs("frames=%d", frame_count)) begin
      frame_count = 3;
    end
    build_table();
    for (int number = 0; number < frame_count; number++) begin
      frame = synth_frame_slot();
      cand_index = synth_cand_slot();

      // Settings: centre near the image centre, small shifts, floor 0 to 2
      centre_x = 1900 + random_below(300);
      centre_y = 1900 + random_below(300);
      settings[0] = {4'd0, 12'(centre_y), 4'd0, 12'(centre_x)};
      settings[1] = {24'd0, 1'b0, 3'(random_below(8)), 1'b0, 3'(1 + random_below(3))};
      settings[2] = 32'(random_below(3));
      settings[3] = 32'(random_below(16));
      settings[4] = 32'h8006_020C;
      for (int index = 0; index < 5; index++) begin
        config_memory[5 * frame + index] = settings[index];
      end

      // Edges: single edges, and repeated ones that vote the same counters back to back
      records.delete();
      edge_total = 0;
      while (edge_total < 360) begin
        // Three clusters on a normal through the centre, two distance bins apart: one plateau each, so three peaks
        // of one word in tile 3
        if (random_below(6) == 0) begin
          gradient = 96 + random_below(32);
          spread = random_below(120);
          for (int chain = 0; chain < 3; chain++) begin
            step = spread + chain * (2 << settings[1][2:0]);
            x = centre_x + round_away(real'(step) * real'(cos_table[gradient]) / 1024.0);
            y = centre_y + round_away(real'(step) * real'(sin_table[gradient]) / 1024.0);
            repeats = 3 + random_below(28);
            for (int copy = 0; copy < repeats; copy++) begin
              records.push_back({1'b0, 1'b0, 1'b0, 1'b0, 8'd0, 7'(gradient), 12'(y), 12'(x)});
              edge_total++;
            end
          end
          continue;
        end

        spread = 200 + random_below(300);
        x = centre_x - spread + random_below(2 * spread);
        y = centre_y - spread + random_below(2 * spread);
        case (random_below(4))
          0: gradient = 96 + random_below(32);
          1: gradient = (124 + random_below(9)) % 128;
          2: gradient = 28 + 32 * random_below(3) + random_below(9);
          default: gradient = random_below(128);
        endcase
        repeats = random_below(4) == 0 ? 2 + random_below(30) : 1;
        for (int copy = 0; copy < repeats; copy++) begin
          records.push_back({1'b0, 1'b0, 1'b0, 1'b0, 8'd0, 7'(gradient), 12'(y), 12'(x)});
          edge_total++;
        end

        // Now and then more clusters a few distance bins further along the normal, for several peaks in one word
        for (int chain = 0; chain < 2 && repeats > 1 && random_below(3) != 0; chain++) begin
          step = 2 + random_below(2);
          x = x + round_away(real'(step << settings[1][2:0]) * real'(cos_table[gradient]) / 1024.0);
          y = y + round_away(real'(step << settings[1][2:0]) * real'(sin_table[gradient]) / 1024.0);
          repeats = 2 + random_below(30);
          for (int copy = 0; copy < repeats; copy++) begin
            records.push_back({1'b0, 1'b0, 1'b0, 1'b0, 8'd0, 7'(gradient), 12'(y), 12'(x)});
            edge_total++;
          end
        end
      end
      records[0][41] = 1'b1;
      records[records.size() - 1][42] = 1'b1;

      // Expected peaks in LINE_A, nothing else in the line table, one empty candidate record
      reference_votes(records, settings);
      reference_scan(int'(settings[2][7:0]));
      for (int word_index = 0; word_index < LINE_WORDS; word_index++) begin
        line_memory[LINE_WORDS * frame + word_index] = 32'd0;
      end
      for (int tile = 0; tile < 4; tile++) begin
        for (int slot = 0; slot < peak_total[tile]; slot++) begin
          word = {1'b1, 7'd0, 8'(peak_count[tile][slot]), 1'b0, 7'(peak_bin[tile][slot]),
                  8'(peak_distance[tile][slot])};
          line_memory[LINE_WORDS * frame + 8 * tile + slot] = word;
        end
      end
      cand_memory[cand_index] = {1'b1, 1'b1, 126'd0};
      cand_base[frame] = cand_index;
      cand_count[frame] = 1;
      $display("random_peaks: frame %0d: %0d edges, centre (%0d,%0d), SHIFT %08h, floor %0d, peaks per tile %0d %0d %0d %0d",
               number + 1, records.size(), centre_x, centre_y, settings[1], settings[2], peak_total[0], peak_total[1],
               peak_total[2], peak_total[3]);

      // Stream the frame with an empty pass two
      write_config(frame, 1'b0);
      void'(expect_frame(frame));
      foreach (records[index]) begin
        push_record(frame, records[index], index == 0);
      end
      push_record(frame, {1'b1, 1'b1, 1'b1, 1'b1, 39'd0}, 1'b0);
      wait_candidates(cand_pushed, $sformatf("the candidate record of random frame %0d", number + 1));
      check_lines(frame, -1, "random_peaks");
    end
    check_counters(frames_before + frame_count, 0, "random_peaks");
  endtask

  // test=word_peaks: three pixels on the normal at gradient bin 112, 9, 12 and 15 pixels from the centre, repeated
  // 60, 45 and 30 times. Each votes a plateau at one distance across bins 108 to 116, and the plateaus' first
  // columns are three peaks in one word of tile 3 (distances 136, 140 and 143) at either suppression width. The
  // third-ranked distance has bit 6 clear, so a sort slot 2 bit held at 1 shows in LINE_A[26]. Pass two is empty,
  // so the frame sends one empty record.
  task automatic test_word_peaks(input int frames_before);
    localparam int GRADIENT = 112;
    int frame;
    int cand_index;
    int x;
    int y;
    int step [3];
    int repeats [3];
    int tile;
    logic [31:0] settings [0:4];
    logic [42:0] records [$];
    build_table();
    frame = synth_frame_slot();
    cand_index = synth_cand_slot();
    settings[0] = 32'h0800_0800;
    settings[1] = 32'h0000_0000;
    settings[2] = 32'h0000_0004;
    settings[3] = 32'h0000_0004;
    settings[4] = 32'h8006_020C;
    for (int index = 0; index < 5; index++) begin
      config_memory[5 * frame + index] = settings[index];
    end

    // Pass one: the three pixels, each in a block of its own
    step = '{9, 12, 15};
    repeats = '{60, 45, 30};
    records.delete();
    for (int pixel = 0; pixel < 3; pixel++) begin
      x = 2048 + round_away(real'(step[pixel]) * real'(cos_table[GRADIENT]) / 1024.0);
      y = 2048 + round_away(real'(step[pixel]) * real'(sin_table[GRADIENT]) / 1024.0);
      for (int copy = 0; copy < repeats[pixel]; copy++) begin
        records.push_back({3'b000, 1'b0, 8'd0, 7'(GRADIENT), 12'(y), 12'(x)});
      end
    end
    records[0][41] = 1'b1;
    records[records.size() - 1][42] = 1'b1;

    // Expected peaks in LINE_A, nothing else in the line table, one empty candidate record
    reference_votes(records, settings);
    reference_scan(int'(settings[2][7:0]));
    tile = GRADIENT / 32;
    if (peak_total[0] + peak_total[1] + peak_total[2] != 0 || peak_total[tile] != 3
        || peak_bin[tile][2] != peak_bin[tile][0] || peak_distance[tile][2] / 8 != peak_distance[tile][0] / 8
        || peak_bin[tile][1] != peak_bin[tile][0] || peak_distance[tile][1] / 8 != peak_distance[tile][0] / 8
        || peak_count[tile][2] >= peak_count[tile][1] || (peak_distance[tile][2] & 64) != 0) begin
      fail($sformatf("word_peaks: the reference finds %0d peaks in tile %0d, %s", peak_total[tile], tile,
                     "not three of one word with bit 6 of the third distance clear"));
    end
    for (int word = 0; word < LINE_WORDS; word++) begin
      line_memory[LINE_WORDS * frame + word] = 32'd0;
    end
    for (int slot = 0; slot < peak_total[tile]; slot++) begin
      line_memory[LINE_WORDS * frame + 8 * tile + slot] = {1'b1, 7'd0, 8'(peak_count[tile][slot]), 1'b0,
                                                          7'(peak_bin[tile][slot]), 8'(peak_distance[tile][slot])};
    end
    cand_memory[cand_index] = {1'b1, 1'b1, 126'd0};
    cand_base[frame] = cand_index;
    cand_count[frame] = 1;
    $display("word_peaks: peaks at bin %0d, distances %0d %0d %0d, counts %0d %0d %0d", peak_bin[tile][0],
             peak_distance[tile][0], peak_distance[tile][1], peak_distance[tile][2], peak_count[tile][0],
             peak_count[tile][1], peak_count[tile][2]);

    // Stream the frame with an empty pass two
    write_config(frame, 1'b0);
    void'(expect_frame(frame));
    foreach (records[index]) begin
      push_record(frame, records[index], index == 0);
    end
    push_record(frame, {1'b1, 1'b1, 1'b1, 1'b1, 39'd0}, 1'b0);
    wait_candidates(cand_pushed, "the candidate record of the word_peaks frame");
    check_lines(frame, -1, "word_peaks");
    check_counters(frames_before + 1, 0, "word_peaks");
  endtask

  // test=dense_matches: one pixel repeated 300 times in the middle of tile 1 and another in the middle of tile 3.
  // Each pixel sits 200 pixels along the line from the centre, so its nine cells are apart in distance and are
  // nine peaks of count 255, of which the first eight in scan order are kept. Every pass-two edge then matches
  // all eight peaks of its tile. The trackers hold a run of 300 at one point, so every line is solid, and no two
  // lines are perpendicular.
  task automatic test_dense_matches(input int frames_before);
    localparam int REPEATS = 300;
    int frame;
    int cand_index;
    int gradient [2];
    int x [2];
    int y [2];
    int tile;
    int index;
    logic [31:0] settings [0:4];
    logic [42:0] records [$];
    real worst;
    build_table();
    frame = synth_frame_slot();
    cand_index = synth_cand_slot();
    settings[0] = 32'h0800_0800;
    settings[1] = 32'h0000_0000;
    settings[2] = 32'h0000_0064;
    settings[3] = 32'h0000_0004;
    settings[4] = 32'h8006_020C;
    for (int number = 0; number < 5; number++) begin
      config_memory[5 * frame + number] = settings[number];
    end
    gradient[0] = 48;
    gradient[1] = 112;
    for (int pixel = 0; pixel < 2; pixel++) begin
      x[pixel] = 2048 - round_away(200.0 * real'(sin_table[gradient[pixel]]) / 1024.0);
      y[pixel] = 2048 + round_away(200.0 * real'(cos_table[gradient[pixel]]) / 1024.0);
    end

    // Pass one: each pixel in a block of its own
    records.delete();
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int copy = 0; copy < REPEATS; copy++) begin
        records.push_back({3'b000, 1'b0, 8'd0, 7'(gradient[pixel]), 12'(y[pixel]), 12'(x[pixel])});
      end
    end
    records[0][41] = 1'b1;
    records[records.size() - 1][42] = 1'b1;

    // Expected line table: eight peaks in tiles 1 and 3, each with a run of 300 at its own pixel
    reference_votes(records, settings);
    reference_scan(100);
    for (int word = 0; word < LINE_WORDS; word++) begin
      line_memory[LINE_WORDS * frame + word] = 32'd0;
    end
    for (int pixel = 0; pixel < 2; pixel++) begin
      tile = gradient[pixel] / 32;
      if (peak_total[tile] != 8 || peak_total[tile - 1] != 0) begin
        fail($sformatf("dense_matches: the reference finds %0d peaks in tile %0d", peak_total[tile], tile));
      end
      for (int slot = 0; slot < peak_total[tile]; slot++) begin
        index = 8 * tile + slot;
        line_memory[LINE_WORDS * frame + index] = {1'b1, 7'd0, 8'(peak_count[tile][slot]), 1'b0,
                                                  7'(peak_bin[tile][slot]), 8'(peak_distance[tile][slot])};
        line_memory[LINE_WORDS * frame + 32 + index] = {8'(REPEATS), 12'(y[pixel]), 12'(x[pixel])};
        line_memory[LINE_WORDS * frame + 64 + index] = {1'b1, 5'd0, 2'(REPEATS >> 8), 12'(y[pixel]), 12'(x[pixel])};
      end
    end
    cand_memory[cand_index] = {1'b1, 1'b1, 126'd0};
    cand_base[frame] = cand_index;
    cand_count[frame] = 1;

    // Stream both passes and measure the rate
    $display("dense_matches: %0d copies of (%0d,%0d) bin %0d and of (%0d,%0d) bin %0d", REPEATS, x[0], y[0],
             gradient[0], x[1], y[1], gradient[1]);
    rate_value.delete();
    rate_pass.delete();
    write_config(frame, 1'b0);
    void'(expect_frame(frame));
    foreach (records[number]) begin
      push_record(frame, records[number], number == 0);
    end
    foreach (records[number]) begin
      push_record(frame, {records[number][42:41], 1'b1, records[number][39:0]}, 1'b0);
    end
    wait_candidates(cand_pushed, "the candidate record of the dense frame");
    check_lines(frame, -1, "dense_matches");
    check_counters(frames_before + 1, 0, "dense_matches");
    worst = 0.0;
    foreach (rate_value[number]) begin
      $display("dense_matches: pass %0d: %0.3f cycles per edge record", rate_pass[number] + 1, rate_value[number]);
      if (rate_value[number] > worst) begin
        worst = rate_value[number];
      end
    end
    if (rate_value.size() != 2 || worst > 3.0) begin
      fail($sformatf("dense_matches: %0d passes measured, slowest %0.3f cycles per edge record, limit 3.0",
                     rate_value.size(), worst));
    end
  endtask

  // test=long_line: one horizontal line of 1100 edges through the centre at angle bin 64. Its peak count, run and
  // length all saturate. With the floor at 200 the line's own bin holds the only peak, line 16 (tile 2, slot 0),
  // and with no second line the frame sends one empty record.
  task automatic test_long_line(input int frames_before);
    localparam int LENGTH = 1100;
    localparam int START_X = 1498;
    int frame;
    int cand_index;
    logic [42:0] record;
    frame = synth_frame_slot();
    cand_index = synth_cand_slot();

    // Settings: centre (2048, 2048), both shifts 0, floor 200, gap 4, default verifier settings
    config_memory[5 * frame + 0] = 32'h0800_0800;
    config_memory[5 * frame + 1] = 32'h0000_0000;
    config_memory[5 * frame + 2] = 32'h0000_00C8;
    config_memory[5 * frame + 3] = 32'h0000_0004;
    config_memory[5 * frame + 4] = 32'h8006_020C;

    // Expected line table: count 255 at (64, 128), run and length 1023, start at the largest x (smallest t)
    for (int word = 0; word < LINE_WORDS; word++) begin
      line_memory[LINE_WORDS * frame + word] = 32'd0;
    end
    line_memory[LINE_WORDS * frame + 16] = 32'h80FF_4080;
    line_memory[LINE_WORDS * frame + 48] = {8'hFF, 12'd2048, 12'(START_X + LENGTH - 1)};
    line_memory[LINE_WORDS * frame + 80] = {1'b1, 5'd0, 2'd3, 12'd2048, 12'(START_X)};
    line_memory[LINE_WORDS * frame + 112] = 32'h0000_03FF;
    cand_memory[cand_index] = {1'b1, 1'b1, 126'd0};
    cand_base[frame] = cand_index;
    cand_count[frame] = 1;

    $display("long_line: %0d edges from x %0d at y 2048, gradient bin 64", LENGTH, START_X);
    write_config(frame, 1'b0);
    void'(expect_frame(frame));
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < LENGTH; index++) begin
        record = {index == LENGTH - 1, index == 0, pass == 1, 1'b0, 8'd0, 7'd64, 12'd2048, 12'(START_X + index)};
        push_record(frame, record, pass == 0 && index == 0);
      end
    end
    wait_candidates(cand_pushed, "the candidate record of the long line");
    check_lines(frame, -1, "long_line");
    check_counters(frames_before + 1, 0, "long_line");
  endtask

  // Core reset during a register access, in test=reset_core
  localparam real CUT_FIRST_NS = 6.05;
  localparam real CUT_STEP_NS = 0.1;
  localparam int CUT_STEPS = 140;
  localparam real ACK_CUT_FIRST_NS = 0.05;
  localparam real ACK_CUT_STEP_NS = 0.1;
  localparam int ACK_CUT_STEPS = 50;
  localparam int ACK_WINDOW_EDGES = 0;
  localparam logic [31:0] CUT_READ_VALUE = 32'h0000_005A;
  localparam logic [31:0] CUT_WRITE_VALUE = 32'h0000_003C;

  bit edge_watch = 1'b0;
  longint reg_edges = 0;
  realtime reg_rise_time = -1.0;
  int edge_faults = 0;

  // Count reg_clk edges for the sweeps
  always @(posedge reg_clk) begin
    reg_edges++;
    reg_rise_time = $realtime;
  end

  // reg_ack and reg_rdata may change only at a rising edge of reg_clk, except through reg_rst_n
  always @(reg_ack or reg_rdata) begin
    if (edge_watch && reg_rst_n === 1'b1 && $realtime != reg_rise_time) begin
      edge_faults++;
      if (edge_faults <= 5) begin
        $display("%s: reg_ack %b reg_rdata %08h changed at %0.3f ns, %0.3f ns after the last reg_clk edge", test_name,
                 reg_ack, reg_rdata, $realtime, $realtime - reg_rise_time);
      end
    end
  end

  function automatic real cut_pulse_ns(input int step);
    case (step % 3)
      0: return 0.5;
      1: return 3.3;
      default: return 5.5;
    endcase
  endfunction

  // Hold rst_n low for width_ns, then let the clears start
  task automatic pulse_core_reset(input real width_ns, output realtime fall_time, output longint fall_edges);
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_edges = reg_edges;
    #(width_ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_quiet_until = cycle + CLEAR_CYCLES;
  endtask

  // One access with rst_n pulsed cut_ns after the request is taken. The port is idle, so the request is taken at
  // the rising edge after it is driven.
  task automatic cut_access(input bit write, input logic [31:0] value, input real cut_ns, input real width_ns,
                            output logic [31:0] read_value, output longint ack_edge, output realtime fall_time);
    longint fall_edges;
    realtime release_time;
    realtime ack_time;
    ack_edge = 0;
    fork
      reg_transfer(write, ADDR_FLOOR, value, read_value, 1, 1'b0);
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        #(cut_ns);
        pulse_core_reset(width_ns, fall_time, fall_edges);
        release_time = $realtime;
      end
      begin
        @(posedge reg_req);
        @(posedge reg_ack);
        ack_edge = reg_edges;
        ack_time = $realtime;
      end
    join
    ack_edge = ack_edge - fall_edges;
    if (ack_edge > ACK_WINDOW_EDGES && ack_time < release_time) begin
      fail($sformatf("%s: reg_ack rose at reg_clk edge %0d after rst_n fell, before rst_n was released", test_name,
                     ack_edge));
    end
  endtask

  // Sweep the core reset over the access, from before the acknowledge level rises to reg_ack
  task automatic sweep_cut_accesses();
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] expected;
    longint ack_edge;
    realtime fall_time;
    real cut_ns;
    int answered_early;
    int answered_late;
    int wrong;

    for (int write = 0; write < 2; write++) begin
      answered_early = 0;
      answered_late = 0;
      wrong = 0;
      for (int step = 0; step < CUT_STEPS; step++) begin
        cut_ns = CUT_FIRST_NS + CUT_STEP_NS * step;

        // Set FLOOR, then cut the access to it and let the port go idle
        reg_transfer(1'b1, ADDR_FLOOR, CUT_READ_VALUE, unused, 10, 1'b0);
        cut_access(1'(write), CUT_WRITE_VALUE, cut_ns, cut_pulse_ns(step), value, ack_edge, fall_time);
        if (write) begin
          reg_read_word(ADDR_FLOOR, value);
        end

        // An acknowledge that rose before rst_n fell ends an access the core completed before its reset
        if (ack_edge <= ACK_WINDOW_EDGES) begin
          answered_early++;
          expected = write ? config_reset_value(2) : CUT_READ_VALUE;
        end else begin
          answered_late++;
          expected = write ? CUT_WRITE_VALUE : config_reset_value(2);
        end
        if (value !== expected) begin
          wrong++;
          if (wrong <= 5) begin
            $display("%s: %s of FLOOR with rst_n low %0.2f ns after the request for %0.1f ns, reg_ack at edge %0d: FLOOR %s %08h, expected %08h",
                     test_name, access_name(1'(write)), cut_ns, cut_pulse_ns(step), ack_edge,
                     write ? "reads back" : "reads", value, expected);
          end
        end
      end
      $display("%s: %0d %ss cut: %0d acknowledged before the reset took the port, %0d after it, %0d wrong", test_name,
               CUT_STEPS, access_name(1'(write)), answered_early, answered_late, wrong);
      if (wrong != 0) begin
        fail($sformatf("%s: %0d of %0d %ss cut by a core reset end with the wrong FLOOR value", test_name, wrong,
                       CUT_STEPS, access_name(1'(write))));
      end
    end
  endtask

  // Sweep the core reset over the cycle in which reg_ack is high
  task automatic sweep_ack_cycle();
    logic [31:0] value;
    longint fall_edges;
    realtime fall_time;
    real cut_ns;
    int faults_before;
    int moved;
    moved = 0;

    // Start from FLOOR's reset value, which every step's reset restores
    reg_transfer(1'b1, ADDR_FLOOR, config_reset_value(2), value, 10, 1'b0);
    for (int step = 0; step < ACK_CUT_STEPS; step++) begin
      cut_ns = ACK_CUT_FIRST_NS + ACK_CUT_STEP_NS * step;
      faults_before = edge_faults;
      fork
        reg_transfer(1'b0, ADDR_FLOOR, 32'd0, value, 1, 1'b0);
        begin
          @(posedge reg_ack);
          #(cut_ns);
          pulse_core_reset(cut_pulse_ns(step), fall_time, fall_edges);
        end
      join
      if (edge_faults != faults_before) begin
        moved++;
      end
      if (value !== config_reset_value(2)) begin
        fail($sformatf("%s: FLOOR reads %08h with rst_n low %0.2f ns into the reg_ack cycle, expected %08h", test_name,
                       value, cut_ns, config_reset_value(2)));
      end
      repeat (10) begin
        @(negedge reg_clk);
      end
    end
    $display("%s: %0d resets in the reg_ack cycle, %0d moved reg_ack or reg_rdata between reg_clk edges", test_name,
             ACK_CUT_STEPS, moved);
  endtask

  task automatic test_core_reset_port();
    edge_watch = 1'b1;
    sweep_cut_accesses();
    sweep_ack_cycle();
    edge_watch = 1'b0;
    if (edge_faults != 0) begin
      fail($sformatf("%s: reg_ack or reg_rdata changed %0d times between reg_clk edges under a core reset", test_name,
                     edge_faults));
    end
  endtask

  // test=line_update: the LINE_C word of one line is read while the next frame's segment records arrive. Frame A
  // has two horizontal lines of 120 edges, whose peaks make six solid lines and no L. Frame B follows at once with
  // an empty pass one, so every record of B is empty. Each trial reads the highest solid line of A back to back from
  // a start delay after B's last edge record is taken up to 120 cycles. Each trial starts at the earliest delay
  // not yet read, until the reads have covered every delay from 60 to 120. A read must return A's word or B's
  // word. Both suppression widths find the same peaks in A.
  task automatic test_line_update(input int frames_before);
    localparam int LINE_PIXELS = 120;
    localparam int LINE_OFFSET = 40;
    localparam int PASS_TWO_RECORDS = 40;
    localparam int FIRST_DELAY = 60;
    localparam int LAST_DELAY = 120;
    localparam int MAX_LINE_TRIALS = 80;
    localparam int GRADIENT = 64;
    int frame_a;
    int frame_b;
    int cand_a;
    int cand_b;
    int cx;
    int cy;
    int shift;
    int line;
    int line_y;
    int best;
    int distance;
    int run_length;
    int length;
    int reg_residue;
    int target;
    int trials;
    int reads_a;
    int reads_b;
    int first_b;
    int last_a;
    longint accepted;
    longint issued;
    bit reached [FIRST_DELAY:LAST_DELAY];
    bit all_reached;
    int start;
    int first_issued;
    int correction [5];
    string history;
    logic [31:0] settings [0:4];
    logic [42:0] records [$];
    logic [42:0] last_record;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] value;
    logic [7:0] address;
    build_table();
    frame_a = synth_frame_slot();
    cand_a = synth_cand_slot();
    frame_b = synth_frame_slot();
    cand_b = synth_cand_slot();

    // Settings at reset except pos_shift 1, for both frames
    for (int index = 0; index < 5; index++) begin
      settings[index] = config_reset_value(index);
    end
    settings[1] = 32'h0000_0013;
    for (int index = 0; index < 5; index++) begin
      config_memory[5 * frame_a + index] = settings[index];
      config_memory[5 * frame_b + index] = settings[index];
    end
    cx = int'(settings[0][11:0]);
    cy = int'(settings[0][27:16]);
    shift = int'(settings[1][2:0]);

    // Frame A: lines at cy - 40 and cy + 40, an edge at every pixel in raster order
    records.delete();
    for (int number = 0; number < 2; number++) begin
      line_y = number == 0 ? cy - LINE_OFFSET : cy + LINE_OFFSET;
      for (int x = cx - LINE_PIXELS / 2; x < cx + LINE_PIXELS / 2; x++) begin
        records.push_back({3'b000, 1'b0, 8'd0, 7'(GRADIENT), 12'(line_y), 12'(x)});
      end
    end
    records[0][41] = 1'b1;
    records[records.size() - 1][42] = 1'b1;

    // Find the highest line of A and the drawn line that its peak lies on
    reference_votes(records, settings);
    reference_scan(int'(settings[2][7:0]));
    line = -1;
    for (int tile = 0; tile < 4; tile++) begin
      if (peak_total[tile] > 0) begin
        line = 8 * tile + peak_total[tile] - 1;
      end
    end
    if (line < 0) begin
      fail("line_update: the reference finds no peak in frame A");
      finish_bench();
    end
    best = -1;
    for (int number = 0; number < 2; number++) begin
      line_y = number == 0 ? cy - LINE_OFFSET : cy + LINE_OFFSET;
      distance = distance_bin(cx, line_y, peak_bin[line / 8][line % 8], cx, cy, shift);
      if (distance - peak_distance[line / 8][line % 8] <= 1 && peak_distance[line / 8][line % 8] - distance <= 1) begin
        best = line_y;
      end
    end
    if (best < 0) begin
      fail($sformatf("line_update: the peak of line %0d lies on neither drawn line", line));
      finish_bench();
    end

    // Expected words: every edge of the drawn line matches, the end (at tmax) is its smallest x, and B has no peak,
    // so its records are empty
    run_length = LINE_PIXELS;
    length = (LINE_PIXELS - 1) >> int'(settings[1][6:4]);
    if (run_length * 16 < length * int'(settings[4][3:0])) begin
      fail($sformatf("line_update: line %0d of frame A would not be solid", line));
    end
    word_a = {1'b1, 5'd0, 2'(run_length >> 8), 12'(best), 12'(cx - LINE_PIXELS / 2)};
    word_b = 32'd0;
    address = 8'(ADDR_LINE_A + 64 + line);
    $display("line_update: %0d peaks in frame A, line %0d (bin %0d, d %0d) on y %0d, %s A %08h, B %08h",
             peak_total[0] + peak_total[1] + peak_total[2] + peak_total[3], line, peak_bin[line / 8][line % 8],
             peak_distance[line / 8][line % 8], best, register_name(address), word_a, word_b);

    // Neither frame has an L, so each sends one empty candidate record
    cand_memory[cand_a] = {1'b1, 1'b1, 126'd0};
    cand_base[frame_a] = cand_a;
    cand_count[frame_a] = 1;
    cand_memory[cand_b] = {1'b1, 1'b1, 126'd0};
    cand_base[frame_b] = cand_b;
    cand_count[frame_b] = 1;

    // Check A's word on a frame of its own
    write_config(frame_a, 1'b0);
    void'(expect_frame(frame_a));
    foreach (records[index]) begin
      push_record(frame_a, records[index], index == 0);
    end
    foreach (records[index]) begin
      push_record(frame_a, {records[index][42:41], 1'b1, records[index][39:0]}, 1'b0);
    end
    wait_candidates(cand_pushed, "the candidate record of frame A");
    check_register(address, word_a, 32'hFFFF_FFFF, "line_update frame A alone");

    // Find the clk cycle of each reg_clk falling edge, modulo 5
    @(negedge reg_clk);
    reg_residue = int'(cycle % 5);

    reads_a = 0;
    reads_b = 0;
    first_b = -1;
    last_a = -1;
    trials = 0;
    all_reached = 1'b0;
    foreach (reached[index]) begin
      reached[index] = 1'b0;
    end
    foreach (correction[index]) begin
      correction[index] = 0;
    end

    // Aim each trial at the earliest delay not yet read. Where the port takes B's last record later than
    // offered, the first read comes a reg_clk edge late, and the next trial at that delay offers it earlier.
    start = FIRST_DELAY;
    while (!all_reached && trials < MAX_LINE_TRIALS) begin
      // Stream A, then B's pass one and all but the last record of its pass two. The registers keep the settings.
      void'(expect_frame(frame_a));
      foreach (records[index]) begin
        push_record(frame_a, records[index], 1'b0);
      end
      foreach (records[index]) begin
        push_record(frame_a, {records[index][42:41], 1'b1, records[index][39:0]}, 1'b0);
      end
      target = expect_frame(frame_b);
      push_record(frame_b, {1'b1, 1'b1, 1'b0, 1'b1, 39'd0}, 1'b0);
      for (int index = 0; index < PASS_TWO_RECORDS - 1; index++) begin
        push_record(frame_b, {1'b0, index == 0, 1'b1, 1'b0, 8'd0, 7'd7, 12'(cy + 20), 12'(cx + 10)}, 1'b0);
      end
      wait_source_drained("frame B's pass two");

      // Offer B's last record so that it is taken in a cycle that puts a reg_clk falling edge at the start delay
      last_record = {1'b1, 1'b0, 1'b1, 1'b0, 8'd0, 7'd7, 12'(cy + 20), 12'(cx + 10)};
      forever begin
        @(posedge clk);
        #(SETTLE_NS);
        if ((int'(cycle) + 1 + start + correction[start % 5] - reg_residue) % 5 == 0) begin
          break;
        end
      end
      accepted = edges_accepted;
      push_record(frame_b, last_record, 1'b0);
      while (edges_accepted == accepted) begin
        @(negedge clk);
      end

      // Read back to back from the start delay to the end of the window
      do begin
        @(negedge reg_clk);
      end while (cycle - last_accept_cycle < start || reg_busy);
      history = "";
      first_issued = int'(cycle - last_accept_cycle);
      if (first_issued > start && first_issued - start < 5) begin
        correction[start % 5] = (correction[start % 5] + 5 - (first_issued - start)) % 5;
      end
      while (cycle - last_accept_cycle <= LAST_DELAY) begin
        issued = cycle - last_accept_cycle;
        reached[int'(issued)] = 1'b1;
        reg_transfer(1'b0, address, 32'd0, value, 1, 1'b1);
        if (value === word_a) begin
          reads_a++;
          last_a = last_a > int'(issued) ? last_a : int'(issued);
          history = {history, $sformatf(" %0d:A", issued)};
        end else if (value === word_b) begin
          reads_b++;
          first_b = first_b >= 0 && first_b < int'(issued) ? first_b : int'(issued);
          history = {history, $sformatf(" %0d:B", issued)};
        end else begin
          history = {history, $sformatf(" %0d:%08h", issued, value)};
          fail($sformatf("line_update: %s read %0d cycles after B's last record returns %08h, expected A %08h or B %08h",
                         register_name(address), issued, value, word_a, word_b));
        end
        @(negedge reg_clk);
      end
      wait_candidates(target, "the candidate record of frame B");
      trials++;
      $display("line_update: trial %0d, reads at cycles after B's last record:%s", trials, history);

      all_reached = 1'b1;
      start = LAST_DELAY + 1;
      foreach (reached[index]) begin
        if (!reached[index] && index < start) begin
          start = index;
        end
        all_reached &= reached[index];
      end
    end

    // The sweep must reach every delay and cross the store of B's record
    foreach (reached[index]) begin
      if (!reached[index]) begin
        fail($sformatf("line_update: no read was issued %0d cycles after B's last record", index));
      end
    end
    if (reads_a == 0 || reads_b == 0) begin
      fail($sformatf("line_update: %0d reads returned A and %0d returned B, so the sweep missed the update", reads_a,
                     reads_b));
    end
    $display("line_update: %0d trials, %0d reads returned A (the latest %0d cycles after), %0d returned B (the earliest %0d cycles after)",
             trials, reads_a, last_a, reads_b, first_b);
    check_counters(frames_before + 1 + 2 * trials, 0, "line_update");
  endtask

  // test=periods: every candidate at a drawn corner must carry the drawn size and period
  logic [63:0] truth_memory [0:FRAME_CAPACITY-1];
  logic [127:0] period_records [$];

  always @(posedge clk) begin
    if (test_name == "periods" && s_cand_valid && s_cand_ready) begin
      period_records.push_back(s_cand_data);
    end
  end

  task automatic test_periods(input string folder);
    logic [63:0] truth;
    logic [127:0] record;
    int found;
    int dx;
    int dy;
    int error_a;
    int error_b;
    int index;
    for (int frame = 0; frame < FRAME_CAPACITY; frame++) begin
      truth_memory[frame] = 'x;
    end
    $readmemh({folder, "/truth.hex"}, truth_memory);
    period_records.delete();
    test_frames();

    // Check the records as they left the ports, frame by frame
    if (period_records.size() != cand_base[frame_total - 1] + cand_count[frame_total - 1]) begin
      fail($sformatf("periods: %0d candidate records received, %0d expected", period_records.size(),
                     cand_base[frame_total - 1] + cand_count[frame_total - 1]));
      return;
    end
    for (int frame = 0; frame < frame_total; frame++) begin
      truth = truth_memory[frame];
      if ($isunknown(truth)) begin
        fail($sformatf("periods: truth.hex has no word for frame %0d", frame + 1));
        continue;
      end
      found = 0;
      for (int slot = 0; slot < cand_count[frame]; slot++) begin
        index = cand_base[frame] + slot;
        record = period_records[index];
        dx = int'(record[11:0]) - int'(truth[11:0]);
        dy = int'(record[23:12]) - int'(truth[23:12]);
        if (record[126] || dx < -4 || dx > 4 || dy < -4 || dy > 4) begin
          continue;
        end

        // Bit 59 lets L's without a size stand at the corner beside the sized one
        if (truth[59] && !record[120]) begin
          continue;
        end
        found++;
        error_a = int'(record[108:98]) - int'(truth[50:40]);
        error_b = int'(record[119:109]) - int'(truth[50:40]);
        if (!record[120] || record[89:82] !== truth[31:24] || record[97:90] !== truth[39:32]
            || error_a < -int'(truth[58:51]) || error_a > int'(truth[58:51])
            || error_b < -int'(truth[58:51]) || error_b > int'(truth[58:51])) begin
          fail($sformatf("periods: frame %0d candidate %0d is %0dx%0d with periods %0d,%0d (size_valid %0d), drawn %0dx%0d with period %0d +- %0d",
                         frame + 1, slot, record[89:82], record[97:90], record[108:98], record[119:109], record[120],
                         truth[31:24], truth[39:32], truth[50:40], truth[58:51]));
        end
      end
      if (found == 0) begin
        fail($sformatf("periods: frame %0d has no candidate at the corner (%0d,%0d)", frame + 1, truth[11:0],
                       truth[23:12]));
      end
      $display("periods: frame %0d: %0d candidates at (%0d,%0d) checked against %0dx%0d, period %0d +- %0d", frame + 1,
               found, truth[11:0], truth[23:12], truth[31:24], truth[39:32], truth[50:40], truth[58:51]);
    end
  endtask

  initial begin : main
    string cases_root;
    string variant;
    int seed;
    longint limit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frames";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
      if (random_state == 32'd0) begin
        random_state = 32'h2545_F491;
      end
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    if (!$value$plusargs("set=%s", set_name)) begin
      if (test_name == "frames" || test_name == "workload") begin
        set_name = test_name;
      end else begin
        set_name = "small";
      end
    end
    // Expected outputs of a variant (frames_s2.hex and so on for the wider peak suppression)
    if ($value$plusargs("expect=%s", variant)) begin
      variant = {"_", variant};
    end else begin
      variant = "";
    end
    if ($value$plusargs("max_cycles=%d", limit)) begin
      max_cycles = limit;
    end
    $display("test=%s on case set %s", test_name, set_name);

    load_cases({cases_root, "/", set_name}, variant);
    cand_mode = READY_ALWAYS;
    apply_initial_reset();

    case (test_name)
      "frames": test_frames();
      "workload": test_workload();
      "reset_core": begin
        test_reset_core();
        test_core_reset_port();
      end
      "reset_reg": test_reset_reg();
      "markers": test_markers();
      "registers": test_registers();
      "config_during_verify": test_config_during_verify();
      "backpressure": test_backpressure();
      "stall": test_stall();
      "long_line": test_long_line(0);
      "dense_matches": test_dense_matches(0);
      "random_peaks": test_random_peaks(0);
      "word_peaks": test_word_peaks(0);
      "line_update": test_line_update(0);
      "periods": test_periods({cases_root, "/", set_name});
      "synthetic": begin
        test_long_line(0);
        test_dense_matches(1);
        test_random_peaks(2);
        test_word_peaks(synth_frames);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may be left over
    repeat (50) begin
      @(negedge clk);
    end
    if (cand_expect.size() != 0) begin
      fail($sformatf("%0d expected candidate records never came", cand_expect.size()));
    end
    if (source_queue.size() != 0) begin
      fail($sformatf("%0d edge records never accepted", source_queue.size()));
    end
    finish_bench();
  end

endmodule

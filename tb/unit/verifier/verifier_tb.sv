// Verifier partition testbench

`timescale 1ns / 1ps

module verifier_tb;

  import fpd_coeff_pkg::*;

  localparam int LINES = 32;
  localparam int BINS = 512;
  localparam int LAGS = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_out;

  logic [11:0]  pos_valid = '0;
  logic [11:0]  pos_ready;
  logic [143:0] pos_data = '0;
  logic [3:0]   seg_valid = '0;
  logic [3:0]   seg_ready;
  logic [383:0] seg_data = '0;

  logic [11:0]  cfg_cx = 12'h800;
  logic [11:0]  cfg_cy = 12'h800;
  logic [2:0]   cfg_dist_shift = 3'd3;
  logic [3:0]   cfg_solid_frac = 4'd12;
  logic [3:0]   cfg_angle_tol = 4'd2;
  logic [7:0]   cfg_corner_radius = 8'd6;
  logic [3:0]   cfg_fall_frac = 4'd8;
  logic         ctl_pass2 = 1'b0;
  logic         ctl_hist_clear = 1'b0;
  logic         sts_hist_ready;
  logic         sts_pos_idle;
  logic         sts_busy;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic [6:0]   sts_line_addr = '0;
  logic [31:0]  sts_line_data;

  always #0.5 clk = !clk;

  verifier dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .pos_valid         (pos_valid),
    .pos_ready         (pos_ready),
    .pos_data          (pos_data),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_data          (seg_data),
    .cfg_cx            (cfg_cx),
    .cfg_cy            (cfg_cy),
    .cfg_dist_shift    (cfg_dist_shift),
    .cfg_solid_frac    (cfg_solid_frac),
    .cfg_angle_tol     (cfg_angle_tol),
    .cfg_corner_radius (cfg_corner_radius),
    .cfg_fall_frac     (cfg_fall_frac),
    .ctl_pass2         (ctl_pass2),
    .ctl_hist_clear    (ctl_hist_clear),
    .sts_hist_ready    (sts_hist_ready),
    .sts_pos_idle      (sts_pos_idle),
    .sts_busy          (sts_busy),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .sts_line_addr     (sts_line_addr),
    .sts_line_data     (sts_line_data)
  );

  // Reference frame
  typedef struct {
    bit present;
    bit has_run;
    int bin;
    int d;
    int count;
    int sx;
    int sy;
    int ex;
    int ey;
    int length;
    int run;
  } segment_t;

  segment_t lines [LINES];
  int       hist [LINES][BINS];
  int       frame_cx;
  int       frame_cy;
  int       frame_ds;
  int       frame_sf;
  int       frame_tol;
  int       frame_radius;
  int       frame_ff;

  // Per-lane record stores, written by the frame generator and read by the drivers
  localparam int STORE = 16384;
  int           lane_store [12][STORE];
  int           lane_head [12];
  int           lane_tail [12];
  logic [95:0]  seg_store [4][8];
  int           seg_head [4];
  int           seg_tail [4];
  logic [127:0] expected [$];
  logic [31:0]  expected_lines [128];

  int  errors = 0;
  int  records_checked = 0;
  int  candidates_checked = 0;
  int  sized_checked = 0;
  int  empty_checked = 0;
  int  pos_rate = 70;
  int  seg_rate = 60;
  int  ready_rate = 60;
  bit  hold_results = 1'b0;
  int  cycle_count = 0;
  int  transfers = 0;
  int  first_transfer = 0;
  int  last_transfer = 0;
  int  verify_cycles = 0;
  int  verify_started = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // Position lanes: hold each record until it is taken
  always @(posedge clk) begin
    logic [11:0]  valid_next;
    logic [143:0] data_next;
    valid_next = pos_valid;
    data_next = pos_data;
    for (int lane = 0; lane < 12; lane++) begin
      bit taken;
      taken = pos_valid[lane] && pos_ready[lane];
      if (taken) begin
        int slot;
        int position;
        int line;
        slot = int'(pos_data[12*lane +: 3]);
        position = int'(pos_data[12*lane + 3 +: 9]);
        line = 8 * (lane / 3) + slot;
        if (transfers == 0) begin
          first_transfer = cycle_count;
        end
        transfers++;
        last_transfer = cycle_count;
        if (hist[line][position] < 255) begin
          hist[line][position]++;
        end
      end
      if (!pos_valid[lane] || taken) begin
        valid_next[lane] = 1'b0;
        if (lane_head[lane] != lane_tail[lane] && int'($urandom % 100) < pos_rate) begin
          valid_next[lane] = 1'b1;
          data_next[12*lane +: 12] = 12'(lane_store[lane][lane_head[lane] % STORE]);
          lane_head[lane]++;
        end
      end
    end
    pos_valid <= valid_next;
    pos_data <= data_next;
  end

  // Segment streams
  always @(posedge clk) begin
    logic [3:0]   valid_next;
    logic [383:0] data_next;
    valid_next = seg_valid;
    data_next = seg_data;
    for (int tile = 0; tile < 4; tile++) begin
      if (!seg_valid[tile] || seg_ready[tile]) begin
        valid_next[tile] = 1'b0;
        if (seg_head[tile] != seg_tail[tile] && int'($urandom % 100) < seg_rate) begin
          valid_next[tile] = 1'b1;
          data_next[96*tile +: 96] = seg_store[tile][seg_head[tile] % 8];
          seg_head[tile]++;
        end
      end
    end
    seg_valid <= valid_next;
    seg_data <= data_next;
  end

  // Candidate records: compare, and check that a record holds until taken
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [127:0] last_data = '0;

  always @(posedge clk) begin
    if (last_valid && !last_ready) begin
      if (!res_valid || res_data != last_data) begin
        fail("candidate record changed before it was taken");
      end
    end
    if (res_valid && res_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected candidate record %h", res_data));
      end else begin
        logic [127:0] want;
        want = expected.pop_front();
        records_checked++;
        if (res_data != want) begin
          fail($sformatf("candidate record\n  got  %h\n  want %h", res_data, want));
        end
        if (res_data[126]) begin
          empty_checked++;
        end else begin
          candidates_checked++;
        end
        if (res_data[120]) begin
          sized_checked++;
        end
      end
    end
    last_valid <= res_valid;
    last_ready <= res_ready;
    last_data <= res_data;
    res_ready <= !(hold_results && expected.size() <= 1) && (int'($urandom % 100) < ready_rate);
  end

  // Reset must keep every port closed
  always @(posedge clk) begin
    if (!rst_n && (pos_ready != '0 || seg_ready != '0 || res_valid)) begin
      fail("a port is open during reset");
    end
  end

  // Coefficient arithmetic of the specification
  function automatic int distance_bin(input int x, input int y, input int angle, input int cx, input int cy, input int shift);
    longint dx;
    longint dy;
    longint rho_raw;
    longint rho;
    dx = longint'(x - cx);
    dy = longint'(y - cy);
    rho_raw = dx * longint'(cos_coeff(7'(angle))) + dy * longint'(sin_coeff(7'(angle)));
    rho = rho_raw >>> 10;
    return int'(128 + (rho >>> shift));
  endfunction

  function automatic int signed_delta(input int first, input int second);
    return ((first - second + 64 + 256) % 128) - 64;
  endfunction

  function automatic bit solid(input int line);
    return lines[line].present && lines[line].has_run
           && (lines[line].run * 16 >= lines[line].length * frame_sf);
  endfunction

  function automatic int absolute(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Period of a dashed side: returns 0 for none, else period in Q.4, with M and LM
  function automatic bit find_period(input int line, output int multiple, output int lag_final);
    longint r [LAGS+1];
    longint threshold;
    longint swing;
    longint valley;
    int phase;
    int lag;
    int m;
    for (int l = 0; l <= LAGS; l++) begin
      r[l] = 0;
      for (int n = 0; n + l < BINS; n++) begin
        r[l] += longint'(hist[line][n]) * longint'(hist[line][n + l]);
      end
    end
    threshold = (r[0] * frame_ff) >> 4;
    if ($test$plusargs("dump")) begin
      $display("    R of line %0d: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d ... threshold %0d", line, r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[7], r[8], r[9], threshold);
    end
    // First peak: each fall, rise and end of the region must move R by 3 R(0) / 16
    swing = (r[0] * 3) >> 4;
    phase = 0;
    valley = 0;
    lag = -1;
    for (int l = 1; l <= LAGS; l++) begin
      if (phase == 0) begin
        if (r[l] < threshold && r[l] <= r[0] - swing) begin
          phase = 1;
          valley = r[l];
        end
      end else if (phase == 1) begin
        if (r[l] >= threshold && r[l] >= valley + swing) begin
          phase = 2;
          lag = l;
        end
        if (r[l] < valley) begin
          valley = r[l];
        end
      end else begin
        if (r[l] < threshold && r[l] + swing <= r[lag]) begin
          break;
        end
        if (r[l] > r[lag]) begin
          lag = l;
        end
      end
    end
    if (phase != 2) begin
      return 1'b0;
    end
    m = 1;
    forever begin
      int p16;
      int c;
      int best;
      p16 = (16 * lag) / m;
      c = (16 * lag + p16 + 8) >> 4;
      if (c + 1 > LAGS || c - 1 <= lag) begin
        break;
      end
      best = c - 1;
      for (int l = c - 1; l <= c + 1; l++) begin
        if (r[l] > r[best]) begin
          best = l;
        end
      end
      if (r[best] < threshold) begin
        break;
      end
      m++;
      lag = best;
    end
    multiple = m;
    lag_final = lag;
    return 1'b1;
  endfunction

  function automatic int dashed_side(input int arm, input int other, input int px, input int py);
    for (int p = 0; p < LINES; p++) begin
      int d;
      if (p == arm || p == other || !lines[p].present) begin
        continue;
      end
      if (absolute(signed_delta(lines[p].bin, lines[arm].bin)) > frame_tol) begin
        continue;
      end
      d = distance_bin(px, py, lines[p].bin, frame_cx, frame_cy, frame_ds);
      if (d >= 0 && d <= 255 && absolute(d - lines[p].d) <= 1) begin
        return p;
      end
    end
    return -1;
  endfunction

  function automatic void snap(input longint modules_a, input longint modules_b, output int rows, output int cols);
    int sizes [36][2] = '{
      '{10, 10}, '{12, 12}, '{14, 14}, '{16, 16}, '{18, 18}, '{20, 20}, '{22, 22}, '{24, 24},
      '{26, 26}, '{32, 32}, '{36, 36}, '{40, 40}, '{44, 44}, '{48, 48}, '{52, 52}, '{64, 64},
      '{72, 72}, '{80, 80}, '{88, 88}, '{96, 96}, '{104, 104}, '{120, 120}, '{132, 132}, '{144, 144},
      '{8, 18}, '{18, 8}, '{8, 32}, '{32, 8}, '{12, 26}, '{26, 12}, '{12, 36}, '{36, 12},
      '{16, 36}, '{36, 16}, '{16, 48}, '{48, 16}};
    longint best;
    best = -1;
    rows = 0;
    cols = 0;
    for (int e = 0; e < 36; e++) begin
      longint cost;
      longint error_a;
      longint error_b;
      error_a = longint'(16 * sizes[e][0]) - modules_a;
      error_b = longint'(16 * sizes[e][1]) - modules_b;
      cost = ((error_a < 0) ? -error_a : error_a) + ((error_b < 0) ? -error_b : error_b);
      if (best < 0 || cost < best) begin
        best = cost;
        rows = sizes[e][0];
        cols = sizes[e][1];
      end
    end
  endfunction

  // Expected candidate records of the frame now in the line table
  task automatic expect_candidates();
    int found;
    found = 0;
    for (int i = 0; i < LINES && found < 8; i++) begin
      for (int j = i + 1; j < LINES && found < 8; j++) begin
        int delta;
        int pick;
        int points_i [2][2];
        int points_j [2][2];
        if (!solid(i) || !solid(j)) begin
          continue;
        end
        delta = (lines[i].bin - lines[j].bin + 128) % 128;
        if (absolute(delta - 64) > frame_tol) begin
          continue;
        end
        points_i[0][0] = lines[i].sx;
        points_i[0][1] = lines[i].sy;
        points_i[1][0] = lines[i].ex;
        points_i[1][1] = lines[i].ey;
        points_j[0][0] = lines[j].sx;
        points_j[0][1] = lines[j].sy;
        points_j[1][0] = lines[j].ex;
        points_j[1][1] = lines[j].ey;
        if ($test$plusargs("dump")) begin
          $display("    pair %0d %0d perpendicular, points %0d,%0d %0d,%0d / %0d,%0d %0d,%0d", i, j, points_i[0][0], points_i[0][1], points_i[1][0], points_i[1][1],
                   points_j[0][0], points_j[0][1], points_j[1][0], points_j[1][1]);
        end
        pick = -1;
        for (int k = 0; k < 4 && pick < 0; k++) begin
          int dx;
          int dy;
          dx = absolute(points_i[k / 2][0] - points_j[k % 2][0]);
          dy = absolute(points_i[k / 2][1] - points_j[k % 2][1]);
          if (((dx > dy) ? dx : dy) <= frame_radius) begin
            pick = k;
          end
        end
        if (pick >= 0) begin
          logic [127:0] record;
          int corner [2];
          int far_a [2];
          int far_b [2];
          int side_a;
          int side_b;
          bit has_a;
          bit has_b;
          int m_a;
          int lm_a;
          int m_b;
          int lm_b;
          int period_a;
          int period_b;
          int rows;
          int cols;
          corner = points_i[pick / 2];
          far_a = points_i[1 - pick / 2];
          far_b = points_j[1 - pick % 2];
          side_a = dashed_side(i, j, far_b[0], far_b[1]);
          side_b = dashed_side(j, i, far_a[0], far_a[1]);
          has_a = (side_a >= 0) ? find_period(side_a, m_a, lm_a) : 1'b0;
          has_b = (side_b >= 0) ? find_period(side_b, m_b, lm_b) : 1'b0;
          if ($test$plusargs("dump")) begin
            $display("    L %0d %0d corner %0d: dashed %0d %0d, period %0d %0d", i, j, pick, side_a, side_b, has_a, has_b);
          end
          period_a = has_a ? (16 * lm_a) / m_a : 0;
          period_b = has_b ? (16 * lm_b) / m_b : 0;
          rows = 0;
          cols = 0;
          if (has_a && has_b) begin
            longint modules_a;
            longint modules_b;
            modules_a = (32 * (longint'(lines[i].length) + 1) * m_a) / lm_a;
            modules_b = (32 * (longint'(lines[j].length) + 1) * m_b) / lm_b;
            snap(modules_a, modules_b, rows, cols);
          end
          record = '0;
          record[11:0] = 12'(corner[0]);
          record[23:12] = 12'(corner[1]);
          record[35:24] = 12'(far_a[0]);
          record[47:36] = 12'(far_a[1]);
          record[59:48] = 12'(far_b[0]);
          record[71:60] = 12'(far_b[1]);
          record[76:72] = 5'(i);
          record[81:77] = 5'(j);
          record[89:82] = 8'(rows);
          record[97:90] = 8'(cols);
          record[108:98] = 11'(period_a);
          record[119:109] = 11'(period_b);
          record[120] = has_a && has_b;
          record[123:121] = 3'(found);
          expected.push_back(record);
          found++;
        end
      end
    end
    if (found == 0) begin
      expected.push_back({1'b1, 1'b1, 126'd0});
    end else begin
      logic [127:0] record;
      record = expected[expected.size() - 1];
      record[127] = 1'b1;
      expected[expected.size() - 1] = record;
    end
  endtask

  // Line registers after the frame
  task automatic expect_lines();
    for (int l = 0; l < LINES; l++) begin
      expected_lines[l] = {lines[l].present, 7'd0, 8'(lines[l].count), 1'b0, 7'(lines[l].bin), 8'(lines[l].d)};
      expected_lines[32 + l] = {8'(lines[l].run), 12'(lines[l].sy), 12'(lines[l].sx)};
      expected_lines[64 + l] = {solid(l), 5'd0, 2'(lines[l].run >> 8), 12'(lines[l].ey), 12'(lines[l].ex)};
      expected_lines[96 + l] = {22'd0, 10'(lines[l].length)};
    end
  endtask

  task automatic check_lines();
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      sts_line_addr = 7'(address);
      @(negedge clk);
      @(negedge clk);
      if (sts_line_data !== expected_lines[address]) begin
        fail($sformatf("line register %0d: got %h want %h", address, sts_line_data, expected_lines[address]));
      end
    end
  endtask

  // Histogram words straight from the memories
  function automatic logic [63:0] memory_word(input int bank, input int address);
    case (bank)
      0: return dut.g_bank[0].u_bank.u_sram.u_macro.memory[address];
      1: return dut.g_bank[1].u_bank.u_sram.u_macro.memory[address];
      2: return dut.g_bank[2].u_bank.u_sram.u_macro.memory[address];
      3: return dut.g_bank[3].u_bank.u_sram.u_macro.memory[address];
      4: return dut.g_bank[4].u_bank.u_sram.u_macro.memory[address];
      5: return dut.g_bank[5].u_bank.u_sram.u_macro.memory[address];
      6: return dut.g_bank[6].u_bank.u_sram.u_macro.memory[address];
      default: return dut.g_bank[7].u_bank.u_sram.u_macro.memory[address];
    endcase
  endfunction

  task automatic check_histograms();
    int mismatches;
    mismatches = 0;
    for (int line = 0; line < LINES; line++) begin
      for (int word = 0; word < 64; word++) begin
        logic [63:0] value;
        value = memory_word(line % 8, (line / 8) * 64 + word);
        for (int b = 0; b < 8; b++) begin
          if (value[8*b +: 8] !== 8'(hist[line][8*word + b])) begin
            mismatches++;
            if (mismatches < 5) begin
              fail($sformatf("histogram line %0d bin %0d: got %h want %0d", line, 8*word + b, value[8*b +: 8], hist[line][8*word + b]));
            end
          end
        end
      end
    end
    if (mismatches >= 5) begin
      fail($sformatf("%0d histogram bins differ", mismatches));
    end
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  // Position records of one line
  task automatic add_positions(input int line, input int position, input int count);
    for (int n = 0; n < count; n++) begin
      int lane;
      lane = 3 * (line / 8) + random_range(0, 2);
      lane_store[lane][lane_tail[lane] % STORE] = int'({position[8:0], 3'(line % 8)});
      lane_tail[lane]++;
    end
  endtask

  task automatic add_periodic(input int line);
    real period;
    real position;
    int low;
    int high;
    bit exact;
    exact = ($urandom % 3) != 0;
    period = exact ? real'(random_range(2, 30)) : 2.5 + real'($urandom % 2600) / 100.0;
    position = real'($urandom % 20);
    low = random_range(1, 6);
    high = low + random_range(0, 10);
    if ($test$plusargs("dump")) begin
      $display("    periodic line %0d period %f start %f counts %0d..%0d", line, period, position, low, high);
    end
    while (position < 511.0) begin
      int bin;
      bin = int'(position) + (exact ? 0 : random_range(-1, 1));
      if (bin >= 0 && bin < BINS) begin
        add_positions(line, bin, random_range(low, high));
      end
      position += period;
    end
  endtask

  task automatic add_noise(input int line, input int count);
    for (int n = 0; n < count; n++) begin
      add_positions(line, random_range(0, BINS - 1), 1);
    end
  endtask

  function automatic int clamp_coordinate(input int value);
    return (value < 0) ? 0 : ((value > 4095) ? 4095 : value);
  endfunction

  task automatic random_segment(input int line);
    lines[line].present = 1'b1;
    lines[line].has_run = ($urandom % 8) != 0;
    lines[line].bin = random_range(0, 127);
    lines[line].d = random_range(0, 255);
    lines[line].count = random_range(17, 255);
    lines[line].sx = random_range(0, 4095);
    lines[line].sy = random_range(0, 4095);
    lines[line].ex = random_range(0, 4095);
    lines[line].ey = random_range(0, 4095);
    lines[line].length = lines[line].has_run ? random_range(0, 1023) : 0;
    lines[line].run = lines[line].has_run ? random_range(1, 1023) : 0;
    if (!lines[line].has_run) begin
      lines[line].sx = 0;
      lines[line].sy = 0;
      lines[line].ex = 0;
      lines[line].ey = 0;
    end
  endtask

  // A dashed line parallel to an arm through a far end
  task automatic dashed_segment(input int line, input int arm_bin, input int px, input int py, input int error);
    int angle;
    int d;
    angle = (arm_bin + random_range(-frame_tol, frame_tol) + 128) % 128;
    d = distance_bin(px, py, angle, frame_cx, frame_cy, frame_ds) + error;
    random_segment(line);
    lines[line].bin = angle;
    // Out of range, keep the low bits, which must still never pass
    lines[line].d = d & 255;
    add_periodic(line);
  endtask

  // One L of two solid arms, with their dashed sides
  task automatic l_shape(input int first, input int second, input int dash_first, input int dash_second);
    int corner_x;
    int corner_y;
    int angle;
    int far_a [2];
    int far_b [2];
    int near_b [2];
    bit corner_at_end_a;
    bit corner_at_end_b;
    corner_x = frame_cx + random_range(-900, 900);
    corner_y = frame_cy + random_range(-900, 900);
    angle = random_range(0, 127);
    far_a[0] = clamp_coordinate(corner_x + random_range(-500, 500));
    far_a[1] = clamp_coordinate(corner_y + random_range(-500, 500));
    far_b[0] = clamp_coordinate(corner_x + random_range(-500, 500));
    far_b[1] = clamp_coordinate(corner_y + random_range(-500, 500));
    near_b[0] = corner_x + random_range(-frame_radius, frame_radius);
    near_b[1] = corner_y + random_range(-frame_radius, frame_radius);
    if ($urandom % 12 == 0) begin
      near_b[0] = corner_x + frame_radius + 1;
    end
    corner_at_end_a = $urandom % 2;
    corner_at_end_b = $urandom % 2;
    random_segment(first);
    random_segment(second);
    lines[first].has_run = 1'b1;
    lines[second].has_run = 1'b1;
    lines[first].bin = angle;
    lines[second].bin = (angle + 64 + (($urandom % 12 == 0) ? frame_tol + 1 : random_range(-frame_tol, frame_tol)) + 128) % 128;
    lines[first].length = random_range(40, 600);
    lines[second].length = random_range(40, 600);
    lines[first].run = (lines[first].length * frame_sf + 15) / 16 + (($urandom % 12 == 0) ? -1 : random_range(0, 30));
    lines[second].run = (lines[second].length * frame_sf + 15) / 16 + random_range(0, 30);
    lines[first].run = (lines[first].run < 1) ? 1 : ((lines[first].run > 1023) ? 1023 : lines[first].run);
    lines[second].run = (lines[second].run > 1023) ? 1023 : lines[second].run;
    if (corner_at_end_a) begin
      lines[first].sx = far_a[0];
      lines[first].sy = far_a[1];
      lines[first].ex = corner_x;
      lines[first].ey = corner_y;
    end else begin
      lines[first].sx = corner_x;
      lines[first].sy = corner_y;
      lines[first].ex = far_a[0];
      lines[first].ey = far_a[1];
    end
    if (corner_at_end_b) begin
      lines[second].sx = far_b[0];
      lines[second].sy = far_b[1];
      lines[second].ex = near_b[0];
      lines[second].ey = near_b[1];
    end else begin
      lines[second].sx = near_b[0];
      lines[second].sy = near_b[1];
      lines[second].ex = far_b[0];
      lines[second].ey = far_b[1];
    end
    if (dash_first >= 0) begin
      dashed_segment(dash_first, lines[first].bin, far_b[0], far_b[1], ($urandom % 12 == 0) ? 2 : random_range(-1, 1));
    end
    if (dash_second >= 0) begin
      dashed_segment(dash_second, lines[second].bin, far_a[0], far_a[1], ($urandom % 12 == 0) ? -2 : random_range(-1, 1));
    end
  endtask

  task automatic clear_frame();
    for (int l = 0; l < LINES; l++) begin
      lines[l] = '{default: 0};
      for (int b = 0; b < BINS; b++) begin
        hist[l][b] = 0;
      end
    end
  endtask

  task automatic randomize_config();
    frame_cx = random_range(1500, 2600);
    frame_cy = random_range(1500, 2600);
    frame_ds = ($urandom % 6 == 0) ? random_range(0, 2) : random_range(3, 5);
    frame_sf = random_range(6, 15);
    frame_tol = random_range(0, 4);
    frame_radius = random_range(3, 12);
    frame_ff = random_range(5, 11);
    cfg_cx = 12'(frame_cx);
    cfg_cy = 12'(frame_cy);
    cfg_dist_shift = 3'(frame_ds);
    cfg_solid_frac = 4'(frame_sf);
    cfg_angle_tol = 4'(frame_tol);
    cfg_corner_radius = 8'(frame_radius);
    cfg_fall_frac = 4'(frame_ff);
  endtask

  // Scramble the configuration inputs, which must not matter once pass two has started
  task automatic scramble_config();
    cfg_cx = 12'($urandom);
    cfg_cy = 12'($urandom);
    cfg_dist_shift = 3'($urandom);
    cfg_solid_frac = 4'($urandom);
    cfg_angle_tol = 4'($urandom);
    cfg_corner_radius = 8'($urandom);
    cfg_fall_frac = 4'($urandom);
  endtask

  task automatic pulse_pass2();
    @(negedge clk);
    while (!sts_hist_ready) begin
      @(negedge clk);
    end
    ctl_pass2 = 1'b1;
    @(negedge clk);
    ctl_pass2 = 1'b0;
    @(negedge clk);
    scramble_config();
  endtask

  task automatic wait_positions();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = (pos_valid != '0);
      for (int lane = 0; lane < 12; lane++) begin
        if (lane_head[lane] != lane_tail[lane]) begin
          busy = 1'b1;
        end
      end
    end
    repeat (2) @(posedge clk);
    while (!sts_pos_idle) begin
      @(posedge clk);
    end
  endtask

  task automatic send_segments();
    for (int tile = 0; tile < 4; tile++) begin
      for (int slot = 0; slot < 8; slot++) begin
        segment_t s;
        s = lines[8 * tile + slot];
        seg_store[tile][slot] = ({10'(s.run), 10'(s.length), 12'(s.ey), 12'(s.ex), 12'(s.sy), 12'(s.sx),
                                   8'(s.count), 8'(s.d), 7'(s.bin), s.has_run, s.present, 3'(slot)});
        seg_tail[tile]++;
      end
    end
  endtask

  task automatic wait_records();
    while (expected.size() != 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // Frame kinds: 0 random L frame, 1 empty, 2 saturation and bank contention, 3 overlap with the next frame,
  // 4 more L shapes than the list holds, 5 a burst of position records into one tile
  task automatic run_frame(input int kind, input int frame);
    int used [LINES];
    int order [LINES];
    int shapes;
    int start_cycle;
    $display("frame %0d kind %0d", frame, kind);
    clear_frame();
    randomize_config();
    pulse_pass2();

    for (int l = 0; l < LINES; l++) begin
      order[l] = l;
    end
    order.shuffle();
    if (kind == 1) begin
      for (int l = 0; l < 4; l++) begin
        random_segment(order[l]);
        lines[order[l]].has_run = 1'b0;
        add_noise(order[l], 50);
      end
    end else if (kind == 5) begin
      // Tile 0 at its sustained peak: 8 matches per edge over its 3 lanes
      pos_rate = 100;
      for (int edge_index = 0; edge_index < 300; edge_index++) begin
        for (int slot = 0; slot < 8; slot++) begin
          int lane;
          lane = (8 * edge_index + slot) % 3;
          lane_store[lane][lane_tail[lane] % STORE] = int'({9'(random_range(0, BINS - 1)), 3'(slot)});
          lane_tail[lane]++;
        end
      end
    end else if (kind == 4) begin
      // More L shapes than the list holds
      for (int s = 0; s < 10; s++) begin
        l_shape(order[2*s], order[2*s + 1], (s < 6) ? order[20 + 2*s] : -1, (s < 6) ? order[21 + 2*s] : -1);
      end
    end else begin
      shapes = (kind == 0) ? random_range(2, 7) : random_range(1, 4);
      for (int s = 0; s < shapes; s++) begin
        l_shape(order[4*s], order[4*s + 1], ($urandom % 10 == 0) ? -1 : order[4*s + 2], ($urandom % 10 == 0) ? -1 : order[4*s + 3]);
      end
      for (int l = 4 * shapes; l < LINES; l++) begin
        if ($urandom % 3 == 0) begin
          random_segment(order[l]);
          add_noise(order[l], random_range(0, 100));
        end
      end
      if (kind == 2) begin
        add_positions(5, 100, 600);
        add_positions(13, 101, 300);
        add_positions(21, 99, 300);
        add_positions(29, 103, 300);
        add_positions(5, 107, 200);
      end
    end

    if ($test$plusargs("dump")) begin
      int total;
      total = 0;
      for (int lane = 0; lane < 12; lane++) begin
        total += lane_tail[lane] - lane_head[lane];
      end
      $display("    %0d position records queued", total);
    end
    transfers = 0;
    wait_positions();
    if (kind == 5) begin
      $display("  burst: %0d records in %0d cycles (%0.3f per cycle, 8 per 3 cycles needed)", transfers,
               last_transfer - first_transfer + 1, real'(transfers) / real'(last_transfer - first_transfer + 1));
      if (3 * transfers < 8 * (last_transfer - first_transfer + 1)) begin
        fail("position records slower than 8 matches per 3 cycles");
      end
    end
    check_histograms();
    if ($test$plusargs("dump")) begin
      for (int l = 0; l < LINES; l++) begin
        int total;
        total = 0;
        for (int b = 0; b < BINS; b++) begin
          total += hist[l][b];
        end
        $display("    line %0d histogram total %0d", l, total);
      end
    end
    expect_candidates();
    expect_lines();
    $display("  frame %0d: %0d records expected", frame, expected.size());
    if ($test$plusargs("dump")) begin
      $display("    cfg cx %0d cy %0d ds %0d sf %0d tol %0d radius %0d ff %0d", frame_cx, frame_cy, frame_ds, frame_sf, frame_tol, frame_radius, frame_ff);
      for (int l = 0; l < LINES; l++) begin
        if (lines[l].present) begin
          $display("    line %0d bin %0d d %0d start %0d,%0d end %0d,%0d len %0d run %0d solid %0d", l, lines[l].bin, lines[l].d,
                   lines[l].sx, lines[l].sy, lines[l].ex, lines[l].ey, lines[l].length, lines[l].run, solid(l));
        end
      end
    end
    start_cycle = cycle_count;
    send_segments();

    if (kind == 3) begin
      // Hold the last record until the next frame's pass two has started
      hold_results = 1'b1;
      while (!sts_hist_ready) begin
        @(posedge clk);
      end
      verify_cycles = cycle_count - start_cycle;
      clear_frame();
      randomize_config();
      pulse_pass2();
      add_noise(3, 200);
      add_noise(12, 200);
      repeat (50) @(posedge clk);
      hold_results = 1'b0;
      wait_records();
      wait_positions();
      check_histograms();
      @(negedge clk);
      ctl_hist_clear = 1'b1;
      @(negedge clk);
      ctl_hist_clear = 1'b0;
      clear_frame();
    end else begin
      wait_records();
      verify_cycles = cycle_count - start_cycle;
      check_lines();
    end
    $display("  frame %0d: %0d cycles from segments to last record", frame, verify_cycles);
  endtask

  // Frame abandoned in pass two
  task automatic abort_frame();
    $display("aborted frame");
    clear_frame();
    randomize_config();
    pulse_pass2();
    add_noise(0, 300);
    add_noise(31, 300);
    wait_positions();
    @(negedge clk);
    ctl_hist_clear = 1'b1;
    @(negedge clk);
    ctl_hist_clear = 1'b0;
    clear_frame();
    repeat (3) @(posedge clk);
    if (sts_hist_ready) begin
      fail("histograms ready right after a clear request");
    end
  endtask

  initial begin
    int frames;
    int seed;
    int ready_cycle;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 12;
    end
    void'($urandom(seed));
    $display("verifier_tb seed %0d frames %0d", seed, frames);
    clear_frame();

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    ready_cycle = 0;
    while (!sts_hist_ready) begin
      @(posedge clk);
      ready_cycle++;
    end
    $display("histograms ready %0d cycles after reset", ready_cycle);
    if (ready_cycle < 256) begin
      fail("histograms ready before the clear could finish");
    end

    for (int frame = 0; frame < frames; frame++) begin
      int kind;
      case (frame)
        0: kind = 0;
        1: kind = 1;
        2: kind = 2;
        3: kind = 3;
        4: kind = 4;
        5: kind = 5;
        default: begin
          int draw;
          draw = random_range(0, 9);
          kind = (draw < 4) ? 0 : ((draw == 4) ? 1 : ((draw < 7) ? 2 : ((draw < 9) ? 3 : 4)));
        end
      endcase
      if (frame == 4) begin
        abort_frame();
      end
      pos_rate = random_range(30, 100);
      seg_rate = random_range(20, 100);
      ready_rate = random_range(20, 100);
      run_frame(kind, frame);
    end

    repeat (20) @(posedge clk);
    $display("records %0d (candidates %0d, sized %0d, empty %0d)", records_checked, candidates_checked, sized_checked, empty_checked);
    if (errors == 0 && expected.size() == 0 && candidates_checked > 0 && sized_checked > 0 && empty_checked > 0) begin
      $display("PASS verifier_tb");
    end else begin
      $display("FAIL verifier_tb: %0d errors", errors);
      $error("verifier_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL verifier_tb: time-out");
    $error("verifier_tb time-out");
    $finish;
  end

endmodule

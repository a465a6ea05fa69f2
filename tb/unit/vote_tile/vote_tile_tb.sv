// Vote tile ring testbench

module vote_tile_tb;

  parameter int VOTE_LANES = 4;
  parameter int SUPPRESS = 1;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // Tile ports
  logic [3:0]        dist_valid;
  logic [3:0]        dist_ready;
  logic [31:0]       dist_data [4];
  logic [11:0]       cfg_cx;
  logic [11:0]       cfg_cy;
  logic [2:0]        cfg_dist_shift;
  logic [2:0]        cfg_pos_shift;
  logic [7:0]        cfg_floor;
  logic [11:0]       cfg_gap;
  logic              ctl_clear;
  logic              ctl_frame_reset;
  logic              ctl_scan;
  logic              ctl_pass2;
  logic              ctl_segments;
  logic [3:0]        sts_idle;
  logic [3:0]        sts_clear_busy;
  logic [3:0]        sts_scan_done;
  logic [3:0]        prev_out_valid;
  logic [63:0]       prev_out_data [4];
  logic [3:0]        next_out_valid;
  logic [63:0]       next_out_data [4];
  logic [3:0]        link_next_valid;
  logic [63:0]       link_next_data [4];
  logic [3:0]        link_prev_valid;
  logic [63:0]       link_prev_data [4];
  logic [2:0]        pos_valid [4];
  logic [2:0]        pos_ready [4];
  logic [35:0]       pos_data [4];
  logic [3:0]        seg_valid;
  logic [3:0]        seg_ready;
  logic [95:0]       seg_data [4];
  logic [1:0]        scan_out [4];

  int stall_percent;
  int ready_percent;
  int errors;
  event dump_event;
  logic [63:0] memory_copy [4][8][128];

  // Four tiles on a ring with one register stage on each link
  for (genvar k = 0; k < 4; k++) begin : g_tile
    vote_tile #(
      .VOTE_LANES (VOTE_LANES),
      .SUPPRESS   (SUPPRESS)
    ) u_tile (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (1'b0),
      .scan_in             (2'b00),
      .scan_out            (scan_out[k]),
      .tile_id             (2'(k)),
      .dist_valid          (dist_valid[k]),
      .dist_ready          (dist_ready[k]),
      .dist_data           (dist_data[k]),
      .cfg_cx              (cfg_cx),
      .cfg_cy              (cfg_cy),
      .cfg_dist_shift      (cfg_dist_shift),
      .cfg_pos_shift       (cfg_pos_shift),
      .cfg_floor           (cfg_floor),
      .cfg_gap             (cfg_gap),
      .ctl_clear           (ctl_clear),
      .ctl_frame_reset     (ctl_frame_reset),
      .ctl_scan            (ctl_scan),
      .ctl_pass2           (ctl_pass2),
      .ctl_segments        (ctl_segments),
      .sts_idle            (sts_idle[k]),
      .sts_clear_busy      (sts_clear_busy[k]),
      .sts_scan_done       (sts_scan_done[k]),
      .ring_prev_out_valid (prev_out_valid[k]),
      .ring_prev_out_data  (prev_out_data[k]),
      .ring_prev_in_valid  (link_next_valid[(k+3)%4]),
      .ring_prev_in_data   (link_next_data[(k+3)%4]),
      .ring_next_out_valid (next_out_valid[k]),
      .ring_next_out_data  (next_out_data[k]),
      .ring_next_in_valid  (link_prev_valid[(k+1)%4]),
      .ring_next_in_data   (link_prev_data[(k+1)%4]),
      .pos_valid           (pos_valid[k]),
      .pos_ready           (pos_ready[k]),
      .pos_data            (pos_data[k]),
      .seg_valid           (seg_valid[k]),
      .seg_ready           (seg_ready[k]),
      .seg_data            (seg_data[k])
    );

    for (genvar b = 0; b < 8; b++) begin : g_dump
      always @(dump_event) begin
        for (int a = 0; a < 128; a++) begin
          memory_copy[k][b][a] = u_tile.g_bank[b].u_bank.u_sram.u_macro.memory[a];
        end
      end
    end

    // Check the tracker spacing that the two-cycle update relies on
    for (genvar s = 0; s < 8; s++) begin : g_spacing
      always @(posedge clk) begin
        if (u_tile.g_tracker[s].u_tracker.update_valid && u_tile.g_tracker[s].u_tracker.compare_valid) begin
          $display("ERROR tile %0d slot %0d: tracker update in consecutive cycles", k, s);
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    link_next_valid <= next_out_valid;
    link_prev_valid <= prev_out_valid;
    for (int k = 0; k < 4; k++) begin
      link_next_data[k] <= next_out_data[k];
      link_prev_data[k] <= prev_out_data[k];
    end
  end

  // Edge queues of the distributor
  logic [31:0] edge_queue [4][$];
  int          accepted [4];

  for (genvar k = 0; k < 4; k++) begin : g_source
    always @(posedge clk) begin
      if (!rst_n) begin
        dist_valid[k] <= 1'b0;
      end else begin
        if (dist_valid[k] && dist_ready[k]) begin
          void'(edge_queue[k].pop_front());
          accepted[k]++;
        end
        if (edge_queue[k].size() > 0 && ($urandom_range(99) >= stall_percent)) begin
          dist_valid[k] <= 1'b1;
          dist_data[k] <= edge_queue[k][0];
        end else begin
          dist_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Position and segment sinks
  int          pos_seen [4][8][$];
  logic [95:0] seg_seen [4][$];

  for (genvar k = 0; k < 4; k++) begin : g_sink
    always @(posedge clk) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (pos_valid[k][lane] && pos_ready[k][lane]) begin
          pos_seen[k][pos_data[k][12*lane +: 3]].push_back(int'(pos_data[k][12*lane+3 +: 9]));
        end
        pos_ready[k][lane] <= ($urandom_range(99) < ready_percent);
      end
      if (seg_valid[k] && seg_ready[k]) begin
        seg_seen[k].push_back(seg_data[k]);
      end
      seg_ready[k] <= ($urandom_range(99) < ready_percent);
    end
  end

  // Reference accumulator, peaks and trackers
  typedef struct {
    bit open;
    int low;
    int high;
    int low_x;
    int low_y;
    int high_x;
    int high_y;
    int run;
  } interval_t;

  typedef struct {
    bit valid;
    int length;
    int start_x;
    int start_y;
    int end_x;
    int end_y;
    int run;
  } best_t;

  typedef struct {
    int count;
    int bin;
    int distance;
  } peak_t;

  int        accumulator [128][256];
  peak_t     peak_list [4][$];
  interval_t interval [4][8][2];
  best_t     best [4][8];
  int        pos_expected [4][8][$];
  int        edges_x [$];
  int        edges_y [$];
  int        edges_g [$];

  function automatic int rho_bin(int x, int y, int b);
    int dx;
    int dy;
    int rho;
    dx = x - int'(cfg_cx);
    dy = y - int'(cfg_cy);
    rho = (dx * int'(fpd_coeff_pkg::cos_coeff(7'(b))) + dy * int'(fpd_coeff_pkg::sin_coeff(7'(b)))) >>> 10;
    return 128 + (rho >>> cfg_dist_shift);
  endfunction

  function automatic int along(int x, int y, int b);
    int dx;
    int dy;
    dx = x - int'(cfg_cx);
    dy = y - int'(cfg_cy);
    return (dy * int'(fpd_coeff_pkg::cos_coeff(7'(b))) - dx * int'(fpd_coeff_pkg::sin_coeff(7'(b)))) >>> 10;
  endfunction

  function automatic void reference_vote(int x, int y, int g);
    for (int offset = -4; offset <= 4; offset++) begin
      int b;
      int d;
      b = (g + offset + 128) % 128;
      d = rho_bin(x, y, b);
      if (d >= 0 && d <= 255 && accumulator[b][d] < 255) begin
        accumulator[b][d]++;
      end
    end
  endfunction

  function automatic bit is_peak(int a, int d);
    int c;
    c = accumulator[a][d];
    if (c <= int'(cfg_floor)) begin
      return 0;
    end
    for (int da = -1; da <= 1; da++) begin
      for (int dd = -SUPPRESS; dd <= SUPPRESS; dd++) begin
        int na;
        int nd;
        bit comes_before;
        if (da == 0 && dd == 0) begin
          continue;
        end
        nd = d + dd;
        if (nd < 0 || nd > 255) begin
          continue;
        end
        na = a + da;
        if (na < 0) begin
          na = 127;
          nd = 255 - nd;
          comes_before = 0;
        end else if (na > 127) begin
          na = 0;
          nd = 255 - nd;
          comes_before = 1;
        end else begin
          comes_before = (da < 0) || (da == 0 && dd < 0);
        end
        if (comes_before && !(c > accumulator[na][nd])) begin
          return 0;
        end
        if (!comes_before && !(c >= accumulator[na][nd])) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void reference_peaks();
    for (int k = 0; k < 4; k++) begin
      peak_list[k].delete();
      for (int a = 32 * k; a < 32 * k + 32; a++) begin
        for (int d = 0; d < 256; d++) begin
          if (is_peak(a, d)) begin
            peak_t p;
            int place;
            p.count = accumulator[a][d];
            p.bin = a;
            p.distance = d;
            place = peak_list[k].size();
            for (int i = 0; i < peak_list[k].size(); i++) begin
              if (p.count > peak_list[k][i].count) begin
                place = i;
                break;
              end
            end
            if (place < 8) begin
              peak_list[k].insert(place, p);
              if (peak_list[k].size() > 8) begin
                void'(peak_list[k].pop_back());
              end
            end
          end
        end
      end
    end
  endfunction

  function automatic void offer(int k, int s, int index);
    interval_t it;
    it = interval[k][s][index];
    if (!best[k][s].valid || (it.high - it.low) > best[k][s].length) begin
      best[k][s].valid = 1;
      best[k][s].length = it.high - it.low;
      best[k][s].start_x = it.low_x;
      best[k][s].start_y = it.low_y;
      best[k][s].end_x = it.high_x;
      best[k][s].end_y = it.high_y;
      best[k][s].run = it.run;
    end
  endfunction

  function automatic void open_interval(int k, int s, int index, int t, int x, int y);
    interval[k][s][index].open = 1;
    interval[k][s][index].low = t;
    interval[k][s][index].high = t;
    interval[k][s][index].low_x = x;
    interval[k][s][index].low_y = y;
    interval[k][s][index].high_x = x;
    interval[k][s][index].high_y = y;
    interval[k][s][index].run = 1;
  endfunction

  function automatic void reference_track(int k, int s, int t, int x, int y);
    int gap;
    int i;
    gap = int'(cfg_gap);
    i = -1;
    for (int c = 0; c < 2; c++) begin
      if (interval[k][s][c].open && interval[k][s][c].low - gap <= t && t <= interval[k][s][c].high + gap) begin
        i = c;
        break;
      end
    end
    if (i >= 0) begin
      int j;
      j = 1 - i;
      if (t < interval[k][s][i].low) begin
        interval[k][s][i].low = t;
        interval[k][s][i].low_x = x;
        interval[k][s][i].low_y = y;
      end
      if (t > interval[k][s][i].high) begin
        interval[k][s][i].high = t;
        interval[k][s][i].high_x = x;
        interval[k][s][i].high_y = y;
      end
      interval[k][s][i].run = (interval[k][s][i].run >= 1023) ? 1023 : interval[k][s][i].run + 1;
      if (interval[k][s][j].open && interval[k][s][j].low - gap <= interval[k][s][i].high &&
          interval[k][s][i].low - gap <= interval[k][s][j].high) begin
        if (interval[k][s][j].low < interval[k][s][i].low) begin
          interval[k][s][i].low = interval[k][s][j].low;
          interval[k][s][i].low_x = interval[k][s][j].low_x;
          interval[k][s][i].low_y = interval[k][s][j].low_y;
        end
        if (interval[k][s][j].high > interval[k][s][i].high) begin
          interval[k][s][i].high = interval[k][s][j].high;
          interval[k][s][i].high_x = interval[k][s][j].high_x;
          interval[k][s][i].high_y = interval[k][s][j].high_y;
        end
        interval[k][s][i].run = interval[k][s][i].run + interval[k][s][j].run;
        if (interval[k][s][i].run > 1023) begin
          interval[k][s][i].run = 1023;
        end
        interval[k][s][j].open = 0;
      end
    end else if (!interval[k][s][0].open) begin
      open_interval(k, s, 0, t, x, y);
    end else if (!interval[k][s][1].open) begin
      open_interval(k, s, 1, t, x, y);
    end else begin
      int r;
      r = (interval[k][s][0].run < interval[k][s][1].run) ? 0 : 1;
      offer(k, s, r);
      open_interval(k, s, r, t, x, y);
    end
  endfunction

  function automatic void reference_pass_two();
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++) begin
        interval[k][s][0].open = 0;
        interval[k][s][1].open = 0;
        best[k][s].valid = 0;
        pos_expected[k][s].delete();
      end
    end
    foreach (edges_x[e]) begin
      for (int offset = -4; offset <= 4; offset++) begin
        int b;
        int d;
        int k;
        b = (edges_g[e] + offset + 128) % 128;
        k = b / 32;
        d = rho_bin(edges_x[e], edges_y[e], b);
        if (d < 0 || d > 255) begin
          continue;
        end
        for (int s = 0; s < peak_list[k].size(); s++) begin
          if (peak_list[k][s].bin == b && d - peak_list[k][s].distance <= 1 &&
              peak_list[k][s].distance - d <= 1) begin
            int t;
            int q;
            t = along(edges_x[e], edges_y[e], b);
            q = 256 + (t >>> cfg_pos_shift);
            if (q >= 0 && q <= 511) begin
              pos_expected[k][s].push_back(q);
            end
            reference_track(k, s, t, edges_x[e], edges_y[e]);
          end
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++) begin
        if (interval[k][s][0].open) begin
          offer(k, s, 0);
        end
        if (interval[k][s][1].open) begin
          offer(k, s, 1);
        end
      end
    end
  endfunction

  function automatic logic [95:0] expected_record(int k, int s);
    logic [95:0] record;
    int length;
    record = '0;
    record[2:0] = 3'(s);
    if (s < peak_list[k].size()) begin
      record[3] = 1'b1;
      record[11:5] = 7'(peak_list[k][s].bin);
      record[19:12] = 8'(peak_list[k][s].distance);
      record[27:20] = 8'(peak_list[k][s].count);
      if (best[k][s].valid) begin
        record[4] = 1'b1;
        record[39:28] = 12'(best[k][s].start_x);
        record[51:40] = 12'(best[k][s].start_y);
        record[63:52] = 12'(best[k][s].end_x);
        record[75:64] = 12'(best[k][s].end_y);
        length = best[k][s].length >>> cfg_pos_shift;
        record[85:76] = 10'((length > 1023) ? 1023 : length);
        record[95:86] = 10'(best[k][s].run);
      end
    end
    return record;
  endfunction

  // Stimulus
  function automatic void add_edge(int x, int y, int g);
    if (x < 0 || x > 4095 || y < 0 || y > 4095) begin
      return;
    end
    edges_x.push_back(x);
    edges_y.push_back(y);
    edges_g.push_back((g + 128) % 128);
  endfunction

  function automatic void add_line(int b, int rho, int t_low, int t_high, int points, int hole_low,
                                   int hole_high);
    real theta;
    for (int i = 0; i < points; i++) begin
      int t;
      int x;
      int y;
      t = t_low + int'($urandom_range(t_high - t_low));
      if (t >= hole_low && t <= hole_high) begin
        continue;
      end
      theta = 3.14159265358979 * real'(b) / 128.0;
      x = int'(real'(cfg_cx) + real'(rho) * $cos(theta) - real'(t) * $sin(theta));
      y = int'(real'(cfg_cy) + real'(rho) * $sin(theta) + real'(t) * $cos(theta));
      add_edge(x, y, b + int'($urandom_range(2)) - 1);
    end
  endfunction

  function automatic void sort_raster();
    int order [$];
    int key [$];
    int sorted_x [$];
    int sorted_y [$];
    int sorted_g [$];
    foreach (edges_x[e]) begin
      order.push_back(e);
      key.push_back(edges_y[e] * 4096 + edges_x[e]);
    end
    order.sort() with (key[item]);
    foreach (order[i]) begin
      sorted_x.push_back(edges_x[order[i]]);
      sorted_y.push_back(edges_y[order[i]]);
      sorted_g.push_back(edges_g[order[i]]);
    end
    edges_x = sorted_x;
    edges_y = sorted_y;
    edges_g = sorted_g;
  endfunction

  task automatic send_pass(bit pass);
    foreach (edges_x[e]) begin
      bit [3:0] targets;
      targets = '0;
      for (int offset = -4; offset <= 4; offset++) begin
        targets[((edges_g[e] + offset + 128) % 128) / 32] = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (targets[k]) begin
          edge_queue[k].push_back({pass, 7'(edges_g[e]), 12'(edges_y[e]), 12'(edges_x[e])});
        end
      end
    end
  endtask

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      if (sts_idle == 4'hF && edge_queue[0].size() == 0 && edge_queue[1].size() == 0 &&
          edge_queue[2].size() == 0 && edge_queue[3].size() == 0 && dist_valid == 4'h0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic check_accumulator(string label);
    int mismatches;
    mismatches = 0;
    -> dump_event;
    @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 32; a++) begin
        for (int d = 0; d < 256; d++) begin
          int word;
          int got;
          word = (a >> 3) * 32 + (d >> 3);
          got = int'(memory_copy[k][a % 8][word][8 * (d % 8) +: 8]);
          if (got != accumulator[32 * k + a][d]) begin
            if (mismatches < 10) begin
              $display("ERROR %s: count (%0d, %0d) is %0d, expected %0d", label, 32 * k + a, d, got,
                       accumulator[32 * k + a][d]);
            end
            mismatches++;
          end
        end
      end
    end
    errors += mismatches;
    $display("%s: accumulator checked, %0d mismatches", label, mismatches);
  endtask

  task automatic run_frame(string label, int lines_kind);
    int start_cycle;
    int cycles;
    int peaks_total;
    int saturated;

    // Build the frame
    edges_x.delete();
    edges_y.delete();
    edges_g.delete();
    for (int b = 0; b < 128; b++) begin
      for (int d = 0; d < 256; d++) begin
        accumulator[b][d] = 0;
      end
    end
    if (lines_kind == 0) begin
      add_line(10, 100, -600, 600, 320, 50, 120);
      add_line(31, -200, -400, 400, 180, -999, -999);
      add_line(32, 250, -300, 300, 150, -100, -60);
      add_line(127, 300, -500, 500, 200, 0, 30);
      add_line(0, -310, -500, 500, 150, -999, -999);
      add_line(64, 0, -800, 800, 260, 200, 260);
      add_line(64, 17, -800, 800, 220, -999, -999);
      add_line(95, 60, -300, 300, 120, -999, -999);
      add_line(96, -60, -300, 300, 120, -999, -999);
      for (int i = 0; i < 300; i++) begin
        add_edge(int'($urandom_range(4095)), int'($urandom_range(4095)), int'($urandom_range(127)));
      end
      sort_raster();
      // Repeat one edge and a neighbour byte back to back to exercise forwarding
      for (int i = 0; i < 40; i++) begin
        edges_x.push_back(2048 + (i % 2) * 9);
        edges_y.push_back(1900);
        edges_g.push_back(28);
      end
      // Saturate one counter through the forwarding path, one vote per cycle
      for (int i = 0; i < 300; i++) begin
        edges_x.push_back(2300);
        edges_y.push_back(1700);
        edges_g.push_back(28);
      end
    end else begin
      for (int n = 0; n < 24; n++) begin
        add_line(int'($urandom_range(127)), int'($urandom_range(1200)) - 600, -500, 500,
                 40 + int'($urandom_range(120)), -999, -999);
      end
      for (int i = 0; i < 400; i++) begin
        add_edge(int'($urandom_range(4095)), int'($urandom_range(4095)), int'($urandom_range(127)));
      end
      sort_raster();
    end
    foreach (edges_x[e]) begin
      reference_vote(edges_x[e], edges_y[e], edges_g[e]);
    end
    saturated = 0;
    for (int b = 0; b < 128; b++) begin
      for (int d = 0; d < 256; d++) begin
        if (accumulator[b][d] == 255) begin
          saturated++;
        end
      end
    end
    reference_peaks();
    reference_pass_two();
    $display("%s: %0d edges, %0d saturated counts", label, edges_x.size(), saturated);

    // Pass one
    while (sts_clear_busy != 4'h0) begin
      @(posedge clk);
    end
    start_cycle = cycle;
    send_pass(1'b0);
    wait_drained();
    $display("%s: pass one took %0d cycles", label, cycle - start_cycle);
    check_accumulator(label);

    // Scan
    start_cycle = cycle;
    pulse(ctl_scan);
    while (sts_scan_done != 4'hF) begin
      @(posedge clk);
    end
    cycles = cycle - start_cycle - 1;
    $display("%s: scan done %0d cycles after the ctl_scan pulse", label, cycles);

    // Pass two
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++) begin
        pos_seen[k][s].delete();
      end
      seg_seen[k].delete();
    end
    pulse(ctl_pass2);
    start_cycle = cycle;
    send_pass(1'b1);
    wait_drained();
    $display("%s: pass two took %0d cycles", label, cycle - start_cycle);
    while (sts_clear_busy != 4'h0) begin
      @(posedge clk);
    end
    for (int b = 0; b < 128; b++) begin
      for (int d = 0; d < 256; d++) begin
        accumulator[b][d] = 0;
      end
    end
    check_accumulator({label, " after clear"});

    // Segments
    pulse(ctl_segments);
    while (seg_seen[0].size() < 8 || seg_seen[1].size() < 8 || seg_seen[2].size() < 8 ||
           seg_seen[3].size() < 8) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    peaks_total = 0;
    for (int k = 0; k < 4; k++) begin
      peaks_total += peak_list[k].size();
      if (seg_seen[k].size() != 8) begin
        $display("ERROR %s: tile %0d sent %0d segment records", label, k, seg_seen[k].size());
        errors++;
      end
      for (int s = 0; s < 8 && s < seg_seen[k].size(); s++) begin
        logic [95:0] expected;
        expected = expected_record(k, s);
        if (seg_seen[k][s] !== expected) begin
          $display("ERROR %s: tile %0d slot %0d record %h, expected %h", label, k, s, seg_seen[k][s], expected);
          errors++;
        end
      end
      for (int s = 0; s < 8; s++) begin
        int got [$];
        int want [$];
        got = pos_seen[k][s];
        want = pos_expected[k][s];
        got.sort();
        want.sort();
        if (got != want) begin
          $display("ERROR %s: tile %0d slot %0d gave %0d positions, expected %0d", label, k, s,
                   got.size(), want.size());
          errors++;
        end
      end
    end
    begin
      int positions;
      int runs;
      positions = 0;
      runs = 0;
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 8; s++) begin
          positions += pos_expected[k][s].size();
          runs += best[k][s].valid;
        end
      end
      $display("%s: %0d peaks, %0d segments with a run, %0d positions checked", label, peaks_total, runs,
               positions);
    end
  endtask

  int cycle;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Throughput of one tile with every edge inside it
  task automatic measure_rate(string label);
    int start_cycle;
    int first;
    int got;
    edges_x.delete();
    edges_y.delete();
    edges_g.delete();
    for (int i = 0; i < 300; i++) begin
      add_edge(1000 + int'($urandom_range(2000)), 1000 + int'($urandom_range(2000)), 80);
    end
    stall_percent = 0;
    ready_percent = 100;
    first = accepted[2];
    while (sts_clear_busy != 4'h0) begin
      @(posedge clk);
    end
    send_pass(1'b0);
    start_cycle = cycle;
    while (accepted[2] - first < 300) begin
      @(posedge clk);
    end
    $display("%s: FIGURE pass_one_cycles_per_edge %0.2f", label, real'(cycle - start_cycle) / 300.0);
    wait_drained();
    pulse(ctl_scan);
    while (sts_scan_done != 4'hF) begin
      @(posedge clk);
    end

    // Place two peaks on each of four bins of one edge, so that the edge matches all eight
    @(negedge clk);
    for (int slot = 0; slot < 8; slot++) begin
      int d;
      d = rho_bin(int'(cfg_cx) + 20, int'(cfg_cy) - 10, 76 + slot / 2);
      g_tile[2].u_tile.u_peak_list.entry_valid[slot] = 1'b1;
      g_tile[2].u_tile.u_peak_list.entry_count[slot] = 8'(200 - slot);
      g_tile[2].u_tile.u_peak_list.entry_column[slot] = 5'(12 + slot / 2);
      g_tile[2].u_tile.u_peak_list.entry_distance[slot] = 8'(d + ((slot % 2 == 0) ? -1 : 1));
    end
    @(negedge clk);
    pulse(ctl_pass2);
    for (int s = 0; s < 8; s++) begin
      pos_seen[2][s].delete();
    end
    edges_x.delete();
    edges_y.delete();
    edges_g.delete();
    for (int i = 0; i < 300; i++) begin
      add_edge(int'(cfg_cx) + 20, int'(cfg_cy) - 10, 80);
    end
    first = accepted[2];
    send_pass(1'b1);
    start_cycle = cycle;
    while (accepted[2] - first < 300) begin
      @(posedge clk);
    end
    $display("%s: FIGURE pass_two_cycles_per_edge %0.2f with 8 matches per edge", label,
             real'(cycle - start_cycle) / 300.0);
    wait_drained();
    got = 0;
    for (int s = 0; s < 8; s++) begin
      got += pos_seen[2][s].size();
    end
    if (got != 2400) begin
      $display("ERROR %s: %0d positions from 300 edges of 8 matches", label, got);
      errors++;
    end
    pulse(ctl_frame_reset);
    pulse(ctl_clear);
    repeat (4) @(posedge clk);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    stall_percent = 0;
    ready_percent = 100;
    ctl_clear = 0;
    ctl_frame_reset = 0;
    ctl_scan = 0;
    ctl_pass2 = 0;
    ctl_segments = 0;
    cfg_cx = 12'd2048;
    cfg_cy = 12'd2048;
    cfg_dist_shift = 3'd3;
    cfg_pos_shift = 3'd0;
    cfg_floor = 8'd16;
    cfg_gap = 12'd4;
    for (int k = 0; k < 4; k++) begin
      accepted[k] = 0;
      seg_ready[k] = 1'b1;
      pos_ready[k] = '1;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (dist_ready != 4'h0 || sts_clear_busy != 4'hF) begin
      $display("ERROR: tiles accept edges during the clear after reset");
      errors++;
    end

    $display("frame 1: lines across tile edges and the wrap, no stalls");
    run_frame("frame 1", 0);

    $display("frame 2: many lines, low floor, stalls and backpressure");
    cfg_cx = 12'd1500;
    cfg_cy = 12'd2600;
    cfg_dist_shift = 3'd2;
    cfg_pos_shift = 3'd1;
    cfg_floor = 8'd3;
    cfg_gap = 12'd9;
    stall_percent = 30;
    ready_percent = 60;
    run_frame("frame 2", 1);

    $display("frame 3: abort in pass one, then a full frame");
    stall_percent = 0;
    ready_percent = 90;
    cfg_floor = 8'd10;
    cfg_gap = 12'd2;
    edges_x.delete();
    edges_y.delete();
    edges_g.delete();
    for (int i = 0; i < 200; i++) begin
      add_edge(int'($urandom_range(4095)), int'($urandom_range(4095)), int'($urandom_range(127)));
    end
    send_pass(1'b0);
    repeat (60) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      edge_queue[k].delete();
    end
    @(negedge clk);
    ctl_frame_reset = 1'b1;
    ctl_clear = 1'b1;
    @(negedge clk);
    ctl_frame_reset = 1'b0;
    ctl_clear = 1'b0;
    repeat (3) @(posedge clk);
    run_frame("frame 3", 1);

    measure_rate("rate");

    if (errors == 0) begin
      $display("vote tile ring bench: PASS");
    end else begin
      $display("vote tile ring bench: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

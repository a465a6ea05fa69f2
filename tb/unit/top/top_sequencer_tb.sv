// Sequencer and distributor testbench

`timescale 1ns / 1ps

module top_sequencer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;

  always #0.5 clk = !clk;

  // Edge port
  logic        edge_valid = 1'b0;
  logic        edge_ready;
  logic [39:0] edge_data = '0;
  logic        edge_pass = 1'b0;
  logic        edge_first = 1'b0;
  logic        edge_last = 1'b0;

  // Between the units
  logic        head_valid;
  logic [30:0] head_edge;
  logic        head_pass;
  logic        head_first;
  logic        head_last;
  logic        head_empty;
  logic [3:0]  head_targets;
  logic        take;
  logic        push;
  logic        accept_open_next;
  logic        queue_flush;
  logic [3:0]  queue_full;
  logic        queues_empty;
  logic [3:0]   dist_valid;
  logic [3:0]   dist_ready;
  logic [127:0] dist_data;
  logic        snapshot_take;
  logic        seq_clear;
  logic        seq_frame_reset;
  logic        seq_scan;
  logic        seq_pass2;
  logic        seq_segments;
  logic        seq_hist_clear;
  logic [3:0]  state_code;
  logic        frame_in_progress;
  logic [15:0] discard_count;
  logic [15:0] frame_count;
  logic        frame_done;

  logic [3:0] tile_ctl_clear;
  logic [3:0] tile_ctl_frame_reset;
  logic [3:0] tile_ctl_scan;
  logic [3:0] tile_ctl_pass2;
  logic [3:0] tile_ctl_segments;
  logic [3:0] tile_sts_idle;
  logic [3:0] tile_sts_clear_busy;
  logic [3:0] tile_sts_scan_done;
  logic [3:0] tile_idle;
  logic [3:0] tile_clear_busy;
  logic [3:0] tile_scan_done;
  logic [3:0] segment_sent;
  logic       verifier_ctl_pass2;
  logic       verifier_ctl_hist_clear;
  logic       verifier_sts_hist_ready;
  logic       verifier_sts_pos_idle;
  logic       verifier_sts_busy;
  logic       verifier_hist_ready;
  logic       verifier_pos_idle;
  logic       verifier_busy;
  logic       throttle = 1'b0;

  int          received_count [4];
  logic [31:0] received_hash [4];
  int          tile_errors [4];
  int          pass2_pulses;
  int          hist_clears;
  int          verifier_errors;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  top_edge_input u_edge_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_data        (edge_data),
    .edge_pass        (edge_pass),
    .edge_first       (edge_first),
    .edge_last        (edge_last),
    .accept_open_next (accept_open_next),
    .take             (take),
    .head_valid       (head_valid),
    .head_edge        (head_edge),
    .head_pass        (head_pass),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_empty       (head_empty),
    .head_targets     (head_targets)
  );

  top_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .head_valid          (head_valid),
    .head_pass           (head_pass),
    .head_first          (head_first),
    .head_last           (head_last),
    .head_empty          (head_empty),
    .head_targets        (head_targets),
    .take                (take),
    .push                (push),
    .accept_open_next    (accept_open_next),
    .queue_full          (queue_full),
    .queues_empty        (queues_empty),
    .queue_flush         (queue_flush),
    .tiles_idle          (&tile_idle),
    .tiles_clear_done    (~|tile_clear_busy),
    .tiles_scan_done     (&tile_scan_done),
    .pos_repeaters_empty (1'b1),
    .verifier_pos_idle   (verifier_pos_idle),
    .verifier_hist_ready (verifier_hist_ready),
    .segment_sent        (segment_sent),
    .frame_done          (frame_done),
    .snapshot_take       (snapshot_take),
    .ctl_clear           (seq_clear),
    .ctl_frame_reset     (seq_frame_reset),
    .ctl_scan            (seq_scan),
    .ctl_pass2           (seq_pass2),
    .ctl_segments        (seq_segments),
    .ctl_hist_clear      (seq_hist_clear),
    .state_code          (state_code),
    .frame_in_progress   (frame_in_progress),
    .discard_count       (discard_count),
    .frame_count         (frame_count)
  );

  top_distributor u_distributor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .flush        (queue_flush),
    .push         (push),
    .push_targets (head_targets),
    .push_record  ({head_pass, head_edge}),
    .queue_full   (queue_full),
    .queues_empty (queues_empty),
    .dist_valid   (dist_valid),
    .dist_ready   (dist_ready),
    .dist_data    (dist_data)
  );

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    top_tile_port u_tile_port (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .ctl_clear_in       (seq_clear),
      .ctl_frame_reset_in (seq_frame_reset),
      .ctl_scan_in        (seq_scan),
      .ctl_pass2_in       (seq_pass2),
      .ctl_segments_in    (seq_segments),
      .cfg_cx_in          (12'd0),
      .cfg_cy_in          (12'd0),
      .cfg_dist_shift_in  (3'd0),
      .cfg_pos_shift_in   (3'd0),
      .cfg_floor_in       (8'd0),
      .cfg_gap_in         (12'd0),
      .ctl_clear          (tile_ctl_clear[tile]),
      .ctl_frame_reset    (tile_ctl_frame_reset[tile]),
      .ctl_scan           (tile_ctl_scan[tile]),
      .ctl_pass2          (tile_ctl_pass2[tile]),
      .ctl_segments       (tile_ctl_segments[tile]),
      .cfg_cx             (),
      .cfg_cy             (),
      .cfg_dist_shift     (),
      .cfg_pos_shift      (),
      .cfg_floor          (),
      .cfg_gap            (),
      .sts_idle           (tile_sts_idle[tile]),
      .sts_clear_busy     (tile_sts_clear_busy[tile]),
      .sts_scan_done      (tile_sts_scan_done[tile]),
      .idle               (tile_idle[tile]),
      .clear_busy         (tile_clear_busy[tile]),
      .scan_done          (tile_scan_done[tile])
    );

    top_tile_model u_tile_model (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .throttle        (throttle),
      .dist_valid      (dist_valid[tile]),
      .dist_ready      (dist_ready[tile]),
      .dist_data       (dist_data[32*tile+31:32*tile]),
      .ctl_clear       (tile_ctl_clear[tile]),
      .ctl_frame_reset (tile_ctl_frame_reset[tile]),
      .ctl_scan        (tile_ctl_scan[tile]),
      .ctl_pass2       (tile_ctl_pass2[tile]),
      .ctl_segments    (tile_ctl_segments[tile]),
      .sts_idle        (tile_sts_idle[tile]),
      .sts_clear_busy  (tile_sts_clear_busy[tile]),
      .sts_scan_done   (tile_sts_scan_done[tile]),
      .segment_sent    (segment_sent[tile]),
      .received_count  (received_count[tile]),
      .received_hash   (received_hash[tile]),
      .protocol_errors (tile_errors[tile])
    );
  end

  top_verifier_port u_verifier_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ctl_pass2_in         (seq_pass2),
    .ctl_hist_clear_in    (seq_hist_clear),
    .cfg_cx_in            (12'd0),
    .cfg_cy_in            (12'd0),
    .cfg_dist_shift_in    (3'd0),
    .cfg_solid_frac_in    (4'd0),
    .cfg_angle_tol_in     (4'd0),
    .cfg_corner_radius_in (8'd0),
    .cfg_fall_frac_in     (4'd0),
    .ctl_pass2            (verifier_ctl_pass2),
    .ctl_hist_clear       (verifier_ctl_hist_clear),
    .cfg_cx               (),
    .cfg_cy               (),
    .cfg_dist_shift       (),
    .cfg_solid_frac       (),
    .cfg_angle_tol        (),
    .cfg_corner_radius    (),
    .cfg_fall_frac        (),
    .sts_hist_ready       (verifier_sts_hist_ready),
    .sts_pos_idle         (verifier_sts_pos_idle),
    .sts_busy             (verifier_sts_busy),
    .hist_ready           (verifier_hist_ready),
    .pos_idle             (verifier_pos_idle),
    .busy                 (verifier_busy)
  );

  top_verifier_model u_verifier_model (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctl_pass2       (verifier_ctl_pass2),
    .ctl_hist_clear  (verifier_ctl_hist_clear),
    .segment_sent    (segment_sent),
    .sts_hist_ready  (verifier_sts_hist_ready),
    .sts_pos_idle    (verifier_sts_pos_idle),
    .sts_busy        (verifier_sts_busy),
    .frame_done      (frame_done),
    .pass2_pulses    (pass2_pulses),
    .hist_clears     (hist_clears),
    .protocol_errors (verifier_errors)
  );

  // Stimulus: {last, first, pass, data}
  typedef struct {
    int          count [4];
    logic [31:0] hash [4];
  } frame_t;

  logic [42:0] stimulus [$];
  frame_t      expected_frames [$];
  frame_t      building;
  bit          building_good;
  int          serial = 1;
  int          valid_percent = 70;
  int          errors = 0;
  int          accepted = 0;
  int          expected_discards = 0;
  int          expected_hist_clears = 0;
  int          good_frames = 0;
  int          frames_checked = 0;
  realtime     accept_time [int];
  realtime     min_latency = 1.0e9;

  function automatic logic [3:0] targets_of(input logic [6:0] bin);
    logic [6:0] low;
    logic [6:0] high;
    low = bin - 7'd4;
    high = bin + 7'd4;
    return (4'b1 << low[6:5]) | (4'b1 << high[6:5]);
  endfunction

  function automatic void begin_frame(input bit good);
    building_good = good;
    for (int tile = 0; tile < 4; tile++) begin
      building.count[tile] = 0;
      building.hash[tile] = '0;
    end
  endfunction

  function automatic void end_frame();
    if (building_good) begin
      expected_frames.push_back(building);
      good_frames++;
    end
  endfunction

  function automatic void add_record(input bit pass, input bit first, input bit last, input bit empty,
                                     input logic [6:0] bin);
    logic [11:0] x;
    logic [11:0] y;
    logic [7:0]  reserved;
    logic [31:0] record;
    logic [3:0]  targets;
    x = 12'(serial);
    y = 12'(serial >> 12);
    serial++;
    reserved = 8'($urandom);
    stimulus.push_back({last, first, pass, empty, reserved, bin, y, x});
    record = {pass, bin, y, x};
    targets = targets_of(bin);
    if (building_good && !empty) begin
      for (int tile = 0; tile < 4; tile++) begin
        if (targets[tile]) begin
          building.count[tile]++;
          building.hash[tile] = {building.hash[tile][26:0], building.hash[tile][31:27]} ^ record;
        end
      end
    end
  endfunction

  // One pass of count records; bin_base < 0 picks random gradient bins
  function automatic void add_pass(input bit pass, input int count, input int bin_base = -1,
                                   input bit drop_last = 0, input int empty_at = -1);
    for (int index = 0; index < count; index++) begin
      add_record(pass, index == 0, index == count - 1 && !drop_last, index == empty_at,
                 bin_base < 0 ? 7'($urandom) : 7'(bin_base + $urandom_range(7)));
    end
  endfunction

  function automatic void add_empty_pass(input bit pass);
    add_record(pass, 1'b1, 1'b1, 1'b1, 7'd0);
  endfunction

  function automatic void add_good_frame(input int count1, input int count2, input int bin_base = -1);
    begin_frame(1);
    add_pass(0, count1, bin_base);
    add_pass(1, count2, bin_base);
    end_frame();
  endfunction

  // Source: holds each record until it is taken
  always @(posedge clk) begin
    if (edge_valid && edge_ready) begin
      accept_time[int'({edge_data[23:12], edge_data[11:0]})] = $realtime;
      void'(stimulus.pop_front());
      accepted++;
    end
    if (!edge_valid || edge_ready) begin
      if (stimulus.size() != 0 && $urandom_range(99) < valid_percent) begin
        edge_valid <= 1'b1;
        {edge_last, edge_first, edge_pass, edge_data} <= stimulus[0];
      end else begin
        edge_valid <= 1'b0;
      end
    end
  end

  // Record latency from the edge port to the tile
  always @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (dist_valid[tile] && dist_ready[tile]) begin
        int key;
        key = int'(dist_data[32*tile +: 24]);
        if (accept_time.exists(key) && $realtime - accept_time[key] < min_latency) begin
          min_latency = $realtime - accept_time[key];
        end
      end
    end
  end

  // Scan finished at every tile since the last scan pulse
  bit scan_finished = 0;

  always @(posedge clk) begin
    if (tile_ctl_scan[0]) begin
      scan_finished = 0;
    end else if (&tile_sts_scan_done) begin
      scan_finished = 1;
    end
  end

  // After a last record of a pass the port stays closed until the scan or the segments are done
  bit awaiting_scan = 0;
  bit awaiting_segments = 0;
  int abort_cycles = 0;

  always @(posedge clk) begin
    if (tile_ctl_segments[0]) begin
      awaiting_segments = 0;
    end
    if (edge_valid && edge_ready) begin
      if (awaiting_scan && !scan_finished) begin
        $display("FAIL record accepted before the scan finished at %0t", $time);
        errors++;
      end
      if (awaiting_segments) begin
        $display("FAIL record accepted before the segments were requested at %0t", $time);
        errors++;
      end
      awaiting_scan = 0;
      if (edge_last && !edge_pass && state_code == 4'd2) begin
        awaiting_scan = 1;
        scan_finished = 0;
      end
      if (edge_last && edge_pass && state_code == 4'd4) begin
        awaiting_segments = 1;
      end
    end

    // Queues are flushed on an abort: nothing more reaches a tile after its first cycle
    abort_cycles = state_code == 4'd6 ? abort_cycles + 1 : 0;
    if (abort_cycles > 2 && (dist_valid & dist_ready) != 4'b0000) begin
      $display("FAIL record delivered to a tile during an abort at %0t", $time);
      errors++;
    end
  end

  // Port rules: closed in reset clear, abort, scan and segment phases; queues never overflow
  always @(posedge clk) begin
    if (core_rst_n) begin
      if (edge_ready && (state_code == 4'd0 || state_code == 4'd6)) begin
        $display("FAIL edge_ready high in state %0d at %0t", state_code, $time);
        errors++;
      end
      if (edge_ready && state_code == 4'd3 && !scan_finished) begin
        $display("FAIL edge_ready high before the scan finished at %0t", $time);
        errors++;
      end
      if (edge_ready && state_code == 4'd5 && frame_in_progress) begin
        $display("FAIL edge_ready high before the segments were sent at %0t", $time);
        errors++;
      end
      if (tile_ctl_scan != 4'b0000 && tile_ctl_scan != 4'b1111) begin
        $display("FAIL scan pulse not in the same cycle at every tile at %0t", $time);
        errors++;
      end
      if (push && |(head_targets & queue_full)) begin
        $display("FAIL record pushed into a full queue at %0t", $time);
        errors++;
      end
    end else if (edge_ready) begin
      $display("FAIL edge_ready high in reset at %0t", $time);
      errors++;
    end
  end

  // Compare what the tiles received with each completed frame
  always @(posedge clk) begin
    if (tile_ctl_segments[0]) begin
      if (expected_frames.size() == 0) begin
        $display("FAIL segments requested for a frame that should have been discarded at %0t", $time);
        errors++;
      end else begin
        frame_t frame;
        frame = expected_frames.pop_front();
        for (int tile = 0; tile < 4; tile++) begin
          if (received_count[tile] != frame.count[tile] || received_hash[tile] != frame.hash[tile]) begin
            $display("FAIL frame %0d tile %0d received %0d records (hash %08h), expected %0d (hash %08h)",
                     frames_checked, tile, received_count[tile], received_hash[tile], frame.count[tile],
                     frame.hash[tile]);
            errors++;
          end
        end
        frames_checked++;
      end
    end
  end

  // Wait until every record is in and the sequencer waits for the next frame
  task automatic settle(input string what);
    int cycles;
    cycles = 0;
    while (stimulus.size() != 0 || edge_valid || head_valid || int'(frame_count) != good_frames
           || !(state_code == 4'd1 || (state_code == 4'd5 && !frame_in_progress))) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) begin
        $display("FAIL %s did not settle: state %0d, %0d records left, frames %0d of %0d", what, state_code,
                 stimulus.size(), frame_count, good_frames);
        errors++;
        break;
      end
    end
    repeat (20) @(posedge clk);
    if (int'(discard_count) != expected_discards) begin
      $display("FAIL %s: DISCARDS %0d, expected %0d", what, discard_count, expected_discards);
      errors++;
    end
    if (hist_clears != expected_hist_clears) begin
      $display("FAIL %s: %0d histogram clears, expected %0d", what, hist_clears, expected_hist_clears);
      errors++;
    end
    if (expected_frames.size() != 0) begin
      $display("FAIL %s: %0d frames never completed", what, expected_frames.size());
      errors++;
      expected_frames.delete();
    end
    $display("  %s: DISCARDS %0d, FRAMES %0d, state %0d", what, discard_count, frame_count, state_code);
  endtask

  realtime start_time;
  int      start_accepted;

  initial begin
    $display("sequencer: reset clear");
    repeat (5) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    if (state_code != 4'd0) begin
      $display("FAIL sequencer left RESET_CLEAR before the clears were done");
      errors++;
    end

    $display("sequencer: pass-two records after reset, then a frame");
    add_pass(1, 5);
    expected_discards += 1;
    add_good_frame(20, 20);
    settle("pass two first");

    $display("sequencer: frames with random bins");
    add_good_frame(60, 40);
    add_good_frame(3, 1);
    settle("random frames");

    $display("sequencer: every edge in one tile, tiles throttled");
    throttle = 1'b1;
    valid_percent = 100;
    add_good_frame(80, 80, 40);
    add_good_frame(50, 50, 0);
    settle("one tile");
    throttle = 1'b0;
    valid_percent = 70;

    $display("sequencer: pass one last marker lost");
    begin_frame(0);
    add_pass(0, 10, -1, 1);
    add_pass(1, 10);
    end_frame();
    expected_discards += 2;
    add_good_frame(12, 12);
    settle("lost pass one last");

    $display("sequencer: pass one last marker lost with a full queue");
    throttle = 1'b1;
    valid_percent = 100;
    begin_frame(0);
    add_pass(0, 40, 70, 1);
    add_pass(1, 10, 70);
    end_frame();
    expected_discards += 2;
    add_good_frame(12, 12, 70);
    settle("lost last with a full queue");
    throttle = 1'b0;
    valid_percent = 70;

    $display("sequencer: pass two last marker lost");
    begin_frame(0);
    add_pass(0, 10);
    add_pass(1, 10, -1, 1);
    end_frame();
    expected_discards += 1;
    expected_hist_clears += 1;
    add_good_frame(12, 12);
    settle("lost pass two last");

    $display("sequencer: pass one record after pass one, then a stray pass two start");
    begin_frame(0);
    add_pass(0, 10);
    add_record(0, 0, 0, 0, 7'd5);
    add_pass(1, 4);
    end_frame();
    expected_discards += 2;
    add_good_frame(7, 7);
    settle("error between passes");

    $display("sequencer: empty flag inside pass one");
    begin_frame(0);
    add_pass(0, 10, -1, 0, 4);
    add_pass(1, 10);
    end_frame();
    expected_discards += 2;
    add_good_frame(9, 9);
    settle("empty flag in pass one");

    $display("sequencer: malformed first record after a frame");
    begin_frame(0);
    add_record(0, 1, 0, 1, 7'd9);
    add_pass(0, 5, -1, 0);
    end_frame();
    expected_discards += 2;
    add_good_frame(9, 9);
    settle("malformed first record");

    $display("sequencer: pass two restarted");
    begin_frame(0);
    add_pass(0, 8);
    add_pass(1, 4, -1, 1);
    add_pass(1, 6);
    end_frame();
    expected_discards += 2;
    expected_hist_clears += 1;
    add_good_frame(5, 5);
    settle("pass two restarted");

    $display("sequencer: pass two start after a finished frame");
    add_pass(1, 3);
    expected_discards += 1;
    add_good_frame(5, 5);
    settle("pass two after frame");

    $display("sequencer: empty passes and one-record passes");
    begin_frame(1);
    add_empty_pass(0);
    add_empty_pass(1);
    end_frame();
    begin_frame(1);
    add_pass(0, 1);
    add_pass(1, 1);
    end_frame();
    begin_frame(1);
    add_pass(0, 6);
    add_empty_pass(1);
    end_frame();
    begin_frame(1);
    add_empty_pass(0);
    add_pass(1, 6);
    end_frame();
    settle("empty and short passes");

    $display("sequencer: throughput and latency");
    valid_percent = 100;
    min_latency = 1.0e9;
    begin_frame(1);
    add_pass(0, 400);
    add_pass(1, 10);
    end_frame();
    wait (accepted > 0 && stimulus.size() < 405);
    start_time = $realtime;
    start_accepted = accepted;
    wait (stimulus.size() <= 15);
    $display("FIGURE top_cycles_per_record %.3f", ($realtime - start_time) / real'(accepted - start_accepted));
    settle("throughput");
    $display("FIGURE top_edge_to_tile_cycles %.0f", min_latency);
    valid_percent = 70;

    $display("sequencer: core reset in pass one with the source running");
    begin_frame(0);
    add_pass(0, 60);
    add_pass(1, 30);
    end_frame();
    add_good_frame(10, 10);
    wait (stimulus.size() < 60);
    #0.3;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    expected_discards = 1;
    expected_hist_clears = 0;
    good_frames = 1;
    expected_frames.delete();
    expected_frames.push_back(building);
    settle("reset in pass one");

    $display("sequencer: core reset in pass two with the source running");
    begin_frame(0);
    add_pass(0, 30);
    add_pass(1, 60);
    end_frame();
    add_good_frame(10, 10);
    wait (stimulus.size() < 40);
    #0.3;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    expected_discards = 0;
    good_frames = 1;
    expected_frames.delete();
    expected_frames.push_back(building);
    settle("reset in pass two");

    for (int tile = 0; tile < 4; tile++) begin
      errors += tile_errors[tile];
    end
    errors += verifier_errors;
    if (frames_checked == 0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("PASS sequencer, %0d frames checked, %0d records accepted", frames_checked, accepted);
    end else begin
      $display("FAIL sequencer, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL sequencer timed out");
    $finish;
  end

endmodule

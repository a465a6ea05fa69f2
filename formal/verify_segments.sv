// Verification start check

module verify_segments_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        edge_valid,
  input  logic [39:0] edge_data,
  input  logic        edge_pass,
  input  logic        edge_first,
  input  logic        edge_last,
  input  logic        cand_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        scan_en,
  input  logic [11:0] scan_in
);

  localparam logic [2:0] STATE_RESET_CLEAR = 3'd0;
  localparam logic [2:0] STATE_PASS1 = 3'd2;
  localparam logic [2:0] STATE_BETWEEN = 3'd3;
  localparam logic [2:0] STATE_PASS2 = 3'd4;
  localparam logic [2:0] STATE_FINISH = 3'd5;
  localparam logic [2:0] STATE_ABORT = 3'd6;
  localparam logic [2:0] PHASE_DRAIN = 3'd1;
  localparam logic [2:0] PHASE_SEGMENTS = 3'd3;
  localparam logic [2:0] PHASE_CLEAR = 3'd4;
  localparam logic [2:0] PHASE_START = 3'd5;
  localparam logic [2:0] SENDER_IDLE = 3'd0;
  localparam logic [2:0] SENDER_SEND = 3'd6;

  // Whole top, whose cut units drive free values
  eggplant_fpd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (clk),
    .reg_rst_n  (reg_rst_n),
    .edge_valid (edge_valid),
    .edge_ready (),
    .edge_data  (edge_data),
    .edge_pass  (edge_pass),
    .edge_first (edge_first),
    .edge_last  (edge_last),
    .cand_valid (),
    .cand_ready (cand_ready),
    .cand_data  (),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  // Sequencer
  logic        core_reset_n;
  logic [2:0]  state;
  logic [2:0]  phase;
  logic [3:0]  hold_count;
  logic        pass2_started;
  logic        segments_pulse;
  logic        pass2_pulse;
  logic        hist_clear_pulse;
  logic        clear_pulse;
  logic        frame_reset_pulse;
  logic [3:0]  segment_count [4];

  assign core_reset_n = dut.core_rst_n;
  assign state = dut.u_sequencer.state;
  assign phase = dut.u_sequencer.phase;
  assign hold_count = dut.u_sequencer.hold_count;
  assign pass2_started = dut.u_sequencer.pass2_started;
  assign segments_pulse = dut.seq_segments;
  assign pass2_pulse = dut.seq_pass2;
  assign hist_clear_pulse = dut.seq_hist_clear;
  assign clear_pulse = dut.seq_clear;
  assign frame_reset_pulse = dut.seq_frame_reset;

  for (genvar tile = 0; tile < 4; tile++) begin : g_count
    assign segment_count[tile] = dut.u_sequencer.segment_count[tile];
  end

  // Segment path of every tile: port register, tile control register, sender and repeater
  logic [3:0]  port_segments;
  logic [3:0]  port_flush;
  logic [3:0]  start_registered;
  logic [3:0]  flush_registered;
  logic [2:0]  sender_state [4];
  logic [3:0]  sender_slot [4];
  logic [3:0]  sender_valid;
  logic [3:0]  repeater_valid;
  logic [3:0]  repeater_skid;

  for (genvar tile = 0; tile < 4; tile++) begin : g_port
    assign port_segments[tile] = dut.g_tile_port[tile].u_tile_port.ctl_segments;
    assign port_flush[tile] = dut.g_tile_port[tile].u_tile_port.ctl_clear |
                              dut.g_tile_port[tile].u_tile_port.ctl_frame_reset;
    assign repeater_valid[tile] = dut.g_seg_stream[tile].u_repeater.out_valid;
    assign repeater_skid[tile] = dut.g_seg_stream[tile].u_repeater.skid_valid;
  end

  assign start_registered = {dut.u_tile3.segments_start, dut.u_tile2.segments_start,
                             dut.u_tile1.segments_start, dut.u_tile0.segments_start};
  assign flush_registered = {dut.u_tile3.flush, dut.u_tile2.flush, dut.u_tile1.flush, dut.u_tile0.flush};
  assign sender_valid = {dut.u_tile3.seg_valid, dut.u_tile2.seg_valid, dut.u_tile1.seg_valid, dut.u_tile0.seg_valid};
  assign sender_state[0] = dut.u_tile0.u_segments.state;
  assign sender_state[1] = dut.u_tile1.u_segments.state;
  assign sender_state[2] = dut.u_tile2.u_segments.state;
  assign sender_state[3] = dut.u_tile3.u_segments.state;
  assign sender_slot[0] = dut.u_tile0.u_segments.slot;
  assign sender_slot[1] = dut.u_tile1.u_segments.slot;
  assign sender_slot[2] = dut.u_tile2.u_segments.slot;
  assign sender_slot[3] = dut.u_tile3.u_segments.slot;

  // Verifier
  logic        reset_n;
  logic        collect_enable;
  logic        hist_in_use;
  logic        hist_release;
  logic        hist_dirty;
  logic        clear_pending;
  logic        clear_active;
  logic        pass2_q;
  logic        hist_clear_q;
  logic        sts_hist_ready;
  logic        port_pass2;
  logic        port_hist_clear;
  logic        port_hist_ready;
  logic [3:0]  control_state;
  logic [3:0]  candidates;
  logic        last_candidate;
  logic [3:0]  table_received [4];
  logic [3:0]  table_in_valid;
  logic [3:0]  table_ready;

  assign reset_n = dut.u_verifier.reset_n;
  assign collect_enable = dut.u_verifier.collect_enable;
  assign hist_in_use = dut.u_verifier.hist_in_use;
  assign hist_release = dut.u_verifier.hist_release;
  assign hist_dirty = dut.u_verifier.hist_dirty;
  assign clear_pending = dut.u_verifier.clear_pending;
  assign clear_active = dut.u_verifier.clear_active;
  assign pass2_q = dut.u_verifier.pass2_q;
  assign hist_clear_q = dut.u_verifier.hist_clear_q;
  assign sts_hist_ready = dut.u_verifier.sts_hist_ready;
  assign port_pass2 = dut.verifier_ctl_pass2;
  assign port_hist_clear = dut.verifier_ctl_hist_clear;
  assign port_hist_ready = dut.verifier_hist_ready;
  assign control_state = dut.u_verifier.u_control.state;
  assign candidates = dut.u_verifier.u_control.candidates;
  assign last_candidate = dut.u_verifier.u_control.last_candidate;
  assign table_in_valid = dut.u_verifier.u_line_table.in_valid;
  assign table_ready = dut.u_verifier.u_line_table.seg_ready;

  for (genvar tile = 0; tile < 4; tile++) begin : g_table
    assign table_received[tile] = dut.u_verifier.u_line_table.received[tile];
  end

  // Take the histograms where the verification sequencer does, and keep the waiting flag that
  // pos_drain_clear assumes
  logic        take_histogram;
  logic        segments_waiting;
  logic        initial_cycle = 1'b1;

  assign take_histogram = reset_n & collect_enable & dut.u_verifier.all_in & dut.u_verifier.pos_idle;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!reset_n) begin
      segments_waiting <= 1'b0;
    end else begin
      if (take_histogram) begin
        segments_waiting <= 1'b0;
      end
      if (segments_pulse) begin
        segments_waiting <= 1'b1;
      end
    end
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // A verification takes the histograms only while they are free and after the frame's segments pulse
  always_comb begin
    if (!initial_cycle) begin
      if (take_histogram) begin
        assert (!hist_in_use && segments_waiting);
      end
    end
  end

  // No histogram clear waits or runs in a drain that reads the position status, nor in the three
  // cycles before it
  logic        accept_enable;
  logic        drain;
  logic [2:0]  reset_age;
  logic [2:0]  accept_history;

  assign accept_enable = dut.u_verifier.accept_enable;
`ifdef RESET_CLEAR
  assign drain = (phase == PHASE_DRAIN && (state == STATE_FINISH || (state == STATE_ABORT && pass2_started))) ||
                 (state == STATE_RESET_CLEAR && reset_age == 3'd7);
`else
  assign drain = phase == PHASE_DRAIN && (state == STATE_FINISH || (state == STATE_ABORT && pass2_started));
`endif

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reset_age <= 3'd0;
    end else if (reset_age != 3'd7) begin
      reset_age <= reset_age + 3'd1;
    end
    accept_history <= {accept_history[1:0], accept_enable};
  end

  always_comb begin
    if (!initial_cycle && core_reset_n && drain) begin
      assert (reset_age >= 3'd4 && accept_history == 3'b111 && accept_enable);
    end
  end

  // Invariants that carry the induction. They hold only with the real tile control, so free_start
  // leaves them out.
`ifndef FREE_START

  // Records of each tile that are still to reach the verifier's port
  logic [4:0]  to_send [4];
  logic [4:0]  in_flight [4];
  logic [4:0]  delivered [4];
  logic        settled;
  logic        pass2_region;

  for (genvar tile = 0; tile < 4; tile++) begin : g_flight
    always_comb begin
      to_send[tile] = 5'd0;
      if (port_segments[tile] || start_registered[tile] ||
          (sender_state[tile] != SENDER_IDLE && sender_state[tile] != SENDER_SEND)) begin
        to_send[tile] = 5'd8;
      end else if (sender_state[tile] == SENDER_SEND) begin
        to_send[tile] = 5'd8 - 5'(sender_slot[tile]);
      end
    end

    assign in_flight[tile] = to_send[tile] + 5'(sender_valid[tile]) + 5'(repeater_valid[tile]) +
                             5'(repeater_skid[tile]);
    assign delivered[tile] = 5'(table_received[tile]) + 5'(table_in_valid[tile]);
  end

  assign settled = !initial_cycle && core_reset_n && reset_n;

  // From the pass two start to the segments pulse, or to the histogram clear of an abort
  assign pass2_region = (state == STATE_BETWEEN && phase == PHASE_START) || state == STATE_PASS2 ||
                        (state == STATE_FINISH && phase == PHASE_DRAIN) ||
                        (state == STATE_ABORT && phase == PHASE_DRAIN && pass2_started);

  // Sequencer states and pulses
  always_comb begin
    if (settled) begin
      assert (state <= 3'd6 && phase <= 3'd5);
      assert (!(state == STATE_PASS1 || (state == STATE_BETWEEN && phase != PHASE_START)) || !pass2_started);
      assert (!(state == STATE_PASS2 || (state == STATE_BETWEEN && phase == PHASE_START)) || pass2_started);
      assert (!(state == STATE_FINISH && (phase == PHASE_DRAIN || phase == PHASE_SEGMENTS)) || pass2_started);
      assert (!segments_pulse || (state == STATE_FINISH && phase == PHASE_SEGMENTS && hold_count == 4'd0));
      assert (!pass2_pulse || (state == STATE_BETWEEN && phase == PHASE_START && hold_count == 4'd0));
      assert (!port_pass2 || (state == STATE_BETWEEN && phase == PHASE_START && hold_count <= 4'd1));
      assert (!pass2_q || (state == STATE_BETWEEN && phase == PHASE_START && hold_count <= 4'd2));
      assert (!hist_clear_pulse || (state == STATE_ABORT && phase == PHASE_CLEAR && hold_count == 4'd0));
      assert (!port_hist_clear || (state == STATE_ABORT && phase == PHASE_CLEAR && hold_count <= 4'd1));
      assert (!(clear_pulse || frame_reset_pulse) || hold_count == 4'd0);
      assert (!(clear_pulse || frame_reset_pulse) || !(state == STATE_FINISH && phase == PHASE_SEGMENTS));
    end
  end

  // Segment path of each tile: a start, eight records, and no flush while records are on the way
  for (genvar tile = 0; tile < 4; tile++) begin : g_path
    always_comb begin
      if (settled) begin
        assert (sender_state[tile] <= SENDER_SEND);
        assert (sender_state[tile] != SENDER_SEND || sender_slot[tile] <= 4'd7);
        assert (!repeater_skid[tile] || repeater_valid[tile]);
        assert (segment_count[tile] <= 4'd8);
        assert (!port_segments[tile] || (!start_registered[tile] && sender_state[tile] == SENDER_IDLE));
        assert (!start_registered[tile] || sender_state[tile] == SENDER_IDLE);
        assert (!port_segments[tile] || (state == STATE_FINISH && phase == PHASE_SEGMENTS && hold_count <= 4'd1));
        assert (!start_registered[tile] || (state == STATE_FINISH && phase == PHASE_SEGMENTS && hold_count <= 4'd2));
        assert (!(port_flush[tile] || flush_registered[tile]) || in_flight[tile] == 5'd0);
        assert (!(port_flush[tile] || flush_registered[tile]) || !(state == STATE_FINISH && phase == PHASE_SEGMENTS));

        // Pulses and takes alternate, and every record on the way belongs to the last pulse
        if (segments_pulse) begin
          assert (!segments_waiting && segment_count[tile] == 4'd0 && in_flight[tile] == 5'd0);
        end
        if (!segments_waiting) begin
          assert (in_flight[tile] == 5'd0);
        end
        if (segments_waiting) begin
          assert (5'(segment_count[tile]) + in_flight[tile] == 5'd8);
          assert (collect_enable ? delivered[tile] == 5'(segment_count[tile]) : segment_count[tile] == 4'd0);
          assert ((state == STATE_FINISH && phase == PHASE_SEGMENTS) || segment_count[tile] == 4'd8);
        end
      end
    end
  end

  // Line table: eight records per tile while a verification runs, none before the pulse
  for (genvar tile = 0; tile < 4; tile++) begin : g_table_check
    always_comb begin
      if (!initial_cycle && reset_n) begin
        assert (5'(table_received[tile]) + 5'(table_in_valid[tile]) + 5'(table_ready[tile]) <= 5'd8);
        if (!collect_enable) begin
          assert (table_received[tile] == 4'd8 && !table_in_valid[tile] && !table_ready[tile]);
        end
        if (collect_enable && !segments_waiting) begin
          assert (delivered[tile] == 5'd0);
        end
      end
    end
  end

  // Histogram flags from the pass two start to the take
  always_comb begin
    if (settled) begin
      if (pass2_region || segments_waiting) begin
        assert (!hist_in_use && !hist_release && !clear_pending && !clear_active);
        assert (!hist_clear_q && !port_hist_clear && !hist_clear_pulse);
        assert (hist_dirty || pass2_q || port_pass2 || pass2_pulse);
      end
      if (pass2_region) begin
        assert (!segments_waiting);
      end
      if (segments_waiting) begin
        assert (hist_dirty && !sts_hist_ready && !port_hist_ready);
      end
      if (state == STATE_ABORT && pass2_started) begin
        assert (!segments_waiting);
      end
    end
  end

  // Histogram flag in each state of the verification sequencer
  always_comb begin
    if (!initial_cycle && reset_n) begin
      assert (control_state <= 4'd14);
      assert (!collect_enable || !hist_in_use);
      if (control_state == 4'd0 || control_state == 4'd12 || control_state == 4'd14) begin
        assert (!hist_in_use);
      end
      if (control_state >= 4'd1 && control_state <= 4'd9) begin
        assert (hist_in_use);
      end
      if (control_state == 4'd10 || control_state == 4'd11) begin
        assert (hist_in_use == !last_candidate);
      end
      if (control_state == 4'd12) begin
        assert (candidates == 4'd0);
      end
      if (control_state >= 4'd2 && control_state <= 4'd11) begin
        assert (candidates != 4'd0);
      end
      if (control_state == 4'd13) begin
        assert (hist_in_use == (candidates != 4'd0 && !last_candidate));
      end
    end
  end
`endif

endmodule

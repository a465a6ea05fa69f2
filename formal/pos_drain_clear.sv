// Position drain clear check

module pos_drain_clear_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic        head_pass,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_empty,
  input  logic [3:0]  head_targets,
  input  logic [3:0]  queue_full,
  input  logic        queues_empty,
  input  logic        tiles_idle,
  input  logic        tiles_clear_done,
  input  logic        tiles_scan_done,
  input  logic        pos_repeaters_empty,
  input  logic [3:0]  segment_sent,
  input  logic        frame_done,
  input  logic        sts_pos_idle,
  input  logic        sts_busy,
  input  logic        any_grant,
  input  logic        pipelines_idle,
  input  logic        verify_event,
  input  logic        release_event
);

  logic        take;
  logic        push;
  logic        accept_open_next;
  logic        queue_flush;
  logic        snapshot_take;
  logic        ctl_clear;
  logic        ctl_frame_reset;
  logic        ctl_scan;
  logic        ctl_pass2;
  logic        ctl_segments;
  logic        ctl_hist_clear;
  logic [3:0]  state_code;
  logic        frame_in_progress;
  logic [15:0] discard_count;
  logic [15:0] frame_count;

  logic        port_pass2;
  logic        port_hist_clear;
  logic        verifier_hist_ready;
  logic        verifier_pos_idle;
  logic        verifier_busy;

  // Connected to the sequencer's state and phase after flattening
  logic [2:0]  state;
  logic [2:0]  phase;
  logic        pass2_started;

  // Verifier lines around its histogram clear, as written in verifier.sv
  logic        reset_n;
  logic        pass2_q;
  logic        hist_clear_q;
  logic        clear_request;
  logic        clear_active;
  logic [7:0]  clear_address;
  logic        clear_pending;
  logic        clear_start;
  logic        accept_enable;
  logic        hist_dirty;
  logic        sts_hist_ready;

  // Histogram use of the verification sequencer
  logic        hist_in_use;
  logic        hist_release;
  logic        segments_waiting;

  logic        initial_cycle = 1'b1;
  logic [2:0]  reset_age;
  logic [2:0]  accept_history;
  logic        drain;
  logic        window;

  // Connected to the sequencer's hold counter after flattening
  logic [3:0]  hold_count;

  top_sequencer sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .tiles_idle          (tiles_idle),
    .tiles_clear_done    (tiles_clear_done),
    .tiles_scan_done     (tiles_scan_done),
    .pos_repeaters_empty (pos_repeaters_empty),
    .verifier_pos_idle   (verifier_pos_idle),
    .verifier_hist_ready (verifier_hist_ready),
    .segment_sent        (segment_sent),
    .frame_done          (frame_done),
    .snapshot_take       (snapshot_take),
    .ctl_clear           (ctl_clear),
    .ctl_frame_reset     (ctl_frame_reset),
    .ctl_scan            (ctl_scan),
    .ctl_pass2           (ctl_pass2),
    .ctl_segments        (ctl_segments),
    .ctl_hist_clear      (ctl_hist_clear),
    .state_code          (state_code),
    .frame_in_progress   (frame_in_progress),
    .discard_count       (discard_count),
    .frame_count         (frame_count)
  );

  top_verifier_port port (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ctl_pass2_in         (ctl_pass2),
    .ctl_hist_clear_in    (ctl_hist_clear),
    .cfg_cx_in            (12'd0),
    .cfg_cy_in            (12'd0),
    .cfg_dist_shift_in    (3'd0),
    .cfg_solid_frac_in    (4'd0),
    .cfg_angle_tol_in     (4'd0),
    .cfg_corner_radius_in (8'd0),
    .cfg_fall_frac_in     (4'd0),
    .ctl_pass2            (port_pass2),
    .ctl_hist_clear       (port_hist_clear),
    .cfg_cx               (),
    .cfg_cy               (),
    .cfg_dist_shift       (),
    .cfg_solid_frac       (),
    .cfg_angle_tol        (),
    .cfg_corner_radius    (),
    .cfg_fall_frac        (),
    .sts_hist_ready       (sts_hist_ready),
    .sts_pos_idle         (sts_pos_idle),
    .sts_busy             (sts_busy),
    .hist_ready           (verifier_hist_ready),
    .pos_idle             (verifier_pos_idle),
    .busy                 (verifier_busy)
  );

  // Register the reset and the control pulses at the verifier
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    if (!reset_n) begin
      pass2_q <= 1'b0;
      hist_clear_q <= 1'b0;
    end else begin
      pass2_q <= port_pass2;
      hist_clear_q <= port_hist_clear;
    end
  end

  assign clear_request = hist_clear_q | hist_release;

  verifier_hist_clear clear (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (clear_request),
    .idle    (pipelines_idle & !hist_in_use),
    .active  (clear_active),
    .address (clear_address),
    .pending (clear_pending),
    .start   (clear_start)
  );

  assign accept_enable = !clear_pending & !clear_active & !clear_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_dirty <= 1'b0;
    end else if (pass2_q || any_grant) begin
      hist_dirty <= 1'b1;
    end else if (clear_start) begin
      hist_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_hist_ready <= 1'b0;
    end else begin
      sts_hist_ready <= !hist_dirty & !pass2_q & !clear_pending & !clear_active & !hist_in_use & !clear_request;
    end
  end

  // Take the histogram on a verification start and release it once, with a one-cycle release pulse
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_in_use <= 1'b0;
      hist_release <= 1'b0;
      segments_waiting <= 1'b0;
    end else begin
      hist_release <= 1'b0;
      if (verify_event) begin
        hist_in_use <= 1'b1;
        segments_waiting <= 1'b0;
      end else if (release_event) begin
        hist_in_use <= 1'b0;
        hist_release <= 1'b1;
      end
      if (ctl_segments) begin
        segments_waiting <= 1'b1;
      end
    end
  end

  // Count the cycles since reset and keep the last three accept enables
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!rst_n) begin
      reset_age <= 3'd0;
    end else if (reset_age != 3'd7) begin
      reset_age <= reset_age + 3'd1;
    end
    accept_history <= {accept_history[1:0], accept_enable};
  end

  // Environment. A verification starts only with the histogram free and a frame's segment records sent since
  // the last start, and it releases the histogram only while holding it.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end else begin
      if (verify_event) begin
        assume (!hist_in_use && segments_waiting);
      end
      if (release_event) begin
        assume (hist_in_use);
      end
    end
  end

  // No histogram clear waits or runs in a drain phase that follows a pass two
`ifdef ANY_ABORT
  assign drain = phase == 3'd1 && (state == 3'd5 || state == 3'd6);
`else
  assign drain = phase == 3'd1 && (state == 3'd5 || (state == 3'd6 && pass2_started));
`endif

  assign window = (state == 3'd3 && phase == 3'd5) || state == 3'd4 || (phase == 3'd1 && state == 3'd5) ||
                  (phase == 3'd1 && state == 3'd6 && pass2_started);

  always_comb begin
    if (!initial_cycle && rst_n) begin
      if (drain) begin
        assert (reset_age >= 3'd4 && accept_history == 3'b111 && accept_enable);
      end
    end
  end

  // Sequencer states and the cycles since reset
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assert (state <= 3'd6 && phase <= 3'd5);
      assert (state == 3'd0 || reset_age == 3'd7);
      assert (state != 3'd0 || reset_age == 3'd7 || hold_count <= 4'(reset_age));
      assert (!(state == 3'd2 || (state == 3'd3 && phase != 3'd5)) || !pass2_started);
      assert (!(state == 3'd4 || (state == 3'd3 && phase == 3'd5)) || pass2_started);
    end
  end

  // Control pulses in flight to the verifier
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assert (!ctl_hist_clear || (state == 3'd6 && phase == 3'd4 && hold_count == 4'd0));
      assert (!port_hist_clear || (state == 3'd6 && phase == 3'd4 && hold_count <= 4'd1));
      assert (!ctl_pass2 || (state == 3'd3 && phase == 3'd5 && hold_count == 4'd0));
      assert (!port_pass2 || (state == 3'd3 && phase == 3'd5 && hold_count <= 4'd1));
      assert (!ctl_segments || (state == 3'd5 && phase == 3'd3 && hold_count == 4'd0));
      if (reset_age >= 3'd1) begin
        assert (!hist_clear_q || (state == 3'd6 && phase == 3'd4 && hold_count <= 4'd2));
        assert (!pass2_q || (state == 3'd3 && phase == 3'd5 && hold_count <= 4'd2));
      end
    end
  end

  // Histogram state from the pass two start to the end of its drain, once the verifier's delayed reset is over
  always_comb begin
    if (!initial_cycle && rst_n && reset_age >= 3'd2) begin
      if (window) begin
        assert (reset_n && !hist_in_use && !hist_release && !segments_waiting && !clear_pending && !clear_active);
        assert (!ctl_hist_clear && !port_hist_clear && !hist_clear_q && accept_history == 3'b111);
        assert (hist_dirty || pass2_q || port_pass2 || ctl_pass2);
      end
      if (segments_waiting) begin
        assert (hist_dirty && !clear_pending && !clear_active && !hist_in_use && !hist_release);
      end
      if (hist_in_use) begin
        assert (hist_dirty && !clear_pending && !clear_active);
      end
      if (ctl_hist_clear || port_hist_clear || hist_clear_q) begin
        assert (hist_dirty && !hist_in_use && !segments_waiting && !hist_release && !sts_hist_ready);
        assert (!verifier_hist_ready);
      end
      if (sts_hist_ready) begin
        assert (!clear_pending && !clear_active && !hist_in_use && !segments_waiting && !hist_release);
        assert (!ctl_hist_clear && !port_hist_clear && !hist_clear_q && !ctl_segments);
      end
    end
  end

endmodule

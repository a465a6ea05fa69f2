// Sequencer segment start check

module sequencer_segments_check (
  input logic       clk,
  input logic       rst_n,
  input logic       head_valid,
  input logic       head_pass,
  input logic       head_first,
  input logic       head_last,
  input logic       head_empty,
  input logic [3:0] head_targets,
  input logic [3:0] queue_full,
  input logic       queues_empty,
  input logic       tiles_idle,
  input logic       tiles_clear_done,
  input logic       tiles_scan_done,
  input logic       pos_repeaters_empty,
  input logic       verifier_pos_idle,
  input logic       verifier_hist_ready,
  input logic [3:0] segment_sent,
  input logic       frame_done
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

  // Connected to the sequencer's state and phase after flattening
  logic [2:0]  state;
  logic [2:0]  phase;

  logic        sent;
  logic        pending;
  logic        initial_cycle = 1'b1;

  top_sequencer dut (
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

  // Note a segment pulse until the next frame reset or clear
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!rst_n || ctl_frame_reset || ctl_clear) begin
      sent <= 1'b0;
    end else if (ctl_segments) begin
      sent <= 1'b1;
    end
  end

  assign pending = sent | ctl_segments;

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // A second segment pulse always has a frame reset or a clear before it
  always_comb begin
    if (!initial_cycle && rst_n) begin
`ifdef SECOND_PULSE
      assert (!(ctl_segments && !sent));
`else
      assert (!(ctl_segments && sent));
`endif
      assert (state <= 3'd6 && phase <= 3'd5);
      assert (!pending || ctl_frame_reset || ctl_clear || (state == 3'd1 || state == 3'd5));
      assert (!pending || ctl_frame_reset || ctl_clear || phase == 3'd0 || phase == 3'd3 || phase == 3'd4);
      assert (!ctl_segments || (state == 3'd5 && phase == 3'd3));
    end
  end

endmodule

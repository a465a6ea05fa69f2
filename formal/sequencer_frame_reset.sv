// Sequencer first frame reset check

module sequencer_frame_reset_check (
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

`ifdef FIFTEEN_CYCLES
  localparam logic [4:0] FIRST_RESET_CYCLE = 5'd15;
`else
  localparam logic [4:0] FIRST_RESET_CYCLE = 5'd14;
`endif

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

  // Taken from the sequencer
  logic [2:0]  state;
  logic [2:0]  phase;

  logic        framed;
  logic        waiting;
  logic [4:0]  cycles;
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

  assign state = dut.state;
  assign phase = dut.phase;

  // Count the cycles since reset and note the first frame reset
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!rst_n) begin
      framed <= 1'b0;
      cycles <= '0;
    end else begin
      if (ctl_frame_reset) begin
        framed <= 1'b1;
      end
      if (cycles != 5'd31) begin
        cycles <= cycles + 1'b1;
      end
    end
  end

  assign waiting = !framed && !ctl_frame_reset;

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // Until the first frame reset after reset the sequencer pushes no record, sends no other pulse and
  // stays out of every state that reads tiles_idle. That frame reset comes 14 cycles after reset at
  // the earliest.
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assert (!waiting || (!push && !ctl_clear && !ctl_scan && !ctl_pass2 && !ctl_segments));
      assert (!waiting || (state == 3'd0 && phase == 3'd4) || (state == 3'd1 && phase == 3'd0));
      assert (!(ctl_frame_reset && !framed) || cycles >= FIRST_RESET_CYCLE);
      assert (!(state == 3'd0) || (phase == 3'd4 && cycles >= 5'(dut.hold_count)));
    end
  end

endmodule

// Pass sequencer

module top_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic        head_pass,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_empty,
  input  logic [3:0]  head_targets,
  output logic        take,
  output logic        push,
  output logic        accept_open_next,

  input  logic [3:0]  queue_full,
  input  logic        queues_empty,
  output logic        queue_flush,

  input  logic        tiles_idle,
  input  logic        tiles_clear_done,
  input  logic        tiles_scan_done,
  input  logic        pos_repeaters_empty,
  input  logic        verifier_pos_idle,
  input  logic        verifier_hist_ready,
  input  logic [3:0]  segment_sent,
  input  logic        frame_done,

  output logic        snapshot_take,
  output logic        ctl_clear,
  output logic        ctl_frame_reset,
  output logic        ctl_scan,
  output logic        ctl_pass2,
  output logic        ctl_segments,
  output logic        ctl_hist_clear,

  output logic [3:0]  state_code,
  output logic        frame_in_progress,
  output logic [15:0] discard_count,
  output logic [15:0] frame_count
);

  // State codes as read in STATUS[3:0]
  typedef enum logic [2:0] {
    STATE_RESET_CLEAR = 3'd0,
    STATE_SYNC        = 3'd1,
    STATE_PASS1       = 3'd2,
    STATE_BETWEEN     = 3'd3,
    STATE_PASS2       = 3'd4,
    STATE_FINISH      = 3'd5,
    STATE_ABORT       = 3'd6
  } state_t;

  typedef enum logic [2:0] {
    PHASE_RUN      = 3'd0,
    PHASE_DRAIN    = 3'd1,
    PHASE_SCAN     = 3'd2,
    PHASE_SEGMENTS = 3'd3,
    PHASE_CLEAR    = 3'd4,
    PHASE_START    = 3'd5
  } phase_t;

  // Require every waited condition to hold this many cycles in a row, because
  // partition status lags the control pulses and records by several registers.
  // The same wait delays the first record of a frame or of pass two until the
  // snapshot and the pass pulse have reached the partitions.
  localparam logic [3:0] HOLD_CYCLES = 4'd12;

  state_t      state;
  state_t      state_next;
  phase_t      phase;
  phase_t      phase_next;
  logic [3:0]  hold_count;
  logic        hold_done;
  logic        phase_condition;
  logic        pass2_started;
  logic        pass2_started_next;
  logic        frame_active_next;
  logic        discard_step;
  logic [3:0]  segment_count [4];
  logic [3:0]  segments_complete;
  logic        segments_all;

  logic        malformed;
  logic        frame_start_record;
  logic        pass2_start_record;
  logic        pass1_record;
  logic        pass2_record;
  logic        room;

  logic        snapshot_next;
  logic        clear_next;
  logic        frame_reset_next;
  logic        scan_next;
  logic        pass2_next;
  logic        segments_next;
  logic        hist_clear_next;
  logic        flush_next;

  // Classify the head record
  assign malformed = head_empty & !(head_first & head_last);
  assign frame_start_record = !head_pass & head_first & !malformed;
  assign pass2_start_record = head_pass & head_first & !malformed;
  assign pass1_record = !head_pass & !head_first & !malformed;
  assign pass2_record = head_pass & !head_first & !malformed;
  assign room = !(|(head_targets & queue_full));

  // Check the segment records delivered to the verifier
  for (genvar tile = 0; tile < 4; tile++) begin : g_segment_count
    assign segments_complete[tile] = segment_count[tile] == 4'd8;
  end

  assign segments_all = &segments_complete;

  // Select the condition that each waiting phase needs
  always_comb begin
    phase_condition = 1'b0;
    case (state)
      STATE_RESET_CLEAR: begin
        phase_condition = tiles_clear_done & verifier_hist_ready;
      end
      STATE_BETWEEN: begin
        case (phase)
          PHASE_DRAIN: phase_condition = queues_empty & tiles_idle;
          PHASE_SCAN:  phase_condition = tiles_scan_done;
          PHASE_START: phase_condition = 1'b1;
          default:     phase_condition = 1'b0;
        endcase
      end
      STATE_FINISH: begin
        case (phase)
          PHASE_DRAIN:    phase_condition = queues_empty & tiles_idle & pos_repeaters_empty & verifier_pos_idle;
          PHASE_SEGMENTS: phase_condition = segments_all;
          PHASE_CLEAR:    phase_condition = tiles_clear_done;
          PHASE_START:    phase_condition = 1'b1;
          default:        phase_condition = 1'b0;
        endcase
      end
      STATE_ABORT: begin
        case (phase)
          PHASE_DRAIN: phase_condition = queues_empty & tiles_idle & (!pass2_started | (pos_repeaters_empty & verifier_pos_idle));
          PHASE_CLEAR: phase_condition = tiles_clear_done;
          default:     phase_condition = 1'b0;
        endcase
      end
      STATE_SYNC: begin
        phase_condition = (phase == PHASE_START);
      end
      default: begin
        phase_condition = 1'b0;
      end
    endcase
  end

  assign hold_done = phase_condition & (hold_count == HOLD_CYCLES);

  // Decide the next state, the record handling and the control pulses
  always_comb begin
    state_next = state;
    phase_next = phase;
    take = 1'b0;
    push = 1'b0;
    discard_step = 1'b0;
    pass2_started_next = pass2_started;
    frame_active_next = frame_in_progress;
    snapshot_next = 1'b0;
    clear_next = 1'b0;
    frame_reset_next = 1'b0;
    scan_next = 1'b0;
    pass2_next = 1'b0;
    segments_next = 1'b0;
    hist_clear_next = 1'b0;
    flush_next = 1'b0;

    case (state)
      STATE_RESET_CLEAR: begin
        if (hold_done) begin
          state_next = STATE_SYNC;
          phase_next = PHASE_RUN;
        end
      end

      STATE_SYNC, STATE_FINISH: begin
        case (phase)
          PHASE_RUN: begin
            if (head_valid) begin
              if (frame_start_record) begin
                phase_next = PHASE_START;
                snapshot_next = 1'b1;
                frame_reset_next = 1'b1;
              end else if (state == STATE_SYNC) begin
                take = 1'b1;
                discard_step = head_first;
              end else begin
                // Hand the record to SYNC, which drops it. The finished frame stays valid.
                state_next = STATE_SYNC;
              end
            end
          end
          PHASE_START: begin
            if (hold_done && room) begin
              take = 1'b1;
              push = !head_empty;
              frame_active_next = 1'b1;
              pass2_started_next = 1'b0;
              state_next = head_last ? STATE_BETWEEN : STATE_PASS1;
              phase_next = head_last ? PHASE_DRAIN : PHASE_RUN;
            end
          end
          PHASE_DRAIN: begin
            if (hold_done) begin
              phase_next = PHASE_SEGMENTS;
              segments_next = 1'b1;
            end
          end
          PHASE_SEGMENTS: begin
            if (hold_done) begin
              phase_next = PHASE_CLEAR;
            end
          end
          PHASE_CLEAR: begin
            if (hold_done) begin
              phase_next = PHASE_RUN;
              frame_active_next = 1'b0;
            end
          end
          default: begin
            phase_next = PHASE_RUN;
          end
        endcase
      end

      STATE_PASS1, STATE_PASS2: begin
        if (head_valid) begin
          if ((state == STATE_PASS1) ? pass1_record : pass2_record) begin
            if (room) begin
              take = 1'b1;
              push = 1'b1;
              if (head_last) begin
                state_next = (state == STATE_PASS1) ? STATE_BETWEEN : STATE_FINISH;
                phase_next = PHASE_DRAIN;
              end
            end
          end else begin
            state_next = STATE_ABORT;
            phase_next = PHASE_DRAIN;
            discard_step = 1'b1;
            flush_next = 1'b1;
            frame_active_next = 1'b0;
          end
        end
      end

      STATE_BETWEEN: begin
        case (phase)
          PHASE_DRAIN: begin
            if (hold_done) begin
              phase_next = PHASE_SCAN;
              scan_next = 1'b1;
            end
          end
          PHASE_SCAN: begin
            if (hold_done) begin
              phase_next = PHASE_RUN;
            end
          end
          PHASE_RUN: begin
            if (head_valid) begin
              if (!pass2_start_record) begin
                state_next = STATE_ABORT;
                phase_next = PHASE_DRAIN;
                discard_step = 1'b1;
                flush_next = 1'b1;
                frame_active_next = 1'b0;
              end else if (verifier_hist_ready) begin
                phase_next = PHASE_START;
                pass2_next = 1'b1;
                pass2_started_next = 1'b1;
              end
            end
          end
          PHASE_START: begin
            if (hold_done && room) begin
              take = 1'b1;
              push = !head_empty;
              state_next = head_last ? STATE_FINISH : STATE_PASS2;
              phase_next = head_last ? PHASE_DRAIN : PHASE_RUN;
            end
          end
          default: begin
            phase_next = PHASE_DRAIN;
          end
        endcase
      end

      STATE_ABORT: begin
        case (phase)
          PHASE_DRAIN: begin
            if (hold_done) begin
              phase_next = PHASE_CLEAR;
              frame_reset_next = 1'b1;
              clear_next = 1'b1;
              hist_clear_next = pass2_started;
            end
          end
          PHASE_CLEAR: begin
            if (hold_done) begin
              state_next = STATE_SYNC;
              phase_next = PHASE_RUN;
              pass2_started_next = 1'b0;
            end
          end
          default: begin
            phase_next = PHASE_DRAIN;
          end
        endcase
      end

      default: begin
        state_next = STATE_ABORT;
        phase_next = PHASE_DRAIN;
      end
    endcase
  end

  // Open the edge port only where the next state takes records
  always_comb begin
    case (state_next)
      STATE_SYNC, STATE_PASS1, STATE_PASS2: begin
        accept_open_next = 1'b1;
      end
      STATE_BETWEEN: begin
        accept_open_next = (phase_next == PHASE_START) | ((phase_next == PHASE_RUN) & verifier_hist_ready);
      end
      STATE_FINISH: begin
        accept_open_next = (phase_next == PHASE_RUN) | (phase_next == PHASE_START);
      end
      default: begin
        accept_open_next = 1'b0;
      end
    endcase
  end

  // Advance the state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_RESET_CLEAR;
      phase <= PHASE_CLEAR;
      hold_count <= '0;
      pass2_started <= 1'b0;
      frame_in_progress <= 1'b0;
    end else begin
      state <= state_next;
      phase <= phase_next;
      if (state_next != state || phase_next != phase || !phase_condition) begin
        hold_count <= '0;
      end else if (hold_count != HOLD_CYCLES) begin
        hold_count <= hold_count + 1'b1;
      end
      pass2_started <= pass2_started_next;
      frame_in_progress <= frame_active_next;
    end
  end

  // Register the control pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_take <= 1'b0;
      ctl_clear <= 1'b0;
      ctl_frame_reset <= 1'b0;
      ctl_scan <= 1'b0;
      ctl_pass2 <= 1'b0;
      ctl_segments <= 1'b0;
      ctl_hist_clear <= 1'b0;
      queue_flush <= 1'b0;
    end else begin
      snapshot_take <= snapshot_next;
      ctl_clear <= clear_next;
      ctl_frame_reset <= frame_reset_next;
      ctl_scan <= scan_next;
      ctl_pass2 <= pass2_next;
      ctl_segments <= segments_next;
      ctl_hist_clear <= hist_clear_next;
      queue_flush <= flush_next;
    end
  end

  // Count segment records per tile
  for (genvar tile = 0; tile < 4; tile++) begin : g_segment_counter
    always_ff @(posedge clk) begin
      if (!rst_n || segments_next) begin
        segment_count[tile] <= '0;
      end else if (segment_sent[tile] && !segments_complete[tile]) begin
        segment_count[tile] <= segment_count[tile] + 1'b1;
      end
    end
  end

  // Count discarded passes with saturation and completed frames with wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (discard_step && discard_count != 16'hFFFF) begin
      discard_count <= discard_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 1'b1;
    end
  end

  assign state_code = {1'b0, state};

endmodule

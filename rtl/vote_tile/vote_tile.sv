// Vote tile partition

module vote_tile #(
  parameter int VOTE_LANES = 3,
  parameter int SUPPRESS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [1:0]   tile_id,
  input  logic         dist_valid,
  output logic         dist_ready,
  input  logic [31:0]  dist_data,
  input  logic [11:0]  cfg_cx,
  input  logic [11:0]  cfg_cy,
  input  logic [2:0]   cfg_dist_shift,
  input  logic [2:0]   cfg_pos_shift,
  input  logic [7:0]   cfg_floor,
  input  logic [11:0]  cfg_gap,
  input  logic         ctl_clear,
  input  logic         ctl_frame_reset,
  input  logic         ctl_scan,
  input  logic         ctl_pass2,
  input  logic         ctl_segments,
  output logic         sts_idle,
  output logic         sts_clear_busy,
  output logic         sts_scan_done,
  output logic         ring_prev_out_valid,
  output logic [63:0]  ring_prev_out_data,
  input  logic         ring_prev_in_valid,
  input  logic [63:0]  ring_prev_in_data,
  output logic         ring_next_out_valid,
  output logic [63:0]  ring_next_out_data,
  input  logic         ring_next_in_valid,
  input  logic [63:0]  ring_next_in_data,
  output logic [2:0]   pos_valid,
  input  logic [2:0]   pos_ready,
  output logic [35:0]  pos_data,
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [95:0]  seg_data
);

  localparam int GROUPS = (8 + SUPPRESS) / (SUPPRESS + 1);
  localparam int MATCH_QUEUE_DEPTH = 8;
  localparam int POS_QUEUE_DEPTH = 8;

  // Configuration copies
  logic [1:0]  tile_index;
  logic [11:0] center_x;
  logic [11:0] center_y;
  logic [2:0]  dist_shift;
  logic [2:0]  pos_shift;
  logic [7:0]  floor_count;
  logic [11:0] gap;

  // Control
  logic        scan_start;
  logic        pass_two_start;
  logic        segments_start;
  logic        frame_reset;
  logic        flush;
  logic        clear_active;
  logic [6:0]  clear_address;
  logic        accept_enable;

  // Issue to lanes
  logic                       match_room;
  logic                       match_reserve;
  logic [VOTE_LANES-1:0]      issue_valid;
  logic [VOTE_LANES-1:0][6:0] issue_bin;
  logic                       issue_cycle_valid;
  logic                       issue_pass;
  logic                       issue_last;
  logic signed [12:0]         issue_dx;
  logic signed [12:0]         issue_dy;
  logic [11:0]                issue_x;
  logic [11:0]                issue_y;
  logic                       issue_idle;

  // Lane results
  logic [VOTE_LANES-1:0]      lane_valid;
  logic [VOTE_LANES-1:0][6:0] lane_bin;
  logic [VOTE_LANES-1:0][7:0] lane_distance;
  logic [VOTE_LANES-1:0][7:0] lane_bank;
  logic                       lane_cycle_valid;
  logic                       lane_pass;
  logic                       lane_last;
  logic [11:0]                lane_x;
  logic [11:0]                lane_y;
  logic                       lanes_idle;
  logic [VOTE_LANES-1:0]      vote_valid;

  // Banks
  logic [7:0]                 bank_vote_valid;
  logic [7:0][6:0]            bank_vote_address;
  logic [7:0][2:0]            bank_vote_byte;
  logic [7:0]                 bank_scan_read;
  logic [7:0][6:0]            bank_scan_address;
  logic [7:0][63:0]           bank_read_data;
  logic [7:0]                 bank_idle;

  // Scan
  logic                       word_valid;
  logic                       word_final;
  logic [4:0]                 word_column;
  logic [4:0]                 word_index;
  logic [2:0][63:0]           word_current;
  logic [2:0][8*SUPPRESS-1:0] word_tail;
  logic [2:0][8*SUPPRESS-1:0] word_ahead;
  logic                       found_stage_valid;
  logic                       found_final;
  logic [4:0]                 found_column;
  logic [GROUPS-1:0]          found_valid;
  logic [GROUPS-1:0][7:0]     found_count;
  logic [GROUPS-1:0][7:0]     found_distance;
  logic                       sorted_stage_valid;
  logic                       sorted_final;
  logic [4:0]                 sorted_column;
  logic [GROUPS-1:0]          sorted_valid;
  logic [GROUPS-1:0][7:0]     sorted_count;
  logic [GROUPS-1:0][7:0]     sorted_distance;
  logic [7:0]                 peak_valid;
  logic [7:0][7:0]            peak_count;
  logic [7:0][4:0]            peak_column;
  logic [7:0][7:0]            peak_distance;
  logic                       scan_done;

  // Pass two
  logic                       queue_empty;
  logic [31:0]                queue_head;
  logic                       queue_pop;
  logic                       entry_done;
  logic                       matcher_idle;
  logic [2:0]                 credit_return;
  logic [2:0]                 record_drop;
  logic [2:0]                 unit_valid;
  logic [2:0][2:0]            unit_slot;
  logic [11:0]                unit_x;
  logic [11:0]                unit_y;
  logic                       dispatch_idle;
  logic [2:0]                 record_valid;
  logic [2:0][11:0]           record_data;
  logic [7:0]                 track_valid;
  logic [7:0][13:0]           track_position;
  logic [7:0][15:0]           track_reach_low;
  logic [7:0][15:0]           track_reach_high;
  logic [11:0]                track_x;
  logic [11:0]                track_y;
  logic                       positions_idle;
  logic [2:0]                 pos_queue_idle;
  logic                       tracker_reset;
  logic                       offer_first;
  logic                       offer_second;
  logic [7:0]                 tracker_busy;
  logic [7:0]                 best_valid;
  logic [7:0][14:0]           best_length;
  logic [7:0][23:0]           best_start;
  logic [7:0][23:0]           best_end;
  logic [7:0][9:0]            best_run;
  logic                       unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // Copy the frame configuration
  always_ff @(posedge clk) begin
    tile_index <= tile_id;
    center_x <= cfg_cx;
    center_y <= cfg_cy;
    dist_shift <= cfg_dist_shift;
    pos_shift <= cfg_pos_shift;
    floor_count <= cfg_floor;
    gap <= cfg_gap;
  end

  vote_tile_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_clear       (ctl_clear),
    .ctl_frame_reset (ctl_frame_reset),
    .ctl_scan        (ctl_scan),
    .ctl_pass2       (ctl_pass2),
    .ctl_segments    (ctl_segments),
    .scan_start      (scan_start),
    .pass_two_start  (pass_two_start),
    .segments_start  (segments_start),
    .frame_reset     (frame_reset),
    .flush           (flush),
    .clear_active    (clear_active),
    .clear_address   (clear_address),
    .accept_enable   (accept_enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_clear_busy <= 1'b1;
    end else begin
      sts_clear_busy <= clear_active;
    end
  end

  // Edge input and lanes
  vote_tile_issue #(
    .VOTE_LANES (VOTE_LANES)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tile_id       (tile_index),
    .center_x      (center_x),
    .center_y      (center_y),
    .dist_valid    (dist_valid),
    .dist_data     (dist_data),
    .dist_ready    (dist_ready),
    .accept_enable (accept_enable),
    .vote_hold     (clear_active),
    .match_room    (match_room),
    .match_reserve (match_reserve),
    .lane_valid    (issue_valid),
    .lane_bin      (issue_bin),
    .cycle_valid   (issue_cycle_valid),
    .cycle_pass    (issue_pass),
    .cycle_last    (issue_last),
    .cycle_dx      (issue_dx),
    .cycle_dy      (issue_dy),
    .cycle_x       (issue_x),
    .cycle_y       (issue_y),
    .idle          (issue_idle)
  );

  vote_tile_lanes #(
    .VOTE_LANES (VOTE_LANES)
  ) u_lanes (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .dist_shift      (dist_shift),
    .in_valid        (issue_valid),
    .in_bin          (issue_bin),
    .in_cycle_valid  (issue_cycle_valid),
    .in_pass         (issue_pass),
    .in_last         (issue_last),
    .in_dx           (issue_dx),
    .in_dy           (issue_dy),
    .in_x            (issue_x),
    .in_y            (issue_y),
    .out_valid       (lane_valid),
    .out_bin         (lane_bin),
    .out_distance    (lane_distance),
    .out_bank        (lane_bank),
    .out_cycle_valid (lane_cycle_valid),
    .out_pass        (lane_pass),
    .out_last        (lane_last),
    .out_x           (lane_x),
    .out_y           (lane_y),
    .idle            (lanes_idle)
  );

  // Pass-one votes to the banks
  assign vote_valid = (lane_cycle_valid && !lane_pass) ? lane_valid : '0;

  vote_tile_crossbar #(
    .VOTE_LANES (VOTE_LANES)
  ) u_crossbar (
    .lane_valid    (vote_valid),
    .lane_bin      (lane_bin),
    .lane_bank     (lane_bank),
    .lane_distance (lane_distance),
    .bank_valid    (bank_vote_valid),
    .bank_address  (bank_vote_address),
    .bank_byte     (bank_vote_byte)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vote_tile_bank u_bank (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .flush                 (flush),
      .vote_valid            (bank_vote_valid[bank]),
      .vote_address          (bank_vote_address[bank]),
      .vote_byte             (bank_vote_byte[bank]),
      .scan_read             (bank_scan_read[bank]),
      .scan_address          (bank_scan_address[bank]),
      .clear_request         (clear_active),
      .clear_request_address (clear_address),
      .read_data             (bank_read_data[bank]),
      .idle                  (bank_idle[bank])
    );
  end

  // Peak scan
  vote_tile_scan #(
    .SUPPRESS (SUPPRESS)
  ) u_scan (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (flush),
    .tile_id             (tile_index),
    .start               (scan_start),
    .read_request        (bank_scan_read),
    .read_address        (bank_scan_address),
    .read_data           (bank_read_data),
    .ring_prev_out_valid (ring_prev_out_valid),
    .ring_prev_out_data  (ring_prev_out_data),
    .ring_prev_in_valid  (ring_prev_in_valid),
    .ring_prev_in_data   (ring_prev_in_data),
    .ring_next_out_valid (ring_next_out_valid),
    .ring_next_out_data  (ring_next_out_data),
    .ring_next_in_valid  (ring_next_in_valid),
    .ring_next_in_data   (ring_next_in_data),
    .word_valid          (word_valid),
    .word_final          (word_final),
    .word_column         (word_column),
    .word_index          (word_index),
    .word_current        (word_current),
    .word_tail           (word_tail),
    .word_ahead          (word_ahead)
  );

  vote_tile_peak_test #(
    .SUPPRESS (SUPPRESS)
  ) u_peak_test (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .flush                 (flush),
    .tile_id               (tile_index),
    .floor_count           (floor_count),
    .word_valid            (word_valid),
    .word_final            (word_final),
    .word_column           (word_column),
    .word_index            (word_index),
    .word_current          (word_current),
    .word_tail             (word_tail),
    .word_ahead            (word_ahead),
    .candidate_stage_valid (found_stage_valid),
    .candidate_final       (found_final),
    .candidate_column      (found_column),
    .candidate_valid       (found_valid),
    .candidate_count       (found_count),
    .candidate_distance    (found_distance)
  );

  vote_tile_peak_sort #(
    .GROUPS (GROUPS)
  ) u_peak_sort (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .in_stage_valid  (found_stage_valid),
    .in_final        (found_final),
    .in_column       (found_column),
    .in_valid        (found_valid),
    .in_count        (found_count),
    .in_distance     (found_distance),
    .out_stage_valid (sorted_stage_valid),
    .out_final       (sorted_final),
    .out_column      (sorted_column),
    .out_valid       (sorted_valid),
    .out_count       (sorted_count),
    .out_distance    (sorted_distance)
  );

  vote_tile_peak_list #(
    .GROUPS (GROUPS)
  ) u_peak_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (scan_start),
    .frame_reset    (frame_reset),
    .pass_two_start (pass_two_start),
    .in_stage_valid (sorted_stage_valid),
    .in_final       (sorted_final),
    .in_column      (sorted_column),
    .in_valid       (sorted_valid),
    .in_count       (sorted_count),
    .in_distance    (sorted_distance),
    .entry_valid    (peak_valid),
    .entry_count    (peak_count),
    .entry_column   (peak_column),
    .entry_distance (peak_distance),
    .scan_done      (scan_done)
  );

  assign sts_scan_done = scan_done;

  // Pass-two matches
  vote_tile_matcher #(
    .VOTE_LANES  (VOTE_LANES),
    .QUEUE_DEPTH (MATCH_QUEUE_DEPTH)
  ) u_matcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .lane_valid    (lane_valid),
    .lane_bin      (lane_bin),
    .lane_distance (lane_distance),
    .cycle_valid   (lane_cycle_valid),
    .cycle_pass    (lane_pass),
    .cycle_last    (lane_last),
    .cycle_x       (lane_x),
    .cycle_y       (lane_y),
    .peak_valid    (peak_valid),
    .peak_column   (peak_column),
    .peak_distance (peak_distance),
    .reserve       (match_reserve),
    .room          (match_room),
    .queue_empty   (queue_empty),
    .queue_head    (queue_head),
    .queue_pop     (queue_pop),
    .entry_done    (entry_done),
    .idle          (matcher_idle)
  );

  vote_tile_dispatch #(
    .CREDITS (POS_QUEUE_DEPTH + 1)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .queue_empty   (queue_empty),
    .queue_head    (queue_head),
    .queue_pop     (queue_pop),
    .entry_done    (entry_done),
    .credit_return (credit_return),
    .credit_drop   (record_drop),
    .unit_valid    (unit_valid),
    .unit_slot     (unit_slot),
    .unit_x        (unit_x),
    .unit_y        (unit_y),
    .idle          (dispatch_idle)
  );

  vote_tile_positions u_positions (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .tile_id          (tile_index),
    .center_x         (center_x),
    .center_y         (center_y),
    .pos_shift        (pos_shift),
    .gap              (gap),
    .peak_column      (peak_column),
    .unit_valid       (unit_valid),
    .unit_slot        (unit_slot),
    .unit_x           (unit_x),
    .unit_y           (unit_y),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_drop      (record_drop),
    .track_valid      (track_valid),
    .track_position   (track_position),
    .track_reach_low  (track_reach_low),
    .track_reach_high (track_reach_high),
    .track_x          (track_x),
    .track_y          (track_y),
    .idle             (positions_idle)
  );

  for (genvar unit = 0; unit < 3; unit++) begin : g_pos_queue
    vote_tile_pos_fifo #(
      .DEPTH (POS_QUEUE_DEPTH)
    ) u_pos_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (record_valid[unit]),
      .push_data     (record_data[unit]),
      .out_valid     (pos_valid[unit]),
      .out_data      (pos_data[12*unit +: 12]),
      .out_ready     (pos_ready[unit]),
      .credit_return (credit_return[unit]),
      .idle          (pos_queue_idle[unit])
    );
  end

  // Segment trackers
  assign tracker_reset = frame_reset || pass_two_start;

  for (genvar slot = 0; slot < 8; slot++) begin : g_tracker
    vote_tile_tracker u_tracker (
      .clk               (clk),
      .rst_n             (rst_n),
      .clear             (tracker_reset),
      .gap               (gap),
      .update_valid      (track_valid[slot]),
      .update_position   (track_position[slot]),
      .update_reach_low  (track_reach_low[slot]),
      .update_reach_high (track_reach_high[slot]),
      .update_x          (track_x),
      .update_y          (track_y),
      .offer_first       (offer_first),
      .offer_second      (offer_second),
      .busy              (tracker_busy[slot]),
      .best_valid        (best_valid[slot]),
      .best_length       (best_length[slot]),
      .best_start        (best_start[slot]),
      .best_end          (best_end[slot]),
      .best_run          (best_run[slot])
    );
  end

  vote_tile_segments u_segments (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .start         (segments_start),
    .trackers_busy (!(matcher_idle && dispatch_idle && positions_idle) || (|tracker_busy)),
    .tile_id       (tile_index),
    .pos_shift     (pos_shift),
    .peak_valid    (peak_valid),
    .peak_count    (peak_count),
    .peak_column   (peak_column),
    .peak_distance (peak_distance),
    .best_valid    (best_valid),
    .best_length   (best_length),
    .best_start    (best_start),
    .best_end      (best_end),
    .best_run      (best_run),
    .offer_first   (offer_first),
    .offer_second  (offer_second),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_ready     (seg_ready)
  );

  // Report idle once nothing is left between the edge input and the position ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= issue_idle && lanes_idle && (&bank_idle) && matcher_idle && dispatch_idle &&
                  positions_idle && !(|tracker_busy) && (&pos_queue_idle);
    end
  end

endmodule

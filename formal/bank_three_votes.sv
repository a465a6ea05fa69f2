// Bank three vote spacing check

module bank_three_votes_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [1:0]  tile_id,
  input  logic [11:0] center_x,
  input  logic [11:0] center_y,
  input  logic        dist_valid,
  input  logic [31:0] dist_data,
  input  logic        accept_enable,
  input  logic        vote_hold,
  input  logic        match_room,
  input  logic [2:0]  dist_shift
);

`ifdef FOUR_LANES
  localparam int VOTE_LANES = 4;
`else
  localparam int VOTE_LANES = 3;
`endif

  logic                       dist_ready;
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

  logic [7:0]                 bank_valid;
  logic [7:0][6:0]            bank_address;
  logic [7:0][2:0]            bank_byte;

  // Taken from the issue unit's queue and edge
  logic [2:0]                 read_pointer;
  logic [2:0]                 write_pointer;
  logic [3:0][35:0]           storage;
  logic                       queue_pop;
  logic                       edge_valid;
  logic [6:0]                 edge_bin;
  logic [3:0]                 edge_remaining;

  logic [2:0]                 queue_count;
  logic [1:0]                 slot_offset;
  logic                       edge_first;
  logic                       bank_last;
  logic                       bank_before;
  logic                       initial_cycle = 1'b1;

  // Wire the issue unit, the lanes and the crossbar as the tile does
  vote_tile_issue #(
    .VOTE_LANES (VOTE_LANES)
  ) issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tile_id       (tile_id),
    .center_x      (center_x),
    .center_y      (center_y),
    .dist_valid    (dist_valid),
    .dist_data     (dist_data),
    .dist_ready    (dist_ready),
    .accept_enable (accept_enable),
    .vote_hold     (vote_hold),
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
  ) lanes (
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

  assign vote_valid = (lane_cycle_valid && !lane_pass) ? lane_valid : '0;

  vote_tile_crossbar #(
    .VOTE_LANES (VOTE_LANES)
  ) crossbar (
    .lane_valid    (vote_valid),
    .lane_bin      (lane_bin),
    .lane_bank     (lane_bank),
    .lane_distance (lane_distance),
    .bank_valid    (bank_valid),
    .bank_address  (bank_address),
    .bank_byte     (bank_byte)
  );

  assign read_pointer = issue.u_queue.read_pointer;
  assign write_pointer = issue.u_queue.write_pointer;
  assign queue_count = write_pointer - read_pointer;

  for (genvar slot = 0; slot < 4; slot++) begin : g_storage
    assign storage[slot] = issue.u_queue.storage[slot];
  end

  assign queue_pop = issue.queue_pop;
  assign edge_valid = issue.edge_valid;
  assign edge_bin = issue.edge_bin;
  assign edge_remaining = issue.edge_remaining;

  // A record's bins in the tile: none, all nine, or a run that starts at local bin 0 or ends at 31
  function automatic logic tile_end_run(input logic [6:0] first, input logic [3:0] count);
    return count == 4'd0 || count == 4'd9 ||
           (count < 4'd9 && (first[4:0] == 5'd0 || 6'(first[4:0]) + 6'(count) == 6'd32));
  endfunction

  // Note the first cycle of each edge and the last two cycles of bank 3
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!rst_n || flush) begin
      edge_first <= 1'b0;
    end else begin
      edge_first <= queue_pop;
    end
    bank_last <= bank_valid[3];
    bank_before <= bank_last;
  end

  // Environment: none beyond the first cycle in reset, so every input of the issue unit is free
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // Bank 3 is never voted three cycles in a row, so none of its counts is forwarded twice running.
  // It holds local bins 3, 11, 19 and 27, and a record of one cycle covers at most bins 0 to 2
  // or 29 to 31.
  always_comb begin
    if (!initial_cycle) begin
      assert (!(bank_valid[3] && bank_last && bank_before));
      assert (queue_count <= 3'd4);
      for (int slot = 0; slot < 4; slot++) begin
        slot_offset = 2'(slot) - read_pointer[1:0];
        if ({1'b0, slot_offset} < queue_count) begin
          assert (tile_end_run(storage[slot][10:4], storage[slot][3:0]));
        end
      end
      assert (!(edge_valid && edge_first) || tile_end_run(edge_bin, edge_remaining));
    end
  end

endmodule

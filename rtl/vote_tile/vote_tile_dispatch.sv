// Vote tile match dispatch

module vote_tile_dispatch #(
  parameter int CREDITS = 9
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            queue_empty,
  input  logic [31:0]     queue_head,
  output logic            queue_pop,
  output logic            entry_done,
  input  logic [2:0]      credit_return,
  input  logic [2:0]      credit_drop,
  output logic [2:0]      unit_valid,
  output logic [2:0][2:0] unit_slot,
  output logic [11:0]     unit_x,
  output logic [11:0]     unit_y,
  output logic            idle
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic                    head_valid;
  logic [11:0]             head_x;
  logic [11:0]             head_y;
  logic [7:0]              head_mask;
  logic [7:0]              recent;
  logic [7:0]              eligible;
  logic [1:0]              order [8];
  logic [7:0]              picked;
  logic [2:0]              available;
  logic [CREDIT_WIDTH-1:0] credit [3];

  // Skip slots sent in the last cycle
  // A tracker needs two cycles per update, so one slot is never sent in consecutive cycles.
  assign eligible = head_valid ? (head_mask & ~recent) : '0;

  // Number the eligible slots from the lowest, up to three
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [3:0] below;
      below = '0;
      for (int lower = 0; lower < slot; lower++) begin
        below = below + 4'(eligible[lower]);
      end
      order[slot] = (below > 4'd3) ? 2'd3 : below[1:0];
    end
  end

  // Give the n-th eligible slot to unit n when that unit has room downstream
  always_comb begin
    picked = '0;
    unit_valid = '0;
    unit_slot = '0;
    for (int unit = 0; unit < 3; unit++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (available[unit] && eligible[slot] && order[slot] == 2'(unit)) begin
          picked[slot] = 1'b1;
          unit_valid[unit] = 1'b1;
          unit_slot[unit] = unit_slot[unit] | 3'(slot);
        end
      end
    end
  end

  assign unit_x = head_x;
  assign unit_y = head_y;
  assign entry_done = head_valid && ((head_mask & ~picked) == '0);
  assign queue_pop = (!head_valid || entry_done) && !queue_empty && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      recent <= '0;
    end else begin
      recent <= picked;
      if (queue_pop) begin
        head_valid <= 1'b1;
      end else if (entry_done) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_mask <= queue_head[7:0];
      head_x <= queue_head[19:8];
      head_y <= queue_head[31:20];
    end else begin
      head_mask <= head_mask & ~picked;
    end
  end

  // Count free places behind each position unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int unit = 0; unit < 3; unit++) begin
        credit[unit] <= CREDIT_WIDTH'(CREDITS);
      end
    end else begin
      for (int unit = 0; unit < 3; unit++) begin
        credit[unit] <= credit[unit] - CREDIT_WIDTH'(unit_valid[unit]) +
                        CREDIT_WIDTH'(credit_return[unit]) + CREDIT_WIDTH'(credit_drop[unit]);
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      available[unit] = (credit[unit] != '0);
    end
  end

  assign idle = !head_valid;

endmodule

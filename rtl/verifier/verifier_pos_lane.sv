// Position lane buffer

module verifier_pos_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept_enable,
  input  logic        pos_valid,
  output logic        pos_ready,
  input  logic [11:0] pos_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_data,
  output logic        push,
  output logic        empty
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [11:0] entry_second;

  assign push = pos_valid & pos_ready;
  assign head_valid = count != 2'd0;
  assign empty = count == 2'd0;

  // Occupancy after this cycle's push and pop
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Offer a slot only when one is sure to be free next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      pos_ready <= 1'b0;
    end else begin
      count <= count_next;
      pos_ready <= accept_enable & (count_next != 2'd2);
    end
  end

  // Shift the second entry forward on a pop
  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= (count == 2'd2) ? entry_second : pos_data;
      entry_second <= pos_data;
    end else if (push) begin
      if (count == 2'd0) begin
        head_data <= pos_data;
      end else begin
        entry_second <= pos_data;
      end
    end
  end

endmodule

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
  output logic        transfer,
  output logic        empty
);

  logic        in_valid;
  logic [11:0] in_data;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [11:0] entry_second;
  logic [11:0] entry_third;

  assign transfer = pos_valid & pos_ready;
  assign head_valid = count != 2'd0;
  assign empty = (count == 2'd0) & !in_valid;

  // Register the port first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pos_data;
  end

  // Occupancy after this cycle's push and pop
  always_comb begin
    count_next = count;
    if (in_valid && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !in_valid) begin
      count_next = count - 2'd1;
    end
  end

  // The input register always moves on, so a record offered now must find room two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      pos_ready <= 1'b0;
    end else begin
      count <= count_next;
      pos_ready <= accept_enable & ({1'b0, count_next} + {2'd0, pos_ready} <= 3'd2);
    end
  end

  // Shift forward on a pop, then append the input register
  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= (count >= 2'd2) ? entry_second : in_data;
      entry_second <= (count == 2'd3) ? entry_third : in_data;
      entry_third <= in_data;
    end else if (in_valid) begin
      if (count == 2'd0) begin
        head_data <= in_data;
      end else if (count == 2'd1) begin
        entry_second <= in_data;
      end else begin
        entry_third <= in_data;
      end
    end
  end

endmodule

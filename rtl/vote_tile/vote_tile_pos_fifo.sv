// Vote tile position output queue

module vote_tile_pos_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [11:0] push_data,
  output logic        out_valid,
  output logic [11:0] out_data,
  input  logic        out_ready,
  output logic        credit_return,
  output logic        idle
);

  logic        storage_empty;
  logic [11:0] storage_head;
  logic        load;
  logic        storage_pop;
  logic [$clog2(DEPTH+1)-1:0] unused_count;

  vote_tile_fifo #(
    .WIDTH (12),
    .DEPTH (DEPTH)
  ) u_storage (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (push),
    .push_data (push_data),
    .pop       (storage_pop),
    .head_data (storage_head),
    .empty     (storage_empty),
    .count     (unused_count)
  );

  // Refill the port register when it is empty or taken
  // The ready input reaches only this load enable, because a registered ready would
  // repeat a record that was taken.
  assign load = !out_valid || out_ready;
  assign storage_pop = load && !storage_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= !storage_empty;
      end
      credit_return <= out_valid && out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (storage_pop) begin
      out_data <= storage_head;
    end
  end

  assign idle = storage_empty && !out_valid;

endmodule

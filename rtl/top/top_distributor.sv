// Edge distributor with one queue per tile

module top_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         push,
  input  logic [3:0]   push_targets,
  input  logic [31:0]  push_record,

  output logic [3:0]   queue_full,
  output logic         queues_empty,

  output logic [3:0]   dist_valid,
  input  logic [3:0]   dist_ready,
  output logic [127:0] dist_data
);

  logic [3:0] not_full;
  logic [3:0] empty;

  // Give each tile a 16-record queue, 15 entries of storage and the output register
  for (genvar tile = 0; tile < 4; tile++) begin : g_queue
    top_record_queue #(
      .WIDTH         (32),
      .DEPTH         (15),
      .POINTER_WIDTH (4)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (flush),
      .push      (push & push_targets[tile]),
      .push_data (push_record),
      .out_valid (dist_valid[tile]),
      .out_ready (dist_ready[tile]),
      .out_data  (dist_data[32*tile+31:32*tile]),
      .not_full  (not_full[tile]),
      .empty     (empty[tile])
    );
  end

  assign queue_full = ~not_full;
  assign queues_empty = &empty;

endmodule

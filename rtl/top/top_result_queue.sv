// Candidate result queue

module top_result_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [127:0] cand_data,

  output logic         frame_done
);

  logic out_valid;
  logic not_full;
  logic unused_empty;

  // Hold four records, three in storage and one in the output register
  top_record_queue #(
    .WIDTH         (128),
    .DEPTH         (3),
    .POINTER_WIDTH (2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (res_valid & not_full),
    .push_data (res_data),
    .out_valid (out_valid),
    .out_ready (cand_ready),
    .out_data  (cand_data),
    .not_full  (not_full),
    .empty     (unused_empty)
  );

  assign res_ready = not_full;

  // Count a frame when its last candidate record enters the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= res_valid & not_full & res_data[127];
    end
  end

  // Drop valid at once when the core reset is asserted
  assign cand_valid = out_valid & rst_n;

endmodule

// Vote tile queue

module vote_tile_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head_data,
  output logic                         empty,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  // The depth is a power of two. Pointers carry one extra wrap bit, so that a pop only
  // steps the read pointer and no count sits behind the pop enable.
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [POINTER_WIDTH:0] read_pointer;
  logic [POINTER_WIDTH:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer[POINTER_WIDTH-1:0]] <= push_data;
    end
  end

  assign head_data = storage[read_pointer[POINTER_WIDTH-1:0]];
  assign empty = (read_pointer == write_pointer);
  assign count = write_pointer - read_pointer;

endmodule

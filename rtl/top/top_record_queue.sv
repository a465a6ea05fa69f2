// Record queue with registered output

module top_record_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 15,
  parameter int POINTER_WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             not_full,
  output logic             empty
);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [POINTER_WIDTH:0]   STORAGE_FULL = (POINTER_WIDTH + 1)'(DEPTH);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;
  logic                     out_valid_next;
  logic                     pop;
  logic                     output_free;
  logic                     from_storage;
  logic                     bypass;
  logic                     write_storage;

  // Refill the output register from storage, or straight from the input when storage is empty
  assign pop = out_valid & out_ready;
  assign output_free = !out_valid | pop;
  assign from_storage = output_free & (count != '0);
  assign bypass = output_free & (count == '0) & push;
  assign write_storage = push & !bypass;

  always_comb begin
    count_next = count;
    if (write_storage & !from_storage) begin
      count_next = count + 1'b1;
    end else if (!write_storage & from_storage) begin
      count_next = count - 1'b1;
    end
  end

  assign out_valid_next = output_free ? (from_storage | bypass) : 1'b1;

  // Write the storage array
  always_ff @(posedge clk) begin
    if (write_storage) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Advance pointers, count and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
      not_full <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
      not_full <= 1'b1;
    end else begin
      if (write_storage) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      out_valid <= out_valid_next;
      not_full <= !(out_valid_next && count_next == STORAGE_FULL);
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (from_storage) begin
      out_data <= storage[read_pointer];
    end else if (bypass) begin
      out_data <= push_data;
    end
  end

  assign empty = !out_valid;

endmodule

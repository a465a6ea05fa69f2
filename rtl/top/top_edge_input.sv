// Edge record input stage

module top_edge_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_valid,
  output logic        edge_ready,
  // Bits 38 to 31 are reserved and ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] edge_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        edge_pass,
  input  logic        edge_first,
  input  logic        edge_last,

  input  logic        accept_open_next,
  input  logic        take,

  output logic        head_valid,
  output logic [30:0] head_edge,
  output logic        head_pass,
  output logic        head_first,
  output logic        head_last,
  output logic        head_empty,
  output logic [3:0]  head_targets
);

  // Record layout: targets, empty flag, last, first, pass, gradient bin, y, x
  localparam int RECORD_WIDTH = 39;

  logic [6:0]              gradient_bin;
  logic [1:0]              lowest_tile;
  logic [1:0]              highest_tile;
  logic [3:0]              targets_in;
  logic [RECORD_WIDTH-1:0] record_in;
  logic [RECORD_WIDTH-1:0] head_record;
  logic [RECORD_WIDTH-1:0] skid_record;
  logic                    skid_valid;
  logic                    skid_valid_next;
  logic                    ready_q;
  logic                    last_pending;
  logic                    last_pending_next;
  logic                    accept;
  logic                    head_free;

  // Find the tiles that hold the vote bins g-4 to g+4
  assign gradient_bin = edge_data[30:24];
  assign lowest_tile = gradient_bin[6:5] - {1'b0, gradient_bin[4:0] < 5'd4};
  assign highest_tile = gradient_bin[6:5] + {1'b0, gradient_bin[4:0] > 5'd27};
  assign targets_in = (4'b0001 << lowest_tile) | (4'b0001 << highest_tile);

  assign record_in = {targets_in, edge_data[39], edge_last, edge_first, edge_pass, edge_data[30:0]};

  assign accept = edge_valid & ready_q;
  assign head_free = !head_valid | take;

  // Load the head and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_record <= skid_record;
      end else if (accept) begin
        head_record <= record_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && accept) begin
      skid_record <= record_in;
    end
  end

  assign skid_valid_next = !head_free & (skid_valid | accept);

  // Close the port behind a last record until the sequencer has taken it
  assign last_pending_next = (last_pending & !(take & head_last)) | (accept & edge_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      last_pending <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      last_pending <= last_pending_next;
      ready_q <= accept_open_next & !skid_valid_next & !last_pending_next;
    end
  end

  // Drop ready at once when the core reset is asserted
  assign edge_ready = ready_q & rst_n;

  assign head_edge = head_record[30:0];
  assign head_pass = head_record[31];
  assign head_first = head_record[32];
  assign head_last = head_record[33];
  assign head_empty = head_record[34];
  assign head_targets = head_record[38:35];

endmodule

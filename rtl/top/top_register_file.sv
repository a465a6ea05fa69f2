// Register file on the core clock

module top_register_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_level,
  input  logic        held_write,
  input  logic [7:0]  held_address,
  input  logic [31:0] held_write_data,
  output logic        acknowledge_level,
  output logic [31:0] acknowledge_data,

  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [31:0] config_write_data,
  input  logic [31:0] config_read_data,

  input  logic [3:0]  state_code,
  input  logic        frame_in_progress,
  input  logic        verifier_busy,
  input  logic [15:0] discard_count,
  input  logic [15:0] frame_count,

  output logic [6:0]  sts_line_addr,
  input  logic [31:0] sts_line_data
);

  typedef enum logic [2:0] {
    ACCESS_IDLE   = 3'd0,
    ACCESS_LINE   = 3'd1,
    ACCESS_SAMPLE = 3'd2,
    ACCESS_DO     = 3'd3,
    ACCESS_SETTLE = 3'd4,
    ACCESS_ACK    = 3'd5,
    ACCESS_START  = 3'd6
  } access_t;

  access_t     access_state;
  access_t     access_next;
  logic        request_sync;
  logic        request_dropped;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] line_data_q;
  logic [31:0] read_value;
  logic [1:0]  line_block;
  logic        line_range;
  logic [31:0] status_word;

  // Synchronize the request level from reg_clk. The synchronizer has no reset, so
  // that it shows the port's level as soon as the core leaves reset.
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // Access sequence, one per rising request level
  always_comb begin
    access_next = access_state;
    case (access_state)
      ACCESS_IDLE:   access_next = request_sync ? ACCESS_LINE : ACCESS_IDLE;
      ACCESS_LINE:   access_next = ACCESS_SAMPLE;
      ACCESS_SAMPLE: access_next = ACCESS_DO;
      ACCESS_DO:     access_next = ACCESS_SETTLE;
      ACCESS_SETTLE: access_next = (request_dropped || !request_sync) ? ACCESS_IDLE : ACCESS_ACK;
      ACCESS_ACK:    access_next = request_sync ? ACCESS_ACK : ACCESS_IDLE;
      ACCESS_START:  access_next = request_sync ? ACCESS_START : ACCESS_IDLE;
      default:       access_next = ACCESS_IDLE;
    endcase
  end

  // Remember a fall of the request during the access, so that a request that
  // falls and rises again in that time is never answered with this access.
  // After a reset, wait for the request level to fall before taking a request.
  // The port can still take the acknowledge of an access from before the reset
  // until the reset reaches it, so the holding register must not be reloaded
  // until the port has dropped that access's request level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_START;
      request_dropped <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_state <= access_next;
      if (access_state == ACCESS_IDLE) begin
        request_dropped <= 1'b0;
      end else if (!request_sync) begin
        request_dropped <= 1'b1;
      end
      acknowledge_level <= access_next == ACCESS_ACK;
    end
  end

  // Capture the held request. It is stable while the synchronized level is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      address_q <= '0;
    end else if (access_state == ACCESS_IDLE && request_sync) begin
      write_q <= held_write;
      address_q <= held_address;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && request_sync) begin
      write_data_q <= held_write_data;
    end
  end

  // Map blocks 0x40, 0x60, 0x80 and 0xA0 to LINE_A to LINE_D
  assign line_block = {!address_q[6], address_q[5]};
  assign line_range = address_q >= 8'h40 && address_q <= 8'hBF;
  assign sts_line_addr = {line_block, address_q[4:0]};

  // Sample the line table two cycles after the address was set
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_SAMPLE) begin
      line_data_q <= sts_line_data;
    end
  end

  assign status_word = {22'd0, verifier_busy, frame_in_progress, 4'd0, state_code};

  // Select the read data
  always_comb begin
    if (line_range) begin
      read_value = line_data_q;
    end else begin
      case (address_q)
        8'h00, 8'h01, 8'h02, 8'h03, 8'h04: read_value = config_read_data;
        8'h08:   read_value = status_word;
        8'h09:   read_value = {16'd0, discard_count};
        8'h0A:   read_value = {16'd0, frame_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Load the read data a cycle before the acknowledge level rises
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DO) begin
      acknowledge_data <= read_value;
    end
  end

  assign config_write = access_state == ACCESS_DO && write_q;
  assign config_address = address_q;
  assign config_write_data = write_data_q;

endmodule

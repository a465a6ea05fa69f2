// Register port on reg_clk

module top_register_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        held_write,
  output logic [7:0]  held_address,
  output logic [31:0] held_write_data,
  input  logic        acknowledge_level,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [1:0] {
    PORT_STARTUP = 2'd0,
    PORT_IDLE    = 2'd1,
    PORT_WAIT    = 2'd2,
    PORT_DONE    = 2'd3
  } port_t;

  port_t       port_state;
  logic        acknowledge_sync;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        core_ready;
  logic        port_ready;

  // Synchronize the acknowledge level from clk
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  // Retime the assertion of the core reset for the state machine, which restarts
  // the access once the core has left reset. The acknowledge flop samples
  // core_rst_n itself, so no acknowledge rises once the core reset has asserted;
  // where it asserts within the setup time of that edge, ack_q settles within the
  // cycle, and rdata_q, which the reset does not reach, holds the completed read.
  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  assign port_ready = rst_n & core_ready;

  // Handshake state machine. The acknowledge synchronizer reads low for two
  // cycles after a port reset, whatever the acknowledge level is, so the machine
  // waits one cycle in STARTUP and IDLE takes a request only once the
  // synchronized level is valid.
  always_ff @(posedge reg_clk) begin
    if (!port_ready) begin
      port_state <= PORT_STARTUP;
      request_level <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= 1'b0;
      rdata_q <= '0;
      case (port_state)
        PORT_STARTUP: begin
          port_state <= PORT_DONE;
        end
        PORT_IDLE: begin
          if (reg_req && !acknowledge_sync) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync) begin
            request_level <= 1'b0;
            ack_q <= core_rst_n;
            rdata_q <= acknowledge_data;
            port_state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!acknowledge_sync) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_DONE;
        end
      endcase
    end
  end

  // Hold the request fields for the clk side while the level is high. They
  // have no reset, so a reset of this port alone never changes them under a capture.
  always_ff @(posedge reg_clk) begin
    if (rst_n && port_state == PORT_IDLE && reg_req && !acknowledge_sync) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // Drop the acknowledge at once under a port reset, and show read data only
  // with the acknowledge
  assign reg_ack = ack_q & rst_n;
  assign reg_rdata = rdata_q & {32{ack_q & rst_n}};

endmodule

// Vote tile control and clear

module vote_tile_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_clear,
  input  logic       ctl_frame_reset,
  input  logic       ctl_scan,
  input  logic       ctl_pass2,
  input  logic       ctl_segments,
  output logic       scan_start,
  output logic       pass_two_start,
  output logic       segments_start,
  output logic       frame_reset,
  output logic       flush,
  output logic       clear_active,
  output logic [6:0] clear_address,
  output logic       accept_enable
);

  logic clear_request;
  logic frame_reset_request;
  logic clear_blocking;

  // Register the control pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
      frame_reset_request <= 1'b0;
      scan_start <= 1'b0;
      pass_two_start <= 1'b0;
      segments_start <= 1'b0;
    end else begin
      clear_request <= ctl_clear;
      frame_reset_request <= ctl_frame_reset;
      scan_start <= ctl_scan;
      pass_two_start <= ctl_pass2;
      segments_start <= ctl_segments;
    end
  end

  // Drop every edge in flight on either pulse
  assign flush = clear_request | frame_reset_request;
  assign frame_reset = frame_reset_request;

  // Sweep every word of every bank once
  // The clear of pass two leaves edge input open, because pass two does not vote.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_blocking <= 1'b1;
      clear_address <= '0;
    end else if (clear_request) begin
      clear_active <= 1'b1;
      clear_blocking <= 1'b1;
      clear_address <= '0;
    end else if (pass_two_start) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 7'd127) begin
        clear_active <= 1'b0;
        clear_blocking <= 1'b0;
      end
    end
  end

  assign accept_enable = !clear_blocking;

endmodule

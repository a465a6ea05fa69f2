// Control and status registers at a tile

module top_tile_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctl_clear_in,
  input  logic        ctl_frame_reset_in,
  input  logic        ctl_scan_in,
  input  logic        ctl_pass2_in,
  input  logic        ctl_segments_in,
  input  logic [11:0] cfg_cx_in,
  input  logic [11:0] cfg_cy_in,
  input  logic [2:0]  cfg_dist_shift_in,
  input  logic [2:0]  cfg_pos_shift_in,
  input  logic [7:0]  cfg_floor_in,
  input  logic [11:0] cfg_gap_in,

  output logic        ctl_clear,
  output logic        ctl_frame_reset,
  output logic        ctl_scan,
  output logic        ctl_pass2,
  output logic        ctl_segments,
  output logic [11:0] cfg_cx,
  output logic [11:0] cfg_cy,
  output logic [2:0]  cfg_dist_shift,
  output logic [2:0]  cfg_pos_shift,
  output logic [7:0]  cfg_floor,
  output logic [11:0] cfg_gap,

  input  logic        sts_idle,
  input  logic        sts_clear_busy,
  input  logic        sts_scan_done,
  output logic        idle,
  output logic        clear_busy,
  output logic        scan_done
);

  // Register the control pulses, one stage to every tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_clear <= 1'b0;
      ctl_frame_reset <= 1'b0;
      ctl_scan <= 1'b0;
      ctl_pass2 <= 1'b0;
      ctl_segments <= 1'b0;
    end else begin
      ctl_clear <= ctl_clear_in;
      ctl_frame_reset <= ctl_frame_reset_in;
      ctl_scan <= ctl_scan_in;
      ctl_pass2 <= ctl_pass2_in;
      ctl_segments <= ctl_segments_in;
    end
  end

  // Copy the configuration. The copy has no reset and follows the snapshot within a cycle.
  always_ff @(posedge clk) begin
    cfg_cx <= cfg_cx_in;
    cfg_cy <= cfg_cy_in;
    cfg_dist_shift <= cfg_dist_shift_in;
    cfg_pos_shift <= cfg_pos_shift_in;
    cfg_floor <= cfg_floor_in;
    cfg_gap <= cfg_gap_in;
  end

  // Register the status, busy until the tile reports otherwise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      clear_busy <= 1'b1;
      scan_done <= 1'b0;
    end else begin
      idle <= sts_idle;
      clear_busy <= sts_clear_busy;
      scan_done <= sts_scan_done;
    end
  end

endmodule

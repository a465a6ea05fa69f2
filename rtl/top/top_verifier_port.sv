// Control and status registers at the verifier

module top_verifier_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctl_pass2_in,
  input  logic        ctl_hist_clear_in,
  input  logic [11:0] cfg_cx_in,
  input  logic [11:0] cfg_cy_in,
  input  logic [2:0]  cfg_dist_shift_in,
  input  logic [3:0]  cfg_solid_frac_in,
  input  logic [3:0]  cfg_angle_tol_in,
  input  logic [7:0]  cfg_corner_radius_in,
  input  logic [3:0]  cfg_fall_frac_in,

  output logic        ctl_pass2,
  output logic        ctl_hist_clear,
  output logic [11:0] cfg_cx,
  output logic [11:0] cfg_cy,
  output logic [2:0]  cfg_dist_shift,
  output logic [3:0]  cfg_solid_frac,
  output logic [3:0]  cfg_angle_tol,
  output logic [7:0]  cfg_corner_radius,
  output logic [3:0]  cfg_fall_frac,

  input  logic        sts_hist_ready,
  input  logic        sts_pos_idle,
  input  logic        sts_busy,
  output logic        hist_ready,
  output logic        pos_idle,
  output logic        busy
);

  // Register the control pulses in step with the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_pass2 <= 1'b0;
      ctl_hist_clear <= 1'b0;
    end else begin
      ctl_pass2 <= ctl_pass2_in;
      ctl_hist_clear <= ctl_hist_clear_in;
    end
  end

  // Copy the configuration
  always_ff @(posedge clk) begin
    cfg_cx <= cfg_cx_in;
    cfg_cy <= cfg_cy_in;
    cfg_dist_shift <= cfg_dist_shift_in;
    cfg_solid_frac <= cfg_solid_frac_in;
    cfg_angle_tol <= cfg_angle_tol_in;
    cfg_corner_radius <= cfg_corner_radius_in;
    cfg_fall_frac <= cfg_fall_frac_in;
  end

  // Register the status, not ready until the verifier reports otherwise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_ready <= 1'b0;
      pos_idle <= 1'b0;
      busy <= 1'b0;
    end else begin
      hist_ready <= sts_hist_ready;
      pos_idle <= sts_pos_idle;
      busy <= sts_busy;
    end
  end

endmodule

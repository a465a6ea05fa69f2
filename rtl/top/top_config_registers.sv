// Configuration registers and frame snapshot

module top_config_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [7:0]  address,
  // Reserved bits of the written word are dropped
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] read_data,

  input  logic        snapshot_take,
  output logic [11:0] snapshot_cx,
  output logic [11:0] snapshot_cy,
  output logic [2:0]  snapshot_dist_shift,
  output logic [2:0]  snapshot_pos_shift,
  output logic [7:0]  snapshot_floor,
  output logic [11:0] snapshot_gap,
  output logic [3:0]  snapshot_solid_frac,
  output logic [3:0]  snapshot_angle_tol,
  output logic [7:0]  snapshot_corner_radius,
  output logic [3:0]  snapshot_fall_frac
);

  localparam logic [7:0] ADDRESS_CENTER = 8'h00;
  localparam logic [7:0] ADDRESS_SHIFT  = 8'h01;
  localparam logic [7:0] ADDRESS_FLOOR  = 8'h02;
  localparam logic [7:0] ADDRESS_GAP    = 8'h03;
  localparam logic [7:0] ADDRESS_VERIFY = 8'h04;

  logic [11:0] cx;
  logic [11:0] cy;
  logic [2:0]  dist_shift;
  logic [2:0]  pos_shift;
  logic [7:0]  peak_floor;
  logic [11:0] gap;
  logic [3:0]  solid_frac;
  logic [3:0]  angle_tol;
  logic [7:0]  corner_radius;
  logic [3:0]  fall_frac;

  // Update the live registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cx <= 12'h800;
      cy <= 12'h800;
      dist_shift <= 3'd3;
      pos_shift <= 3'd0;
      peak_floor <= 8'd16;
      gap <= 12'd4;
      solid_frac <= 4'd12;
      angle_tol <= 4'd2;
      corner_radius <= 8'd6;
      fall_frac <= 4'd8;
    end else if (write_enable) begin
      case (address)
        ADDRESS_CENTER: begin
          cx <= write_data[11:0];
          cy <= write_data[27:16];
        end
        ADDRESS_SHIFT: begin
          dist_shift <= write_data[2:0];
          pos_shift <= write_data[6:4];
        end
        ADDRESS_FLOOR: begin
          peak_floor <= write_data[7:0];
        end
        ADDRESS_GAP: begin
          gap <= write_data[11:0];
        end
        ADDRESS_VERIFY: begin
          solid_frac <= write_data[3:0];
          angle_tol <= write_data[11:8];
          corner_radius <= write_data[23:16];
          fall_frac <= write_data[31:28];
        end
        default: begin
        end
      endcase
    end
  end

  // Select the read value
  always_comb begin
    case (address)
      ADDRESS_CENTER: read_data = {4'd0, cy, 4'd0, cx};
      ADDRESS_SHIFT:  read_data = {25'd0, pos_shift, 1'b0, dist_shift};
      ADDRESS_FLOOR:  read_data = {24'd0, peak_floor};
      ADDRESS_GAP:    read_data = {20'd0, gap};
      ADDRESS_VERIFY: read_data = {fall_frac, 4'd0, corner_radius, 4'd0, angle_tol, 4'd0, solid_frac};
      default:        read_data = 32'd0;
    endcase
  end

  // Take the frame snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_cx <= 12'h800;
      snapshot_cy <= 12'h800;
      snapshot_dist_shift <= 3'd3;
      snapshot_pos_shift <= 3'd0;
      snapshot_floor <= 8'd16;
      snapshot_gap <= 12'd4;
      snapshot_solid_frac <= 4'd12;
      snapshot_angle_tol <= 4'd2;
      snapshot_corner_radius <= 8'd6;
      snapshot_fall_frac <= 4'd8;
    end else if (snapshot_take) begin
      snapshot_cx <= cx;
      snapshot_cy <= cy;
      snapshot_dist_shift <= dist_shift;
      snapshot_pos_shift <= pos_shift;
      snapshot_floor <= peak_floor;
      snapshot_gap <= gap;
      snapshot_solid_frac <= solid_frac;
      snapshot_angle_tol <= angle_tol;
      snapshot_corner_radius <= corner_radius;
      snapshot_fall_frac <= fall_frac;
    end
  end

endmodule

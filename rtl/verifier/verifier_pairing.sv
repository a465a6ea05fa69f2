// L candidate pairing

module verifier_pairing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  angle_tol,
  input  logic [7:0]  corner_radius,

  output logic [4:0]  read_index,
  input  logic        read_solid,
  input  logic [6:0]  read_bin,
  input  logic [11:0] read_start_x,
  input  logic [11:0] read_start_y,
  input  logic [11:0] read_end_x,
  input  logic [11:0] read_end_y,

  output logic        active,
  output logic        done,
  output logic [3:0]  count,
  output logic [4:0]  line_a [8],
  output logic [4:0]  line_b [8],
  output logic [1:0]  corner [8]
);

  typedef enum logic [1:0] {
    PAIR_IDLE,
    PAIR_LOAD,
    PAIR_CHECK,
    PAIR_SCAN
  } pair_state_t;

  pair_state_t state;
  logic [4:0]  index_i;
  logic [4:0]  index_j;
  logic        draining;
  logic [1:0]  drain_count;

  logic        first_solid;
  logic [6:0]  first_bin;
  logic [11:0] first_x [2];
  logic [11:0] first_y [2];

  logic        fetch_valid;
  logic [4:0]  fetch_i;
  logic [4:0]  fetch_j;
  logic        fetch_solid;
  logic [6:0]  fetch_bin;
  logic [11:0] fetch_x [2];
  logic [11:0] fetch_y [2];

  logic [6:0]  angle_delta;
  logic [6:0]  angle_offset;
  logic        perpendicular;

  logic        offset_valid;
  logic [4:0]  offset_i;
  logic [4:0]  offset_j;
  logic        offset_perpendicular;
  logic [12:0] offset_x [4];
  logic [12:0] offset_y [4];

  logic        near_valid;
  logic [4:0]  near_i;
  logic [4:0]  near_j;
  logic [3:0]  near;
  logic        near_any;
  logic [1:0]  near_first;

  logic [12:0] radius;
  logic        list_full;

  assign list_full = count == 4'd8;
  assign active = (state != PAIR_IDLE) | draining;
  assign radius = {5'd0, corner_radius};

  // Walk i over lines 0..30 and j over i+1..31, then let the pipeline drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PAIR_IDLE;
      index_i <= 5'd0;
      index_j <= 5'd0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (draining) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == 2'd3) begin
          draining <= 1'b0;
          done <= 1'b1;
        end
      end
      case (state)
        PAIR_IDLE: begin
          if (start) begin
            state <= PAIR_LOAD;
            index_i <= 5'd0;
          end
        end
        PAIR_LOAD: begin
          state <= PAIR_CHECK;
        end
        PAIR_CHECK: begin
          if (list_full || (!first_solid && index_i == 5'd30)) begin
            state <= PAIR_IDLE;
            draining <= 1'b1;
            drain_count <= 2'd0;
          end else if (first_solid) begin
            state <= PAIR_SCAN;
            index_j <= index_i + 5'd1;
          end else begin
            state <= PAIR_LOAD;
            index_i <= index_i + 5'd1;
          end
        end
        PAIR_SCAN: begin
          index_j <= index_j + 5'd1;
          if (list_full || (index_j == 5'd31 && index_i == 5'd30)) begin
            state <= PAIR_IDLE;
            draining <= 1'b1;
            drain_count <= 2'd0;
          end else if (index_j == 5'd31) begin
            state <= PAIR_LOAD;
            index_i <= index_i + 5'd1;
          end
        end
        default: begin
          state <= PAIR_IDLE;
        end
      endcase
    end
  end

  assign read_index = (state == PAIR_SCAN) ? index_j : index_i;

  // Hold line i
  always_ff @(posedge clk) begin
    if (state == PAIR_LOAD) begin
      first_solid <= read_solid;
      first_bin <= read_bin;
      first_x[0] <= read_start_x;
      first_y[0] <= read_start_y;
      first_x[1] <= read_end_x;
      first_y[1] <= read_end_y;
    end
  end

  // Stage 1: fetch line j
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= state == PAIR_SCAN && !list_full;
    end
  end

  always_ff @(posedge clk) begin
    fetch_i <= index_i;
    fetch_j <= index_j;
    fetch_solid <= read_solid;
    fetch_bin <= read_bin;
    fetch_x[0] <= read_start_x;
    fetch_y[0] <= read_start_y;
    fetch_x[1] <= read_end_x;
    fetch_y[1] <= read_end_y;
  end

  // Stage 2: angle test and endpoint offsets
  assign angle_delta = first_bin - fetch_bin;
  assign angle_offset = {~angle_delta[6], angle_delta[5:0]};
  assign perpendicular = first_solid & fetch_solid
                         & ($signed(angle_offset) <= $signed({3'd0, angle_tol}))
                         & ($signed(angle_offset) >= -$signed({3'd0, angle_tol}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_i <= fetch_i;
    offset_j <= fetch_j;
    offset_perpendicular <= perpendicular;
    for (int pair = 0; pair < 4; pair++) begin
      offset_x[pair] <= {1'b0, first_x[pair / 2]} - {1'b0, fetch_x[pair % 2]};
      offset_y[pair] <= {1'b0, first_y[pair / 2]} - {1'b0, fetch_y[pair % 2]};
    end
  end

  // Stage 3: corner radius test per endpoint pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= offset_valid & offset_perpendicular;
    end
  end

  always_ff @(posedge clk) begin
    near_i <= offset_i;
    near_j <= offset_j;
    for (int pair = 0; pair < 4; pair++) begin
      near[pair] <= ($signed(offset_x[pair]) <= $signed(radius)) & ($signed(offset_x[pair]) >= -$signed(radius))
                    & ($signed(offset_y[pair]) <= $signed(radius)) & ($signed(offset_y[pair]) >= -$signed(radius));
    end
  end

  // Stage 4: keep the first corner in endpoint order
  assign near_any = |near;

  always_comb begin
    near_first = 2'd3;
    if (near[0]) begin
      near_first = 2'd0;
    end else if (near[1]) begin
      near_first = 2'd1;
    end else if (near[2]) begin
      near_first = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (start) begin
      count <= 4'd0;
    end else if (near_valid && near_any && !list_full) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (near_valid && near_any && !list_full) begin
      line_a[count[2:0]] <= near_i;
      line_b[count[2:0]] <= near_j;
      corner[count[2:0]] <= near_first;
    end
  end

endmodule

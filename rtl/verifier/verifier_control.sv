// Verification sequencer

module verifier_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         all_in,
  input  logic         segments_started,
  input  logic         pos_idle,
  output logic         collect_enable,
  output logic         table_restart,
  output logic         verify_start,
  output logic         hist_in_use,
  output logic         hist_release,
  output logic         busy,

  output logic [4:0]   setup_index,
  input  logic [6:0]   read_bin,
  input  logic [11:0]  read_start_x,
  input  logic [11:0]  read_start_y,
  input  logic [11:0]  read_end_x,
  input  logic [11:0]  read_end_y,
  input  logic [9:0]   read_length,

  output logic         pair_start,
  input  logic         pair_done,
  input  logic [3:0]   pair_count,
  input  logic [4:0]   pair_line_a [8],
  input  logic [4:0]   pair_line_b [8],
  input  logic [1:0]   pair_corner [8],

  output logic         dash_start,
  output logic [6:0]   dash_bin,
  output logic [11:0]  dash_x,
  output logic [11:0]  dash_y,
  output logic [4:0]   dash_exclude_a,
  output logic [4:0]   dash_exclude_b,
  input  logic         dash_done,
  input  logic         dash_found,
  input  logic [4:0]   dash_line,

  output logic         auto_start,
  output logic [4:0]   auto_line,
  input  logic         auto_done,

  output logic         period_start,
  output logic [9:0]   period_length,
  input  logic         period_done,
  input  logic         period_found,
  input  logic [10:0]  period_value,
  input  logic [11:0]  period_modules,

  output logic         snap_start,
  output logic [11:0]  snap_modules_a,
  output logic [11:0]  snap_modules_b,
  input  logic         snap_done,
  input  logic [7:0]   snap_rows,
  input  logic [7:0]   snap_cols,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data
);

  typedef enum logic [3:0] {
    CTRL_COLLECT,
    CTRL_PAIR,
    CTRL_SETUP,
    CTRL_SETUP_A,
    CTRL_SETUP_B,
    CTRL_DASH,
    CTRL_SIDE,
    CTRL_AUTO,
    CTRL_PERIOD,
    CTRL_SIZE,
    CTRL_SNAP,
    CTRL_EMIT_LOAD,
    CTRL_EMPTY_LOAD,
    CTRL_EMIT,
    CTRL_FINISH
  } control_state_t;

  control_state_t state;
  logic          side;
  logic [3:0]    candidates;
  logic [2:0]    candidate;
  logic          last_candidate;

  logic [4:0]    line_a;
  logic [4:0]    line_b;
  logic [1:0]    corner_select;
  logic [11:0]   corner_x;
  logic [11:0]   corner_y;
  logic [11:0]   far_a_x;
  logic [11:0]   far_a_y;
  logic [11:0]   far_b_x;
  logic [11:0]   far_b_y;
  logic [6:0]    bin_a;
  logic [6:0]    bin_b;
  logic [9:0]    length_a;
  logic [9:0]    length_b;

  logic          dashed_found [2];
  logic [4:0]    dashed_line [2];
  logic          side_found [2];
  logic [10:0]   side_period [2];
  logic [11:0]   side_modules [2];
  logic [7:0]    rows;
  logic [7:0]    cols;
  logic          size_valid;

  assign line_a = pair_line_a[candidate];
  assign line_b = pair_line_b[candidate];
  assign corner_select = pair_corner[candidate];
  assign last_candidate = {1'b0, candidate} == candidates - 4'd1;
  assign size_valid = side_found[0] & side_found[1];

  assign collect_enable = state == CTRL_COLLECT;
  assign table_restart = state == CTRL_FINISH;
  assign busy = (state != CTRL_COLLECT) | segments_started;

  // Dashed side of arm A passes the far end of B, and the other way round
  assign dash_bin = side ? bin_b : bin_a;
  assign dash_x = side ? far_a_x : far_b_x;
  assign dash_y = side ? far_a_y : far_b_y;
  assign dash_exclude_a = line_a;
  assign dash_exclude_b = line_b;
  assign auto_line = dashed_line[side];
  assign period_length = side ? length_b : length_a;
  assign snap_modules_a = side_modules[0];
  assign snap_modules_b = side_modules[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CTRL_COLLECT;
      side <= 1'b0;
      candidates <= 4'd0;
      candidate <= 3'd0;
      verify_start <= 1'b0;
      hist_in_use <= 1'b0;
      hist_release <= 1'b0;
      pair_start <= 1'b0;
      dash_start <= 1'b0;
      auto_start <= 1'b0;
      period_start <= 1'b0;
      snap_start <= 1'b0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      verify_start <= 1'b0;
      hist_release <= 1'b0;
      pair_start <= 1'b0;
      dash_start <= 1'b0;
      auto_start <= 1'b0;
      period_start <= 1'b0;
      snap_start <= 1'b0;

      case (state)
        CTRL_COLLECT: begin
          if (all_in && pos_idle) begin
            state <= CTRL_PAIR;
            verify_start <= 1'b1;
            hist_in_use <= 1'b1;
            pair_start <= 1'b1;
          end
        end

        CTRL_PAIR: begin
          if (pair_done) begin
            candidates <= pair_count;
            candidate <= 3'd0;
            if (pair_count == 4'd0) begin
              state <= CTRL_EMPTY_LOAD;
              hist_in_use <= 1'b0;
              hist_release <= 1'b1;
            end else begin
              state <= CTRL_SETUP;
            end
          end
        end

        // Corner and far ends from the two arms, each line index registered a cycle ahead
        CTRL_SETUP: begin
          state <= CTRL_SETUP_A;
          setup_index <= line_a;
        end
        CTRL_SETUP_A: begin
          state <= CTRL_SETUP_B;
          setup_index <= line_b;
          bin_a <= read_bin;
          length_a <= read_length;
          if (corner_select[1]) begin
            corner_x <= read_end_x;
            corner_y <= read_end_y;
            far_a_x <= read_start_x;
            far_a_y <= read_start_y;
          end else begin
            corner_x <= read_start_x;
            corner_y <= read_start_y;
            far_a_x <= read_end_x;
            far_a_y <= read_end_y;
          end
        end
        CTRL_SETUP_B: begin
          state <= CTRL_DASH;
          side <= 1'b0;
          dash_start <= 1'b1;
          bin_b <= read_bin;
          length_b <= read_length;
          if (corner_select[0]) begin
            far_b_x <= read_start_x;
            far_b_y <= read_start_y;
          end else begin
            far_b_x <= read_end_x;
            far_b_y <= read_end_y;
          end
        end

        // Dashed side of A, then of B
        CTRL_DASH: begin
          if (dash_done) begin
            dashed_found[side] <= dash_found;
            dashed_line[side] <= dash_line;
            if (side) begin
              state <= CTRL_SIDE;
              side <= 1'b0;
            end else begin
              side <= 1'b1;
              dash_start <= 1'b1;
            end
          end
        end

        // Period of each dashed side
        CTRL_SIDE: begin
          if (dashed_found[side]) begin
            state <= CTRL_AUTO;
            auto_start <= 1'b1;
          end else begin
            side_found[side] <= 1'b0;
            side_period[side] <= 11'd0;
            side_modules[side] <= 12'd0;
            if (side) begin
              state <= CTRL_SIZE;
            end else begin
              side <= 1'b1;
            end
          end
        end
        CTRL_AUTO: begin
          if (auto_done) begin
            state <= CTRL_PERIOD;
            period_start <= 1'b1;
          end
        end
        CTRL_PERIOD: begin
          if (period_done) begin
            side_found[side] <= period_found;
            side_period[side] <= period_value;
            side_modules[side] <= period_modules;
            if (side) begin
              state <= CTRL_SIZE;
            end else begin
              state <= CTRL_SIDE;
              side <= 1'b1;
            end
          end
        end

        // Histograms are free once the last candidate's sides are done
        CTRL_SIZE: begin
          if (last_candidate) begin
            hist_in_use <= 1'b0;
            hist_release <= 1'b1;
          end
          if (size_valid) begin
            state <= CTRL_SNAP;
            snap_start <= 1'b1;
          end else begin
            state <= CTRL_EMIT_LOAD;
            rows <= 8'd0;
            cols <= 8'd0;
          end
        end
        CTRL_SNAP: begin
          if (snap_done) begin
            state <= CTRL_EMIT_LOAD;
            rows <= snap_rows;
            cols <= snap_cols;
          end
        end

        // Candidate record, held until accepted
        CTRL_EMIT_LOAD: begin
          state <= CTRL_EMIT;
          res_valid <= 1'b1;
          res_data <= {last_candidate, 1'b0, 2'b00, candidate, size_valid,
                       side_period[1], side_period[0], cols, rows, line_b, line_a,
                       far_b_y, far_b_x, far_a_y, far_a_x, corner_y, corner_x};
        end
        CTRL_EMPTY_LOAD: begin
          state <= CTRL_EMIT;
          res_valid <= 1'b1;
          res_data <= {1'b1, 1'b1, 126'd0};
        end
        CTRL_EMIT: begin
          if (res_ready) begin
            res_valid <= 1'b0;
            if (candidates == 4'd0 || last_candidate) begin
              state <= CTRL_FINISH;
            end else begin
              state <= CTRL_SETUP;
              candidate <= candidate + 3'd1;
            end
          end
        end

        CTRL_FINISH: begin
          state <= CTRL_COLLECT;
        end

        default: begin
          state <= CTRL_COLLECT;
        end
      endcase
    end
  end

endmodule

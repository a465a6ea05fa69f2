// Module period and module count

module verifier_period (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  fall_frac,
  input  logic [9:0]  arm_length,

  output logic [6:0]  lag_index,
  input  logic [24:0] lag_value,

  output logic        done,
  output logic        has_period,
  output logic [10:0] period,
  output logic [11:0] module_count
);

  typedef enum logic [4:0] {
    PERIOD_IDLE,
    PERIOD_THRESHOLD_READ,
    PERIOD_THRESHOLD,
    PERIOD_SCAN_READ,
    PERIOD_SCAN,
    PERIOD_LOBE,
    PERIOD_CENTROID_READ,
    PERIOD_CENTROID,
    PERIOD_CENTROID_DIVIDE,
    PERIOD_CENTROID_END,
    PERIOD_DIVIDE_START,
    PERIOD_DIVIDE,
    PERIOD_STEP,
    PERIOD_REFINE_END,
    PERIOD_CHECK_READ,
    PERIOD_CHECK,
    PERIOD_CHECK_END,
    PERIOD_KEEP_FIRST,
    PERIOD_COUNT_MULTIPLY,
    PERIOD_COUNT_START,
    PERIOD_COUNT_DIVIDE,
    PERIOD_FINISH
  } period_state_t;

  typedef enum logic [1:0] {
    SCAN_FALL,
    SCAN_RISE,
    SCAN_REGION
  } scan_phase_t;

  period_state_t state;
  scan_phase_t   phase;
  logic [3:0]    fall_frac_q;
  logic [10:0]   length_q;
  logic [24:0]   value_q;
  logic [6:0]    index;
  logic [2:0]    bit_count;
  logic [28:0]   threshold_sum;
  logic [24:0]   threshold;
  logic          below;
  logic [22:0]   swing;
  logic [26:0]   swing_sum;
  logic [24:0]   fall_limit;
  logic [24:0]   valley;
  logic [25:0]   valley_rise;
  logic [25:0]   best_less;
  logic          take_r0;
  logic          fallen;
  logic          risen;
  logic          region_ended;
  logic [24:0]   best_value;
  logic [6:0]    best_lag;
  logic          window_reached;
  logic [6:0]    lag;
  logic [6:0]    multiple;
  logic [10:0]   period_q4;
  logic          wide;
  logic [6:0]    first_lag;
  logic [10:0]   first_lag16;
  logic          beyond_first;
  logic [16:0]   length_product;

  logic          lobe;
  logic          short;
  logic [6:0]    region_end;
  logic          region_closed;
  logic          later_region;
  logic          ripple_reach;
  logic [7:0]    lag_three;
  logic [4:0]    half;
  logic [6:0]    lobe_half;
  logic [6:0]    lobe_clipped;
  logic [6:0]    window_low;
  logic [7:0]    centre;
  logic [10:0]   lag16;
  logic [10:0]   found16;
  logic [12:0]   advance;
  logic [30:0]   weight;
  logic [37:0]   moment;
  logic [38:0]   remainder_less;
  logic [10:0]   offset32;
  logic [3:0]    offset_bits;
  logic [24:0]   excess;

  logic          divide_start;
  logic          divide_short;
  logic [24:0]   divide_dividend;
  logic [10:0]   divide_divisor;
  logic          divide_done;
  logic [24:0]   quotient;

  assign lag_index = index;
  assign threshold = threshold_sum[28:4];
  assign below = value_q < threshold;

  // Swings around the threshold: 3 R(0) / 16 in the first search, R(0) / 4 in the wide one
  assign swing_sum = {2'd0, value_q} + {1'd0, value_q, 1'b0};
  assign fallen = below && value_q <= fall_limit;
  assign risen = !below && {1'b0, value_q} >= valley_rise;
  assign region_ended = below && !best_less[25] && value_q <= best_less[24:0];
  assign beyond_first = {1'b0, lag} >= {first_lag, 1'b0};

  // Window half width: 3 p0 / 8 and at least 1, but no wider than keeps p0's own window in lags 1 to 64
  always_comb begin
    lag_three = {1'b0, lag} + {lag, 1'b0};
    lobe_half = (lag_three[7:3] == 5'd0) ? 7'd1 : {2'd0, lag_three[7:3]};
    lobe_clipped = lobe_half;
    if (lobe_clipped > 7'd64 - lag) begin
      lobe_clipped = 7'd64 - lag;
    end
    if (lobe_clipped > lag - 7'd1) begin
      lobe_clipped = lag - 7'd1;
    end
  end

  // Next multiple near L + P, and the centroid's move past L
  assign centre = 8'(({1'b0, lag16} + {1'b0, period_q4} + 12'd8) >> 4);
  assign advance = {1'b0, found16, 1'b0} - {1'b0, lag16, 1'b0} - {2'd0, period_q4};

  // Centroid weight R - thr + 1, and one step of the centroid's division
  assign excess = value_q - threshold + 25'd1;
  assign remainder_less = {1'b0, moment} - {3'd0, weight, 5'd0};

  always_ff @(posedge clk) begin
    value_q <= lag_value;
  end

  // Swing limits, valley and region bound of the scan. They follow phase and not the state, since the
  // state decode already drives most of the unit's enables and would be the critical path. Writes outside
  // the scan are harmless: each value is set again before the scan reads it, and the repeated value_q of a
  // read cycle leaves them as they are.
  always_ff @(posedge clk) begin
    if (take_r0) begin
      swing <= wide ? value_q[24:2] : swing_sum[26:4];
      fall_limit <= value_q - {2'd0, swing};
    end
    case (phase)
      SCAN_FALL: begin
        valley <= value_q;
        valley_rise <= {1'b0, value_q} + {3'd0, swing};
      end
      SCAN_RISE: begin
        if (value_q < valley) begin
          valley <= value_q;
          valley_rise <= {1'b0, value_q} + {3'd0, swing};
        end
        best_less <= {1'b0, value_q} - {3'd0, swing};
      end
      default: begin
        if (value_q > best_value) begin
          best_less <= {1'b0, value_q} - {3'd0, swing};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PERIOD_IDLE;
      done <= 1'b0;
      take_r0 <= 1'b0;
      divide_start <= 1'b0;
      has_period <= 1'b0;
      period <= 11'd0;
      module_count <= 12'd0;
    end else begin
      done <= 1'b0;
      divide_start <= 1'b0;
      case (state)
        PERIOD_IDLE: begin
          if (start) begin
            state <= PERIOD_THRESHOLD_READ;
            index <= 7'd0;
            fall_frac_q <= fall_frac;
            length_q <= {1'b0, arm_length} + 11'd1;
            wide <= 1'b0;
            has_period <= 1'b0;
            period <= 11'd0;
            module_count <= 12'd0;
          end
        end

        // Threshold (R(0) * fall_frac) >> 4 by shift and add
        PERIOD_THRESHOLD_READ: begin
          state <= PERIOD_THRESHOLD;
          take_r0 <= 1'b1;
          bit_count <= 3'd0;
          threshold_sum <= 29'd0;
        end
        PERIOD_THRESHOLD: begin
          if (fall_frac_q[bit_count[1:0]]) begin
            threshold_sum <= threshold_sum + ({4'd0, value_q} << bit_count[1:0]);
          end
          bit_count <= bit_count + 3'd1;
          if (bit_count == 3'd3) begin
            state <= PERIOD_SCAN_READ;
            take_r0 <= 1'b0;
            index <= 7'd1;
            phase <= SCAN_FALL;
          end
        end

        // Fall below the threshold, rise back, then the largest R of that region. Each crossing must also move
        // R by the swing, so that the pixel ripple of thin tilted edges makes no fall or region.
        PERIOD_SCAN_READ: begin
          state <= PERIOD_SCAN;
        end
        PERIOD_SCAN: begin
          state <= PERIOD_SCAN_READ;
          index <= index + 7'd1;
          if (index == 7'd1 && !wide) begin
            ripple_reach <= value_q > {1'd0, swing, 1'b0};
          end
          case (phase)
            SCAN_FALL: begin
              if (fallen) begin
                phase <= SCAN_RISE;
              end
            end
            SCAN_RISE: begin
              if (risen) begin
                phase <= SCAN_REGION;
                best_value <= value_q;
                best_lag <= index;
                region_closed <= 1'b0;
              end
            end
            default: begin
              if (region_ended) begin
                state <= PERIOD_LOBE;
                lag <= best_lag;
                region_end <= index;
                region_closed <= 1'b1;
              end else if (value_q > best_value) begin
                best_value <= value_q;
                best_lag <= index;
              end
            end
          endcase
          if (index == 7'd64) begin
            if (phase == SCAN_REGION) begin
              state <= PERIOD_LOBE;
              lag <= (!below && value_q > best_value) ? index : best_lag;
            end else if (phase == SCAN_RISE && risen) begin
              state <= PERIOD_LOBE;
              lag <= index;
            end else if (wide) begin
              state <= PERIOD_KEEP_FIRST;
            end else begin
              state <= PERIOD_FINISH;
            end
          end
        end

        // Window around p0, clipped on both sides to stay in lags 1 to 64. A short p0 (4 or less) is taken as it
        // is, L = 16 p0, and its multiples are read at their largest R.
        PERIOD_LOBE: begin
          short <= lag <= 7'd4;
          multiple <= 7'd1;
          half <= 5'(lobe_clipped);
          if (lag <= 7'd4) begin
            state <= PERIOD_DIVIDE_START;
            lobe <= 1'b0;
            lag16 <= {lag, 4'd0};
          end else begin
            state <= PERIOD_CENTROID_READ;
            lobe <= 1'b1;
            index <= lag + lobe_clipped;
            window_low <= lag - lobe_clipped;
            weight <= 31'd0;
            moment <= 38'd0;
          end
        end

        // Centroid of R - thr + 1 over the window's lags with R >= thr, read from the top lag down. Each lag adds
        // the weight above it to the moment, so that the moment is the sum of (l - low) times each weight.
        PERIOD_CENTROID_READ: begin
          state <= PERIOD_CENTROID;
        end
        PERIOD_CENTROID: begin
          moment <= moment + {7'd0, weight};
          if (!below) begin
            weight <= weight + {6'd0, excess};
          end

          // The first largest R of a short window, read downwards, so that the lowest of equal lags stays
          if (value_q >= best_value) begin
            best_value <= value_q;
            best_lag <= index;
          end
          if (index == window_low) begin
            state <= short ? PERIOD_CENTROID_END : PERIOD_CENTROID_DIVIDE;
            offset_bits <= 4'd0;
          end else begin
            state <= PERIOD_CENTROID_READ;
            index <= index - 7'd1;
          end
        end

        // floor(32 moment / weight) in 11 steps, since the centroid lies at most 48 lags above the window's
        // low end. The division works in place on the moment, which it no longer needs.
        PERIOD_CENTROID_DIVIDE: begin
          if (offset_bits == 4'd0) begin
            offset32 <= 11'd0;
            offset_bits <= 4'd1;
            if (weight == 31'd0) begin
              state <= PERIOD_REFINE_END;
            end
          end else begin
            if (!remainder_less[38]) begin
              moment <= {remainder_less[36:0], 1'b0};
              offset32 <= {offset32[9:0], 1'b1};
            end else begin
              moment <= {moment[36:0], 1'b0};
              offset32 <= {offset32[9:0], 1'b0};
            end
            offset_bits <= offset_bits + 4'd1;
            if (offset_bits == 4'd11) begin
              state <= PERIOD_CENTROID_END;
            end
          end
        end

        // Round to sixteenths. p0's window sets L; a multiple's window is taken when its centroid lies more than
        // half a period past L, since nearer it is the same peak.
        PERIOD_CENTROID_END: begin
          lobe <= 1'b0;
          if (short) begin

            // A short window's multiple stands where some R reaches the threshold, which the weight shows, and
            // the period stays at 2 bins or more
            if (weight == 31'd0 || {1'b0, best_lag} < {multiple, 1'b0} + 8'd2) begin
              state <= PERIOD_REFINE_END;
            end else begin
              state <= PERIOD_DIVIDE_START;
              multiple <= multiple + 7'd1;
              lag16 <= {best_lag, 4'd0};
            end
          end else if (lobe) begin
            state <= PERIOD_DIVIDE_START;
            lag16 <= {window_low, 4'd0} + 11'(({1'b0, offset32} + 12'd1) >> 1);
          end else begin
            state <= PERIOD_STEP;
            found16 <= {window_low, 4'd0} + 11'(({1'b0, offset32} + 12'd1) >> 1);
            window_reached <= 1'b1;
          end
        end

        // P16 = floor(16 L / m)
        PERIOD_DIVIDE_START: begin
          state <= PERIOD_DIVIDE;
          divide_start <= 1'b1;
          divide_short <= 1'b1;
          divide_dividend <= {14'd0, lag16};
          divide_divisor <= {4'd0, multiple};
          window_reached <= 1'b0;
        end
        PERIOD_DIVIDE: begin
          if (divide_done) begin
            state <= PERIOD_STEP;
            period_q4 <= quotient[10:0];
          end
        end

        // Take a passed window, or place the next one near L + P. Stop at M = 31, past lag 64, or when the window
        // would not move past L (for a short p0, when its low lag would not).
        PERIOD_STEP: begin
          if (window_reached) begin
            if (advance[12] || advance == 13'd0) begin
              state <= PERIOD_REFINE_END;
            end else begin
              state <= PERIOD_DIVIDE_START;
              multiple <= multiple + 7'd1;
              lag16 <= found16;
            end
          end else if (multiple == 7'd31 || centre + {3'd0, half} > 8'd64
                       || centre <= 8'(({1'b0, lag16} + 12'd8) >> 4) + {7'd0, short}) begin
            state <= PERIOD_REFINE_END;
          end else begin
            state <= PERIOD_CENTROID_READ;
            index <= 7'(centre + {3'd0, half});
            window_low <= 7'(centre - {3'd0, half});
            weight <= 31'd0;
            moment <= 38'd0;
            best_value <= 25'd0;
          end
        end

        // With a multiple the period stands. When the first search's p0 has none, look at 2 p0 + 2, just past the
        // first window, and search again with the wide swing. The wide search's first peak stands with a multiple
        // or at twice the first p0 or beyond; where R(1) lies above twice the narrow swing, its later peaks are
        // tried in turn, resuming the scan at the lag that ended the last region, and stand with a multiple.
        PERIOD_REFINE_END: begin
          if (multiple != 7'd1 || (!wide && lag >= 7'd32) || (wide && !later_region && beyond_first)) begin
            state <= PERIOD_COUNT_MULTIPLY;
            has_period <= 1'b1;
            period <= period_q4;
            length_product <= 17'd0;
            bit_count <= 3'd0;
          end else if (!wide) begin
            state <= PERIOD_CHECK_READ;
            index <= 7'({lag, 1'b0} + 8'd2);
          end else if (ripple_reach && region_closed) begin
            state <= PERIOD_SCAN_READ;
            index <= region_end;
            phase <= SCAN_FALL;
            later_region <= 1'b1;
          end else begin
            state <= PERIOD_KEEP_FIRST;
          end
        end

        // R at 2 p0 + 2, just past the first window: at the threshold p0 stands, below it the wide search
        // starts. The compare again drives one flop, and the state a cycle later.
        PERIOD_CHECK_READ: begin
          state <= PERIOD_CHECK;
        end
        PERIOD_CHECK: begin
          state <= PERIOD_CHECK_END;
          window_reached <= !below;
        end
        PERIOD_CHECK_END: begin
          if (window_reached) begin
            state <= PERIOD_COUNT_MULTIPLY;
            has_period <= 1'b1;
            period <= period_q4;
            length_product <= 17'd0;
            bit_count <= 3'd0;
          end else begin
            state <= PERIOD_THRESHOLD_READ;
            index <= 7'd0;
            wide <= 1'b1;
            later_region <= 1'b0;
            first_lag <= lag;
            first_lag16 <= lag16;
          end
        end

        // The first search's result, M = 1 and L at its centroid
        PERIOD_KEEP_FIRST: begin
          state <= PERIOD_COUNT_MULTIPLY;
          lag16 <= first_lag16;
          multiple <= 7'd1;
          has_period <= 1'b1;
          period <= first_lag16;
          length_product <= 17'd0;
          bit_count <= 3'd0;
        end

        // Module count floor(512 (len + 1) M / L16), saturated for the size search
        PERIOD_COUNT_MULTIPLY: begin
          if (multiple[bit_count]) begin
            length_product <= length_product + ({6'd0, length_q} << bit_count);
          end
          bit_count <= bit_count + 3'd1;
          if (bit_count == 3'd6) begin
            state <= PERIOD_COUNT_START;
          end
        end
        PERIOD_COUNT_START: begin
          state <= PERIOD_COUNT_DIVIDE;
          divide_start <= 1'b1;
          divide_short <= 1'b0;
          divide_dividend <= {length_product[15:0], 9'd0};
          divide_divisor <= lag16;
        end
        PERIOD_COUNT_DIVIDE: begin
          if (divide_done) begin
            state <= PERIOD_FINISH;
            module_count <= (quotient > 25'd4095) ? 12'd4095 : quotient[11:0];
          end
        end

        PERIOD_FINISH: begin
          state <= PERIOD_IDLE;
          done <= 1'b1;
        end

        default: begin
          state <= PERIOD_IDLE;
        end
      endcase
    end
  end

  verifier_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start          (divide_start),
    .short_dividend (divide_short),
    .dividend       (divide_dividend),
    .divisor  (divide_divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

endmodule

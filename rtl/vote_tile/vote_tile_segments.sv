// Vote tile segment sender

module vote_tile_segments (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             start,
  input  logic             trackers_busy,
  input  logic [1:0]       tile_id,
  input  logic [2:0]       pos_shift,
  input  logic [7:0]       peak_valid,
  input  logic [7:0][7:0]  peak_count,
  input  logic [7:0][4:0]  peak_column,
  input  logic [7:0][7:0]  peak_distance,
  input  logic [7:0]       best_valid,
  input  logic [7:0][14:0] best_length,
  input  logic [7:0][23:0] best_start,
  input  logic [7:0][23:0] best_end,
  input  logic [7:0][9:0]  best_run,
  output logic             offer_first,
  output logic             offer_second,
  output logic             seg_valid,
  output logic [95:0]      seg_data,
  input  logic             seg_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    OFFER_FIRST,
    SETTLE_FIRST,
    OFFER_SECOND,
    SETTLE_SECOND,
    SEND
  } state_t;

  state_t      state;
  logic [3:0]  slot;
  logic        load;
  logic [95:0] record;
  logic [14:0] scaled_length;

  // Close the pass, then send one record per slot
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= IDLE;
      slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!trackers_busy) begin
            state <= OFFER_FIRST;
          end
        end
        OFFER_FIRST: state <= SETTLE_FIRST;
        SETTLE_FIRST: state <= OFFER_SECOND;
        OFFER_SECOND: state <= SETTLE_SECOND;
        SETTLE_SECOND: begin
          state <= SEND;
          slot <= '0;
        end
        SEND: begin
          if (load) begin
            slot <= slot + 1'b1;
            if (slot == 4'd7) begin
              state <= IDLE;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign offer_first = (state == OFFER_FIRST);
  assign offer_second = (state == OFFER_SECOND);
  assign load = (state == SEND) && (!seg_valid || seg_ready);

  // Assemble the record of the current slot
  always_comb begin
    logic [2:0] index;
    index = slot[2:0];
    scaled_length = best_length[index] >> pos_shift;
    record = '0;
    record[2:0] = index;
    if (peak_valid[index]) begin
      record[3] = 1'b1;
      record[11:5] = {tile_id, peak_column[index]};
      record[19:12] = peak_distance[index];
      record[27:20] = peak_count[index];
      if (best_valid[index]) begin
        record[4] = 1'b1;
        record[39:28] = best_start[index][11:0];
        record[51:40] = best_start[index][23:12];
        record[63:52] = best_end[index][11:0];
        record[75:64] = best_end[index][23:12];
        record[85:76] = (scaled_length > 15'd1023) ? 10'd1023 : scaled_length[9:0];
        record[95:86] = best_run[index];
      end
    end
  end

  // Hold each record until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      seg_valid <= 1'b0;
    end else if (load) begin
      seg_valid <= 1'b1;
    end else if (seg_ready) begin
      seg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      seg_data <= record;
    end
  end

endmodule

// Symbol size snap

module verifier_size_snap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] modules_a,
  input  logic [11:0] modules_b,
  output logic        done,
  output logic [7:0]  rows,
  output logic [7:0]  cols
);

  localparam logic [5:0] ENTRIES = 6'd36;

  logic               issuing;
  logic [5:0]         index;
  logic [2:0]         drain_count;
  logic               draining;
  logic [15:0]        table_entry;

  logic               size_valid;
  logic [7:0]         size_rows;
  logic [7:0]         size_cols;

  logic               error_valid;
  logic [7:0]         error_rows;
  logic [7:0]         error_cols;
  logic signed [12:0] error_a;
  logic signed [12:0] error_b;

  logic               cost_valid;
  logic [7:0]         cost_rows;
  logic [7:0]         cost_cols;
  logic [12:0]        cost;

  logic               best_empty;
  logic [12:0]        best_cost;

  // Legal sizes: squares, then rectangles, in search order
  always_comb begin
    case (index)
      6'd0: table_entry = {8'd10, 8'd10};
      6'd1: table_entry = {8'd12, 8'd12};
      6'd2: table_entry = {8'd14, 8'd14};
      6'd3: table_entry = {8'd16, 8'd16};
      6'd4: table_entry = {8'd18, 8'd18};
      6'd5: table_entry = {8'd20, 8'd20};
      6'd6: table_entry = {8'd22, 8'd22};
      6'd7: table_entry = {8'd24, 8'd24};
      6'd8: table_entry = {8'd26, 8'd26};
      6'd9: table_entry = {8'd32, 8'd32};
      6'd10: table_entry = {8'd36, 8'd36};
      6'd11: table_entry = {8'd40, 8'd40};
      6'd12: table_entry = {8'd44, 8'd44};
      6'd13: table_entry = {8'd48, 8'd48};
      6'd14: table_entry = {8'd52, 8'd52};
      6'd15: table_entry = {8'd64, 8'd64};
      6'd16: table_entry = {8'd72, 8'd72};
      6'd17: table_entry = {8'd80, 8'd80};
      6'd18: table_entry = {8'd88, 8'd88};
      6'd19: table_entry = {8'd96, 8'd96};
      6'd20: table_entry = {8'd104, 8'd104};
      6'd21: table_entry = {8'd120, 8'd120};
      6'd22: table_entry = {8'd132, 8'd132};
      6'd23: table_entry = {8'd144, 8'd144};
      6'd24: table_entry = {8'd8, 8'd18};
      6'd25: table_entry = {8'd18, 8'd8};
      6'd26: table_entry = {8'd8, 8'd32};
      6'd27: table_entry = {8'd32, 8'd8};
      6'd28: table_entry = {8'd12, 8'd26};
      6'd29: table_entry = {8'd26, 8'd12};
      6'd30: table_entry = {8'd12, 8'd36};
      6'd31: table_entry = {8'd36, 8'd12};
      6'd32: table_entry = {8'd16, 8'd36};
      6'd33: table_entry = {8'd36, 8'd16};
      6'd34: table_entry = {8'd16, 8'd48};
      6'd35: table_entry = {8'd48, 8'd16};
      default: table_entry = 16'd0;
    endcase
  end

  // Walk the table once, then let the pipeline drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      draining <= 1'b0;
      index <= 6'd0;
      drain_count <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        issuing <= 1'b1;
        index <= 6'd0;
      end else if (issuing) begin
        index <= index + 6'd1;
        if (index == ENTRIES - 6'd1) begin
          issuing <= 1'b0;
          draining <= 1'b1;
          drain_count <= 3'd0;
        end
      end else if (draining) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'd3) begin
          draining <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Stage 1: table entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    size_rows <= table_entry[15:8];
    size_cols <= table_entry[7:0];
  end

  // Stage 2: signed errors in Q.4 modules
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= size_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_rows <= size_rows;
    error_cols <= size_cols;
    error_a <= $signed({1'b0, size_rows, 4'd0}) - $signed({1'b0, modules_a});
    error_b <= $signed({1'b0, size_cols, 4'd0}) - $signed({1'b0, modules_b});
  end

  // Stage 3: cost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    cost_rows <= error_rows;
    cost_cols <= error_cols;
    cost <= 13'(error_a[12] ? -error_a : error_a) + 13'(error_b[12] ? -error_b : error_b);
  end

  // Stage 4: keep the first smallest cost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_empty <= 1'b1;
      best_cost <= 13'd0;
      rows <= 8'd0;
      cols <= 8'd0;
    end else if (start) begin
      best_empty <= 1'b1;
    end else if (cost_valid && (best_empty || cost < best_cost)) begin
      best_empty <= 1'b0;
      best_cost <= cost;
      rows <= cost_rows;
      cols <= cost_cols;
    end
  end

endmodule

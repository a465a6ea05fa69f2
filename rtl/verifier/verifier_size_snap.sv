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
  logic [7:0]         table_rows;
  logic [7:0]         table_cols;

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
    table_rows = 8'd0;
    table_cols = 8'd0;
    case (index)
      6'd0:  begin table_rows = 8'd10;  table_cols = 8'd10;  end
      6'd1:  begin table_rows = 8'd12;  table_cols = 8'd12;  end
      6'd2:  begin table_rows = 8'd14;  table_cols = 8'd14;  end
      6'd3:  begin table_rows = 8'd16;  table_cols = 8'd16;  end
      6'd4:  begin table_rows = 8'd18;  table_cols = 8'd18;  end
      6'd5:  begin table_rows = 8'd20;  table_cols = 8'd20;  end
      6'd6:  begin table_rows = 8'd22;  table_cols = 8'd22;  end
      6'd7:  begin table_rows = 8'd24;  table_cols = 8'd24;  end
      6'd8:  begin table_rows = 8'd26;  table_cols = 8'd26;  end
      6'd9:  begin table_rows = 8'd32;  table_cols = 8'd32;  end
      6'd10: begin table_rows = 8'd36;  table_cols = 8'd36;  end
      6'd11: begin table_rows = 8'd40;  table_cols = 8'd40;  end
      6'd12: begin table_rows = 8'd44;  table_cols = 8'd44;  end
      6'd13: begin table_rows = 8'd48;  table_cols = 8'd48;  end
      6'd14: begin table_rows = 8'd52;  table_cols = 8'd52;  end
      6'd15: begin table_rows = 8'd64;  table_cols = 8'd64;  end
      6'd16: begin table_rows = 8'd72;  table_cols = 8'd72;  end
      6'd17: begin table_rows = 8'd80;  table_cols = 8'd80;  end
      6'd18: begin table_rows = 8'd88;  table_cols = 8'd88;  end
      6'd19: begin table_rows = 8'd96;  table_cols = 8'd96;  end
      6'd20: begin table_rows = 8'd104; table_cols = 8'd104; end
      6'd21: begin table_rows = 8'd120; table_cols = 8'd120; end
      6'd22: begin table_rows = 8'd132; table_cols = 8'd132; end
      6'd23: begin table_rows = 8'd144; table_cols = 8'd144; end
      6'd24: begin table_rows = 8'd8;   table_cols = 8'd18;  end
      6'd25: begin table_rows = 8'd18;  table_cols = 8'd8;   end
      6'd26: begin table_rows = 8'd8;   table_cols = 8'd32;  end
      6'd27: begin table_rows = 8'd32;  table_cols = 8'd8;   end
      6'd28: begin table_rows = 8'd12;  table_cols = 8'd26;  end
      6'd29: begin table_rows = 8'd26;  table_cols = 8'd12;  end
      6'd30: begin table_rows = 8'd12;  table_cols = 8'd36;  end
      6'd31: begin table_rows = 8'd36;  table_cols = 8'd12;  end
      6'd32: begin table_rows = 8'd16;  table_cols = 8'd36;  end
      6'd33: begin table_rows = 8'd36;  table_cols = 8'd16;  end
      6'd34: begin table_rows = 8'd16;  table_cols = 8'd48;  end
      6'd35: begin table_rows = 8'd48;  table_cols = 8'd16;  end
      default: begin table_rows = 8'd0; table_cols = 8'd0; end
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
    size_rows <= table_rows;
    size_cols <= table_cols;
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

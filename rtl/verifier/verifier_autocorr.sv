// Histogram autocorrelation

module verifier_autocorr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [4:0]   line,

  output logic [7:0]   stream_read,
  output logic [7:0]   stream_address,
  input  logic [511:0] bank_words,

  output logic         active,
  output logic         done,

  input  logic [6:0]   lag_index,
  output logic [24:0]  lag_value
);

  localparam int LAGS = 64;
  localparam logic [9:0] LAST_CYCLE = 10'd520;

  logic        running;
  logic [2:0]  round;
  logic [9:0]  cycle;
  logic [4:0]  line_q;
  logic        round_end;

  logic [63:0] word;
  logic        sample_valid;
  logic [7:0]  sample;
  logic [7:0]  sample_q;
  logic [7:0]  delay [1:LAGS];
  logic        delay_valid [1:LAGS];

  logic [7:0]  lagged [16];
  logic [24:0] sum [16];
  logic [24:0] correlation [LAGS+1];

  assign active = running;
  assign round_end = running & (cycle == LAST_CYCLE);

  // Five rounds of 521 cycles: lags 0-15, 16-31, 32-47, 48-63 and 64
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      round <= 3'd0;
      cycle <= 10'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        round <= 3'd0;
        cycle <= 10'd0;
      end else if (round_end) begin
        cycle <= 10'd0;
        round <= round + 3'd1;
        if (round == 3'd4) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end else if (running) begin
        cycle <= cycle + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      line_q <= line;
    end
  end

  // Read one word every 8 cycles from the line's bank
  always_comb begin
    stream_read = '0;
    stream_read[line_q[2:0]] = running & (cycle[2:0] == 3'd0) & (cycle < 10'd512);
  end

  assign stream_address = {line_q[4:3], cycle[8:3]};

  // Load a word 3 cycles after its read, then shift out one bin per cycle
  always_ff @(posedge clk) begin
    if (cycle[2:0] == 3'd3) begin
      word <= bank_words[64*line_q[2:0] +: 64];
    end else begin
      word <= {8'd0, word[63:8]};
    end
  end

  assign sample_valid = running & (cycle >= 10'd4) & (cycle <= 10'd515);
  assign sample = sample_valid ? word[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    sample_q <= sample;
  end

  // Delay line of the last 64 bins; the valid bits are cleared at each round start
  always_ff @(posedge clk) begin
    delay[1] <= sample;
    for (int lag = 2; lag <= LAGS; lag++) begin
      delay[lag] <= delay[lag-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!running || cycle == 10'd0) begin
      for (int lag = 1; lag <= LAGS; lag++) begin
        delay_valid[lag] <= 1'b0;
      end
    end else begin
      delay_valid[1] <= sample_valid;
      for (int lag = 2; lag <= LAGS; lag++) begin
        delay_valid[lag] <= delay_valid[lag-1];
      end
    end
  end

  // Tap of each unit for the current round
  for (genvar unit = 0; unit < 16; unit++) begin : g_unit
    logic [7:0] tap [5];
    logic       tap_valid [5];

    if (unit == 0) begin : g_first
      assign tap[0] = sample;
      assign tap_valid[0] = 1'b1;
      assign tap[4] = delay[LAGS];
      assign tap_valid[4] = delay_valid[LAGS];
    end else begin : g_other
      assign tap[0] = delay[unit];
      assign tap_valid[0] = delay_valid[unit];
      assign tap[4] = 8'd0;
      assign tap_valid[4] = 1'b0;
    end

    for (genvar group = 1; group < 4; group++) begin : g_group
      assign tap[group] = delay[16*group + unit];
      assign tap_valid[group] = delay_valid[16*group + unit];
    end

    assign lagged[unit] = (round <= 3'd4 && tap_valid[round]) ? tap[round] : 8'd0;

    verifier_lag_mac u_mac (
      .clk      (clk),
      .clear    (cycle == 10'd0),
      .sample_q (sample_q),
      .lagged   (lagged[unit]),
      .sum      (sum[unit])
    );
  end

  // Store the round's sums
  for (genvar lag = 0; lag <= LAGS; lag++) begin : g_store
    always_ff @(posedge clk) begin
      if (round_end && round == 3'(lag / 16)) begin
        correlation[lag] <= sum[lag % 16];
      end
    end
  end

  assign lag_value = (lag_index <= 7'(LAGS)) ? correlation[lag_index] : 25'd0;

endmodule

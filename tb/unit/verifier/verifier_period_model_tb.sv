// Period unit against the reference model

`timescale 1ns / 1ps

`define QUOTED(text) `"text`"

module verifier_period_model_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [3:0]  fall_frac = 4'd8;
  logic [9:0]  arm_length = 10'd0;
  logic [6:0]  lag_index;
  logic [24:0] lag_value;
  logic        done;
  logic        has_period;
  logic [10:0] period;
  logic [11:0] module_count;

  longint      correlation [65];

  always #0.5 clk = !clk;

  assign lag_value = (lag_index <= 7'd64) ? 25'(correlation[lag_index]) : 25'd0;

  verifier_period u_period (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .fall_frac    (fall_frac),
    .arm_length   (arm_length),
    .lag_index    (lag_index),
    .lag_value    (lag_value),
    .done         (done),
    .has_period   (has_period),
    .period       (period),
    .module_count (module_count)
  );

  initial begin
    int file;
    int count;
    int frac;
    int length;
    int want_period;
    int want_q4;
    int want_count;
    int cycles;
    int worst = 0;
    int errors = 0;

    file = $fopen(`QUOTED(`SIDES_FILE), "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1 || count == 0) begin
      $display("FAIL verifier_period_model_tb: no cases in %s", `QUOTED(`SIDES_FILE));
      $error("verifier_period_model_tb has no cases");
      $finish;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Run every side and compare with the model
    for (int side = 0; side < count; side++) begin
      if ($fscanf(file, "%d %d %d %d %d", frac, length, want_period, want_q4, want_count) != 5) begin
        $display("FAIL verifier_period_model_tb: case %0d unreadable", side);
        $error("verifier_period_model_tb case file");
        $finish;
      end
      for (int lag = 0; lag <= 64; lag++) begin
        void'($fscanf(file, "%d", correlation[lag]));
      end
      @(negedge clk);
      fall_frac = 4'(frac);
      arm_length = 10'(length);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      worst = (cycles > worst) ? cycles : worst;
      if (has_period !== 1'(want_period)
          || (want_period != 0 && (period !== 11'(want_q4) || module_count !== 12'(want_count)))) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL side %0d: got period %0d q4 %0d count %0d, want %0d q4 %0d count %0d", side,
                   has_period, period, module_count, want_period, want_q4, want_count);
        end
      end
      if (side % 2000 == 1999) begin
        $display("- %0d sides run", side + 1);
      end
    end

    if (errors == 0) begin
      $display("PASS verifier_period_model_tb (%0d sides, at most %0d cycles a side)", count, worst);
    end else begin
      $display("FAIL verifier_period_model_tb: %0d of %0d sides", errors, count);
      $error("verifier_period_model_tb failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL verifier_period_model_tb: time-out");
    $error("verifier_period_model_tb time-out");
    $finish;
  end

endmodule

// Period, module count and size snap testbench

`timescale 1ns / 1ps

module verifier_period_tb;

  localparam int LAGS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        period_start = 1'b0;
  logic [3:0]  fall_frac = 4'd8;
  logic [9:0]  arm_length = 10'd0;
  logic [6:0]  lag_index;
  logic [24:0] lag_value;
  logic        period_done;
  logic        has_period;
  logic [10:0] period;
  logic [11:0] module_count;

  logic        snap_start = 1'b0;
  logic [11:0] modules_a = 12'd0;
  logic [11:0] modules_b = 12'd0;
  logic        snap_done;
  logic [7:0]  rows;
  logic [7:0]  cols;

  longint      correlation [LAGS+1];
  int          errors = 0;
  int          cases = 0;

  always #0.5 clk = !clk;

  assign lag_value = (lag_index <= 7'(LAGS)) ? 25'(correlation[lag_index]) : 25'd0;

  verifier_period u_period (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (period_start),
    .fall_frac    (fall_frac),
    .arm_length   (arm_length),
    .lag_index    (lag_index),
    .lag_value    (lag_value),
    .done         (period_done),
    .has_period   (has_period),
    .period       (period),
    .module_count (module_count)
  );

  verifier_size_snap u_snap (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (snap_start),
    .modules_a (modules_a),
    .modules_b (modules_b),
    .done      (snap_done),
    .rows      (rows),
    .cols      (cols)
  );

  // Autocorrelation of a histogram, lags 0..64
  task automatic correlate(input int histogram [512]);
    for (int lag = 0; lag <= LAGS; lag++) begin
      correlation[lag] = 0;
      for (int n = 0; n + lag < 512; n++) begin
        correlation[lag] += longint'(histogram[n]) * longint'(histogram[n + lag]);
      end
    end
  endtask

  // Autocorrelation of a histogram given as one digit a bin, the first at bin first
  task automatic correlate_digits(input string counts, input int first);
    int histogram [512];
    for (int n = 0; n < 512; n++) begin
      histogram[n] = 0;
    end
    for (int n = 0; n < counts.len(); n++) begin
      histogram[first + n] = int'(counts[n]) - 48;
    end
    correlate(histogram);
  endtask

  task automatic check_period(input string name, input int frac, input int length,
                              input bit want_period, input int want_q4, input int want_count);
    int cycles;
    @(negedge clk);
    fall_frac = 4'(frac);
    arm_length = 10'(length);
    period_start = 1'b1;
    @(negedge clk);
    period_start = 1'b0;
    cycles = 1;
    while (!period_done) begin
      @(negedge clk);
      cycles++;
    end
    cases++;
    if (has_period !== want_period || period !== 11'(want_q4) || module_count !== 12'(want_count)) begin
      errors++;
      $display("FAIL %s: got period %0d q4 %0d count %0d, want %0d q4 %0d count %0d", name,
               has_period, period, module_count, want_period, want_q4, want_count);
    end else begin
      $display("ok   %s: period %0d q4 %0d count %0d in %0d cycles", name, has_period, period, module_count, cycles);
    end
  endtask

  task automatic check_snap(input int count_a, input int count_b, input int want_rows, input int want_cols);
    @(negedge clk);
    modules_a = 12'(count_a);
    modules_b = 12'(count_b);
    snap_start = 1'b1;
    @(negedge clk);
    snap_start = 1'b0;
    while (!snap_done) begin
      @(negedge clk);
    end
    cases++;
    if (rows !== 8'(want_rows) || cols !== 8'(want_cols)) begin
      errors++;
      $display("FAIL snap %0d %0d: got %0d x %0d, want %0d x %0d", count_a, count_b, rows, cols, want_rows, want_cols);
    end else begin
      $display("ok   snap %0d %0d: %0d x %0d", count_a, count_b, rows, cols);
    end
  endtask

  initial begin
    int histogram [512];
    string diagonal;
    string counts;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Expected results come from tests/unit/period_bench_values.py, which builds the same R and runs the
    // reference model

    // Clean period of 8 lags: refined to 7 multiples at lag 56
    correlation[0] = 2000;
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = (lag % 8 == 0) ? 1000 : 100;
    end
    check_period("period 8", 8, 100, 1'b1, 128, 404);

    // Spikes at round(6.5 k): refined to 4 multiples at lag 52
    for (int n = 0; n < 512; n++) begin
      histogram[n] = 0;
    end
    for (int k = 0; 13 * k + 1 < 1024; k++) begin
      histogram[(13 * k + 1) / 2] = 5 + (k % 3);
    end
    correlate(histogram);
    check_period("period 6.5", 9, 300, 1'b1, 208, 740);

    // Never falls below the threshold
    correlation[0] = 2000;
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = 1500;
    end
    check_period("no fall", 8, 50, 1'b0, 0, 0);

    // Falls and never rises again
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = 1000 - 10 * lag;
    end
    check_period("no rise", 8, 50, 1'b0, 0, 0);

    // Region made of lag 64 alone
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = (lag == LAGS) ? 1500 : 100;
    end
    check_period("region at 64", 8, 1023, 1'b1, 1024, 512);

    // R at the threshold from lag 4 on. p0 = 2 is short: lag 4 stands at M = 2, and the next window's first
    // largest R, lag 5, would make a period of 5/3 bins, under the 2-bin floor, so M = 2 stands
    correlation[0] = 100;
    correlation[1] = 10;
    correlation[2] = 60;
    correlation[3] = 40;
    for (int lag = 4; lag <= LAGS; lag++) begin
      correlation[lag] = 60;
    end
    check_period("flat from lag 4", 8, 100, 1'b1, 32, 1616);

    // Saturated counts every 11 bins, sums near the 25-bit range
    for (int n = 0; n < 512; n++) begin
      histogram[n] = 0;
    end
    for (int n = 3; n < 512; n += 11) begin
      histogram[n] = 255;
      if (n + 1 < 512) begin
        histogram[n + 1] = 200;
      end
    end
    correlate(histogram);
    check_period("saturated", 12, 1023, 1'b1, 176, 2978);

    // Equal maxima in the region: the first lag is p0 = 2, short, so L = 2 bins. The next window's first
    // largest R is lag 3, a period of 1.5 bins under the 2-bin floor, so p0 stands alone
    correlation[0] = 1000;
    correlation[1] = 100;
    correlation[2] = 600;
    correlation[3] = 600;
    for (int lag = 4; lag <= LAGS; lag++) begin
      correlation[lag] = 100;
    end
    check_period("tie in region", 8, 77, 1'b1, 32, 1248);

    // Short dashed side: ten periods of 4 bins, so R is zero past lag 39
    for (int n = 0; n < 512; n++) begin
      histogram[n] = (n >= 40 && n < 80 && (n - 40) % 4 < 2) ? 8 : 0;
    end
    correlate(histogram);
    check_period("short side", 8, 38, 1'b1, 64, 312);

    // Refinement ends where the window falls below the threshold, keeping M = 2 at lag 4
    correlation[0] = 100;
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = 0;
    end
    correlation[1] = 10;
    correlation[2] = 60;
    correlation[3] = 10;
    correlation[4] = 55;
    correlation[5] = 10;
    correlation[6] = 49;
    check_period("window below", 8, 100, 1'b1, 32, 1616);

    // Thin edge at 45 degrees: hits 1.41 bins apart leave holes inside each 10-bin dark module, and in the
    // window of the second multiple, lags 32 to 46, only R(41) reaches the threshold
    diagonal = "1101110110000000000011101101100000000001011011101000000000010111011010000000000110110111";
    for (int n = 0; n < 512; n++) begin
      histogram[n] = 0;
    end
    for (int n = 0; n < diagonal.len(); n++) begin
      histogram[207 + n] = (diagonal[n] == "1") ? 1 : 0;
    end
    correlate(histogram);
    check_period("thin diagonal", 8, 99, 1'b1, 328, 156);

    // The design review's thin case on the pixel lattice: the ripple dips 6/36 of R(0) under lag 17 inside the
    // true peak on one dashed side and rises 7/36 at lag 3 on the other. On the first the window of p0 = 17,
    // lags 11 to 23, takes in the true peak and its multiple at lag 41 passes. On the second p0 = 3 has no
    // multiple and the wide search finds lag 20, whose multiple at lag 41 is confirmed.
    diagonal = "110111011010000000000110110111000000000001101110110000000000011101101100000000001011011101";
    for (int n = 0; n < 512; n++) begin
      histogram[n] = 0;
    end
    for (int n = 0; n < diagonal.len(); n++) begin
      histogram[208 + n] = (diagonal[n] == "1") ? 1 : 0;
    end
    correlate(histogram);
    check_period("thin lattice, dip in the peak", 8, 99, 1'b1, 328, 156);
    diagonal = "110110111000000000001110110110000000000101101101100000000001011101101000000000011011011011";
    for (int n = 0; n < 512; n++) begin
      histogram[n] = 0;
    end
    for (int n = 0; n < diagonal.len(); n++) begin
      histogram[218 + n] = (diagonal[n] == "1") ? 1 : 0;
    end
    correlate(histogram);
    check_period("thin lattice, rise at lag 3", 8, 99, 1'b1, 328, 156);

    // The wide search after a first p0 with no multiple: it finds no peak, so the first p0 stands
    correlation[0] = 100;
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = 40;
    end
    correlation[1] = 30;
    correlation[2] = 52;
    correlation[3] = 30;
    check_period("wide search finds none", 8, 99, 1'b1, 32, 1600);

    // Its peak at lag 12 has no multiple and lies short of twice the first p0 of 10, which stands. The window
    // of p0, lags 7 to 13, takes in lag 12 as well and reads 11.3 bins.
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = 20;
    end
    correlation[9] = 40;
    correlation[10] = 60;
    correlation[11] = 40;
    correlation[12] = 70;
    check_period("wide peak short of 2 p0", 8, 99, 1'b1, 181, 282);

    // Its peak at lag 40 lies past twice the first p0 of 3, and stands without a window past lag 64
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = 30;
    end
    correlation[1] = 40;
    correlation[2] = 45;
    correlation[3] = 60;
    correlation[40] = 80;
    check_period("wide peak past 2 p0", 8, 99, 1'b1, 640, 80);

    // The same, but R reaches the threshold at 2 p0 + 2, just past the first window, so p0 = 3 stands
    correlation[8] = 55;
    check_period("R just past the window", 8, 99, 1'b1, 48, 1066);

    // A first p0 of 20 with a peak at lag 35: the window of its multiple, lags 33 to 47, takes in lag 35,
    // so M = 2 at lag 35 and no second search is made
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = (lag < 19) ? 38 : 30;
    end
    correlation[19] = 40;
    correlation[20] = 60;
    correlation[35] = 70;
    check_period("wide peak past lag 32, short of 2 p0", 8, 99, 1'b1, 280, 182);

    // R(0) = 160, so twice the narrow swing is 60: p0 = 3 has no multiple, and the wide search's later peak at
    // lag 12, with its multiple at 24, is tried only when R(1) lies above 60
    correlation[0] = 160;
    for (int lag = 1; lag <= LAGS; lag++) begin
      correlation[lag] = 20;
    end
    correlation[1] = 60;
    correlation[3] = 100;
    correlation[12] = 120;
    correlation[24] = 110;
    check_period("later peak, R(1) at twice the narrow swing", 8, 99, 1'b1, 48, 1066);
    correlation[1] = 61;
    check_period("later peak, R(1) above twice the narrow swing", 8, 99, 1'b1, 192, 266);

    // Short periods of 3 and 2 bins keep their first peak
    for (int n = 0; n < 512; n++) begin
      histogram[n] = (n >= 100 && n < 400) ? (n % 3 == 0 ? 1 : (n % 3 == 1 ? 2 : 0)) : 0;
    end
    correlate(histogram);
    check_period("period 3", 8, 100, 1'b1, 48, 1077);
    for (int n = 0; n < 512; n++) begin
      histogram[n] = (n >= 100 && n < 400 && n % 2 == 0) ? 1 : 0;
    end
    correlate(histogram);
    check_period("period 2", 8, 100, 1'b1, 32, 1616);

    // Dashed sides of thin tilted symbols, one hit a major-axis step, whose hits sample R on a comb that splits
    // its peaks. The histograms are the reference model's for these symbols at solid_frac 11, one digit a bin.

    // 22x22 at 45 degrees with 8 px modules, the dashed side of arm A
    counts = "101101101000000001011011000000000110110110000000101101110000000001011011000000000110110110";
    counts = {counts, "000000101101110000000001011011000000000110111010000000101101110000000001011101"};
    correlate_digits(counts, 174);
    check_period("thin 22x22 m8 45deg", 8, 175, 1'b1, 256, 352);

    // 16x16 at 45 degrees with 8 px modules, the dashed side of arm A
    counts = "101110110000000001011101000000000110111010000000101110110000000001011101000000000110111010";
    counts = {counts, "000000101101110000000001011011"};
    correlate_digits(counts, 191);
    check_period("thin 16x16 m8 45deg", 8, 127, 1'b1, 256, 256);

    // 22x22 at 45 degrees with 9 px modules, the dashed side of arm A
    counts = "110110111000000000101101110100000000011011101000000000010111011000000000101110110100000000";
    counts = {counts, "101101101100000000011011011000000000010111011000000000101110110100000000011101101000000000"};
    counts = {counts, "011011011"};
    correlate_digits(counts, 159);
    check_period("thin 22x22 m9 45deg", 8, 198, 1'b1, 291, 350);

    // 36x36 at 45 degrees with 9 px modules, the dashed side of arm A
    counts = "111011011000000000110110111000000000101101110000000000011011101000000000110111011000000000";
    counts = {counts, "101110110100000000101101101000000000011011011000000000110111011000000000101110110000000000"};
    counts = {counts, "011101101000000000011011011000000000110110111000000000101101110000000000011011101000000000"};
    counts = {counts, "110111011000000000110110110100000000101101101"};
    correlate_digits(counts, 94);
    check_period("thin 36x36 m9 45deg", 8, 323, 1'b1, 290, 570);

    // 20x20 at 45 degrees with 6 px modules, the dashed side of arm B
    counts = "101101000000110111000000101101000000110111000000011101000000110111000000011101000000110111";
    counts = {counts, "0000000111010000001101101"};
    correlate_digits(counts, 205);
    check_period("thin 20x20 m6 45deg", 8, 119, 1'b1, 192, 320);

    // 52x52 at 45 degrees with 6 px modules, the dashed side of arm A
    counts = "101110100000011011000000101101100000011011000000101101100000011011000000101101100000010111";
    counts = {counts, "000000101101100000010111000000101101100000010111000000101101100000010111000000011101100000"};
    counts = {counts, "010111000000011101100000010110100000011101000000010110100000011101000000010110100000011011"};
    counts = {counts, "0000000101101000000110110000000101101"};
    correlate_digits(counts, 99);
    check_period("thin 52x52 m6 45deg", 8, 311, 1'b1, 192, 832);

    // 20x20 at 30 degrees with 6 px modules, the dashed side of arm A
    counts = "111020100000011111000000102011000000011110100000101111000000111020100000101111000000111011";
    counts = {counts, "000000011110100000102011"};
    correlate_digits(counts, 199);
    check_period("thin 20x20 m6 30deg", 8, 119, 1'b1, 192, 320);

    // 22x22 at 30 degrees with 10 px modules, the dashed side of arm A
    counts = "111110201100000000001011111020000000000011101111110000000000111110201100000000001011111020";
    counts = {counts, "000000000011101111101000000000111110111100000000001011111020000000000011101111101000000000"};
    counts = {counts, "111110111100000000001011111011"};
    correlate_digits(counts, 147);
    check_period("thin 22x22 m10 30deg", 8, 219, 1'b1, 316, 356);

    // 18x18 at 60 degrees with 10 px modules, the dashed side of arm A
    counts = "111020111100000000000111102011000000000010111111101000000000111020111100000000000111102011";
    counts = {counts, "000000000010201111101000000000111020111100000000000111102011000000000010201111101"};
    correlate_digits(counts, 167);
    check_period("thin 18x18 m10 60deg", 8, 179, 1'b1, 310, 296);

    // 22x22 at 60 degrees with 10 px modules, the dashed side of arm A
    counts = "101111102010000000000020111110100000000001111011111000000000101111102010000000000020111110";
    counts = {counts, "100000000001111011111000000000101111102010000000000020111110100000000001111011111000000000"};
    counts = {counts, "1011111020100000000000201111101"};
    correlate_digits(counts, 147);
    check_period("thin 22x22 m10 60deg", 8, 219, 1'b1, 314, 358);

    // Dashed sides of clean symbols with short periods, one hit a pixel of length. The histograms are the
    // reference model's for these symbols at the reset configuration and the pos_shift named, one digit a bin.

    // 18x18 at 90 degrees with 4.5 px modules at pos_shift 2, the dashed side of arm A: a period of 2.25 bins,
    // p0 = 2 and its multiples read at their largest R, lags 5, 7 and 9
    counts = "41322314041322314041";
    correlate_digits(counts, 246);
    check_period("short 18x18 m4.5 90deg ps2", 8, 20, 1'b1, 36, 298);

    // 20x20 at 37 degrees with 2 px modules, the dashed side of arm A: p0 = 4 with no multiple, taken as it is
    counts = "11010101100020001100110101011000200011";
    correlate_digits(counts, 238);
    check_period("short 20x20 m2 37deg ps0", 8, 38, 1'b1, 64, 312);

    // 44x44 at 70 degrees with 2 px modules, the dashed side of arm A: p0 = 4 with no multiple, R(1) under twice
    // the narrow swing, so the wide search's later peaks are not tried
    counts = "1101100110001100110110001100110011011001100101001101100110002000110020011001010011002";
    correlate_digits(counts, 215);
    check_period("short 44x44 m2 70deg ps0", 8, 86, 1'b1, 64, 696);

    // Size snap, ties to the first entry in table order
    check_snap(384, 384, 24, 24);
    check_snap(256, 768, 16, 48);
    check_snap(176, 176, 10, 10);
    check_snap(128, 288, 8, 18);
    check_snap(4095, 4095, 144, 144);
    check_snap(0, 0, 10, 10);
    check_snap(130, 520, 8, 32);
    check_snap(2976, 2285, 144, 144);
    check_snap(600, 200, 36, 12);
    check_snap(1000, 260, 48, 16);

    if (errors == 0) begin
      $display("PASS verifier_period_tb (%0d cases)", cases);
    end else begin
      $display("FAIL verifier_period_tb: %0d of %0d cases", errors, cases);
      $error("verifier_period_tb failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL verifier_period_tb: time-out");
    $error("verifier_period_tb time-out");
    $finish;
  end

endmodule

// Segment tracker testbench

module vote_tile_tracker_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  always #1 clk = ~clk;

  logic        clear;
  logic [11:0] gap;
  logic        update_valid;
  logic [13:0] update_position;
  logic [15:0] update_reach_low;
  logic [15:0] update_reach_high;
  logic [11:0] update_x;
  logic [11:0] update_y;
  logic        offer_first;
  logic        offer_second;
  logic        busy;
  logic        best_valid;
  logic [14:0] best_length;
  logic [23:0] best_start;
  logic [23:0] best_end;
  logic [9:0]  best_run;

  vote_tile_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .gap             (gap),
    .update_valid    (update_valid),
    .update_position (update_position),
    .update_reach_low  (update_reach_low),
    .update_reach_high (update_reach_high),
    .update_x        (update_x),
    .update_y        (update_y),
    .offer_first     (offer_first),
    .offer_second    (offer_second),
    .busy            (busy),
    .best_valid      (best_valid),
    .best_length     (best_length),
    .best_start      (best_start),
    .best_end        (best_end),
    .best_run        (best_run)
  );

  // Reference tracker
  typedef struct {
    bit open;
    int low;
    int high;
    int low_point;
    int high_point;
    int run;
  } interval_t;

  interval_t interval [2];
  bit        model_valid;
  int        model_length;
  int        model_start;
  int        model_end;
  int        model_run;
  int        merges;
  int        retires;
  int        errors;

  function automatic void offer(int index);
    if (!model_valid || interval[index].high - interval[index].low > model_length) begin
      model_valid = 1;
      model_length = interval[index].high - interval[index].low;
      model_start = interval[index].low_point;
      model_end = interval[index].high_point;
      model_run = interval[index].run;
    end
  endfunction

  function automatic void open_interval(int index, int t, int point);
    interval[index].open = 1;
    interval[index].low = t;
    interval[index].high = t;
    interval[index].low_point = point;
    interval[index].high_point = point;
    interval[index].run = 1;
  endfunction

  function automatic void track(int t, int point, int g);
    int i;
    i = -1;
    for (int c = 0; c < 2; c++) begin
      if (interval[c].open && interval[c].low - g <= t && t <= interval[c].high + g) begin
        i = c;
        break;
      end
    end
    if (i >= 0) begin
      int j;
      j = 1 - i;
      if (t < interval[i].low) begin
        interval[i].low = t;
        interval[i].low_point = point;
      end
      if (t > interval[i].high) begin
        interval[i].high = t;
        interval[i].high_point = point;
      end
      interval[i].run = (interval[i].run >= 1023) ? 1023 : interval[i].run + 1;
      if (interval[j].open && interval[j].low - g <= interval[i].high && interval[i].low - g <= interval[j].high) begin
        merges++;
        if (interval[j].low < interval[i].low) begin
          interval[i].low = interval[j].low;
          interval[i].low_point = interval[j].low_point;
        end
        if (interval[j].high > interval[i].high) begin
          interval[i].high = interval[j].high;
          interval[i].high_point = interval[j].high_point;
        end
        interval[i].run = interval[i].run + interval[j].run;
        if (interval[i].run > 1023) begin
          interval[i].run = 1023;
        end
        interval[j].open = 0;
      end
    end else if (!interval[0].open) begin
      open_interval(0, t, point);
    end else if (!interval[1].open) begin
      open_interval(1, t, point);
    end else begin
      int r;
      retires++;
      r = (interval[0].run < interval[1].run) ? 0 : 1;
      offer(r);
      open_interval(r, t, point);
    end
  endfunction

  task automatic send_update(int t, int g);
    int point;
    point = int'($urandom_range(24'hFFFFFF));
    track(t, point, g);
    update_valid = 1'b1;
    update_position = 14'(t);
    update_reach_low = 16'(t - g);
    update_reach_high = 16'(t + g);
    update_x = point[11:0];
    update_y = point[23:12];
    @(negedge clk);
    update_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic finish_and_check();
    repeat (3) @(negedge clk);
    offer_first = 1'b1;
    @(negedge clk);
    offer_first = 1'b0;
    @(negedge clk);
    offer_second = 1'b1;
    @(negedge clk);
    offer_second = 1'b0;
    @(negedge clk);
    if (interval[0].open) begin
      offer(0);
    end
    if (interval[1].open) begin
      offer(1);
    end
    if (best_valid !== model_valid ||
        (model_valid && (int'(best_length) != model_length || int'(best_start) != model_start ||
                         int'(best_end) != model_end || int'(best_run) != model_run))) begin
      if (errors < 10) begin
        $display("ERROR: best %b len %0d run %0d, expected %b len %0d run %0d", best_valid, best_length,
                 best_run, model_valid, model_length, model_run);
      end
      errors++;
    end
  endtask

  task automatic start_sequence(int g);
    @(negedge clk);
    clear = 1'b1;
    gap = 12'(g);
    @(negedge clk);
    clear = 1'b0;
    interval[0].open = 0;
    interval[1].open = 0;
    model_valid = 0;
  endtask

  // Build two long runs apart, then bridge them so that the merged run saturates
  task automatic run_bridge();
    start_sequence(4);
    for (int n = 0; n < 600; n++) begin
      send_update(int'($urandom_range(10)), 4);
      send_update(100 + int'($urandom_range(10)), 4);
    end
    for (int t = 14; t < 100; t += 4) begin
      send_update(t, 4);
    end
    for (int n = 0; n < 10; n++) begin
      send_update(int'($urandom_range(110)), 4);
    end
    finish_and_check();
  endtask

  task automatic run_sequence(int updates, int spread, int g, int spacing);
    @(negedge clk);
    clear = 1'b1;
    gap = 12'(g);
    @(negedge clk);
    clear = 1'b0;
    interval[0].open = 0;
    interval[1].open = 0;
    model_valid = 0;
    for (int n = 0; n < updates; n++) begin
      int t;
      int point;
      t = int'($urandom_range(2 * spread)) - spread;
      if ($urandom_range(9) == 0) begin
        t = (n % 2 == 0) ? -8192 + int'($urandom_range(3)) : 8191 - int'($urandom_range(3));
      end
      point = int'($urandom_range(24'hFFFFFF));
      track(t, point, g);
      update_valid = 1'b1;
      update_position = 14'(t);
    update_reach_low = 16'(t - g);
    update_reach_high = 16'(t + g);
      update_x = point[11:0];
      update_y = point[23:12];
      @(negedge clk);
      update_valid = 1'b0;
      repeat (spacing - 1 + int'($urandom_range(1))) @(negedge clk);
    end
    repeat (3) @(negedge clk);
    offer_first = 1'b1;
    @(negedge clk);
    offer_first = 1'b0;
    @(negedge clk);
    offer_second = 1'b1;
    @(negedge clk);
    offer_second = 1'b0;
    @(negedge clk);
    if (interval[0].open) begin
      offer(0);
    end
    if (interval[1].open) begin
      offer(1);
    end
    if (best_valid !== model_valid ||
        (model_valid && (int'(best_length) != model_length || int'(best_start) != model_start ||
                         int'(best_end) != model_end || int'(best_run) != model_run))) begin
      if (errors < 10) begin
        $display("ERROR: best %b len %0d run %0d, expected %b len %0d run %0d", best_valid, best_length,
                 best_run, model_valid, model_length, model_run);
      end
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    merges = 0;
    retires = 0;
    clear = 1'b0;
    gap = '0;
    update_valid = 1'b0;
    update_position = '0;
    update_reach_low = '0;
    update_reach_high = '0;
    update_x = '0;
    update_y = '0;
    offer_first = 1'b0;
    offer_second = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int sequence_index = 0; sequence_index < 3000; sequence_index++) begin
      run_sequence(1 + int'($urandom_range(40)), 4 + int'($urandom_range(60)), int'($urandom_range(6)), 2);
    end
    $display("tracker: 3000 sequences, %0d merges, %0d retirements", merges, retires);
    for (int sequence_index = 0; sequence_index < 3; sequence_index++) begin
      run_sequence(1100, 3, 4, 2);
    end
    for (int sequence_index = 0; sequence_index < 2; sequence_index++) begin
      run_bridge();
    end
    $display("tracker: long runs and a bridged pair checked for saturation");
    if (errors == 0) begin
      $display("tracker bench: PASS");
    end else begin
      $display("tracker bench: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

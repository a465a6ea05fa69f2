// Verifier stand-in for the sequencer testbench

module top_verifier_model (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_pass2,
  input  logic       ctl_hist_clear,
  input  logic [3:0] segment_sent,
  output logic       sts_hist_ready,
  output logic       sts_pos_idle,
  output logic       sts_busy,
  output logic       frame_done,
  output int         pass2_pulses,
  output int         hist_clears,
  output int         protocol_errors
);

  int clear_left;
  int segments;
  int verify_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_left <= 256;
      segments <= 0;
      verify_left <= 0;
      sts_hist_ready <= 1'b0;
      sts_pos_idle <= 1'b1;
      sts_busy <= 1'b0;
      frame_done <= 1'b0;
      pass2_pulses <= 0;
      hist_clears <= 0;
      protocol_errors <= 0;
    end else begin
      frame_done <= 1'b0;
      if (ctl_pass2) begin
        pass2_pulses <= pass2_pulses + 1;
        if (!sts_hist_ready) begin
          $display("FAIL pass two started before the histograms were clear at %0t", $time);
          protocol_errors <= protocol_errors + 1;
        end
      end
      if (ctl_hist_clear) begin
        hist_clears <= hist_clears + 1;
        clear_left <= 256;
      end else if (clear_left != 0) begin
        clear_left <= clear_left - 1;
      end

      // Verify once all 32 segment records are in, then clear the histograms
      if (segments + $countones(segment_sent) == 32) begin
        segments <= 0;
        verify_left <= 60;
        sts_busy <= 1'b1;
      end else begin
        segments <= segments + $countones(segment_sent);
      end
      if (verify_left != 0) begin
        verify_left <= verify_left - 1;
        if (verify_left == 1) begin
          frame_done <= 1'b1;
          clear_left <= 256;
          sts_busy <= 1'b0;
        end
      end
      sts_hist_ready <= clear_left == 0 && verify_left == 0 && segments == 0;
    end
  end

endmodule

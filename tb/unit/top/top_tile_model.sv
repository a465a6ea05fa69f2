// Vote tile stand-in for the sequencer testbench

module top_tile_model #(
  parameter int STATUS_DELAY = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        throttle,

  input  logic        dist_valid,
  output logic        dist_ready,
  input  logic [31:0] dist_data,

  input  logic        ctl_clear,
  input  logic        ctl_frame_reset,
  input  logic        ctl_scan,
  input  logic        ctl_pass2,
  input  logic        ctl_segments,
  output logic        sts_idle,
  output logic        sts_clear_busy,
  output logic        sts_scan_done,
  output logic        segment_sent,

  output int          received_count,
  output logic [31:0] received_hash,
  output int          protocol_errors
);

  int   clear_left;
  int   scan_left;
  int   busy_left;
  int   wait_left;
  int   segment_left;
  int   segment_gap;
  logic taken;
  logic pass2_started;
  logic idle_now;
  logic clear_busy_now;
  logic [STATUS_DELAY-1:0] idle_line;
  logic [STATUS_DELAY-1:0] clear_busy_line;

  assign dist_ready = clear_left == 0 && wait_left == 0 && scan_left == 0;
  assign taken = dist_valid && dist_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_left <= 128;
      scan_left <= 0;
      busy_left <= 0;
      wait_left <= 0;
      segment_left <= 0;
      segment_gap <= 0;
      idle_now <= 1'b0;
      clear_busy_now <= 1'b1;
      idle_line <= '0;
      clear_busy_line <= '1;
      sts_scan_done <= 1'b0;
      segment_sent <= 1'b0;
      pass2_started <= 1'b0;
      received_count <= 0;
      received_hash <= '0;
      protocol_errors <= 0;
    end else begin
      // Accumulator clear
      if (ctl_clear || ctl_pass2) begin
        clear_left <= 128;
      end else if (clear_left != 0) begin
        clear_left <= clear_left - 1;
      end
      clear_busy_now <= ctl_clear || ctl_pass2 || clear_left > 1;

      // Records of a pass arrive only after its control pulse
      if (ctl_pass2) begin
        pass2_started <= 1'b1;
      end else if (ctl_frame_reset) begin
        pass2_started <= 1'b0;
      end
      if (taken && dist_data[31] != pass2_started) begin
        $display("FAIL tile received a pass %0d record out of its pass at %0t", dist_data[31] + 1, $time);
        protocol_errors <= protocol_errors + 1;
      end

      // Records in flight for five cycles
      if (taken) begin
        busy_left <= 5;
        wait_left <= throttle ? 2 : 0;
        received_count <= received_count + 1;
        received_hash <= {received_hash[26:0], received_hash[31:27]} ^ dist_data;
      end else begin
        if (busy_left != 0) busy_left <= busy_left - 1;
        if (wait_left != 0) wait_left <= wait_left - 1;
      end
      idle_now <= !taken && busy_left <= 1;

      // Report idle and clear status late, as a deep tile pipeline would
      idle_line <= {idle_line[STATUS_DELAY-2:0], idle_now};
      clear_busy_line <= {clear_busy_line[STATUS_DELAY-2:0], clear_busy_now};

      // Peak scan
      if (ctl_scan) begin
        scan_left <= 40;
        if (busy_left != 0 || taken) begin
          $display("FAIL tile scan started with records in flight at %0t", $time);
          protocol_errors <= protocol_errors + 1;
        end
      end else if (scan_left != 0) begin
        scan_left <= scan_left - 1;
      end
      if (ctl_frame_reset || ctl_pass2) begin
        sts_scan_done <= 1'b0;
      end else if (scan_left == 1) begin
        sts_scan_done <= 1'b1;
      end
      if (ctl_frame_reset) begin
        received_count <= 0;
        received_hash <= '0;
      end

      // Segment records
      segment_sent <= 1'b0;
      if (ctl_segments) begin
        segment_left <= 8;
        segment_gap <= 3;
        if (busy_left != 0 || taken) begin
          $display("FAIL tile segments requested with records in flight at %0t", $time);
          protocol_errors <= protocol_errors + 1;
        end
      end else if (segment_left != 0) begin
        if (segment_gap != 0) begin
          segment_gap <= segment_gap - 1;
        end else begin
          segment_sent <= 1'b1;
          segment_left <= segment_left - 1;
          segment_gap <= 1;
        end
      end
      if (ctl_clear && (busy_left != 0 || taken)) begin
        $display("FAIL tile cleared with records in flight at %0t", $time);
        protocol_errors <= protocol_errors + 1;
      end
    end
  end

  assign sts_idle = idle_line[STATUS_DELAY-1];
  assign sts_clear_busy = clear_busy_line[STATUS_DELAY-1];

endmodule

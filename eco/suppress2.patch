--- a/rtl/vote_tile/vote_tile.sv
+++ b/rtl/vote_tile/vote_tile.sv
@@ -2,7 +2,7 @@
 
 module vote_tile #(
   parameter int VOTE_LANES = 3,
-  parameter int SUPPRESS = 1
+  parameter int SUPPRESS = 2
 ) (
   input  logic         clk,
   input  logic         rst_n,
--- a/tb/eggplant_fpd_tb.sv
+++ b/tb/eggplant_fpd_tb.sv
@@ -1645,6 +1645,7 @@
 
   // Accumulator and peak lists of the reference
   int reference_counts [0:127][0:255];
+  int reference_suppress = 1;
   int peak_bin [0:3][0:7];
   int peak_distance [0:3][0:7];
   int peak_count [0:3][0:7];
@@ -1691,7 +1692,7 @@
       return 1'b0;
     end
     for (int angle_step = -1; angle_step <= 1; angle_step++) begin
-      for (int distance_step = -1; distance_step <= 1; distance_step++) begin
+      for (int distance_step = -reference_suppress; distance_step <= reference_suppress; distance_step++) begin
         if (angle_step == 0 && distance_step == 0) begin
           continue;
         end
@@ -2053,6 +2054,10 @@
     end else begin
       variant = "";
     end
+    // The synthetic frames' own reference takes the wider window of the s2 variant too
+    if (variant == "_s2") begin
+      reference_suppress = 2;
+    end
     if ($value$plusargs("max_cycles=%d", limit)) begin
       max_cycles = limit;
     end

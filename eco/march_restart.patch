--- a/rtl/rxquad.sv
+++ b/rtl/rxquad.sv
@@ -183,12 +183,29 @@
     end
   end
 
+  // A stop holds the engine's run low for 8 cycles, longer than its entry
+  // and drain, so that a start soon after is taken as a new march.
+  logic [3:0] stop_hold;
+  logic       march_run;
+
+  always_ff @(posedge clk_sample or negedge rst_bist_n) begin
+    if (!rst_bist_n) begin
+      stop_hold <= '0;
+    end else if (bist_run_reg && !bist_run) begin
+      stop_hold <= 4'd8;
+    end else if (stop_hold != '0) begin
+      stop_hold <= stop_hold - 4'd1;
+    end
+  end
+
+  assign march_run = bist_run_reg && stop_hold == '0;
+
   mbist_engine #(
     .NUM (SLICES)
   ) u_mbist (
     .clk          (clk_sample),
     .rst_n        (rst_bist_n),
-    .run          (bist_run_reg),
+    .run          (march_run),
     .done         (march_done),
     .fail         (march_fail),
     .bist_en      (bist_en),

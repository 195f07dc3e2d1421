--- a/rtl/out_link.sv
+++ b/rtl/out_link.sv
@@ -325,6 +325,18 @@
     .gclk(select_clk)
   );
 
+  // The gate's enable reaches no other register, so a stuck enable would pass
+  // scan test. This register captures it for the chains and has no other load.
+  (* keep *) logic select_enable_observed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select_enable_observed <= 1'b0;
+    end else begin
+      select_enable_observed <= select_enable;
+    end
+  end
+
   // double data rate stage: the data select lags the clock by a designed delay
   logic select;
 

--- a/rtl/clock_rate_mux.sv
+++ b/rtl/clock_rate_mux.sv
@@ -22,6 +22,7 @@
   logic gclk_a;
   logic gclk_b;
   logic gclk_scan;
+  logic gclk_b_scan;
   logic gclk_xs;
   logic gclk_xs_scan;
 
@@ -95,10 +96,17 @@
     .GCLK (gclk_scan)
   );
 
-  OR3x1_ASAP7_75t_L u_or (
-    .A (gclk_a),
-    .B (gclk_b),
-    .C (gclk_scan),
+  // clk_a passes a two-input OR alone. A three-input OR falls through a
+  // three-high PMOS stack, which took 31 ps from the low phase of clk_core.
+  OR2x2_ASAP7_75t_SL u_or_b_scan (
+    .A (gclk_b),
+    .B (gclk_scan),
+    .Y (gclk_b_scan)
+  );
+
+  OR2x6_ASAP7_75t_SL u_or (
+    .A (gclk_b_scan),
+    .B (gclk_a),
     .Y (clk_core)
   );
 

--- a/rtl/lillebaelt_oc.sv
+++ b/rtl/lillebaelt_oc.sv
@@ -55,13 +55,38 @@
     .q   (fabric_reset_seen)
   );
 
+  // after a reset of either domain the main ends of the crossings stay closed until the fabric has seen them closed
+  // for two clk edges. A CTRL copy or snapshot request that the fabric sent just before it saw a main reset of
+  // minimum length then reaches a closed end and is dropped, and the fabric sends again only once it sees them open.
+  // The fabric's view is closed while it is in reset, so that it never acts on a view older than its reset
+  logic crossing_closed;
+  logic closed_echo;
+  logic echo_previous;
+
+  always_ff @(posedge clk) begin
+    if (main_reset | fabric_reset_seen)
+      crossing_closed <= 1'b1;
+    else if (closed_echo & echo_previous)
+      crossing_closed <= 1'b0;
+  end
+
   oc_sync u_main_reset_seen (
     .clk (hclk),
-    .d   (main_reset),
+    .d   (crossing_closed | ~hresetn),
     .q   (main_reset_seen)
   );
 
-  assign main_clear = main_reset | fabric_reset_seen;
+  oc_sync u_closed_echo (
+    .clk (clk),
+    .d   (main_reset_seen),
+    .q   (closed_echo)
+  );
+
+  always_ff @(posedge clk) begin
+    echo_previous <= closed_echo;
+  end
+
+  assign main_clear = main_reset | crossing_closed | fabric_reset_seen;
   assign fabric_clear = ~hresetn | main_reset_seen;
 
   // configuration and counters

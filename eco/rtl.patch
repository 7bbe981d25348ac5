--- a/rtl/lillebaelt_oc.sv
+++ b/rtl/lillebaelt_oc.sv
@@ -55,13 +55,54 @@
     .q   (fabric_reset_seen)
   );
 
+  // after a reset of either domain the main ends of the crossings stay closed until the fabric has seen them closed
+  // for two clk edges. A CTRL copy or snapshot request that the fabric sent just before it saw a main reset of
+  // minimum length then reaches a closed end and is dropped, and the fabric sends again only once it sees them open.
+  // The fabric's view is closed while it is in reset, so that it never acts on a view older than its reset
+  logic crossing_closed;
+  logic closed_echo;
+  logic echo_previous;
+  logic ctrl_request_seen;
+  logic snapshot_request_seen;
+  logic fabric_requests_drained;
+  logic fabric_request_reset;
+
+  // the 1.2 GHz grade drops the fabric's requests into the main domain as soon as the fabric sees the main ends
+  // closed, and reopens them only once no such request is left in their synchronizers. The CTRL copy after a
+  // reset then waits for neither edge of a dropped request's acknowledge, which at 1.2 GHz took req_ready past
+  // its 24 cycles
+`ifdef OC_DRAIN_CROSSINGS
+  assign fabric_requests_drained = ~ctrl_request_seen & ~snapshot_request_seen;
+  assign fabric_request_reset = ~hresetn | main_reset_seen;
+`else
+  assign fabric_requests_drained = 1'b1;
+  assign fabric_request_reset = ~hresetn;
+`endif
+
+  always_ff @(posedge clk) begin
+    if (main_reset | fabric_reset_seen)
+      crossing_closed <= 1'b1;
+    else if (closed_echo & echo_previous & fabric_requests_drained)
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
@@ -88,7 +129,7 @@
     .WIDTH (5)
   ) u_ctrl_crossing (
     .source_clk        (hclk),
-    .source_reset      (~hresetn),
+    .source_reset      (fabric_request_reset),
     .source_clear      (fabric_clear),
     .source_send       (ctrl_send),
     .source_data       (ctrl_data),
@@ -96,6 +137,7 @@
     .destination_clk   (clk),
     .destination_clear (main_clear),
     .destination_valid (ctrl_arrived),
+    .destination_busy  (ctrl_request_seen),
     .destination_data  (ctrl_copy)
   );
 
@@ -103,7 +145,7 @@
     .WIDTH (1)
   ) u_snapshot_request (
     .source_clk        (hclk),
-    .source_reset      (~hresetn),
+    .source_reset      (fabric_request_reset),
     .source_clear      (fabric_clear),
     .source_send       (snapshot_request_send),
     .source_data       (1'b1),
@@ -111,6 +153,7 @@
     .destination_clk   (clk),
     .destination_clear (main_clear),
     .destination_valid (snapshot_request),
+    .destination_busy  (snapshot_request_seen),
     .destination_data  ()
   );
 
@@ -126,6 +169,7 @@
     .destination_clk   (hclk),
     .destination_clear (fabric_clear),
     .destination_valid (snapshot_valid),
+    .destination_busy  (),
     .destination_data  (snapshot_data)
   );
 
--- a/rtl/oc_handshake.sv
+++ b/rtl/oc_handshake.sv
@@ -10,6 +10,7 @@
   input  logic             destination_clk,
   input  logic             destination_clear,
   output logic             destination_valid,
+  output logic             destination_busy,
   output logic [WIDTH-1:0] destination_data
 );
 
@@ -32,8 +33,9 @@
 
   // a clear from the other domain leaves a raised request up until its acknowledge is seen, because dropping it
   // early would let that late acknowledge complete the next request, or change held_data while it is captured.
-  // the source domain's own reset drops it at once, which is safe because that reset's minimum length and the
-  // wait for the first send after it outlast the acknowledge of the dropped request
+  // source_reset drops it at once. That is safe for the source domain's own reset, whose minimum length and the
+  // wait for the first send after it outlast the acknowledge of the dropped request, and for a clear that keeps the
+  // destination closed until request_seen has fallen (destination_busy), as the 1.2 GHz grade's closure does
   always_ff @(posedge source_clk) begin
     if (source_reset)
       request <= 1'b0;
@@ -62,6 +64,7 @@
   end
 
   assign destination_valid = request_seen & ~request_handled & ~destination_clear;
+  assign destination_busy = request_seen;
 
   always_ff @(posedge destination_clk) begin
     if (destination_valid)

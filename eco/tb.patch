diff --git a/tb/oc_ahb.svh b/tb/oc_ahb.svh
index 20b86c3..8fd4d4c 100644
--- a/tb/oc_ahb.svh
+++ b/tb/oc_ahb.svh
@@ -46,11 +46,13 @@
   int ahb_done_tag = 0;
   logic [31:0] ahb_rdata [int];
   int ahb_waits [int];
+  real ahb_done_t [int];
   bit ahb_judge = 1'b0;
   bit hrs_prev = 1'b0;
   int ahb_reads = 0;
   int ahb_writes = 0;
   bit id_learn = 1'b0;
+  real hclk_edge_t = 0.0;
 
   // events behind STATUS and the wait states
   real ctrl_evt_t = -1.0e9;
@@ -59,9 +61,11 @@
 
   assign ahb_hready = dp_ours ? ahb_hreadyout : other_ready;
 
+  // a fabric reset also closes the crossings, so the main domain counts as up once the fabric has seen
+  // them open again, within 4 clk and 3 hclk cycles of the rise of hresetn
   function automatic bit main_stable_up(real now);
     return rst_n === 1'b1 && hresetn === 1'b1 && now - rst_change_t >= 3.0 * period_ns + 8.0 * hperiod_ns
-      && now - hrst_rise_t >= 4.0 * hperiod_ns;
+      && now - hrst_rise_t >= 4.0 * hperiod_ns + 5.0 * period_ns;
   endfunction
 
   function automatic bit main_deep_reset(real now);
@@ -86,7 +90,7 @@
     value = 32'h0;
     mask = 32'hFFFF_FFF8;
     if (now - rst_change_t >= 3.0 * period_ns + 8.0 * hperiod_ns && hresetn === 1'b1
-        && now - hrst_rise_t >= 4.0 * hperiod_ns) begin
+        && now - hrst_rise_t >= 4.0 * hperiod_ns + 5.0 * period_ns) begin
       mask[0] = 1'b1;
       value[0] = rst_n;
     end
@@ -102,7 +106,7 @@
     end
 
     // deep in a main reset the snapshot is abandoned and CTRL waits to be sent
-    if (main_deep_reset(now) && hresetn === 1'b1 && now - hrst_rise_t >= 4.0 * hperiod_ns) begin
+    if (main_deep_reset(now) && hresetn === 1'b1 && now - hrst_rise_t >= 4.0 * hperiod_ns + 5.0 * period_ns) begin
       mask[2:1] = 2'b11;
       value[2:1] = 2'b10;
     end
@@ -187,6 +191,9 @@
         snap_start();
         snap_evt_t = now;
         snap_done_h = hcyc;
+      end else if (mstate == M_IN || mstate == M_LEAVE) begin
+        // the main domain is in reset, so the fabric drops this snapshot or abandons it on seeing the reset
+        snap_evt_t = now;
       end else if (!main_deep_reset(now)) begin
         snap_start();
         snap_abandon();
@@ -196,7 +203,10 @@
   endtask
 
   task automatic complete_dp(bit hrs);
-    if (dp.tag != 0) ahb_waits[dp.tag] = dp_waits;
+    if (dp.tag != 0) begin
+      ahb_waits[dp.tag] = dp_waits;
+      ahb_done_t[dp.tag] = $realtime;
+    end
     if (dp_ours && dp_taken) begin
       if (dp.write) begin
         ahb_writes++;
@@ -289,6 +299,7 @@
 
   always @(posedge hclk) begin
     hcyc = hcyc + 1;
+    hclk_edge_t = $realtime;
     ahb_sample();
   end
 
diff --git a/tb/oc_late_sync.sv b/tb/oc_late_sync.sv
new file mode 100644
index 0000000..467a43a
--- /dev/null
+++ b/tb/oc_late_sync.sv
@@ -0,0 +1,113 @@
+`timescale 1ns/1ps
+
+package oc_late_sync_pkg;
+
+  int instances = 0;
+  int late_total = 0;
+  int percent = 0;
+
+endpackage
+
+// a first stage that has just taken a new value is held at its old value until the falling edge,
+// so q follows one clk edge late, as after a late resolution. force leaves the design as it is
+module oc_late_sync #(
+  parameter int WIDTH = 1
+) (
+  input logic             clk,
+  input logic [WIDTH-1:0] first_stage
+);
+
+  int percent = 0;
+  bit verbose = 1'b0;
+  int seed = 1;
+  longint unsigned path_hash = 64'hCBF2_9CE4_8422_2325;
+  string path;
+  int transitions = 0;
+  int late = 0;
+
+  logic [WIDTH-1:0] previous;
+  logic [WIDTH-1:0] kept;
+  logic [WIDTH-1:0] late_bits;
+  bit resolving = 1'b0;
+  bit resolve_next = 1'b0;
+
+  function automatic longint unsigned mix(longint unsigned x);
+    x = x ^ (x >> 30);
+    x = x * 64'hBF58_476D_1CE4_E5B9;
+    x = x ^ (x >> 27);
+    x = x * 64'h94D0_49BB_1331_11EB;
+    x = x ^ (x >> 31);
+    return x;
+  endfunction
+
+  function automatic bit draw(int count, int bit_no);
+    longint unsigned h;
+    h = mix(path_hash ^ mix(longint'(seed) * 64'h9E37_79B9_7F4A_7C15));
+    h = mix(h ^ (longint'(count) << 8) ^ longint'(bit_no));
+    return int'(h % 100) < percent;
+  endfunction
+
+  initial begin
+    path = $sformatf("%m");
+    for (int i = 0; i < path.len(); i++) begin
+      path_hash = path_hash ^ longint'(path[i]);
+      path_hash = path_hash * 64'h0000_0100_0000_01B3;
+    end
+    void'($value$plusargs("seed=%d", seed));
+    if (!$value$plusargs("late_sync=%d", percent)) percent = 0;
+    if (percent < 0) percent = 0;
+    if (percent > 100) percent = 100;
+    verbose = $test$plusargs("late_sync_verbose");
+    oc_late_sync_pkg::percent = percent;
+    oc_late_sync_pkg::instances++;
+  end
+
+  // the edge after a hold resolves the held transition and draws nothing
+  initial
+    forever begin
+      @(posedge clk);
+      previous = first_stage;
+      resolving = resolve_next;
+      resolve_next = 1'b0;
+      @(first_stage or negedge clk);
+      if (clk === 1'b1 && !resolving && percent > 0 && first_stage !== previous
+          && !$isunknown(previous) && !$isunknown(first_stage)) begin
+        transitions++;
+        late_bits = '0;
+        for (int b = 0; b < WIDTH; b++)
+          if (first_stage[b] !== previous[b] && draw(transitions, b)) late_bits[b] = 1'b1;
+        if (late_bits != '0) begin
+          kept = (first_stage & ~late_bits) | (previous & late_bits);
+          late++;
+          oc_late_sync_pkg::late_total++;
+          if (verbose)
+            $display("LATE SYNC %s at %0.3f ns: first_stage held at %b for one cycle, transition %0d",
+                     path, $realtime, kept, transitions);
+          force oc_sync.first_stage = kept;
+          @(negedge clk);
+          release oc_sync.first_stage;
+          resolve_next = 1'b1;
+        end
+      end
+    end
+
+endmodule
+
+module oc_late_sync_check;
+
+  initial begin
+    #(0.01);
+    if (oc_late_sync_pkg::instances == 0) begin
+      $display("LATE SYNC ERROR: the bind matched no oc_sync instance");
+      $fatal(1, "the bind matched no oc_sync instance");
+    end
+  end
+
+  final
+    $display("LATE SYNC SUMMARY: %0d late resolutions in %0d synchronizers at %0d%%",
+             oc_late_sync_pkg::late_total, oc_late_sync_pkg::instances, oc_late_sync_pkg::percent);
+
+endmodule
+
+bind oc_sync oc_late_sync #(.WIDTH(WIDTH)) u_late_sync (.clk(clk), .first_stage(first_stage));
+bind lillebaelt_oc_tb oc_late_sync_check u_late_sync_check ();
diff --git a/tb/oc_main.svh b/tb/oc_main.svh
index 7c36a01..7fe7186 100644
--- a/tb/oc_main.svh
+++ b/tb/oc_main.svh
@@ -203,6 +203,8 @@
   int first_wb_after_reset = -1;
   int first_req_after_reset = -1;
   int first_ready_after_reset = -1;
+  real first_ready_t = 0.0;
+  real clk_edge_t = 0.0;
 
   // rst_n and hresetn as driven
   real rst_change_t = 0.0;
@@ -318,7 +320,10 @@
     bit must_high;
     now = $realtime;
     in_fabric_reset = hresetn !== 1'b1 || now < hrst_rise_t + fabric_settle_ns();
-    if (req_ready === 1'b1 && first_ready_after_reset < 0) first_ready_after_reset = cyc;
+    if (req_ready === 1'b1 && first_ready_after_reset < 0) begin
+      first_ready_after_reset = cyc;
+      first_ready_t = now;
+    end
     if (req_ready === 1'b1 && !in_fabric_reset) rr_up = 1'b1;
     if (req_ready === 1'b0 && now > hrst_fall_t) rr_need_low = 1'b0;
     if (hresetn !== 1'b1 && now >= hrst_fall_t + fabric_settle_ns() && req_ready !== 1'b0)
@@ -437,5 +442,6 @@
 
   always @(posedge clk) begin
     cyc = cyc + 1;
+    clk_edge_t = $realtime;
     main_sample();
   end
diff --git a/tb/oc_tests.svh b/tb/oc_tests.svh
index 31b4346..266cced 100644
--- a/tb/oc_tests.svh
+++ b/tb/oc_tests.svh
@@ -1023,12 +1023,276 @@
     after_reset_check();
   endtask
 
+  // minimum main resets with a write placed in a chosen hclk cycle around the reset's start or end
+  real min_fall_t = 0.0;
+  real min_rise_t = 0.0;
+  int min_status_tags [$];
+  int min_rounds = 0;
+
+  function automatic real hclk_edge_after(real t);
+    return hclk_edge_t + hperiod_ns * ($floor((t - hclk_edge_t) / hperiod_ns) + 1.0);
+  endfunction
+
+  function automatic bit near_edge(real t, real last_edge, real period);
+    real x;
+    x = t - last_edge;
+    x = x - period * $floor(x / period);
+    return x < 0.05 || x > period - 0.05;
+  endfunction
+
+  // rst_n falls about eight hclk cycles ahead, away from every clock edge, at a phase drawn from the seed
+  task automatic min_reset_plan();
+    real base;
+    real frac;
+    base = hclk_edge_after($realtime + 0.5) + 7.0 * hperiod_ns;
+    frac = 0.1 + (hperiod_ns - 0.2) * real'(pick(rand_test(), 1000)) / 1000.0;
+    min_fall_t = base + frac;
+    while (near_edge(min_fall_t, clk_edge_t, period_ns) || near_edge(min_fall_t + 8.0 * period_ns, clk_edge_t, period_ns)
+           || near_edge(min_fall_t, hclk_edge_t, hperiod_ns) || near_edge(min_fall_t + 8.0 * period_ns, hclk_edge_t, hperiod_ns)) begin
+      frac = frac + 0.07;
+      if (frac > hperiod_ns - 0.1) frac = frac - (hperiod_ns - 0.2);
+      min_fall_t = base + frac;
+    end
+    min_rise_t = min_fall_t + 8.0 * period_ns;
+  endtask
+
+  // hclk edge that ends a data phase rel edges after the first hclk edge after rst_n falls or rises
+  function automatic real write_end_t(bit at_end, int rel);
+    return hclk_edge_after(at_end ? min_rise_t : min_fall_t) + real'(rel) * hperiod_ns;
+  endfunction
+
+  task automatic min_reset_drive();
+    #(min_fall_t - $realtime);
+    rst_n = 1'b0;
+    rst_change_t = $realtime;
+    #(8.0 * period_ns);
+    rst_n = 1'b1;
+    rst_change_t = $realtime;
+  endtask
+
+  // a transfer posted half a ns after an hclk edge is driven at the next one, so its data phase
+  // ends three edges after the posting edge
+  task automatic post_write_at(real end_t, logic [11:0] addr, logic [31:0] data, output int tag);
+    if (end_t - 3.0 * hperiod_ns + 0.5 > $realtime) #(end_t - 3.0 * hperiod_ns + 0.5 - $realtime);
+    tag = ahb_post(1'b1, 2'b10, 1'b1, addr, data);
+  endtask
+
+  task automatic post_status_reads(int count);
+    min_status_tags.delete();
+    for (int i = 0; i < count; i++) min_status_tags.push_back(ahb_post(1'b1, 2'b10, 1'b0, A_STATUS, 32'h0));
+  endtask
+
+  // the copy that raises req_ready is sent once the fabric sees the main domain out of reset, and
+  // needs a clk edge to arrive, so req_ready is first seen high more than one clk cycle after the
+  // last STATUS read that showed the main domain in reset
+  task automatic check_ready_after_status();
+    real last_low;
+    int tag;
+    last_low = -1.0;
+    foreach (min_status_tags[i]) begin
+      tag = min_status_tags[i];
+      if (!ahb_done_t.exists(tag)) miss($sformatf("STATUS read %0d of a minimum reset never completed", i));
+      else if (ahb_done_t[tag] > min_fall_t && ahb_rdata[tag][0] === 1'b0 && ahb_done_t[tag] > last_low)
+        last_low = ahb_done_t[tag];
+    end
+    if (first_ready_after_reset < 0) miss("req_ready did not rise after a minimum main reset");
+    else if (last_low > 0.0 && first_ready_t <= last_low + period_ns)
+      miss($sformatf("req_ready seen high at %0.3f ns (clk edge %0d), but STATUS read at %0.3f ns still showed the main domain in reset, so no CTRL copy sent after the reset can have arrived",
+                     first_ready_t, first_ready_after_reset, last_low));
+  endtask
+
+  // where a round with misses placed its reset and writes
+  task automatic min_round_note(int errors_before, string what, real first_t, real last_t);
+    if (errors > errors_before)
+      $display("MINIMUM RESET %s: rst_n low from %0.3f to %0.3f ns, R0 clk edge %0d, R1 clk edge %0d, writes ended at %0.3f and %0.3f ns, %0d misses",
+               what, min_fall_t, min_rise_t, edge_r0, edge_r1, first_t, last_t, errors - errors_before);
+  endtask
+
+  task automatic min_reset_requests(int variant);
+    req_item_t it;
+    if (variant == 1) begin
+      it = free_item(1, 2 + 8 * pick(rand_test(), 4), pick(rand_test(), 4), pick(rand_test(), 2));
+      it.lat = 4;
+      it.predicted = 1'b1;
+      req_q.push_back(it);
+    end else
+      for (int i = 0; i < 6; i++) push_free(i % 4, i % 4 + 8 * (1 + pick(rand_test(), 4)));
+  endtask
+
+  // CTRL first, then last, the later one written at rel around the reset's start (back to back) or
+  // end. Variant 0 turns counting off with the last write, so nothing counts after the reset.
+  // Variant 1 enables the collectors only with the last write, so the first request after the
+  // reset has the plain latency
+  task automatic min_reset_ctrl_round(bit at_end, int rel, int variant);
+    logic [31:0] first;
+    logic [31:0] last;
+    int tag_first;
+    int tag_last;
+    real first_end_t;
+    real last_end_t;
+    bit last_in_reset;
+    bit last_done;
+    int errors_before;
+    last_done = 1'b0;
+    wait_quiet();
+    status_wait(32'h6);
+    first = variant == 0 ? 32'h1 | full_mask() : 32'h1;
+    last = variant == 0 ? full_mask() : 32'h1 | full_mask();
+    errors_before = errors;
+    min_reset_plan();
+
+    // at the end, the first write goes out in the cycles where the fabric is about to see the reset
+    if (at_end) begin
+      last_end_t = write_end_t(1'b1, rel);
+      first_end_t = write_end_t(1'b0, pick(rand_test(), 3));
+      if (first_end_t > last_end_t - hperiod_ns) first_end_t = last_end_t - hperiod_ns;
+    end else first_end_t = write_end_t(1'b0, rel);
+    fork
+      min_reset_drive();
+      begin
+        post_write_at(first_end_t, A_CTRL, first, tag_first);
+        if (at_end) post_write_at(last_end_t, A_CTRL, last, tag_last);
+        else tag_last = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, last);
+        post_status_reads(20);
+        ahb_wait(tag_last);
+        last_in_reset = mstate != M_UP || $realtime < min_rise_t;
+        last_done = 1'b1;
+        ahb_wait(min_status_tags[19]);
+      end
+      begin
+        wait (mstate == M_IN);
+        if (variant == 0) min_reset_requests(0);
+        else begin
+          // the plain latency holds only if the last write is the one sent after the reset
+          wait (last_done);
+          if (last_in_reset) min_reset_requests(1);
+          else push_free(1, 2);
+        end
+      end
+    join
+    wait_ready();
+    wait_quiet();
+    check_ready_after_status();
+    snapshot_check();
+    min_round_note(errors_before, $sformatf("CTRL 0x%08h then 0x%08h, the %s write %0d hclk edges from the reset's %s",
+                                            first, last, at_end ? "second" : "first", rel, at_end ? "end" : "start"),
+                   ahb_done_t[tag_first], ahb_done_t[tag_last]);
+    ctrl_set(32'h1 | full_mask());
+    min_rounds++;
+  endtask
+
+  // counter reads after a minimum reset with a SNAPSHOT write near it: the snapshot registers hold
+  // the snapshot before the write (old), the write's copy if it completed before the reset (new), or
+  // the cleared counters if a later write completed after the reset
+  function automatic int snapshot_choice(logic [31:0] values [13], longint old_val [13], longint new_val [13], bit zero_ok);
+    bit is_old;
+    bit is_new;
+    bit is_zero;
+    is_old = 1'b1;
+    is_new = 1'b1;
+    is_zero = zero_ok;
+    for (int i = 0; i < 13; i++) begin
+      if (values[i] !== 32'(old_val[i])) is_old = 1'b0;
+      if (values[i] !== 32'(new_val[i])) is_new = 1'b0;
+      if (values[i] !== 32'h0) is_zero = 1'b0;
+    end
+    if (is_old) return 0;
+    if (is_new) return 1;
+    if (is_zero) return 2;
+    return -1;
+  endfunction
+
+  task automatic min_reset_snapshot_round(bit at_end, int rel);
+    longint old_val [13];
+    longint new_val [13];
+    logic [31:0] values [13];
+    int choice;
+    int first_choice;
+    int tag;
+    int tag_end;
+    real first_end_t;
+    real last_end_t;
+    string names [3];
+    int errors_before;
+    names[0] = "old";
+    names[1] = "new";
+    names[2] = "cleared";
+    first_choice = -1;
+    if (!sets_known || !conf_known) ctrl_set(32'h3 | full_mask());
+    if (ctrl_model[1:0] !== 2'b01) ctrl_set(32'h1 | full_mask());
+    counter_traffic(1);
+    snapshot_check();
+    for (int i = 0; i < 13; i++) old_val[i] = snap_val[i];
+    counter_traffic(1 + pick(rand_test(), 2));
+    wait_quiet();
+    for (int i = 0; i < 13; i++) new_val[i] = cnt[i];
+    if (!sets_known || !conf_known) miss("counters not known before a minimum reset in mid-snapshot");
+    errors_before = errors;
+    min_reset_plan();
+    if (at_end) begin
+      last_end_t = write_end_t(1'b1, rel);
+      first_end_t = write_end_t(1'b0, pick(rand_test(), 3));
+      if (first_end_t > last_end_t - hperiod_ns) first_end_t = last_end_t - hperiod_ns;
+    end else first_end_t = write_end_t(1'b0, rel);
+    fork
+      min_reset_drive();
+      begin
+        post_write_at(first_end_t, A_SNAPSHOT, rand_ahb(), tag);
+        if (at_end) post_write_at(last_end_t, A_SNAPSHOT, rand_ahb(), tag_end);
+        post_status_reads(20);
+        ahb_wait(min_status_tags[19]);
+      end
+    join
+    wait_ready();
+    check_ready_after_status();
+
+    // the same choice in two passes, the second after the snapshot crossings have settled
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) begin
+        status_wait(32'h2);
+        ticks(40);
+      end
+      for (int i = 0; i < 13; i++) ahb_read(counter_addr(i), values[i]);
+      choice = snapshot_choice(values, old_val, new_val, at_end);
+      if (choice < 0)
+        miss($sformatf("SETS 0x%08h after a minimum reset with a SNAPSHOT write %0d hclk cycles from its %s: the snapshot registers hold neither the last completed snapshot (SETS 0x%08h) nor the copy of the write before the reset (0x%08h)%s",
+                       values[12], rel, at_end ? "end" : "start", 32'(old_val[12]), 32'(new_val[12]),
+                       at_end ? " nor the cleared counters" : ""));
+      else if (pass == 0) first_choice = choice;
+      else if (first_choice >= 0 && choice != first_choice)
+        miss($sformatf("snapshot registers changed from the %s snapshot to the %s one with no SNAPSHOT written after a minimum reset",
+                       names[first_choice], names[choice]));
+    end
+    min_round_note(errors_before, $sformatf("SNAPSHOT, the %s write %0d hclk edges from the reset's %s",
+                                            at_end ? "second" : "first", rel, at_end ? "end" : "start"),
+                   ahb_done_t[tag], at_end ? ahb_done_t[tag_end] : ahb_done_t[tag]);
+    counter_traffic(1);
+    snapshot_check();
+    min_rounds++;
+  endtask
+
+  task automatic reset_min_sweeps();
+    for (int rel = -4; rel <= 4; rel++) min_reset_ctrl_round(1'b0, rel, 0);
+    for (int rel = -4; rel <= 4; rel++) min_reset_ctrl_round(1'b0, rel, 1);
+    for (int rel = -3; rel <= 4; rel++) min_reset_ctrl_round(1'b1, rel, (rel + 4) % 2);
+    for (int rel = -4; rel <= 4; rel++) min_reset_snapshot_round(1'b0, rel);
+    for (int rel = -3; rel <= 4; rel++) min_reset_snapshot_round(1'b1, rel);
+  endtask
+
+  task automatic test_reset_min();
+    max_cycles = 18000;
+    fill(0, 5);
+    reset_min_sweeps();
+    summary = $sformatf("%0d main resets of the minimum length with a CTRL or SNAPSHOT write in each hclk cycle around the reset's start and end, %0d sets checked",
+                        min_rounds, sets_checked);
+  endtask
+
   task automatic test_reset_main();
     logic [31:0] value;
     logic [31:0] values [4];
     int tag;
     int tags [2];
-    max_cycles = 14000;
+    max_cycles = 32000;
     fill(0, 5);
     pool_first = 0;
     pool_size = 48;
@@ -1092,11 +1356,13 @@
       if (ctrl_model[0] !== 1'b1) ctrl_set(32'h1 | full_mask());
     end
 
+    reset_min_sweeps();
+
     // dispatch order after a main reset
     main_reset(8);
     wait_ready();
     start_pointer_check();
-    summary = $sformatf("%0d main resets: in traffic with every port offered in every cycle, at the minimum length, in every cycle of a CTRL copy and of a snapshot, dispatch start after reset, %0d sets checked, %0d lost to resets",
+    summary = $sformatf("%0d main resets: in traffic with every port offered in every cycle, at the minimum length, in every cycle of a CTRL copy and of a snapshot, with a CTRL or SNAPSHOT write in each hclk cycle around the start and end of a minimum reset, dispatch start after reset, %0d sets checked, %0d lost to resets",
                         main_resets, sets_checked, lost_total);
   endtask
 
@@ -1275,6 +1541,7 @@
       "reset_main": test_reset_main();
       "reset_fabric": test_reset_fabric();
       "reset_both": test_reset_both();
+      "reset_min": test_reset_min();
       "workload": test_workload();
       default: miss({"unknown test ", test_name});
     endcase

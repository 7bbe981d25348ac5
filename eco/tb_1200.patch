--- a/tb/lillebaelt_oc_tb.sv
+++ b/tb/lillebaelt_oc_tb.sv
@@ -53,6 +53,9 @@
   string summary = "";
   bit finished = 1'b0;
 
+  // ID[15:8] of the part and release under test, as +id_revision=17 or +id_revision=0x11
+  logic [7:0] id_revision = 8'h01;
+
   longint unsigned rng_main = 64'h0;
   longint unsigned rng_ahb = 64'h0;
   longint unsigned rng_test = 64'h0;
@@ -128,6 +131,31 @@
       finish_run();
     end
   end
+
+  function automatic bit parse_byte(string text, output logic [7:0] value);
+    int number;
+    bit hex;
+    hex = text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X");
+    if (hex) text = text.substr(2, text.len() - 1);
+    if (text.len() == 0) return 1'b0;
+    for (int i = 0; i < text.len(); i++) begin
+      byte c;
+      c = text[i];
+      if (!(c >= "0" && c <= "9") && !(hex && ((c >= "a" && c <= "f") || (c >= "A" && c <= "F")))) return 1'b0;
+    end
+    number = hex ? text.atohex() : text.atoi();
+    if (number > 255) return 1'b0;
+    value = 8'(number);
+    return 1'b1;
+  endfunction
+
+  initial begin
+    string text;
+    if ($value$plusargs("id_revision=%s", text) && !parse_byte(text, id_revision)) begin
+      miss({"+id_revision=", text, " is not a byte"});
+      finish_run();
+    end
+  end
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
--- a/tb/oc_ahb.svh
+++ b/tb/oc_ahb.svh
@@ -157,7 +157,7 @@
         ctrl_model = ctrl_reset();
       end
       id_learn = 1'b0;
-      value = {16'h4F43, 8'h01, 8'(ncoll)};
+      value = {16'h4F43, id_revision, 8'(ncoll)};
     end
     else if (addr[11:2] == A_CTRL[11:2]) value = ctrl_model;
     else if (addr[11:2] == A_STATUS[11:2]) status_expect(now, value, mask);
@@ -178,6 +178,12 @@
     now = $realtime;
     if (addr[11:2] == A_CTRL[11:2]) begin
       ctrl_model = data & ctrl_bits();
+      // a write that completes before the main domain's drop of a fabric reset is due still follows that drop
+      if (fab_drop_pending) begin
+        fab_drop_pending = 1'b0;
+        cnt_mode = CM_OFF;
+        ctrl_pending.delete();
+      end
       if (mstate == M_IN || mstate == M_LEAVE) begin
         cnt_mode = mode_of(ctrl_model);
         ctrl_pending.delete();
@@ -222,6 +228,13 @@
     end
   endtask
 
+  function automatic string data_phase_text();
+    if (!dp_on) return "no transfer";
+    if (!dp.sel) return $sformatf("another slave's transfer to 0x%03h", dp.addr);
+    if (!dp.trans[1]) return $sformatf("%s transfer to 0x%03h", dp.trans[0] ? "a BUSY" : "an IDLE", dp.addr);
+    return $sformatf("a %s 0x%03h", dp.write ? "write to" : "read of", dp.addr);
+  endfunction
+
   task automatic ahb_sample();
     bit hr;
     bit hrs;
@@ -240,6 +253,12 @@
         if (ahb_hrdata !== 32'h0) miss($sformatf("ahb_hrdata 0x%08h while hresetn is low", ahb_hrdata));
       end else if (!held_write && ahb_hreadyout !== 1'b1)
         miss($sformatf("ahb_hreadyout low outside a CTRL or SNAPSHOT write (data phase of 0x%03h)", dp.addr));
+
+      // ahb_hrdata carries a register only in the data phase of a read that was taken
+      if (!hrs && hrs_prev && ahb_hrdata !== 32'h0)
+        miss($sformatf("ahb_hrdata 0x%08h while hresetn is low", ahb_hrdata));
+      else if (hrs && hrs_prev && !(dp_on && dp_ours && dp_taken && !dp.write) && ahb_hrdata !== 32'h0)
+        miss($sformatf("ahb_hrdata 0x%08h in the data phase of %s", ahb_hrdata, data_phase_text()));
     end
 
     if (dp_on) begin
--- a/tb/oc_tests.svh
+++ b/tb/oc_tests.svh
@@ -406,6 +406,42 @@
     fab_ready_t = hrst_rise_t + fabric_settle_ns() + 40.0 * period_ns;
   endtask
 
+  // hresetn low for low_edges hclk cycles with IDLE transfers to address 0 in its address phases, so that
+  // phase_word holds word 0 through the reset. The transfer given has its address phase rel hclk edges after
+  // the first edge with hresetn high
+  task automatic fabric_reset_post(int low_edges, int rel, bit write, logic [11:0] addr, logic [31:0] data, output int tag);
+    int idle_tag;
+    real due_t;
+    real address_t;
+    tag = -1;
+    fork
+      fabric_reset(low_edges);
+      begin
+        @(posedge hclk);
+        for (int k = 0; k <= low_edges - 1 + rel; k++) begin
+          if (k > 0) @(posedge hclk);
+          #(0.5);
+          if (k <= low_edges - 2) idle_tag = ahb_post(1'b1, 2'b00, 1'b0, A_ID, 32'h0);
+          else if (k == low_edges - 1 + rel) tag = ahb_post(1'b1, 2'b10, write, addr, data);
+        end
+      end
+      begin
+        @(posedge hclk);
+        #(0.05);
+        while (!(dp_on && dp.tag == tag)) begin
+          @(posedge hclk);
+          #(0.05);
+        end
+        address_t = hclk_edge_t;
+      end
+    join
+    due_t = hrst_rise_t - 0.3 + real'(rel + 1) * hperiod_ns;
+    if (address_t < due_t - 0.2 || address_t > due_t + 0.2)
+      miss($sformatf("transfer to 0x%03h meant for %0d hclk edges after the first with hresetn high had its address phase at %0.3f ns, not %0.3f",
+                     addr, rel, address_t, due_t));
+    ahb_wait(tag);
+  endtask
+
   // traffic
   int pool_first = 0;
   int pool_size = 16;
@@ -1443,10 +1479,167 @@
       after_reset_check();
       ctrl_set(32'h1 | full_mask());
     end
-    summary = $sformatf("fabric resets in traffic with AHB transfers in every cycle, at the minimum length, in every cycle of a CTRL copy, of a snapshot and of the first copy after a main reset, a request queued under an empty mask, %0d sets checked",
+
+    fabric_first_reads(3);
+    summary = $sformatf("fabric resets in traffic with AHB transfers in every cycle, at the minimum length, in every cycle of a CTRL copy, of a snapshot and of the first copy after a main reset, a request queued under an empty mask, every register read in the first cycle after a fabric reset, %0d sets checked",
                         sets_checked);
   endtask
 
+  // every register read in the first hclk cycle after hresetn rises, each followed by IDLE, BUSY and write
+  // data phases after an ID read
+  task automatic fabric_first_reads(int low_edges);
+    logic [11:0] addresses [$];
+    logic [31:0] value;
+    int tag;
+    addresses = '{A_ID, A_CTRL, A_STATUS, A_SNAPSHOT};
+    for (int i = 0; i < 13; i++) addresses.push_back(counter_addr(i));
+    foreach (addresses[i]) begin
+      ahb_read(A_ID, value);
+      fabric_reset_post(low_edges, 0, 1'b0, addresses[i], 32'h0, tag);
+      ahb_read(A_ID, value);
+      tag = ahb_post(1'b1, 2'b00, 1'b0, A_ID, 32'h0);
+      tag = ahb_post(1'b1, 2'b01, 1'b0, A_ID, 32'h0);
+      tag = ahb_post(1'b0, 2'b10, 1'b0, A_ID, 32'h0);
+      ahb_read(A_ID, value);
+      tag = ahb_post(1'b1, 2'b10, 1'b1, A_ID, rand_ahb());
+      tag = ahb_post(1'b1, 2'b00, 1'b1, A_ID, rand_ahb());
+      ahb_wait(tag);
+    end
+    wait_ready();
+    ctrl_set(32'h1 | full_mask());
+  endtask
+
+  // the mask and counter enable that the main domain acts on, once STATUS[2] is low: the gaps of a stream of
+  // eight sets on consecutive banks tell one collector from several, and SETS across it tells counting
+  int stale_acks = 0;
+
+  task automatic ctrl_in_force(logic [31:0] expected, logic [31:0] withdrawn, string where);
+    logic [31:0] sets_before;
+    logic [31:0] sets_after;
+    logic [31:0] candidates [3];
+    string names [3];
+    bit single;
+    bit counting;
+    bit stale;
+    int gap;
+    int start;
+    int taken0;
+    int errors_before;
+    string acts;
+    req_item_t it;
+    errors_before = errors;
+    wait_ready();
+    while (!main_stable_up($realtime)) tick();
+    status_wait(32'h4);
+    snapshot_check();
+    ahb_read(A_SETS, sets_before);
+
+    wait_quiet();
+    fr_mode = FR_ON;
+    take_log.delete();
+    log_takes = 1'b1;
+    taken0 = taken_total;
+    for (int k = 0; k < 8; k++) begin
+      it = free_item(k + 8 * pick(rand_test(), 4), (k + 1) % 8 + 8 * pick(rand_test(), 4), pick(rand_test(), 4), pick(rand_test(), 2));
+      it.predicted = 1'b1;
+      req_q.push_back(it);
+    end
+    start = cyc;
+    while (taken_total - taken0 < 8 && cyc - start < 200) tick();
+    log_takes = 1'b0;
+    if (taken_total - taken0 < 8) begin
+      miss($sformatf("stream of eight sets not delivered %s", where));
+      finish_run();
+    end
+    gap = 100;
+    for (int i = 1; i < take_log.size(); i++)
+      if (take_log[i] - take_log[i - 1] < gap) gap = take_log[i] - take_log[i - 1];
+    single = gap >= 2;
+
+    candidates[0] = expected;
+    candidates[1] = ctrl_reset();
+    candidates[2] = withdrawn;
+    names[0] = "the value written";
+    names[1] = "the reset value";
+    names[2] = "the copy withdrawn by the reset";
+
+    // the stream gap is judged before the counters, whose reads the bench checks on its own
+    stale = single != (popcount3(expected[10:8] & full_mask()[10:8]) == 1);
+    if (stale) begin
+      acts = "";
+      for (int i = 1; i < 3; i++)
+        if (single == (popcount3(candidates[i][10:8] & full_mask()[10:8]) == 1) && acts == "")
+          acts = $sformatf(", as under 0x%08h, %s", candidates[i], names[i]);
+      miss($sformatf("stale acknowledge: STATUS[2] low %s with CTRL 0x%08h not in force, sets %0d cycles apart%s",
+                     where, expected, gap, acts));
+    end
+    snapshot_check();
+    ahb_read(A_SETS, sets_after);
+    counting = sets_after !== sets_before;
+    if (!stale && counting != (expected[1:0] == 2'b01)) begin
+      stale = 1'b1;
+      acts = "";
+      for (int i = 1; i < 3; i++)
+        if (single == (popcount3(candidates[i][10:8] & full_mask()[10:8]) == 1) && counting == (candidates[i][1:0] == 2'b01) && acts == "")
+          acts = $sformatf(", as under 0x%08h, %s", candidates[i], names[i]);
+      miss($sformatf("stale acknowledge: STATUS[2] low %s with CTRL 0x%08h not in force, SETS 0x%08h before eight sets and 0x%08h after%s",
+                     where, expected, sets_before, sets_after, acts));
+    end
+    if (stale) stale_acks++;
+    if (errors > errors_before)
+      $display("FABRIC RESET %s: hresetn low from %0.3f to %0.3f ns, %0d misses", where, hrst_fall_t, hrst_rise_t, errors - errors_before);
+  endtask
+
+  // CTRL written before and after fabric resets of the interface's minimum, 2 hclk and 4 clk cycles, unless
+  // +fabric_reset_ns gives another length. The first write is still in flight when hresetn falls, and the second
+  // meets the copy of the reset value at each hclk cycle after hresetn rises
+  task automatic test_reset_fabric_min();
+    real reset_ns;
+    int low_edges;
+    int rounds;
+    int tag;
+    logic [31:0] early_value;
+    logic [31:0] late_value;
+    string where;
+    max_cycles = 90000;
+    fill(0, 5);
+    reset_ns = 4.0 * period_ns > 2.0 * hperiod_ns ? 4.0 * period_ns : 2.0 * hperiod_ns;
+    void'($value$plusargs("fabric_reset_ns=%f", reset_ns));
+    low_edges = int'($ceil(reset_ns / hperiod_ns - 0.001));
+    if (low_edges < 1) low_edges = 1;
+    early_value = {21'b0, 3'(1), 8'b0};
+    late_value = 32'h1 | {21'b0, 3'(1 << (ncoll - 1)), 8'b0};
+    rounds = 0;
+    for (int variant = 0; variant < 2; variant++)
+      for (int rel = -1; rel < 10; rel++)
+        for (int pass = 0; pass < 3; pass++) begin
+          wait_quiet();
+          status_wait(32'h6);
+          ticks(pick(rand_test(), 8));
+          if (variant == 1) begin
+            tag = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, early_value);
+            ahb_wait(tag);
+            repeat (pick(rand_test(), 4)) htick();
+          end
+          if (rel < 0) begin
+            fabric_reset(low_edges);
+            where = "after a fabric reset with no CTRL write after it";
+            ctrl_in_force(ctrl_reset(), early_value, where);
+          end else begin
+            fabric_reset_post(low_edges, rel, 1'b1, A_CTRL, late_value, tag);
+            where = $sformatf("after CTRL written %0d hclk cycles after hresetn rose", rel);
+            ctrl_in_force(late_value, early_value, where);
+          end
+
+          // cleared counters keep a lost copy from showing again in every later round
+          ctrl_set(32'h3 | full_mask());
+          ctrl_set(32'h1 | full_mask());
+          rounds++;
+        end
+    summary = $sformatf("%0d fabric resets of %0d hclk cycles (%0.1f ns) at clk %0.3f ns with CTRL written before and after them, %0d stale acknowledges, %0d sets checked",
+                        rounds, low_edges, real'(low_edges) * hperiod_ns, period_ns, stale_acks, sets_checked);
+  endtask
+
   task automatic test_reset_both();
     int tag;
     max_cycles = 12000;
@@ -1542,6 +1735,7 @@
       "reset_fabric": test_reset_fabric();
       "reset_both": test_reset_both();
       "reset_min": test_reset_min();
+      "reset_fabric_min": test_reset_fabric_min();
       "workload": test_workload();
       default: miss({"unknown test ", test_name});
     endcase

--- a/rtl/oc_ahb_regs.sv
+++ b/rtl/oc_ahb_regs.sv
@@ -155,7 +155,7 @@
       WORD_CTRL:
         read_value = {21'd0, 3'(collector_mask), 6'd0, counter_clear, counter_enable};
       WORD_STATUS:
-        read_value = {29'd0, ctrl_dirty | ctrl_busy, snapshot_wait, ~main_reset_seen};
+        read_value = {29'd0, ctrl_dirty | ctrl_busy | main_reset_seen, snapshot_wait, ~main_reset_seen};
       default:
         for (int index = 0; index < NUM_COUNTERS; index++) begin
           if (snapshot_loaded & (phase_word == WORD_COUNTERS + 10'(index)))

--- a/rtl/oc_ahb_regs.sv
+++ b/rtl/oc_ahb_regs.sv
@@ -151,7 +151,7 @@
     read_value = '0;
     case (phase_word)
       WORD_ID:
-        read_value = {16'h4F43, ID_REVISION, 8'(NUM_COLLECTORS)};
+        read_value = {16'h4F43, 8'h11, 8'(NUM_COLLECTORS)};
       WORD_CTRL:
         read_value = {21'd0, 3'(collector_mask), 6'd0, counter_clear, counter_enable};
       WORD_STATUS:

--- a/rtl/bank/ptf_bank_threshold.sv
+++ b/rtl/bank/ptf_bank_threshold.sv
@@ -282,12 +282,21 @@
   /* verilator lint_on UNUSEDSIGNAL */
   logic [SCALED_W-1:0]  scaled_q;
   logic [SCALED_W:0]    total;
+  logic [THR_W-1:0]     threshold_wanted;
   logic [THR_W-1:0]     threshold_next;
 
   assign product = PRODUCT_W'(partial_low) + {partial_high, {HALF_GAIN_W{1'b0}}};
   assign total   = {1'b0, scaled_q} + (SCALED_W+1)'(offset_aligned);
 
-  assign threshold_next = (total > (SCALED_W+1)'((1 << THR_W) - 1)) ? {THR_W{1'b1}} : total[THR_W-1:0];
+  assign threshold_wanted = (total > (SCALED_W+1)'((1 << THR_W) - 1)) ? {THR_W{1'b1}} : total[THR_W-1:0];
+
+  // No threshold lies above the largest sum that the window counts allow,
+  // so the cells of a group with every count full always meet it
+  assign threshold_next = (threshold_wanted > THR_W'(SUM_MAX)) ? THR_W'(SUM_MAX) : threshold_wanted;
+
+  // The change flag compares the wanted value, which keeps the limit off its
+  // path. While the limit acts, the flag stays set and the neighborhood
+  // flags reload every cycle, at a cost in power only.
 
   // Settings are sampled on the free clock, since their ports reach a
   // register first. Each later stage loads only when a register that it
@@ -308,7 +317,7 @@
     apply_loaded      <= apply_enable;
     product_loaded    <= product_enable;
     scaled_loaded     <= product_loaded;
-    threshold_changed <= threshold_next != threshold;
+    threshold_changed <= threshold_wanted != threshold;
   end
 
   assign product_enable = setting_loaded | apply_loaded | !rst_n;

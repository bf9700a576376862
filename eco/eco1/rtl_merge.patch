--- a/rtl/merge/ptf_merge.sv
+++ b/rtl/merge/ptf_merge.sv
@@ -14,10 +14,7 @@
   input  logic [3:0]                    cfg_trig_n,
   input  logic [14:0]                   cfg_window,
   input  logic [7:0]                    cfg_close,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // Read by nothing in this revision
   input  logic                          cfg_spare,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [15:0]                   sts_sent,
   output logic [15:0]                   sts_dropped,
   output logic                          sts_spare,
@@ -138,6 +135,8 @@
     .restart_first (restart_first),
     .restart_count (restart_count),
     .restart_need  (restart_need),
+    .spare         (cfg_spare),
+    .holdoff       (sts_spare),
     .store_photon  (store_photon),
     .store_first   (store_first),
     .store_count   (store_count),
@@ -241,10 +240,9 @@
   );
 
   // ------------------------------------------------------------------------
-  // Spare and scan
+  // Scan
   // ------------------------------------------------------------------------
 
-  assign sts_spare = 1'b0;
   assign scan_out = 2'b00;
 
 endmodule
--- a/rtl/merge/ptf_merge_trigger.sv
+++ b/rtl/merge/ptf_merge_trigger.sv
@@ -17,6 +17,8 @@
   input  logic [7:0][7:0]      restart_first,
   input  logic [7:0][3:0]      restart_count,
   input  logic [7:0][7:0]      restart_need,
+  input  logic                 spare,
+  output logic                 holdoff,
   output logic [7:0][25:0]     store_photon,
   output logic [2:0]           store_first,
   output logic [3:0]           store_count,
@@ -187,7 +189,9 @@
   // The held count reaches N before the first photon beyond the window
   assign opens_held = held_now & ((need_mask & ~e6_valid) == '0) & ((need_mask & beyond) == '0);
 
-  assign restart_lane = held_now ? first_beyond : {7'b0, idle_now & e6_valid[0]};
+  // A batch in a hold-off finds the state open or idle, never held, so
+  // keeping it from a restart out of idle is enough to keep it from opening.
+  assign restart_lane = held_now ? first_beyond : {7'b0, idle_now & e6_valid[0] & ~holdoff};
   assign restart = (restart_lane != '0) & ~opens_held;
 
   always_comb begin
@@ -254,6 +258,30 @@
   end
 
   // ------------------------------------------------------------------------
+  // Hold-off after an open
+  // ------------------------------------------------------------------------
+
+  // The flag of the next batch is set from this batch's open, so the loop
+  // reads a register alone. The count holds the batches that remain after
+  // the next one and reloads in every batch outside a hold-off.
+  logic [4:0] holdoff_count;
+  logic       holdoff_running;
+
+  assign holdoff_running = holdoff & (holdoff_count != '0);
+
+  always_ff @(posedge loop_clk) begin
+    if (!rst_n) begin
+      holdoff <= 1'b0;
+    end else begin
+      holdoff <= spare & (opening | holdoff_running);
+    end
+  end
+
+  always_ff @(posedge loop_clk) begin
+    holdoff_count <= holdoff ? holdoff_count - 5'd1 : 5'd31;
+  end
+
+  // ------------------------------------------------------------------------
   // E7 storage commands
   // ------------------------------------------------------------------------
 

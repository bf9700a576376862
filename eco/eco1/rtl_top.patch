--- a/rtl/top/ptf_ring.sv
+++ b/rtl/top/ptf_ring.sv
@@ -39,7 +39,8 @@
   input  logic [15:0] sts_mask_nw,
   input  logic [15:0] sts_mask_ne,
   input  logic [15:0] sts_mask_sw,
-  input  logic [15:0] sts_mask_se
+  input  logic [15:0] sts_mask_se,
+  input  logic        sts_holdoff
 );
 
   // ------------------------------------------------------------------------
@@ -59,6 +60,7 @@
   localparam logic [6:0] ADDR_MASK_NE        = 7'h15;
   localparam logic [6:0] ADDR_MASK_SW        = 7'h16;
   localparam logic [6:0] ADDR_MASK_SE        = 7'h17;
+  localparam logic [6:0] ADDR_TRIG_STATUS    = 7'h18;
 
   function automatic logic [15:0] register_value(input logic [6:0] address);
     case (address)
@@ -75,6 +77,7 @@
       ADDR_MASK_NE:        return sts_mask_ne;
       ADDR_MASK_SW:        return sts_mask_sw;
       ADDR_MASK_SE:        return sts_mask_se;
+      ADDR_TRIG_STATUS:    return {15'b0, sts_holdoff};
       default:             return 16'b0;
     endcase
   endfunction
--- a/rtl/top/ptf_top.sv
+++ b/rtl/top/ptf_top.sv
@@ -99,7 +99,7 @@
   localparam logic [14:0] WINDOW_RESET     = 15'd640;
 
   localparam int CONFIG_W = 54;
-  localparam int STATUS_W = 120;
+  localparam int STATUS_W = 121;
 
   localparam logic [CONFIG_W-1:0] CONFIG_RESET = {
     ENABLE_RESET,
@@ -136,6 +136,7 @@
   logic [15:0] ring_mask_ne;
   logic [15:0] ring_mask_sw;
   logic [15:0] ring_mask_se;
+  logic        ring_holdoff;
 
   ptf_ring #(
     .ENABLE_RESET     (ENABLE_RESET),
@@ -171,7 +172,8 @@
     .sts_mask_nw    (ring_mask_nw),
     .sts_mask_ne    (ring_mask_ne),
     .sts_mask_sw    (ring_mask_sw),
-    .sts_mask_se    (ring_mask_se)
+    .sts_mask_se    (ring_mask_se),
+    .sts_holdoff    (ring_holdoff)
   );
 
   // ------------------------------------------------------------------------
@@ -228,12 +230,15 @@
   logic [15:0] sts_mask_ne;
   logic [15:0] sts_mask_sw;
   logic [15:0] sts_mask_se;
+  logic        sts_spare;
 
+  // The hold-off bit is bit 120, so that the base bits keep their names
   ptf_status_crossing #(
     .WIDTH (STATUS_W)
   ) u_status_crossing (
     .clk         (clk),
-    .core_status ({sts_sent,
+    .core_status ({sts_spare,
+                   sts_sent,
                    sts_dropped,
                    sts_thr_nw,
                    sts_thr_ne,
@@ -245,7 +250,8 @@
                    sts_mask_se}),
     .ring_clk    (ring_clk),
     .ring_rst_n  (ring_logic_rst_n),
-    .ring_status ({ring_sent,
+    .ring_status ({ring_holdoff,
+                   ring_sent,
                    ring_dropped,
                    ring_thr_nw,
                    ring_thr_ne,
@@ -443,11 +449,6 @@
   // Merge
   // ------------------------------------------------------------------------
 
-  // sts_spare is kept for a later revision and read by nothing yet
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic sts_spare;
-  /* verilator lint_on UNUSEDSIGNAL */
-
   ptf_merge u_merge (
     .clk          (clk),
     .rst_n        (partition_rst_n),

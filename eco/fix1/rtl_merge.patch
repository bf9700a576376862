--- a/rtl/merge/ptf_merge_trigger.sv
+++ b/rtl/merge/ptf_merge_trigger.sv
@@ -49,6 +49,18 @@
     return ~since_first[15] & ~since_bound[15];
   endfunction
 
+  function automatic logic is_past_bound(
+    input logic [15:0] photon,
+    input logic [15:0] bound
+  );
+    // Only the sign bit is used
+    /* verilator lint_off UNUSEDSIGNAL */
+    logic [15:0] since_bound;
+    /* verilator lint_on UNUSEDSIGNAL */
+    since_bound = photon - bound;
+    return ~since_bound[15];
+  endfunction
+
   // ------------------------------------------------------------------------
   // Loop registers
   // ------------------------------------------------------------------------
@@ -65,6 +77,8 @@
   logic [6:0]      event_count;
   logic [15:0]     first_time;
   logic [15:0]     first_bound;
+  logic [7:0]      held_age;
+  logic            first_late;
 
   assign loop_clk = clk;
 
@@ -75,6 +89,11 @@
   // Flags of the incoming batch against every first time that the loop can
   // hold when the batch arrives: the one held now, or any lane of the batch
   // now in E6.
+  //
+  // From the 256th batch after the first, a photon can no longer be earlier
+  // than it, but one of the last batches of a long age can come 2**15 units
+  // or more after it. The held flag then reads the bound alone, so that such
+  // a photon counts as beyond and not as earlier than the first.
   logic [7:0]       e6_valid;
   logic [3:0]       e6_count;
   logic [7:0][25:0] e6_photon;
@@ -92,7 +111,8 @@
   always_comb begin
     for (int lane = 0; lane < 8; lane++) begin
       bound_next[lane] = batch_photon[lane][15:0] + {1'b0, window};
-      held_beyond_next[lane] = is_beyond(batch_photon[lane][15:0], first_time, first_bound);
+      held_beyond_next[lane] = first_late ? is_past_bound(batch_photon[lane][15:0], first_bound)
+                                          : is_beyond(batch_photon[lane][15:0], first_time, first_bound);
       for (int source = 0; source < 8; source++)
         lane_beyond_next[source][lane] = is_beyond(batch_photon[lane][15:0],
                                                    e6_photon[source][15:0],
@@ -239,12 +259,16 @@
       need_mask <= chosen_need;
       first_time <= chosen_time;
       first_bound <= chosen_bound;
+      held_age <= '0;
+      first_late <= 1'b0;
     end else if (held_continue) begin
       timer <= timer - 10'd1;
       held_source <= 1'b1;
       lane_source <= '0;
       held_count <= held_count + e6_count[2:0];
       need_mask <= need_mask >> e6_count;
+      held_age <= held_age + 8'd1;
+      first_late <= first_late | (held_age == 8'd253);
     end else if (open_now & ~full) begin
       timer <= timer - 10'd1;
       event_count <= open_total;

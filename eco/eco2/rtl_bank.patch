--- a/rtl/bank/ptf_bank.sv
+++ b/rtl/bank/ptf_bank.sv
@@ -73,6 +73,7 @@
   logic [THR_W-1:0]              threshold;
   logic                          threshold_changed;
   logic [CELLS-1:0]              pass;
+  logic [GROUPS-1:0]             mask_now;
 
   ptf_bank_intake u_intake (
     .clk        (clk),
@@ -121,6 +122,7 @@
     .scan_en           (scan_en),
     .entry_row         (entry_row),
     .entry_any         (entry_any),
+    .mask_now          (mask_now),
     .cfg_thr_offset    (cfg_thr_offset),
     .cfg_thr_gain      (cfg_thr_gain),
     .threshold         (threshold),
@@ -140,6 +142,7 @@
     .threshold_changed (threshold_changed),
     .mask_limit        (mask_limit_q),
     .pass              (pass),
+    .mask_now          (mask_now),
     .mask_in_use       (sts_mask)
   );
 
--- a/rtl/bank/ptf_bank_neighborhood.sv
+++ b/rtl/bank/ptf_bank_neighborhood.sv
@@ -18,6 +18,7 @@
   input  logic                          threshold_changed,
   input  logic [7:0]                    mask_limit,
   output logic [CELLS-1:0]              pass,
+  output logic [GROUPS-1:0]             mask_now,
   output logic [GROUPS-1:0]             mask_in_use
 );
 
@@ -116,7 +117,6 @@
   logic [GROUPS-1:0] row_sum_clk;
   logic [GROUPS-1:0] sum_clk;
   logic [GROUPS-1:0] flag_clk;
-  logic [GROUPS-1:0] mask_now;
   logic [CELLS-1:0]  above;
   logic [CELLS-1:0]  sum_nonzero;
 
--- a/rtl/bank/ptf_bank_threshold.sv
+++ b/rtl/bank/ptf_bank_threshold.sv
@@ -6,15 +6,16 @@
   import ptf_pkg::*;
   import ptf_bank_pkg::*;
 (
-  input  logic             clk,
-  input  logic             rst_n,
-  input  logic             scan_en,
-  input  logic [CELLS-1:0] entry_row,
-  input  logic             entry_any,
-  input  logic [THR_W-1:0] cfg_thr_offset,
-  input  logic [7:0]       cfg_thr_gain,
-  output logic [THR_W-1:0] threshold,
-  output logic             threshold_changed
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              scan_en,
+  input  logic [CELLS-1:0]  entry_row,
+  input  logic              entry_any,
+  input  logic [GROUPS-1:0] mask_now,
+  input  logic [THR_W-1:0]  cfg_thr_offset,
+  input  logic [7:0]        cfg_thr_gain,
+  output logic [THR_W-1:0]  threshold,
+  output logic              threshold_changed
 );
 
   // A row holds at most LANES set bits, so a group's activity fits in
@@ -155,6 +156,46 @@
   end
 
   // --------------------------------------------------------------------------
+  // Groups masked during the block
+  // --------------------------------------------------------------------------
+
+  // mask_now holds the mask of count cycle c in cycle c + 7, so the masks of
+  // a block arrive from its phase 4 to phase 3 of the next block. The record
+  // restarts in phase 4 and holds the whole block in the following phase 4,
+  // when the quarters load.
+  localparam logic [BLOCK_W-1:0] PHASE_RECORD = BLOCK_W'(4);
+
+  logic                 record_start;
+  logic [GROUPS-1:0]    masked_in_block_next;
+  logic [GROUPS-1:0]    masked_in_block_q;
+  logic                 all_masked_q;
+  logic [GROUPS-1:0]    left_out;
+  logic [AVERAGE_W-1:0] candidate [GROUPS];
+
+  assign record_start         = (phase == PHASE_RECORD);
+  assign masked_in_block_next = mask_now | (masked_in_block_q & {GROUPS{~record_start}});
+
+  // The all-masked test is registered from the next record. It then covers
+  // the same block as the record, and its 16-input AND stays off the path
+  // into the quarters.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      masked_in_block_q <= '0;
+      all_masked_q      <= 1'b0;
+    end else begin
+      masked_in_block_q <= masked_in_block_next;
+      all_masked_q      <= &masked_in_block_next;
+    end
+  end
+
+  // Recorded groups enter as zero, unless every group is recorded
+  assign left_out = masked_in_block_q & ~{GROUPS{all_masked_q}};
+
+  for (genvar group = 0; group < GROUPS; group++) begin : g_candidate
+    assign candidate[group] = average[group] & {AVERAGE_W{~left_out[group]}};
+  end
+
+  // --------------------------------------------------------------------------
   // Highest average, two levels a stage
   // --------------------------------------------------------------------------
 
@@ -167,8 +208,10 @@
   logic [AVERAGE_W-1:0] maximum_next;
   logic [AVERAGE_W-1:0] applied_maximum;
 
-  // The averages move only in phase 0, so two loads behind it suffice
-  assign maximum_enable = (phase == BLOCK_W'(1)) | (phase == BLOCK_W'(2)) | !rst_n;
+  // The quarters must load in phase 4, the one cycle in which the record
+  // holds the whole block. Their second load takes the new record's first
+  // cycle, but the maximum no longer reads them.
+  assign maximum_enable = (phase == PHASE_RECORD) | (phase == PHASE_RECORD + 1'b1) | !rst_n;
 
   ptf_clock_gate u_maximum_gate (
     .clk         (clk),
@@ -182,8 +225,8 @@
     logic [AVERAGE_W-1:0] pair_high;
     logic [AVERAGE_W-1:0] quarter_q;
 
-    assign pair_low  = (average[4*quarter+1] > average[4*quarter])   ? average[4*quarter+1] : average[4*quarter];
-    assign pair_high = (average[4*quarter+3] > average[4*quarter+2]) ? average[4*quarter+3] : average[4*quarter+2];
+    assign pair_low  = (candidate[4*quarter+1] > candidate[4*quarter])   ? candidate[4*quarter+1] : candidate[4*quarter];
+    assign pair_high = (candidate[4*quarter+3] > candidate[4*quarter+2]) ? candidate[4*quarter+3] : candidate[4*quarter+2];
 
     always_ff @(posedge maximum_clk) begin
       quarter_q <= (pair_high > pair_low) ? pair_high : pair_low;

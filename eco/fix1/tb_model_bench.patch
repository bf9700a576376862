--- a/tb/ptf_model.sv
+++ b/tb/ptf_model.sv
@@ -164,6 +164,7 @@
     trig_state_t     state;
     bit [15:0]       first_time;
     int              first_batch;
+    int              trigger_batch;
     int              held_count;
     bit [31:0]       held_list[$];
     int              open_batch;
@@ -473,6 +474,9 @@
     function bit beyond_window(bit [15:0] photon_time);
       bit [15:0] distance;
       distance = photon_time - first_time;
+      // From batch b + 256 the photon is read against F + W alone
+      if (trigger_batch >= first_batch + 256)
+        return 16'(distance - {1'b0, cfg.window}) < 16'h8000;
       return distance >= {1'b0, cfg.window} && distance < 16'h8000;
     endfunction
 
@@ -488,6 +492,7 @@
         state = TRIG_IDLE;
         held_list.delete();
       end
+      trigger_batch = batch;
       if (state == TRIG_OPEN && batch > open_batch + cfg.close_batches()) begin
         events[$].closed = 1;
         state = TRIG_IDLE;
--- a/tb/ptf_tb.sv
+++ b/tb/ptf_tb.sv
@@ -1489,6 +1489,62 @@
     if (model.events[$].photons[0][15:0] != 16'hFFF0 || model.events[$].photons[7][15:0] != 16'h0010)
       fail("bench", "model order across the timestamp wrap");
 
+    // Wide windows: OFFSET 0, GAIN 0 and LIMIT 0 pass every hit, N = 2.
+    // From batch b + 256 a photon is read against F + W alone, so one that
+    // comes 2**15 units or more after F is beyond, and so is one just
+    // before F.
+    configure(16'h000F, 16'h0000, 16'h0000, 16'h1002, 16'd32767);
+    trigger_case("W 32767, F + 32800 in batch b + 512", 1);
+    start = ts_of(bench_cycle + 20);
+    photon(20, 0, 0, cell_at(2, 1), start);
+    photon(20 + 512, 1, 0, cell_at(2, 2), start + 16'd32800);
+    separate(1100);
+
+    trigger_case("W 32767, F + 32700 in batch b + 511 opens", 1, 1, 2);
+    start = ts_of(bench_cycle + 20);
+    photon(20, 0, 0, cell_at(2, 1), start);
+    photon(20 + 511, 1, 0, cell_at(2, 2), start + 16'd32700);
+    separate(1100);
+
+    trigger_case("W 32767, F - 2 in batch b + 255 opens", 1, 1, 2);
+    start = ts_of(bench_cycle + 20);
+    photon(20, 0, 0, cell_at(2, 1), start);
+    photon(20 + 255, 1, 0, cell_at(2, 2), start - 16'd2);
+    separate(1100);
+
+    trigger_case("W 32767, F - 2 in batch b + 256", 1);
+    start = ts_of(bench_cycle + 20);
+    photon(20, 0, 0, cell_at(2, 1), start);
+    photon(20 + 256, 1, 0, cell_at(2, 2), start - 16'd2);
+    separate(1100);
+
+    ring_write(7'h04, 16'd32640);
+    settle_config();
+    trigger_case("W 32640, F + 32770 in batch b + 512", 1);
+    start = ts_of(bench_cycle + 20);
+    photon(20, 0, 0, cell_at(2, 1), start);
+    photon(20 + 512, 1, 0, cell_at(2, 2), start + 16'd32770);
+    separate(1100);
+
+    // Late reading on each lane that decides it: photons inside on lanes 0
+    // to k - 1 and one beyond on lane k, with N = k + 2, so a lane that
+    // reads the late photon as inside opens an event.
+    ring_write(7'h04, 16'd32767);
+    for (int lane = 1; lane < 7; lane++) begin
+      ring_write(7'h03, 16'h1000 | 16'(lane + 2));
+      settle_config();
+      trigger_case($sformatf("W 32767, F + 32800 on lane %0d in batch b + 512", lane), 1);
+      start = ts_of(bench_cycle + 20);
+      photon(20, 0, 0, cell_at(2, 1), start);
+      for (int index = 0; index < lane; index++)
+        photon(20 + 512, index % 4, index / 4, cell_at(3, index), start + 16'd32700 + 16'(index));
+      photon(20 + 512, lane % 4, lane / 4, cell_at(4, lane), start + 16'd32800);
+      separate(1100);
+    end
+    trigger_case("", 1);
+    ring_write(7'h01, 16'h0001);
+    settle_config();
+
     // Restart chains in full batches. Each batch of eight is built so that
     // the outcome depends on one lane of the chain: a restart that opens
     // beside one that doesn't, chains of restarts up to lanes 6 and 5,

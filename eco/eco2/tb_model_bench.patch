--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=link",
       "+test=filter",
       "+test=config",
-      "+test=holdoff"
+      "+test=holdoff",
+      "+test=masked_max"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/ptf_bank.json
+++ b/designs/ptf_bank.json
@@ -63,7 +63,8 @@
       "+test=link",
       "+test=filter",
       "+test=config",
-      "+test=holdoff"
+      "+test=holdoff",
+      "+test=masked_max"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/ptf_merge.json
+++ b/designs/ptf_merge.json
@@ -63,7 +63,8 @@
       "+test=link",
       "+test=filter",
       "+test=config",
-      "+test=holdoff"
+      "+test=holdoff",
+      "+test=masked_max"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/ptf_model.sv
+++ b/tb/ptf_model.sv
@@ -159,6 +159,7 @@
     bit              group_dirty[BANKS][16];
     int              run_length[BANKS][16];
     bit [15:0]       mask[BANKS];
+    bit [15:0]       masked_in_block[BANKS];
     int              threshold[BANKS];
 
     // Hits awaiting their decision, one entry a count cycle
@@ -268,6 +269,7 @@
         pending_max[bank] = 0;
         applied_max[bank] = 0;
         mask[bank] = 0;
+        masked_in_block[bank] = 0;
         threshold[bank] = 0;
       end
       apply_cycle = -1;
@@ -403,13 +405,16 @@
       for (int bank = 0; bank < BANKS; bank++)
         for (int group = 0; group < 16; group++) begin
           mask[bank][group] = (cfg.mask_limit != 0) && (run_length[bank][group] > int'(cfg.mask_limit));
+          masked_in_block[bank][group] |= mask[bank][group];
           if (group_max[bank][group] >= threshold[bank])
             run_length[bank][group] = (run_length[bank][group] >= 255) ? 255 : run_length[bank][group] + 1;
           else
             run_length[bank][group] = 0;
         end
 
-      // Block end: the new averages apply eight cycles into the next block
+      // Block end: the new averages apply eight cycles into the next block.
+      // Groups masked in any cycle of the block stay out of the maximum,
+      // unless every group was.
       if (cycle % BLOCK == BLOCK - 1) begin
         for (int bank = 0; bank < BANKS; bank++) begin
           int highest;
@@ -419,9 +424,11 @@
             total = (block_activity[bank][group] > 1023) ? 1023 : block_activity[bank][group];
             average[bank][group] = (average[bank][group] + total) >> 1;
             block_activity[bank][group] = 0;
-            if (average[bank][group] > highest)
+            if (average[bank][group] > highest &&
+                (!masked_in_block[bank][group] || masked_in_block[bank] == 16'hFFFF))
               highest = average[bank][group];
           end
+          masked_in_block[bank] = 0;
           pending_max[bank] = highest;
         end
         apply_cycle = cycle + 1 + THR_LAG;
--- a/tb/ptf_tb.sv
+++ b/tb/ptf_tb.sv
@@ -160,6 +160,13 @@
   int          series_spacing = 0;
   int          series_length = 0;
   bit          stream_on = 0;
+  bit          hot_group_on = 0;
+  int          hot_group_bank = 0;
+  int          hot_group_hits = 2;
+  int          hot_quiet_from = -1;
+  int          hot_quiet_to = -1;
+  int          write_landed = -1;
+  bit          sweep_on = 0;
   bit          capture_armed = 0;
   int          capture_cycle = -1;
 
@@ -303,6 +310,21 @@
                    cell_at((offset % series_spacing) % 16, bank + 4 * ((offset / series_spacing) % 3)),
                    ts_of(bench_cycle) + 16'(bank));
 
+    // Group 5 hot, each cell hit once in every 8 cycles at two hits a cycle
+    // or every 4 at four, and quiet in the count cycles given
+    if (hot_group_on && !(model.cycle >= hot_quiet_from && model.cycle <= hot_quiet_to))
+      for (int lane = 0; lane < hot_group_hits; lane++) begin
+        int member;
+        member = (hot_group_hits * bench_cycle + lane) % 16;
+        drive_lane(lane_taken, hot_group_bank, lane, cell_at(4 + member / 4, 4 + member % 4),
+                   ts_of(bench_cycle) + 16'(lane));
+      end
+
+    // Every NW cell hit once in every 64 cycles
+    if (sweep_on)
+      for (int lane = 0; lane < 4; lane++)
+        drive_lane(lane_taken, 0, lane, (4 * bench_cycle + lane) % 256, ts_of(bench_cycle) + 16'(lane));
+
     // One photon a cycle, each bank in turn
     if (stream_on)
       drive_lane(lane_taken, bench_cycle % 4, 0, cell_at(8 + (bench_cycle / 4) % 4, 8 + (bench_cycle / 16) % 4),
@@ -823,6 +845,8 @@
         echo_next.check_data = !status_address(address);
         echo_next.capture = ring_frame;
       end
+      if (ring_current.write && ring_frame == 2 && ring_accepting)
+        write_landed = model.cycle;
       if (ring_current.write && ring_frame == 2 && ring_accepting && address == 7'h00 &&
           ring_current.data[8] != ring_image[0][8] && core_state == CORE_ACTIVE)
         declare_spare(ring_current.data[8], CROSSING_CYCLES);
@@ -2422,6 +2446,337 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Threshold without masked groups
+  // ------------------------------------------------------------------------
+
+  // True when a model event holds a photon of the bank with this timestamp
+  function automatic bit probe_opened(bit [15:0] ts, int bank = 0);
+    foreach (model.events[index])
+      foreach (model.events[index].photons[position])
+        if (model.events[index].photons[position][25:24] == 2'(bank) &&
+            model.events[index].photons[position][15:0] == ts)
+          return 1;
+    return 0;
+  endfunction
+
+  // Four cells of a 2 x 2 square in one cycle, so that each sums 4
+  function automatic void square(int offset, int row, int column, bit [15:0] ts, int bank = 0);
+    for (int lane = 0; lane < 4; lane++)
+      photon(offset, bank, lane, cell_at(row + lane / 2, column + lane % 2), ts + 16'(lane));
+  endfunction
+
+  // Waits for count cycle phase of the block, and returns the offset of the
+  // next block's count cycle 0 from the current bench cycle
+  task automatic block_phase(int phase, output int next_block);
+    while (model.cycle % BLOCK != phase)
+      @(cycle_done);
+    next_block = BLOCK - phase + 1;
+  endtask
+
+  // Group 10 starts 61 or 62 cycles before the end of block k with four
+  // hits a cycle, and its mask rises 61 cycles later, in the last count
+  // cycle of block k or the first of block k + 1. Its photons lie a window
+  // apart and never open an event. A square in group 0, decided in block
+  // k + 1, passes only while the threshold stays at 2. LIMIT must be 57 or
+  // more, or the square masks its own group before its decision.
+  task automatic mask_at_block_end(bit in_block);
+    int next_block;
+    int start;
+    trigger_case(in_block ? "mask in the block's last cycle leaves the maximum" :
+                            "mask one cycle later keeps the group in the maximum", 1, in_block ? 1 : 0, 2);
+    block_phase(20, next_block);
+    start = next_block - (in_block ? 62 : 61);
+    for (int offset = start; offset < next_block; offset++)
+      for (int lane = 0; lane < 4; lane++) begin
+        int member;
+        member = (offset == start) ? (lane / 2) * 4 + lane % 2 : (4 * (offset - start) + lane) % 16;
+        photon(offset, 0, lane, cell_at(8 + member / 4, 8 + member % 4), 16'(1000 * (4 * (offset - start) + lane)));
+      end
+    square(next_block + 10, 1, 1, ts_of(bench_cycle + next_block + 10) + 16'd20000);
+    wait_cycles(next_block + 100);
+    if ((model.threshold[0] == 2) != in_block)
+      fail("bench", $sformatf("model threshold %0d in the block after, %s planned", model.threshold[0],
+                              in_block ? "2" : "above 2"));
+    separate(700);
+  endtask
+
+  // Group 10 is busy for the first 62 cycles of a block, masked from its
+  // cycle 61 and clear again from cycle 126. It was masked during the block,
+  // so it stays out of the maximum, and the square passes.
+  task automatic mask_cleared_in_block();
+    int next_block;
+    trigger_case("mask cleared before the block end still leaves the maximum", 1, 1, 2);
+    block_phase(20, next_block);
+    for (int offset = next_block; offset < next_block + 62; offset++)
+      for (int lane = 0; lane < 4; lane++) begin
+        int member;
+        member = (offset == next_block) ? (lane / 2) * 4 + lane % 2 : (4 * (offset - next_block) + lane) % 16;
+        photon(offset, 0, lane, cell_at(8 + member / 4, 8 + member % 4), 16'(1000 * (4 * (offset - next_block) + lane)));
+      end
+    square(next_block + BLOCK + 10, 1, 1, ts_of(bench_cycle + next_block + BLOCK + 10) + 16'd20000);
+    wait_cycles(next_block + BLOCK + 100);
+    if (model.threshold[0] != 2)
+      fail("bench", $sformatf("model threshold %0d in the block after, 2 planned", model.threshold[0]));
+    separate(700);
+  endtask
+
+  // At four hits a cycle the group's average nears 511. It pauses from
+  // count cycle 128k + 60 to 128k + 129, and its mask clears in 128k + 124,
+  // so it was masked during block k and the threshold stays at 2. The mask
+  // of the block's last cycle alone would have let in its average of about
+  // 375, for a threshold above every sum of the bank.
+  task automatic paused_hot_group();
+    int        next_block;
+    int        block_start;
+    bit [15:0] ts;
+
+    hot_group_hits = 4;
+    wait_cycles(8 * BLOCK);
+    block_phase(0, next_block);
+    block_start = model.cycle;
+    hot_quiet_from = block_start + 60;
+    hot_quiet_to = block_start + 129;
+    block_phase(127, next_block);
+    if (model.mask[0][5] || !model.masked_in_block[0][5])
+      fail("bench", $sformatf("model mask %0d and block record %0d of the paused group at the block end, 0 and 1 planned",
+                              model.mask[0][5], model.masked_in_block[0][5]));
+    wait_cycles(2);
+    if (2 + ((32 * model.average[0][5]) >> 8) <= 27)
+      fail("bench", $sformatf("paused group's average %0d would not stop the bank", model.average[0][5]));
+    ts = ts_of(bench_cycle + 20) + 16'd30000;
+    square(20, 13, 13, ts);
+    square(BLOCK + 20, 13, 13, ts + 16'd200);
+    wait_cycles(20 + 56);
+    if (model.threshold[0] != 2)
+      fail("bench", $sformatf("model threshold %0d after the paused block, 2 planned", model.threshold[0]));
+    wait_cycles(BLOCK + OPEN_LATENCY);
+    if (!probe_opened(ts) || !probe_opened(ts + 16'd200))
+      fail("10.2.1", "square in a dark group opened no event after the hot group paused over a block end");
+    hot_group_hits = 2;
+    hot_quiet_from = -1;
+    hot_quiet_to = -1;
+  endtask
+
+  // The limit of the rule. The same group, quiet from count cycle 128k + 60
+  // to 128(k + 1) + 69, runs for the last 58 cycles of block k + 1 and is
+  // never masked in it, so its average of 303 enters the maximum. The
+  // threshold of 39 from 128(k + 2) + 8 lies above its sums before its run
+  // reaches LIMIT, the group is never masked again, and a square decided
+  // then is stopped. Dark counts are kept out of group 5 so that its
+  // averages are exact.
+  task automatic paused_into_next_block();
+    int        next_block;
+    bit        masked;
+    bit [15:0] ts;
+
+    hot_group_hits = 4;
+    region[0].delete();
+    for (int address = 0; address < 256; address++)
+      if (address / 64 != 1 || address % 16 / 4 != 1)
+        region[0].push_back(address);
+    wait_cycles(8 * BLOCK);
+    block_phase(0, next_block);
+    if (model.average[0][5] != 511)
+      fail("bench", $sformatf("hot group's average %0d before the pause, 511 planned", model.average[0][5]));
+    hot_quiet_from = model.cycle + 60;
+    hot_quiet_to = model.cycle + BLOCK + 69;
+    ts = ts_of(bench_cycle + next_block + 10) + 16'd30000;
+    square(next_block + 10, 13, 13, ts);
+    square(next_block + BLOCK + 10, 13, 13, ts + 16'd200);
+
+    // Block k, paused from its cycle 60
+    wait_cycles(BLOCK);
+    if (model.average[0][5] != 375)
+      fail("bench", $sformatf("paused group's average %0d at the end of block k, 375 planned", model.average[0][5]));
+
+    // Block k + 1, never masked
+    masked = 0;
+    repeat (BLOCK) begin
+      @(cycle_done);
+      masked |= model.mask[0][5];
+    end
+    if (masked || model.average[0][5] != 303 || model.pending_max[0] != 303)
+      fail("10.2.1", $sformatf("mask %0d, average %0d and maximum %0d in block k + 1, 0, 303 and 303 planned", masked,
+                               model.average[0][5], model.pending_max[0]));
+
+    // Block k + 2, threshold above every sum from its cycle 8
+    for (int phase = 0; phase < BLOCK; phase++) begin
+      @(cycle_done);
+      masked |= model.mask[0][5];
+      if (phase == 8 && model.threshold[0] != 39)
+        fail("10.2.1", $sformatf("model threshold %0d from 128(k + 2) + 8, 39 planned above the sums of 27",
+                                 model.threshold[0]));
+    end
+    if (masked)
+      fail("10.2.1", "hot group masked in block k + 2 above the threshold of 39");
+
+    // Quiet until the average has decayed
+    hot_group_on = 0;
+    wait_cycles(OPEN_LATENCY);
+    if (!probe_opened(ts))
+      fail("10.2.1", "square in a dark group opened no event during the pause");
+    if (probe_opened(ts + 16'd200))
+      fail("10.2.1", "square in a dark group opened an event at the threshold of 39");
+    wait_cycles(7 * BLOCK - OPEN_LATENCY);
+    if (model.threshold[0] != 2 || model.mask[0] != 16'h0000)
+      fail("bench", $sformatf("model threshold %0d and mask %h seven quiet blocks later, 2 and 0000 planned",
+                              model.threshold[0], model.mask[0]));
+    traffic_everywhere(373);
+    hot_group_hits = 2;
+    hot_quiet_from = -1;
+    hot_quiet_to = -1;
+  endtask
+
+  // NE group 5 starts at two hits a cycle in count cycle 128k + 60. It is
+  // not masked in block k, so its average of 68 gives a threshold of 36 at
+  // GAIN 128. It is masked in cycle 5 of block k + 1, before that threshold
+  // applies, so the threshold is back at 2 a block later. Two neighboring
+  // cells of NE group 3 sum 2 each, so they fail at 36 and pass at 2. Two
+  // hits leave the group's average at 1, which adds nothing to the
+  // threshold.
+  task automatic late_hot_group();
+    int        next_block;
+    bit [15:0] ts;
+
+    hot_setting(7'h01, 16'h8002);
+    hot_group_bank = 1;
+    block_phase(60, next_block);
+    hot_group_on = 1;
+    ts = ts_of(bench_cycle + next_block + 20) + 16'd30000;
+    for (int lane = 0; lane < 2; lane++) begin
+      photon(next_block + 20, 1, lane, cell_at(1, 12 + lane), ts + 16'(lane));
+      photon(next_block + BLOCK + 20, 1, lane, cell_at(1, 12 + lane), ts + 16'd200 + 16'(lane));
+    end
+    wait_cycles(next_block + 30);
+    if (model.threshold[1] != 36 || model.average[1][5] != 68)
+      fail("bench", $sformatf("model NE threshold %0d and average %0d a block after a late hot group, 36 and 68 planned",
+                              model.threshold[1], model.average[1][5]));
+    wait_cycles(BLOCK);
+    if (model.threshold[1] != 2)
+      fail("bench", $sformatf("model NE threshold %0d two blocks after a late hot group, 2 planned", model.threshold[1]));
+    wait_cycles(OPEN_LATENCY);
+    if (probe_opened(ts, 1))
+      fail("10.2.1", "pair opened an event at the threshold of 36 that the late hot group set");
+    if (!probe_opened(ts + 16'd200, 1))
+      fail("10.2.1", "pair opened no event once the late hot group had left the maximum");
+    hot_group_on = 0;
+    hot_group_bank = 0;
+  endtask
+
+  // SW group 5 starts at two hits a cycle in count cycle 128k + 100, so
+  // M(k) = AVG(k) = 28 and the threshold is 5 from 128(k + 1) + 8. The group
+  // is masked from 128(k + 1) + 45, and GAIN 64 lands after that. The
+  // threshold is then 2 + (64 * 28 >> 8) = 9 until M(k + 1) applies. Squares
+  // of sum 4 decided from 128(k + 1) + 60 to 128(k + 1) + 135 fail at 5 and
+  // at 9, and would pass at 2, the threshold of a maximum taken again over
+  // the unmasked groups.
+  task automatic gain_in_block();
+    int        next_block;
+    int        block_start;
+    bit [15:0] ts;
+    int        rows[6];
+    int        columns[6];
+
+    rows = '{1, 5, 9, 13, 13, 13};
+    columns = '{13, 13, 13, 1, 5, 9};
+    hot_setting(7'h01, 16'h2002);
+    hot_group_bank = 2;
+    block_phase(100, next_block);
+    hot_group_on = 1;
+    block_start = model.cycle + next_block - 1;
+    ts = ts_of(bench_cycle + next_block) + 16'd30000;
+    for (int index = 0; index < 6; index++)
+      square(next_block + 38 + 8 * index, rows[index], columns[index], ts + 16'(100 * index), 2);
+    wait_cycles(next_block + 10);
+    if (model.applied_max[2] != 28 || model.threshold[2] != 5)
+      fail("bench", $sformatf("model SW maximum %0d and threshold %0d, 28 and 5 planned", model.applied_max[2],
+                              model.threshold[2]));
+    write_landed = -1;
+    ring_write(7'h01, 16'h4002);
+    if (write_landed < block_start + 46 || write_landed > block_start + 80 || !model.masked_in_block[2][5])
+      fail("bench", $sformatf("GAIN landed in cycle %0d of the block, 46 to 80 planned with the hot group masked",
+                              write_landed - block_start));
+    wait_cycles(BLOCK);
+    for (int index = 0; index < 6; index++)
+      if (probe_opened(ts + 16'(100 * index), 2))
+        fail("10.2", $sformatf("square %0d opened an event after GAIN changed in a block with the hot group masked",
+                               index));
+    hot_group_on = 0;
+    hot_group_bank = 0;
+    settle_config();
+  endtask
+
+  task automatic run_masked_max();
+    bit [15:0] probe_ts;
+
+    // One hot NW group among dark counts, at the reset settings. Its
+    // neighbors' edge cells sum 9, so all nine groups stay masked, and
+    // the threshold stays at the offset.
+    expect_no_drop = 0;
+    configure(16'h000F, 16'h2002, 16'h0048, 16'h1002, 16'd640);
+    traffic_everywhere(373);
+    hot_group_on = 1;
+    wait_cycles(6 * BLOCK);
+    if (model.threshold[0] != 2 || model.mask[0] != 16'h0777)
+      fail("bench", $sformatf("model threshold %0d and mask %h with a hot group 5, 2 and 0777 planned",
+                              model.threshold[0], model.mask[0]));
+    probe_ts = ts_of(bench_cycle + 10) + 16'd30000;
+    square(10, 13, 13, probe_ts);
+    square(30, 6, 9, probe_ts + 16'd100);
+    wait_cycles(STALE_CYCLES);
+    expect_register(7'h14, 16'h0777, "10.2");
+    expect_thresholds(2, 2, 2, 2, "10.2");
+    if (!probe_opened(probe_ts))
+      fail("10.2", "square in a dark group opened no event beside the hot group");
+    if (probe_opened(probe_ts + 16'd100))
+      fail("10.2", "square in a neighbor of the hot group opened an event");
+    paused_hot_group();
+    paused_into_next_block();
+
+    // The hot group goes quiet. The masks clear once the window is empty,
+    // and its average leaves the threshold as it halves.
+    hot_group_on = 0;
+    wait_cycles(6 * BLOCK);
+    expect_register(7'h14, 16'h0000, "10.2");
+    expect_thresholds(2, 2, 2, 2, "10.2");
+    traffic_off();
+    check_counters("hot group");
+
+    // A late hot group and a GAIN change inside a block
+    wait_cycles(2 * BLOCK);
+    late_hot_group();
+    wait_cycles(OPEN_LATENCY);
+    gain_in_block();
+    hot_setting(7'h01, 16'h2002);
+    check_counters("late hot group and GAIN in a block");
+
+    // Masks of the block's last count cycle
+    hot_setting(7'h02, 16'd60);
+    mask_at_block_end(1);
+    mask_at_block_end(0);
+    mask_cleared_in_block();
+    trigger_case("", 1);
+
+    // Every NW group masked: the threshold follows all groups, as in the
+    // base revision, and the masks hold while every cell counts one
+    expect_no_drop = 0;
+    hot_setting(7'h02, 16'h0048);
+    sweep_on = 1;
+    wait_cycles(6 * BLOCK);
+    if (model.mask[0] != 16'hFFFF || model.threshold[0] != 5)
+      fail("bench", $sformatf("model threshold %0d and mask %h with every NW cell counting one, 5 and FFFF planned",
+                              model.threshold[0], model.mask[0]));
+    wait_cycles(STALE_CYCLES);
+    expect_register(7'h14, 16'hFFFF, "10.2");
+    expect_thresholds(5, 2, 2, 2, "10.2");
+    sweep_on = 0;
+    wait_cycles(8 * BLOCK);
+    expect_register(7'h14, 16'h0000, "10.2");
+    expect_thresholds(2, 2, 2, 2, "10.2");
+    check_counters("every group masked");
+  endtask
+
+  // ------------------------------------------------------------------------
   // Registers, time base and writes during traffic
   // ------------------------------------------------------------------------
 
@@ -2555,7 +2910,7 @@
     @(run_start);
     case (test_name)
       "workload", "idle", "core_reset", "ring_reset", "burst", "trigger", "link", "filter", "config",
-      "holdoff": ;
+      "holdoff", "masked_max": ;
       default: begin
         fail("8", $sformatf("unknown test %s", test_name));
         finish_run();
@@ -2642,5 +2997,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(run_start);
+    if (test_name == "masked_max") begin
+      run_masked_max();
+      finish_run();
+    end
+  end
 
 endmodule

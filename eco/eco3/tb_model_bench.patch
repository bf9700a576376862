--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=filter",
       "+test=config",
       "+test=holdoff",
-      "+test=masked_max"
+      "+test=masked_max",
+      "+test=threshold_limit"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/ptf_bank.json
+++ b/designs/ptf_bank.json
@@ -64,7 +64,8 @@
       "+test=filter",
       "+test=config",
       "+test=holdoff",
-      "+test=masked_max"
+      "+test=masked_max",
+      "+test=threshold_limit"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/ptf_merge.json
+++ b/designs/ptf_merge.json
@@ -64,7 +64,8 @@
       "+test=filter",
       "+test=config",
       "+test=holdoff",
-      "+test=masked_max"
+      "+test=masked_max",
+      "+test=threshold_limit"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/ptf_model.sv
+++ b/tb/ptf_model.sv
@@ -10,6 +10,7 @@
 
   localparam int COUNT_W        = 2;
   localparam int COUNT_MAX      = (1 << COUNT_W) - 1;
+  localparam int SUM_MAX        = 9 * COUNT_MAX;
   localparam int BANKS          = 4;
   localparam int LANES          = 4;
   localparam int SIDE           = 32;
@@ -390,14 +391,16 @@
           end
         end
 
-      // Threshold of this cycle
+      // Threshold of this cycle, limited to the largest 3 x 3 sum so that a
+      // group with every count full still meets it and can be masked
       if (cycle == apply_cycle)
         for (int bank = 0; bank < BANKS; bank++)
           applied_max[bank] = pending_max[bank];
       for (int bank = 0; bank < BANKS; bank++) begin
         int value;
         value = int'(cfg.thr_offset) + ((int'(cfg.thr_gain) * applied_max[bank]) >> 8);
-        threshold[bank] = (value > 63) ? 63 : value;
+        value = (value > 63) ? 63 : value;
+        threshold[bank] = (value > SUM_MAX) ? SUM_MAX : value;
       end
 
       // Group mask, from the run length up to the previous cycle
--- a/tb/ptf_tb.sv
+++ b/tb/ptf_tb.sv
@@ -512,6 +512,9 @@
   int            delivered = 0;
   int            carried_drops = 0;
 
+  // Photon words seen on the link, kept apart from the model
+  bit            link_photon[bit [31:0]];
+
   function automatic void link_reset();
     words_left = 0;
     received.delete();
@@ -569,8 +572,11 @@
     if (word[31:26] != 0 || word[63:58] != 0)
       fail("interface 5", $sformatf("reserved photon bits set in %h", word));
     received.push_back(word[31:0]);
-    if (received.size() < photons_expected)
+    link_photon[word[31:0]] = 1;
+    if (received.size() < photons_expected) begin
       received.push_back(word[63:32]);
+      link_photon[word[63:32]] = 1;
+    end
     else if (word[63:32] != 0)
       fail("interface 5", $sformatf("upper half of last word not zero: %h", word));
     words_left--;
@@ -1792,12 +1798,13 @@
 
   // One NW cell hit every fourth cycle gives its group a block sum of 32,
   // so the average settles at 31 with bit 4 set. Hits go on through the
-  // status read, because THR_NORTH can lag by one snapshot.
+  // status read, because THR_NORTH can lag by one snapshot. The 32 that
+  // GAIN 255 gives is limited to 27.
   task automatic noisy_quarter(int quarter);
     for (int offset = 1; offset < 2400; offset += 4)
       photon(offset, 0, 0, cell_at(4 * quarter + 1, 1), ts_of(bench_cycle + offset));
     wait_cycles(900);
-    if (model.threshold[0] != 2 + (255 * 31 >> 8))
+    if (model.threshold[0] != SUM_MAX)
       fail("bench", $sformatf("NW threshold %0d in quarter %0d, average not settled", model.threshold[0], quarter));
     wait_cycles(STALE_CYCLES);
     expect_register(7'h12, {2'b00, 6'(model.threshold[1]), 2'b00, 6'(model.threshold[0])}, "3.4");
@@ -2557,13 +2564,13 @@
     hot_quiet_to = -1;
   endtask
 
-  // The limit of the rule. The same group, quiet from count cycle 128k + 60
-  // to 128(k + 1) + 69, runs for the last 58 cycles of block k + 1 and is
-  // never masked in it, so its average of 303 enters the maximum. The
-  // threshold of 39 from 128(k + 2) + 8 lies above its sums before its run
-  // reaches LIMIT, the group is never masked again, and a square decided
-  // then is stopped. Dark counts are kept out of group 5 so that its
-  // averages are exact.
+  // The same group, quiet from count cycle 128k + 60 to 128(k + 1) + 69,
+  // runs for the last 58 cycles of block k + 1 and is never masked in it,
+  // so its average of 303 enters the maximum. The threshold of 39 is
+  // limited to 27 from 128(k + 2) + 8, the interior sums of 27 meet it, and
+  // the group is masked again in block k + 2. A square decided at 27 is
+  // stopped. Dark counts are kept out of group 5 so that its averages are
+  // exact.
   task automatic paused_into_next_block();
     int        next_block;
     bit        masked;
@@ -2599,16 +2606,16 @@
       fail("10.2.1", $sformatf("mask %0d, average %0d and maximum %0d in block k + 1, 0, 303 and 303 planned", masked,
                                model.average[0][5], model.pending_max[0]));
 
-    // Block k + 2, threshold above every sum from its cycle 8
+    // Block k + 2, threshold limited from its cycle 8
     for (int phase = 0; phase < BLOCK; phase++) begin
       @(cycle_done);
       masked |= model.mask[0][5];
-      if (phase == 8 && model.threshold[0] != 39)
-        fail("10.2.1", $sformatf("model threshold %0d from 128(k + 2) + 8, 39 planned above the sums of 27",
+      if (phase == 8 && model.threshold[0] != SUM_MAX)
+        fail("10.2.1", $sformatf("model threshold %0d from 128(k + 2) + 8, 39 limited to 27 planned",
                                  model.threshold[0]));
     end
-    if (masked)
-      fail("10.2.1", "hot group masked in block k + 2 above the threshold of 39");
+    if (!masked)
+      fail("10.2.1", "hot group never masked in block k + 2 at the limited threshold");
 
     // Quiet until the average has decayed
     hot_group_on = 0;
@@ -2616,7 +2623,7 @@
     if (!probe_opened(ts))
       fail("10.2.1", "square in a dark group opened no event during the pause");
     if (probe_opened(ts + 16'd200))
-      fail("10.2.1", "square in a dark group opened an event at the threshold of 39");
+      fail("10.2.1", "square in a dark group opened an event at the threshold of 27");
     wait_cycles(7 * BLOCK - OPEN_LATENCY);
     if (model.threshold[0] != 2 || model.mask[0] != 16'h0000)
       fail("bench", $sformatf("model threshold %0d and mask %h seven quiet blocks later, 2 and 0000 planned",
@@ -2628,12 +2635,12 @@
   endtask
 
   // NE group 5 starts at two hits a cycle in count cycle 128k + 60. It is
-  // not masked in block k, so its average of 68 gives a threshold of 36 at
-  // GAIN 128. It is masked in cycle 5 of block k + 1, before that threshold
-  // applies, so the threshold is back at 2 a block later. Two neighboring
-  // cells of NE group 3 sum 2 each, so they fail at 36 and pass at 2. Two
-  // hits leave the group's average at 1, which adds nothing to the
-  // threshold.
+  // not masked in block k, so its average of 68 gives 36 at GAIN 128,
+  // limited to 27. It is masked in cycle 5 of block k + 1, before that
+  // threshold applies, so the threshold is back at 2 a block later. Two
+  // neighboring cells of NE group 3 sum 2 each, so they fail at 27 and pass
+  // at 2. Two hits leave the group's average at 1, which adds nothing to
+  // the threshold.
   task automatic late_hot_group();
     int        next_block;
     bit [15:0] ts;
@@ -2648,15 +2655,15 @@
       photon(next_block + BLOCK + 20, 1, lane, cell_at(1, 12 + lane), ts + 16'd200 + 16'(lane));
     end
     wait_cycles(next_block + 30);
-    if (model.threshold[1] != 36 || model.average[1][5] != 68)
-      fail("bench", $sformatf("model NE threshold %0d and average %0d a block after a late hot group, 36 and 68 planned",
+    if (model.threshold[1] != SUM_MAX || model.average[1][5] != 68)
+      fail("bench", $sformatf("model NE threshold %0d and average %0d a block after a late hot group, 27 and 68 planned",
                               model.threshold[1], model.average[1][5]));
     wait_cycles(BLOCK);
     if (model.threshold[1] != 2)
       fail("bench", $sformatf("model NE threshold %0d two blocks after a late hot group, 2 planned", model.threshold[1]));
     wait_cycles(OPEN_LATENCY);
     if (probe_opened(ts, 1))
-      fail("10.2.1", "pair opened an event at the threshold of 36 that the late hot group set");
+      fail("10.2.1", "pair opened an event at the limited threshold that the late hot group set");
     if (!probe_opened(ts + 16'd200, 1))
       fail("10.2.1", "pair opened no event once the late hot group had left the maximum");
     hot_group_on = 0;
@@ -2777,6 +2784,657 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Threshold limited to the largest sum
+  // ------------------------------------------------------------------------
+
+  // Offset that places a hit in the given count cycle
+  function automatic int offset_of(int count_cycle);
+    return count_cycle - model.cycle + 1;
+  endfunction
+
+  // Link word of the hot group's hit on a lane in a past or planned count
+  // cycle, with no core reset in between
+  function automatic bit [31:0] hot_word(int count_cycle, int lane);
+    int cycle;
+    int member;
+    cycle = count_cycle + bench_cycle - model.cycle + 1;
+    member = (hot_group_hits * cycle + lane) % 16;
+    return {6'd0, 2'(hot_group_bank), 8'(cell_at(4 + member / 4, 4 + member % 4)), ts_of(cycle) + 16'(lane)};
+  endfunction
+
+  function automatic bit interior(bit [31:0] word);
+    int row;
+    int column;
+    row = word[23:20] % 4;
+    column = word[19:16] % 4;
+    return row >= 1 && row <= 2 && column >= 1 && column <= 2;
+  endfunction
+
+  // Square photons on the link, of the four planned
+  function automatic int square_seen(bit [15:0] ts, int row, int column);
+    int seen;
+    seen = 0;
+    for (int lane = 0; lane < 4; lane++)
+      seen += link_photon.exists({8'd0, 8'(cell_at(row + lane / 2, column + lane % 2)), ts + 16'(lane)});
+    return seen;
+  endfunction
+
+  // Hot group photons on the link since the record was cleared, as
+  // interior cells (sum 27), edge cells (18) and corners (12)
+  function automatic void hot_seen(output int inner, output int side, output int corner);
+    inner = 0;
+    side = 0;
+    corner = 0;
+    foreach (link_photon[word])
+      if (word[25:24] == 2'(hot_group_bank) && word[23:20] / 4 == 1 && word[19:16] / 4 == 1) begin
+        int border;
+        border = (word[23:20] % 4 == 0 || word[23:20] % 4 == 3) + (word[19:16] % 4 == 0 || word[19:16] % 4 == 3);
+        if (border == 0)
+          inner++;
+        else if (border == 1)
+          side++;
+        else
+          corner++;
+      end
+  endfunction
+
+  // The failing case of eco2. NW group 5 at four hits a cycle pauses from
+  // count cycle 128k + 60 to 128(k + 1) + 69 and is never masked in block
+  // k + 1, so its average of 303 would give 39. The limit gives 27 from
+  // D + 8 (D = 128(k + 2)), its interior sums of 27 meet it, and its run,
+  // above threshold since 128(k + 1) + 70, passes LIMIT 72 so that it is
+  // masked from D + 15. Interior hits decided from D + 8 to D + 14 pass.
+  // The group stops at D + 40. Masked during block k + 2, it leaves the
+  // maximum, so the threshold is 2 again from D + 136. No dark counts run,
+  // so every sum is exact.
+  task automatic limit_paused_group();
+    int        next_block;
+    int        start;
+    bit [15:0] ts;
+    int        rows[4];
+    int        columns[4];
+    int        decided[4];
+    int        expected[4];
+
+    trigger_case("", 0);
+    hot_group_bank = 0;
+    hot_group_hits = 4;
+    hot_group_on = 1;
+    wait_cycles(9 * BLOCK);
+    block_phase(0, next_block);
+    start = model.cycle + 2 * BLOCK;
+    if (model.average[0][5] != 511 || model.threshold[0] != 2)
+      fail("bench", $sformatf("hot group's average %0d and threshold %0d before the pause, 511 and 2 planned",
+                              model.average[0][5], model.threshold[0]));
+    hot_quiet_from = model.cycle + 60;
+    hot_quiet_to = model.cycle + BLOCK + 69;
+
+    // Squares in dark groups 7, 12, 15 and 3, decided at 27 or 2
+    rows = '{5, 13, 13, 1};
+    columns = '{13, 1, 13, 13};
+    decided = '{start + 100, start + BLOCK + 7, start + BLOCK + 8, start + BLOCK + 60};
+    expected = '{0, 0, 2, 2};
+    ts = ts_of(bench_cycle) + 16'd30000;
+    for (int index = 0; index < 4; index++)
+      square(offset_of(decided[index] - DECISION), rows[index], columns[index], ts + 16'(100 * index));
+    link_photon.delete();
+
+    // Thresholds and mask by count cycle
+    while (model.cycle < start + BLOCK + 10) begin
+      int phase;
+      @(cycle_done);
+      phase = model.cycle - 1 - start;
+      if (phase == 7 || phase == 8 || phase == BLOCK + 7 || phase == BLOCK + 8)
+        if (model.threshold[0] != ((phase == 8 || phase == BLOCK + 7) ? SUM_MAX : 2))
+          fail("bench", $sformatf("model threshold %0d in count cycle D + %0d", model.threshold[0], phase));
+      if ((phase == 14 && model.mask[0][5]) || (phase == 15 && !model.mask[0][5]))
+        fail("bench", $sformatf("model mask %0d of the hot group in count cycle D + %0d, planned from D + 15",
+                                model.mask[0][5], phase));
+      if (phase == 39)
+        hot_group_on = 0;
+    end
+    drain();
+
+    // Hot group on the link, D + 7 at 2, D + 8 to D + 14 at 27, masked after
+    for (int cycle = start + 7; cycle <= start + 40; cycle++)
+      for (int lane = 0; lane < 4; lane++) begin
+        bit [31:0] word;
+        bit        planned;
+        word = hot_word(cycle - DECISION, lane);
+        planned = (cycle == start + 7) ? lane < 2 : (cycle <= start + 14 && interior(word));
+        if (link_photon.exists(word) != planned)
+          fail("10.2.1", $sformatf("hot group hit of lane %0d decided in D + %0d %s on the link", lane,
+                                   cycle - start, planned ? "missing" : "found"));
+      end
+    for (int index = 0; index < 4; index++)
+      if (square_seen(ts + 16'(100 * index), rows[index], columns[index]) != expected[index])
+        fail("10.2.1", $sformatf("square decided in D + %0d: %0d photons on the link, %0d planned",
+                                 decided[index] - start, square_seen(ts + 16'(100 * index), rows[index],
+                                 columns[index]), expected[index]));
+    hot_quiet_from = -1;
+    hot_quiet_to = -1;
+    hot_group_hits = 2;
+    check_counters("paused hot group at the limit");
+  endtask
+
+  // OFFSET 63 with the SE bank disabled, then a core reset. The core runs
+  // on reset values until the refresh, and the first count cycle with SE
+  // hit_ready low marks its capture within four cycles. Nothing is sent
+  // before it, so the model can take the image there. A 3 x 3 square then
+  // fills to the count maximum, and only its centre, at 27, passes before
+  // count cycle 136.
+  task automatic limit_from_reset();
+    bit [15:0] ts;
+    int        first;
+    int        order[9];
+
+    trigger_case("", 0);
+    traffic_off();
+    drain();
+    ring_write(7'h01, 16'h203F);
+    ring_write(7'h00, 16'h0007);
+    settle_config();
+    expect_thresholds(SUM_MAX, SUM_MAX, SUM_MAX, SUM_MAX, "3.4");
+    capture_cycle = -1;
+    capture_armed = 1;
+    core_reset(12);
+    while (capture_armed && model.cycle < 400)
+      @(cycle_done);
+    if (capture_armed)
+      fail("bench", "SE hit_ready never fell after the core reset");
+    capture_armed = 0;
+    for (int address = 0; address < 5; address++)
+      model.cfg.set_register(8'(address), ring_image[address]);
+
+    // Square hits in seven cycles, decided while every count is 3
+    first = model.cycle + 2;
+    if (first + 6 + DECISION > 135)
+      fail("bench", $sformatf("refresh captured in count cycle %0d, too late to decide the square before 136",
+                              capture_cycle));
+    order = '{4, 0, 1, 2, 3, 5, 6, 7, 8};
+    ts = ts_of(bench_cycle) + 16'd40000;
+    link_photon.delete();
+    for (int hit = 0; hit < 27; hit++) begin
+      int site;
+      site = order[hit % 9];
+      photon(offset_of(first + hit / 4), 0, hit % 4, cell_at(8 + site / 3, 8 + site % 3), ts + 16'(hit));
+    end
+    wait_cycles(first + 8 - model.cycle);
+    if (model.threshold[0] != SUM_MAX)
+      fail("bench", $sformatf("model threshold %0d after the refresh, 27 planned", model.threshold[0]));
+    settle_config();
+    drain();
+    for (int hit = 0; hit < 27; hit++)
+      if (link_photon.exists({8'd0, 8'(cell_at(8 + order[hit % 9] / 3, 8 + order[hit % 9] % 3)), ts + 16'(hit)}) !=
+          (order[hit % 9] == 4))
+        fail("3.4", $sformatf("square hit %0d, cell %0d of 9, %s on the link at OFFSET 63 after a core reset", hit,
+                              order[hit % 9], order[hit % 9] == 4 ? "missing" : "found"));
+    expect_thresholds(SUM_MAX, SUM_MAX, SUM_MAX, SUM_MAX, "3.4");
+    ring_write(7'h00, 16'h000F);
+    hot_setting(7'h01, 16'h2002);
+    check_counters("OFFSET 63 from a core reset");
+  endtask
+
+  // Status and hot group photons over one status delay
+  task automatic limit_seen(string where, int threshold, int others, bit side_any);
+    int inner;
+    int side;
+    int corner;
+
+    link_photon.delete();
+    expect_thresholds(threshold, others, others, others, "3.4");
+    expect_register(7'h14, 16'h0000, "3.5");
+    hot_seen(inner, side, corner);
+    if (inner < 100 || (side_any ? side < 100 : side > 0) || corner > 0)
+      fail("3.4", $sformatf("%s: hot group photons on the link %0d interior, %0d edge, %0d corner", where, inner,
+                            side, corner));
+  endtask
+
+  task automatic hot_group_for(int blocks);
+    hot_group_bank = 0;
+    hot_group_hits = 2;
+    hot_group_on = 1;
+    wait_cycles(blocks * BLOCK);
+  endtask
+
+  task automatic hot_group_quiet();
+    hot_group_on = 0;
+    wait_cycles(WINDOW + OPEN_LATENCY);
+  endtask
+
+  // NW group 5 at two hits a cycle, never masked, so its average nears
+  // 255. GAIN 16 gives 17 as in eco2, and its edge cells (sum 18) pass.
+  // GAIN 255 is limited to 27, where only the interior cells pass, and an
+  // OFFSET write and LIMIT 255 keep it there. Writes that move the
+  // threshold across 18 are made with the group quiet, because the model
+  // takes a write only once it has settled.
+  task automatic limit_gain_writes();
+    int next_block;
+
+    trigger_case("", 0);
+    hot_setting(7'h02, 16'h0000);
+    hot_setting(7'h01, 16'h1002);
+    hot_group_for(6);
+    if (model.threshold[0] != 17)
+      fail("bench", $sformatf("model threshold %0d at GAIN 16, 17 planned", model.threshold[0]));
+    limit_seen("GAIN 16", 17, 2, 1);
+    hot_group_quiet();
+    hot_setting(7'h01, 16'hFF02);
+    hot_group_for(4);
+    if (model.threshold[0] != SUM_MAX || model.average[0][5] < 200)
+      fail("bench", $sformatf("model threshold %0d and average %0d at GAIN 255, 27 and 200 or more planned",
+                              model.threshold[0], model.average[0][5]));
+    limit_seen("GAIN 255 and LIMIT 0", SUM_MAX, 2, 0);
+    hot_setting(7'h01, 16'hFF00);
+    limit_seen("OFFSET 0 at GAIN 255", SUM_MAX, 0, 0);
+    hot_setting(7'h02, 16'd255);
+    if (model.run_length[0][5] != 255)
+      fail("bench", $sformatf("model run %0d of the hot group at LIMIT 255, 255 planned", model.run_length[0][5]));
+    limit_seen("LIMIT 255", SUM_MAX, 0, 0);
+    hot_setting(7'h01, 16'hFF02);
+
+    // Core reset late in a limited block. The hot group stops first, so
+    // that the reset values and the image give the same traffic. A pair
+    // decided before count cycle 136 passes at the offset.
+    block_phase(90, next_block);
+    if (model.threshold[0] != SUM_MAX)
+      fail("bench", $sformatf("model threshold %0d before the core reset, 27 planned", model.threshold[0]));
+    hot_group_on = 0;
+    while (model.cycle % BLOCK != 110)
+      @(cycle_done);
+    core_reset(12);
+    link_photon.delete();
+    photon(30, 0, 0, cell_at(2, 2), 16'd50000);
+    photon(30, 0, 1, cell_at(2, 3), 16'd50001);
+    settle_config();
+    drain();
+    if (!link_photon.exists({8'd0, 8'(cell_at(2, 2)), 16'd50000}) ||
+        !link_photon.exists({8'd0, 8'(cell_at(2, 3)), 16'd50001}))
+      fail("3.4", "pair after a core reset in a limited block missing on the link");
+    expect_thresholds(2, 2, 2, 2, "3.4");
+    hot_setting(7'h02, 16'h0048);
+    hot_setting(7'h01, 16'h2002);
+    check_counters("GAIN 16 and 255, LIMIT 0 and 255, writes and a core reset");
+  endtask
+
+  // Every NW cell counting one masks all 16 groups at the threshold of 5.
+  // GAIN 255 then takes the fallback maximum of 31 to 32, limited to 27,
+  // the sums of 9 fall below it and the masks clear.
+  task automatic limit_every_group_masked();
+    trigger_case("", 0);
+    sweep_on = 1;
+    wait_cycles(6 * BLOCK);
+    if (model.mask[0] != 16'hFFFF || model.threshold[0] != 5 || model.applied_max[0] != 31)
+      fail("bench", $sformatf("model threshold %0d, maximum %0d and mask %h with every NW cell counting one, 5, 31 and FFFF planned",
+                              model.threshold[0], model.applied_max[0], model.mask[0]));
+    hot_setting(7'h01, 16'hFF02);
+    wait_cycles(2 * BLOCK);
+    if (model.mask[0] != 16'h0000 || model.threshold[0] != SUM_MAX)
+      fail("bench", $sformatf("model threshold %0d and mask %h at GAIN 255, 27 and 0000 planned",
+                              model.threshold[0], model.mask[0]));
+    expect_thresholds(SUM_MAX, 2, 2, 2, "10.2.2");
+    expect_register(7'h14, 16'h0000, "10.2.2");
+    sweep_on = 0;
+    hot_setting(7'h01, 16'h2002);
+    check_counters("every group masked at the limit");
+  endtask
+
+  // Core reset with the lanes quiet, so that every average starts at 0
+  task automatic limit_clean_start();
+    trigger_case("", 0);
+    traffic_off();
+    drain();
+    core_reset(12);
+    settle_config();
+  endtask
+
+  // A 3 x 3 square on lanes 1 to 3, one row a cycle, so that its centre
+  // sums 9, its edges 6 and its corners 4
+  function automatic void square_nine(int count_cycle, int row, int column, bit [15:0] ts);
+    for (int line = 0; line < 3; line++)
+      for (int place = 0; place < 3; place++)
+        photon(offset_of(count_cycle + line), 0, place + 1, cell_at(row + line, column + place),
+               ts + 16'(3 * line + place));
+  endfunction
+
+  // Cells of the square on the link, as a bit per cell in row order
+  function automatic bit [8:0] square_nine_seen(bit [15:0] ts, int row, int column);
+    bit [8:0] seen;
+    for (int site = 0; site < 9; site++)
+      seen[site] = link_photon.exists({8'd0, 8'(cell_at(row + site / 3, column + site % 3)), ts + 16'(site)});
+    return seen;
+  endfunction
+
+  // NW cell (5, 5) hit in every count cycle from 128k + start_phase. Its
+  // count stays at 3 and its neighborhood sums 3. Up to 65 cycles before
+  // the block end, its run is at most 72 when the raised threshold applies
+  // in 128(k + 1) + 8, so group 5 is never masked and stays in the maximum.
+  // The thresholds are worked out here from the planned hits, apart from
+  // the model. One cycle earlier, the group is masked in 128(k + 1) + 8 and
+  // the threshold is back at 2 a block later.
+  task automatic limit_single_cell(int start_phase);
+    int        next_block;
+    int        block;
+    int        start;
+    int        stop;
+    int        average;
+    int        planned[5];
+    int        steps[5];
+    bit        masked;
+    bit        masked_start;
+    bit [15:0] ts;
+    bit [8:0]  seen;
+    string     text;
+
+    limit_clean_start();
+    block_phase(20, next_block);
+    block = model.cycle - 20 + BLOCK;
+    start = block + start_phase;
+    masked_start = start_phase < BLOCK - 65;
+    stop = masked_start ? block + 2 * BLOCK + 20 : block + 5 * BLOCK + 8 + STALE_CYCLES + 600;
+    for (int cycle = start; cycle < stop; cycle++)
+      photon(offset_of(cycle), 0, 0, cell_at(5, 5), ts_of(bench_cycle + offset_of(cycle)));
+
+    // Thresholds of blocks k + 1 to k + 5 by the rule
+    average = 0;
+    for (int index = 0; index < 5; index++) begin
+      int value;
+      average = (average + ((index == 0) ? BLOCK - start_phase : BLOCK)) >> 1;
+      value = 2 + ((32 * average) >> 8);
+      planned[index] = (value > SUM_MAX) ? SUM_MAX : value;
+    end
+
+    // Squares in group 15, decided at 5 or 6 and at 17
+    ts = ts_of(bench_cycle) + 16'd30000;
+    if (!masked_start) begin
+      square_nine(block + BLOCK + 30 - DECISION, 12, 12, ts);
+      square_nine(block + 5 * BLOCK + 30 - DECISION, 12, 12, ts + 16'd100);
+    end
+    link_photon.delete();
+
+    // Thresholds and mask by count cycle
+    masked = 0;
+    while (model.cycle < block + (masked_start ? 2 : 5) * BLOCK + 10) begin
+      int phase;
+      @(cycle_done);
+      phase = model.cycle - 1 - block;
+      masked |= model.mask[0][5];
+      if (phase > BLOCK && phase % BLOCK == 8)
+        steps[phase / BLOCK - 1] = model.threshold[0];
+      if (masked_start && phase == BLOCK + 8 && !model.mask[0][5])
+        fail("bench", $sformatf("model mask of group 5 clear in 128(k + 1) + 8 from phase %0d", start_phase));
+    end
+    if (masked_start) begin
+      if (steps[0] != planned[0] || steps[1] != 2)
+        fail("bench", $sformatf("model thresholds %0d and %0d from phase %0d, %0d and 2 planned", steps[0],
+                                steps[1], start_phase, planned[0]));
+      drain();
+      check_counters($sformatf("single cell from 128k + %0d", start_phase));
+      return;
+    end
+    text = "";
+    foreach (steps[index]) begin
+      text = {text, $sformatf(" %0d", steps[index])};
+      if (steps[index] != planned[index])
+        fail("bench", $sformatf("model threshold %0d in block k + %0d from phase %0d, %0d by the rule", steps[index],
+                                index + 1, start_phase, planned[index]));
+    end
+    $display("single cell from 128k + %0d: thresholds%s", start_phase, text);
+    if (masked)
+      fail("bench", $sformatf("model masked group 5 of the single cell from phase %0d", start_phase));
+
+    // Status once the threshold has settled at 17
+    expect_thresholds(planned[4], 2, 2, 2, "3.4");
+    expect_register(7'h14, 16'h0000, "3.5");
+    drain();
+    seen = square_nine_seen(ts, 12, 12);
+    if (seen != 9'b0_1001_1010)
+      fail("3.2", $sformatf("square decided at %0d: cells %b on the link, 010011010 planned", planned[0], seen));
+    seen = square_nine_seen(ts + 16'd100, 12, 12);
+    if (seen != 0)
+      fail("3.2", $sformatf("square decided at %0d: cells %b on the link, none planned", planned[4], seen));
+    check_counters($sformatf("single cell from 128k + %0d", start_phase));
+  endtask
+
+  // OFFSET 0 and LIMIT 72 with no hits. Every group is above a threshold
+  // of 0, so every mask rises 73 count cycles after OFFSET 0 applies. The
+  // image disables SE, so that the refresh after a core reset is marked by
+  // its hit_ready within four cycles of the capture, and the model takes
+  // the image there. A pair decided 60 cycles after the mark passes, pairs
+  // decided 80 cycles after it do not.
+  task automatic limit_offset_zero();
+    int        marked;
+    bit [15:0] ts;
+
+    trigger_case("", 0);
+    traffic_off();
+    drain();
+    ring_write(7'h01, 16'h2000);
+    ring_write(7'h00, 16'h0007);
+    settle_config();
+    capture_cycle = -1;
+    capture_armed = 1;
+    core_reset(12);
+    while (capture_armed && model.cycle < 400)
+      @(cycle_done);
+    if (capture_armed)
+      fail("bench", "SE hit_ready never fell after the core reset");
+    capture_armed = 0;
+    for (int address = 0; address < 5; address++)
+      model.cfg.set_register(8'(address), ring_image[address]);
+    marked = capture_cycle;
+
+    ts = ts_of(bench_cycle) + 16'd20000;
+    link_photon.delete();
+    photon(offset_of(marked + 60 - DECISION), 0, 0, cell_at(2, 2), ts);
+    photon(offset_of(marked + 60 - DECISION), 0, 1, cell_at(2, 3), ts + 16'd1);
+    photon(offset_of(marked + 80 - DECISION), 0, 0, cell_at(9, 9), ts + 16'd2000);
+    photon(offset_of(marked + 80 - DECISION), 0, 1, cell_at(9, 10), ts + 16'd2001);
+    photon(offset_of(marked + 80 - DECISION), 1, 0, cell_at(9, 9), ts + 16'd2002);
+    photon(offset_of(marked + 80 - DECISION), 1, 1, cell_at(9, 10), ts + 16'd2003);
+    while (model.cycle < marked + 90) begin
+      @(cycle_done);
+      for (int bank = 0; bank < 4; bank++)
+        if ((model.cycle - 1 >= marked + 74) != (model.mask[bank] == 16'hFFFF) ||
+            (model.mask[bank] != 16'hFFFF && model.mask[bank] != 0))
+          fail("bench", $sformatf("model mask %h of bank %0d in count cycle %0d, FFFF planned from %0d",
+                                  model.mask[bank], bank, model.cycle - 1, marked + 74));
+    end
+    $display("OFFSET 0 refresh marked in count cycle %0d", marked);
+
+    expect_thresholds(0, 0, 0, 0, "3.4");
+    for (int address = 7'h14; address <= 7'h17; address++)
+      expect_register(7'(address), 16'hFFFF, "3.5");
+    drain();
+    if (!link_photon.exists({8'd0, 8'(cell_at(2, 2)), ts}) || !link_photon.exists({8'd0, 8'(cell_at(2, 3)), ts + 16'd1}))
+      fail("3.5", "pair decided before the masks at OFFSET 0 missing on the link");
+    for (int hit = 0; hit < 4; hit++)
+      if (link_photon.exists({6'd0, 2'(hit / 2), 8'(cell_at(9, 9 + hit % 2)), ts + 16'(2000 + hit)}))
+        fail("3.5", $sformatf("hit %0d of the pairs decided with every group masked found on the link", hit));
+    ring_write(7'h00, 16'h000F);
+    hot_setting(7'h01, 16'h2002);
+    check_counters("OFFSET 0 at LIMIT 72");
+  endtask
+
+  // Three hits a cycle on the 4 x 4 squares around the four inner group
+  // corners, each cell hit in cycles i, i + 21 and i + 42 of every 64, so
+  // every count stays at 3 and every group holds a cell at 27. All 16
+  // groups stay masked, the fallback maximum of about 23 gives 4, and no
+  // hit decided after the masks rise passes. Timestamps step by 4 in each
+  // period of 1,024 cycles, so that every link word is unique.
+  task automatic limit_corner_squares();
+    int next_block;
+    int start;
+    int stop;
+    int cells[64];
+    int found;
+    int first;
+
+    limit_clean_start();
+    block_phase(20, next_block);
+    foreach (cells[index])
+      cells[index] = cell_at(2 + 8 * (index / 32) + (index % 16) / 4, 2 + 8 * ((index / 16) % 2) + index % 4);
+    start = model.cycle + 4;
+    stop = start + 4 * BLOCK + STALE_CYCLES + 800;
+    for (int cycle = start; cycle < stop; cycle++)
+      for (int lane = 0; lane < 3; lane++)
+        photon(offset_of(cycle), 0, lane, cells[(cycle - start + 128 - 21 * lane) % 64],
+               ts_of(bench_cycle + offset_of(cycle)) + 16'(lane + 4 * ((cycle - start) / 1024)));
+    link_photon.delete();
+
+    while (model.cycle < start + 4 * BLOCK) begin
+      @(cycle_done);
+      if (model.cycle - 1 >= start + 120 && model.mask[0] != 16'hFFFF)
+        fail("bench", $sformatf("model NW mask %h in count cycle start + %0d, FFFF planned", model.mask[0],
+                                model.cycle - 1 - start));
+    end
+    if (model.threshold[0] != 4)
+      fail("bench", $sformatf("model NW threshold %0d four blocks into the corner squares, 4 planned",
+                              model.threshold[0]));
+    expect_thresholds(4, 2, 2, 2, "10.4.2");
+    expect_register(7'h14, 16'hFFFF, "10.4.2");
+    drain();
+    found = 0;
+    for (int cycle = start + 120 - DECISION; cycle < stop; cycle++)
+      for (int lane = 0; lane < 3; lane++)
+        if (link_photon.exists({8'd0, 8'(cells[(cycle - start + 128 - 21 * lane) % 64]),
+                                ts_of(cycle - model.cycle + bench_cycle + 1) + 16'(lane + 4 * ((cycle - start) / 1024))})) begin
+          if (found == 0)
+            first = cycle - start;
+          found++;
+        end
+    if (found > 0)
+      fail("10.4.2", $sformatf("%0d corner square hits decided with every group masked on the link, the first from start + %0d",
+                               found, first));
+    check_counters("corner squares, three hits a cycle");
+  endtask
+
+  // NW group 5 hit in every second cycle, two inner cells on lanes 0 and 1
+  // and two edge or corner cells on lanes 2 and 3, with LIMIT 0. Each cell
+  // is hit at a period that divides 64, so its count stays at 3 without a
+  // cycle at 2, the inner cells sum 27, the edge cells 18 and the corners
+  // 12, and the average nears 255. GAIN 32 gives 27 and GAIN 16 gives 17.
+  // The inner hits carry the earlier timestamps, so an edge hit is never one
+  // of the two survivors and the link does not depend on when the GAIN
+  // write is captured. In a probe cycle the edge hit on lane 3 goes first.
+  // The model takes the write 12 ring_clk cycles after its last frame, the
+  // bound of the refresh.
+  function automatic void group_cycle(int cycle, int start, bit probe, bit [15:0] ts, ref int inner[4],
+                                      ref int outer[16]);
+    int step;
+    step = (cycle - start) / 2;
+    for (int lane = 0; lane < 4; lane++)
+      photon(offset_of(cycle), 0, lane, (lane < 2) ? inner[(2 * step + lane) % 4] : outer[(2 * step + lane - 2) % 16],
+             ts + 16'(probe ? (lane + 1) % 4 : lane));
+  endfunction
+
+  task automatic limit_gain_in_traffic();
+    int        start;
+    int        stop;
+    int        early;
+    int        late;
+    int        inner[4];
+    int        outer[16];
+    int        inner_seen;
+    int        side_seen;
+    int        corner_seen;
+    bit [15:0] ts[int];
+
+    limit_clean_start();
+    hot_setting(7'h02, 16'h0000);
+    // One element at a time: Verilator 5.046 fills only the first element
+    // of an assignment pattern whose elements are function calls
+    inner[0] = cell_at(5, 5);
+    inner[1] = cell_at(5, 6);
+    inner[2] = cell_at(6, 5);
+    inner[3] = cell_at(6, 6);
+    outer[0] = cell_at(4, 5);
+    outer[1] = cell_at(4, 6);
+    outer[2] = cell_at(5, 4);
+    outer[3] = cell_at(6, 4);
+    outer[4] = cell_at(7, 5);
+    outer[5] = cell_at(7, 6);
+    outer[6] = cell_at(5, 7);
+    outer[7] = cell_at(6, 7);
+    for (int corner = 0; corner < 8; corner++)
+      outer[8 + corner] = cell_at((corner % 4 < 2) ? 4 : 7, (corner % 2 == 0) ? 4 : 7);
+    if (inner[3] != cell_at(6, 6) || outer[15] != cell_at(7, 7))
+      fail("bench", "hot group cell list not filled");
+
+    // Pattern, with two probes where lane 3 carries an edge cell first
+    start = model.cycle + 4;
+    early = start + 4 * BLOCK + 16;
+    stop = start + 5 * BLOCK + 1000 + 2 * STALE_CYCLES;
+    for (int cycle = start; cycle < stop; cycle += 2) begin
+      ts[cycle] = ts_of(bench_cycle + offset_of(cycle)) + 16'(4 * ((cycle - start) / 1024));
+      group_cycle(cycle, start, cycle == early || cycle == early + 2, ts[cycle], inner, outer);
+    end
+    link_photon.delete();
+
+    while (model.cycle < early + DECISION + 4)
+      @(cycle_done);
+    if (model.threshold[0] != SUM_MAX)
+      fail("bench", $sformatf("model threshold %0d at GAIN 32, 27 planned", model.threshold[0]));
+    wait_cycles(200);
+
+    // GAIN 16 in traffic
+    ring_write(7'h01, 16'h1002);
+    wait_ring_cycles(12);
+    model.cfg.set_register(8'h01, 16'h1002);
+    late = model.cycle + 2;
+    while ((late - start) % 16 != 0)
+      late++;
+    for (int cycle = late; cycle <= late + 2; cycle += 2) begin
+      plan.delete(bench_cycle + offset_of(cycle));
+      group_cycle(cycle, start, 1, ts[cycle], inner, outer);
+    end
+    while (model.cycle < late + DECISION + 4)
+      @(cycle_done);
+    if (model.threshold[0] != 17)
+      fail("bench", $sformatf("model threshold %0d at GAIN 16, 17 planned", model.threshold[0]));
+    settle_config();
+    expect_thresholds(17, 2, 2, 2, "3.4");
+    expect_register(7'h14, 16'h0000, "3.5");
+    drain();
+
+    // Probes on the link
+    for (int probe = 0; probe < 2; probe++) begin
+      int step;
+      step = (early - start) / 2 + probe;
+      if (link_photon.exists({8'd0, 8'(outer[(2 * step + 1) % 16]), ts[early + 2 * probe]}))
+        fail("3.4", $sformatf("edge cell, sum 18, of probe %0d found on the link at 27", probe));
+      if (!link_photon.exists({8'd0, 8'(inner[(2 * step) % 4]), ts[early + 2 * probe] + 16'd1}))
+        fail("3.4", $sformatf("inner cell, sum 27, of probe %0d missing on the link at 27", probe));
+      step = (late - start) / 2 + probe;
+      if (!link_photon.exists({8'd0, 8'(outer[(2 * step + 1) % 16]), ts[late + 2 * probe]}))
+        fail("3.4", $sformatf("edge cell, sum 18, of probe %0d missing on the link at 17 after the GAIN write", probe));
+    end
+    hot_seen(inner_seen, side_seen, corner_seen);
+    if (side_seen != 2 || corner_seen != 0)
+      fail("3.4", $sformatf("%0d edge and %0d corner photons of group 5 on the link, 2 and 0 planned", side_seen,
+                            corner_seen));
+    hot_setting(7'h02, 16'h0048);
+    hot_setting(7'h01, 16'h2002);
+    check_counters("GAIN 32 to 16 in traffic");
+  endtask
+
+  task automatic run_threshold_limit();
+    expect_no_drop = 0;
+    configure(16'h000F, 16'h2002, 16'h0048, 16'h1002, 16'd640);
+    traffic_off();
+    limit_paused_group();
+    limit_from_reset();
+    limit_gain_writes();
+    limit_every_group_masked();
+    limit_single_cell(BLOCK - 65);
+    limit_single_cell(BLOCK - 63);
+    limit_single_cell(BLOCK - 66);
+    limit_offset_zero();
+    limit_corner_squares();
+    limit_gain_in_traffic();
+  endtask
+
+  // ------------------------------------------------------------------------
   // Registers, time base and writes during traffic
   // ------------------------------------------------------------------------
 
@@ -2910,7 +3568,7 @@
     @(run_start);
     case (test_name)
       "workload", "idle", "core_reset", "ring_reset", "burst", "trigger", "link", "filter", "config",
-      "holdoff", "masked_max": ;
+      "holdoff", "masked_max", "threshold_limit": ;
       default: begin
         fail("8", $sformatf("unknown test %s", test_name));
         finish_run();
@@ -3005,5 +3663,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(run_start);
+    if (test_name == "threshold_limit") begin
+      run_threshold_limit();
+      finish_run();
+    end
+  end
 
 endmodule

--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=trigger",
       "+test=link",
       "+test=filter",
-      "+test=config"
+      "+test=config",
+      "+test=holdoff"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/ptf_bank.json
+++ b/designs/ptf_bank.json
@@ -62,7 +62,8 @@
       "+test=trigger",
       "+test=link",
       "+test=filter",
-      "+test=config"
+      "+test=config",
+      "+test=holdoff"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/ptf_merge.json
+++ b/designs/ptf_merge.json
@@ -62,7 +62,8 @@
       "+test=trigger",
       "+test=link",
       "+test=filter",
-      "+test=config"
+      "+test=config",
+      "+test=holdoff"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/ptf_model.sv
+++ b/tb/ptf_model.sv
@@ -19,6 +19,8 @@
   localparam int THR_LAG        = 8;
   localparam int OPEN_LATENCY   = 79;
   localparam int EVENT_PHOTONS  = 64;
+  localparam int SPARE_READ     = 78;
+  localparam int HOLDOFF        = 32;
 
   localparam bit [15:0] CTRL_RESET      = 16'h000F;
   localparam bit [15:0] THRESHOLD_RESET = 16'h2002;
@@ -128,6 +130,8 @@
 
   typedef enum int {TRIG_IDLE, TRIG_HELD, TRIG_OPEN} trig_state_t;
 
+  typedef bit [31:0] photon_list_t[$];
+
   class ptf_model;
 
     ptf_config       cfg;
@@ -168,6 +172,48 @@
     bit [31:0]       held_list[$];
     int              open_batch;
 
+    // Hold-off after an open. Batch b reads SPARE in count cycle b + 78,
+    // so the trigger runs 22 cycles behind the decision.
+    bit              spare;
+    bit              spare_before;
+    bit              holdoff_before;
+    bit              holdoff_cut;
+    bit              holdoff_broken;
+    int              last_open;
+    bit              holdoff_at[int];
+    photon_list_t    decided[$];
+    int              decided_batch[$];
+
+    // Rule outcomes met so far, for the bench's plan checks
+    int              holdoff_discards;
+    int              holdoff_joins;
+    int              holdoff_cuts;
+    int              holdoff_cut_opens;
+    int              holdoff_late_sets;
+    int              holdoff_own_batch_sets;
+
+    // A SPARE change whose count cycle the bench can't know. Batches from
+    // spare_first on are logged, and each candidate first batch with the new
+    // value can be replayed from the trigger state saved at the change.
+    bit              spare_pending;
+    bit              spare_new;
+    int              spare_first;
+    int              spare_last;
+    photon_list_t    spare_log[$];
+    int              spare_log_batch[$];
+    trig_state_t     saved_state;
+    bit [15:0]       saved_first_time;
+    int              saved_first_batch;
+    int              saved_held_count;
+    bit [31:0]       saved_held_list[$];
+    int              saved_open_batch;
+    bit [3:0]        saved_flags;
+    int              saved_last_open;
+    int              saved_outcomes[7];
+    int              saved_events;
+    int              saved_last_size;
+    bit              saved_last_closed;
+
     // Results
     ptf_event        events[$];
     int              events_opened;
@@ -228,6 +274,24 @@
       state = TRIG_IDLE;
       held_list.delete();
       held_count = 0;
+      spare = 0;
+      spare_before = 0;
+      holdoff_before = 0;
+      holdoff_cut = 0;
+      holdoff_broken = 1;
+      last_open = -1000;
+      holdoff_at.delete();
+      decided.delete();
+      decided_batch.delete();
+      holdoff_discards = 0;
+      holdoff_joins = 0;
+      holdoff_cuts = 0;
+      holdoff_cut_opens = 0;
+      holdoff_late_sets = 0;
+      holdoff_own_batch_sets = 0;
+      spare_pending = 0;
+      spare_log.delete();
+      spare_log_batch.delete();
       events.delete();
       events_opened = 0;
       survivors_total = 0;
@@ -367,6 +431,20 @@
       waiting[cycle % (DECISION + 1)] = hits;
       if (cycle >= DECISION)
         decide(waiting[(cycle - DECISION) % (DECISION + 1)], cycle - DECISION);
+
+      // Trigger for the batch that reads SPARE in this cycle
+      while (decided_batch.size() > 0 && decided_batch[0] + SPARE_READ <= cycle) begin
+        int           batch;
+        photon_list_t photons;
+        batch = decided_batch.pop_front();
+        photons = decided.pop_front();
+        if (spare_pending) begin
+          spare_log.push_back(photons);
+          spare_log_batch.push_back(batch);
+          trigger(batch, photons, spare_new);
+        end else
+          trigger(batch, photons, spare);
+      end
       cycle++;
     endfunction
 
@@ -430,7 +508,8 @@
         end
       end
       survivors_total += batch_photons.size();
-      trigger(batch, batch_photons);
+      decided.push_back(batch_photons);
+      decided_batch.push_back(batch);
     endfunction
 
     function void insert_photon(ref bit [31:0] photons[$], ref int lanes[$], input bit [31:0] photon, input int lane);
@@ -468,6 +547,11 @@
       events_opened++;
       open_batch = batch;
       state = TRIG_OPEN;
+      if (holdoff_cut && batch <= last_open + HOLDOFF)
+        holdoff_cut_opens++;
+      holdoff_cut = 0;
+      last_open = batch;
+      holdoff_broken = 0;
     endfunction
 
     function bit beyond_window(bit [15:0] photon_time);
@@ -476,13 +560,32 @@
       return distance >= {1'b0, cfg.window} && distance < 16'h8000;
     endfunction
 
-    function void trigger(int batch, bit [31:0] photons[$]);
+    function void trigger(int batch, bit [31:0] photons[$], bit spare_read);
       int age;
       int photons_needed;
+      bit holdoff;
 
       age = (int'(cfg.window) >> 6) + 2;
       photons_needed = cfg.photons_to_open();
 
+      // Hold-off: SPARE set in every batch since the open, at most 32 batches
+      if (!spare_read) begin
+        if (holdoff_before && batch <= last_open + HOLDOFF) begin
+          holdoff_cuts++;
+          holdoff_cut = 1;
+        end
+        holdoff_broken = 1;
+      end else if (!spare_before && batch > last_open && batch <= last_open + HOLDOFF) begin
+        if (batch == last_open + 1)
+          holdoff_own_batch_sets++;
+        else
+          holdoff_late_sets++;
+      end
+      holdoff = spare_read && !holdoff_broken && batch > last_open && batch <= last_open + HOLDOFF;
+      holdoff_at[batch] = holdoff;
+      spare_before = spare_read;
+      holdoff_before = holdoff;
+
       // Batch start
       if (state == TRIG_HELD && batch > first_batch + age) begin
         state = TRIG_IDLE;
@@ -493,8 +596,12 @@
         state = TRIG_IDLE;
       end
 
-      // Photons in order
+      // Photons in order. The state is never held in a hold-off.
       foreach (photons[index]) begin
+        if (state == TRIG_IDLE && holdoff) begin
+          holdoff_discards++;
+          continue;
+        end
         if (state == TRIG_IDLE)
           start_held(photons[index], batch);
         else if (state == TRIG_HELD) begin
@@ -506,6 +613,8 @@
           end
         end else begin
           events[$].photons.push_back(photons[index]);
+          if (holdoff)
+            holdoff_joins++;
           if (events[$].photons.size() == EVENT_PHOTONS) begin
             events[$].closed = 1;
             state = TRIG_IDLE;
@@ -523,14 +632,134 @@
     // Status
     // ----------------------------------------------------------------------
 
-    // True while any hit awaits its decision or an event is still open.
+    // True while any hit awaits its decision or the trigger, or an event is
+    // still open.
     function bit busy();
       foreach (waiting[index])
         if (waiting[index].size() != 0)
           return 1;
+      foreach (decided[index])
+        if (decided[index].size() != 0)
+          return 1;
       return state == TRIG_OPEN;
     endfunction
 
+    // ----------------------------------------------------------------------
+    // SPARE changes at an unknown cycle
+    // ----------------------------------------------------------------------
+
+    // The merge port takes the new value in some count cycle from earliest
+    // to latest. Batches are logged from the first that has not yet read
+    // SPARE.
+    function void spare_change(bit value, int earliest, int latest);
+      int next_batch;
+      next_batch = cycle - SPARE_READ;
+      spare_pending = 1;
+      spare_new = value;
+      spare_first = (earliest - SPARE_READ > next_batch) ? earliest - SPARE_READ : next_batch;
+      spare_last = (latest - SPARE_READ > spare_first) ? latest - SPARE_READ : spare_first;
+      spare_log.delete();
+      spare_log_batch.delete();
+      save_trigger();
+    endfunction
+
+    function void spare_extend(int latest);
+      if (spare_pending && latest - SPARE_READ > spare_last)
+        spare_last = latest - SPARE_READ;
+    endfunction
+
+    function void save_trigger();
+      saved_state = state;
+      saved_first_time = first_time;
+      saved_first_batch = first_batch;
+      saved_held_count = held_count;
+      saved_held_list = held_list;
+      saved_open_batch = open_batch;
+      saved_flags = {holdoff_cut, holdoff_broken, holdoff_before, spare_before};
+      saved_last_open = last_open;
+      saved_outcomes = '{holdoff_discards, holdoff_joins, holdoff_cuts, holdoff_cut_opens,
+                         holdoff_late_sets, holdoff_own_batch_sets, events_opened};
+      saved_events = events.size();
+      saved_last_size = (events.size() > 0) ? events[$].photons.size() : 0;
+      saved_last_closed = (events.size() > 0) ? events[$].closed : 1'b0;
+    endfunction
+
+    function void restore_trigger();
+      state = saved_state;
+      first_time = saved_first_time;
+      first_batch = saved_first_batch;
+      held_count = saved_held_count;
+      held_list = saved_held_list;
+      open_batch = saved_open_batch;
+      {holdoff_cut, holdoff_broken, holdoff_before, spare_before} = saved_flags;
+      last_open = saved_last_open;
+      holdoff_discards = saved_outcomes[0];
+      holdoff_joins = saved_outcomes[1];
+      holdoff_cuts = saved_outcomes[2];
+      holdoff_cut_opens = saved_outcomes[3];
+      holdoff_late_sets = saved_outcomes[4];
+      holdoff_own_batch_sets = saved_outcomes[5];
+      events_opened = saved_outcomes[6];
+      while (events.size() > saved_events)
+        void'(events.pop_back());
+      if (events.size() > 0) begin
+        while (events[$].photons.size() > saved_last_size)
+          void'(events[$].photons.pop_back());
+        events[$].closed = saved_last_closed;
+      end
+    endfunction
+
+    // Replays the logged batches with the new value from batch first_new on
+    function void spare_replay(int first_new);
+      restore_trigger();
+      foreach (spare_log[index])
+        trigger(spare_log_batch[index], spare_log[index], (spare_log_batch[index] >= first_new) ? spare_new : spare);
+    endfunction
+
+    function void spare_commit();
+      spare = spare_new;
+      spare_pending = 0;
+      spare_log.delete();
+      spare_log_batch.delete();
+    endfunction
+
+    // Events, trigger state and outcomes since the change, as text
+    function string outcome();
+      string text;
+      text = $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", state, first_time, held_count, last_open,
+                       holdoff_broken, holdoff_before, events_opened, holdoff_discards, holdoff_cuts,
+                       holdoff_late_sets);
+      for (int index = saved_events - 1; index < events.size(); index++)
+        if (index >= 0) begin
+          longint sum;
+          sum = 0;
+          foreach (events[index].photons[position])
+            sum += longint'(events[index].photons[position]) * (position + 1);
+          text = {text, $sformatf(" %0d/%0d/%0d/%0d", events[index].open_batch, events[index].photons.size(),
+                                  events[index].closed, sum)};
+        end
+      return text;
+    endfunction
+
+    // Once every candidate batch has read SPARE, the change is settled
+    // where all candidates give the same outcome.
+    function bit spare_settled();
+      string first_outcome;
+      if (!spare_pending)
+        return 1;
+      if (cycle - SPARE_READ <= spare_last)
+        return 0;
+      for (int first_new = spare_first; first_new <= spare_last; first_new++) begin
+        spare_replay(first_new);
+        if (first_new == spare_first)
+          first_outcome = outcome();
+        else if (outcome() != first_outcome)
+          return 0;
+      end
+      spare_commit();
+      return 1;
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/ptf_tb.sv
+++ b/tb/ptf_tb.sv
@@ -76,6 +76,10 @@
   localparam int  STALE_CYCLES   = 1300;
   localparam int  SETTLE_RING    = 30;
 
+  // A write or a refresh is taken to reach the core within 12 ring_clk
+  // cycles, 270 core cycles, the bound that the refresh is given.
+  localparam int  CROSSING_CYCLES = 272;
+
   // Two synchronizer flops, the top stage and the partition stage lie
   // between rst_n and a bank, so hit_ready can't rise before the fourth
   // rising edge after the release.
@@ -155,6 +159,7 @@
   int          series_count = 0;
   int          series_spacing = 0;
   int          series_length = 0;
+  bit          stream_on = 0;
 
   // Workload measurement
   bit          measure_on = 0;
@@ -296,6 +301,11 @@
                    cell_at((offset % series_spacing) % 16, bank + 4 * ((offset / series_spacing) % 3)),
                    ts_of(bench_cycle) + 16'(bank));
 
+    // One photon a cycle, each bank in turn
+    if (stream_on)
+      drive_lane(lane_taken, bench_cycle % 4, 0, cell_at(8 + (bench_cycle / 4) % 4, 8 + (bench_cycle / 16) % 4),
+                 ts_of(bench_cycle));
+
     // Timestamps are spread by more than the window, so these hits never
     // open an event themselves.
     offset = bench_cycle - hot_base;
@@ -400,6 +410,8 @@
         core_state = CORE_RESET;
         reset_age = 0;
         saw_ready_low = 0;
+        if (model.spare_pending && collected_header.size() > 0)
+          fail("bench", "core reset before a SPARE change was resolved");
         model.reset();
         model.cfg.copy_from(reset_config);
         link_reset();
@@ -426,6 +438,8 @@
           fail("5.4", "evt_valid high before the core left reset");
         if (ready_now != 0) begin
           core_state = CORE_ACTIVE;
+          if (ring_image[0][8])
+            model.spare_change(1'b1, 0, CROSSING_CYCLES);
           if (release_timed && release_edges < RESET_STAGES)
             fail("5.4", $sformatf("hit ready %0d rising edges after rst_n rose, at least %0d expected",
                                   release_edges, RESET_STAGES));
@@ -471,6 +485,9 @@
   function automatic void link_reset();
     words_left = 0;
     received.delete();
+    collected_header.delete();
+    collected_first.delete();
+    collected_photons.delete();
     link_holding = 0;
     next_event = 0;
     delivered = 0;
@@ -531,11 +548,11 @@
       score_event();
   endfunction
 
-  function automatic bit same_photons(ptf_event item);
-    if (item.photons.size() != received.size())
+  function automatic bit same_photons(ptf_event item, bit [31:0] photons[$]);
+    if (item.photons.size() != photons.size())
       return 0;
-    foreach (received[index])
-      if (item.photons[index] != received[index])
+    foreach (photons[index])
+      if (item.photons[index] != photons[index])
         return 0;
     return 1;
   endfunction
@@ -551,14 +568,33 @@
     return text;
   endfunction
 
+  // Events delivered while a SPARE change is unresolved, scored once it is
+  bit [63:0]     collected_header[$];
+  int            collected_first[$];
+  bit [31:0]     collected_photons[$];
+
   // Delivered events must appear in open order. Where the run may drop,
   // skipped model events are the dropped ones.
   function automatic void score_event();
+    if (model.spare_pending) begin
+      collected_header.push_back(header);
+      collected_first.push_back(collected_photons.size());
+      foreach (received[index])
+        collected_photons.push_back(received[index]);
+      return;
+    end
+    void'(score_words(header, received, 1, next_event, carried_drops, delivered));
+  endfunction
+
+  function automatic bit score_words(bit [63:0] word_header, bit [31:0] photons[$], bit report,
+                                     ref int cursor, ref int drops, ref int count);
     int found;
     int skipped;
+    bit good;
     found = -1;
-    for (int index = next_event; index < model.events.size(); index++)
-      if (same_photons(model.events[index])) begin
+    good = 1;
+    for (int index = cursor; index < model.events.size(); index++)
+      if (same_photons(model.events[index], photons)) begin
         found = index;
         break;
       end
@@ -567,26 +603,96 @@
 
     if (found < 0) begin
       string expected_text;
-      expected_text = (next_event < model.events.size()) ?
-                      {model.events[next_event].describe(), photon_list(model.events[next_event].photons)} :
+      expected_text = (cursor < model.events.size()) ?
+                      {model.events[cursor].describe(), photon_list(model.events[cursor].photons)} :
                       "none";
-      fail("4.2", $sformatf("event time %0d count %0d:%s not expected, next model event %s",
-                            header[31:0], header[46:40], photon_list(received), expected_text));
-      return;
+      if (report)
+        fail("4.2", $sformatf("event time %0d count %0d:%s not expected, next model event %s",
+                              word_header[31:0], word_header[46:40], photon_list(photons), expected_text));
+      return 0;
     end
 
-    skipped = found - next_event;
-    if (!model.events[found].closed)
-      fail("4.2", $sformatf("event of batch %0d delivered before the model closed it", model.events[found].open_batch));
-    if (check_time && header[31:0] != model.event_time(model.events[found]))
-      fail("4.4", $sformatf("event of batch %0d has time %0d, expected %0d", model.events[found].open_batch,
-                            header[31:0], model.event_time(model.events[found])));
-    skipped += carried_drops;
-    carried_drops = 0;
-    if (header[55:48] != ((skipped > 255) ? 255 : skipped))
-      fail("4.3", $sformatf("header dropped field %0d after %0d skipped events", header[55:48], skipped));
-    next_event = found + 1;
-    delivered++;
+    skipped = found - cursor;
+    if (!model.events[found].closed) begin
+      good = 0;
+      if (report)
+        fail("4.2", $sformatf("event of batch %0d delivered before the model closed it", model.events[found].open_batch));
+    end
+    if (check_time && word_header[31:0] != model.event_time(model.events[found])) begin
+      good = 0;
+      if (report)
+        fail("4.4", $sformatf("event of batch %0d has time %0d, expected %0d", model.events[found].open_batch,
+                              word_header[31:0], model.event_time(model.events[found])));
+    end
+    skipped += drops;
+    drops = 0;
+    if (word_header[55:48] != ((skipped > 255) ? 255 : skipped)) begin
+      good = 0;
+      if (report)
+        fail("4.3", $sformatf("header dropped field %0d after %0d skipped events", word_header[55:48], skipped));
+    end
+    cursor = found + 1;
+    count++;
+    return good;
+  endfunction
+
+  // Scores the collected events, against the model as it stands
+  function automatic bit score_collected(bit report);
+    int cursor;
+    int drops;
+    int count;
+    bit good;
+    cursor = next_event;
+    drops = carried_drops;
+    count = delivered;
+    good = 1;
+    foreach (collected_header[index]) begin
+      bit [31:0] photons[$];
+      int        last;
+      photons.delete();
+      last = (index + 1 < collected_first.size()) ? collected_first[index + 1] : collected_photons.size();
+      for (int position = collected_first[index]; position < last; position++)
+        photons.push_back(collected_photons[position]);
+      if (!score_words(collected_header[index], photons, report, cursor, drops, count))
+        good = 0;
+      if (!good && !report)
+        return 0;
+    end
+    if (report) begin
+      next_event = cursor;
+      carried_drops = drops;
+      delivered = count;
+      collected_header.delete();
+      collected_first.delete();
+      collected_photons.delete();
+    end
+    return good;
+  endfunction
+
+  // Takes the first batch of the new SPARE that explains the delivered
+  // events, then scores them.
+  function automatic void resolve_spare();
+    int chosen;
+    if (!model.spare_pending)
+      return;
+    if (model.spare_settled()) begin
+      void'(score_collected(1));
+      return;
+    end
+    chosen = -1;
+    for (int first_new = model.spare_first; first_new <= model.spare_last && chosen < 0; first_new++) begin
+      model.spare_replay(first_new);
+      if (score_collected(0))
+        chosen = first_new;
+    end
+    if (chosen < 0) begin
+      fail("10.1", $sformatf("no batch from %0d to %0d taking SPARE %0d explains the delivered events",
+                             model.spare_first, model.spare_last, model.spare_new));
+      chosen = model.spare_first;
+    end
+    model.spare_replay(chosen);
+    model.spare_commit();
+    void'(score_collected(1));
   endfunction
 
   // ========================================================================
@@ -652,7 +758,7 @@
   endfunction
 
   function automatic bit status_address(bit [6:0] address);
-    return address >= 7'h10 && address <= 7'h17;
+    return address >= 7'h10 && address <= 7'h18;
   endfunction
 
   always @(negedge ring_clk) begin : ring_driver
@@ -709,6 +815,9 @@
         echo_next.check_data = !status_address(address);
         echo_next.capture = ring_frame;
       end
+      if (ring_current.write && ring_frame == 2 && ring_accepting && address == 7'h00 &&
+          ring_current.data[8] != ring_image[0][8] && core_state == CORE_ACTIVE)
+        declare_spare(ring_current.data[8], CROSSING_CYCLES);
       if (ring_current.write && ring_frame == 2 && ring_accepting && address <= 7'h04)
         ring_image[address] = ring_current.data & register_mask(address);
       ring_frame++;
@@ -721,6 +830,16 @@
     -> ring_cycle_done;
   end
 
+  // One SPARE change at a time. An earlier one must be settled by then,
+  // which it is when no photon met the candidate batches.
+  function automatic void declare_spare(bit value, int cycles);
+    if (model.spare_pending && !model.spare_settled())
+      fail("bench", "SPARE changed again before the previous change was resolved");
+    if (model.spare_pending)
+      void'(score_collected(1));
+    model.spare_change(value, model.cycle, model.cycle + cycles);
+  endfunction
+
   // ========================================================================
   // Sequencer steps
   // ========================================================================
@@ -808,6 +927,8 @@
   task automatic settle_step();
     ready_check_on = 0;
     wait_ring_cycles(SETTLE_RING);
+    if (model.spare_pending && model.spare_settled())
+      void'(score_collected(1));
     for (int address = 0; address < 5; address++)
       model.cfg.set_register(8'(address), ring_image[address]);
     ready_enable = ring_image[0][3:0];
@@ -830,8 +951,12 @@
   // the first frame that counts is driven on the fourth falling edge after
   // release.
   task automatic ring_reset_step();
+    bit spare_was_set;
     @(ring_cycle_done);
     ready_check_on = 0;
+    spare_was_set = ring_image[0][8] && core_state == CORE_ACTIVE;
+    if (spare_was_set)
+      declare_spare(1'b0, CROSSING_CYCLES);
     ring_rst_n = 1'b0;
     ring_accepting = 0;
     ring_grace = ring_reset_edges;
@@ -844,6 +969,8 @@
     ring_rst_n = 1'b1;
     repeat (ring_reset_edges - 1) @(ring_cycle_done);
     ring_accepting = 1;
+    if (spare_was_set)
+      model.spare_extend(model.cycle + CROSSING_CYCLES);
     ring_post(1'b0, 7'h00, 16'h0000, 3);
   endtask
 
@@ -857,6 +984,7 @@
     ready_policy = READY_HIGH;
     while (link_idle_cycles < 300 || words_left != 0)
       @(cycle_done);
+    resolve_spare();
     ready_policy = saved;
   endtask
 
@@ -1626,7 +1754,7 @@
     for (int bank = 0; bank < 4; bank++)
       for (int lane = 0; lane < 4; lane++)
         plan_hit(at, bank, lane, cell_at(5 + lane / 2, 5 + lane % 2), ts_of(at) + 16'(bank * 4 + lane));
-    while (bench_cycle < at + 64)
+    while (bench_cycle < at + SPARE_READ + 8)
       @(cycle_done);
   endtask
 
@@ -1835,13 +1963,162 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Hold-off after an open
+  // ------------------------------------------------------------------------
+
+  // Two photons in one batch, which open an event at N = 2. Their cells
+  // are neighbors, so they pass at the reset threshold too.
+  function automatic void pair(int offset, int column, bit [15:0] ts);
+    photon(offset, 0, 0, cell_at(2, column), ts);
+    photon(offset, 0, 1, cell_at(2, column + 1), ts + 16'd5);
+  endfunction
+
+  // Reads TRIG_STATUS, which must show a HOLDOFF that the model held in a
+  // count cycle that the snapshot can come from
+  task automatic read_holdoff(output bit value);
+    bit [15:0] word;
+    int        from;
+    bit        seen[2];
+    from = model.cycle - STALE_CYCLES;
+    ring_read(7'h18, word);
+    seen = '{0, 0};
+    for (int cycle = from; cycle <= model.cycle; cycle++)
+      seen[(model.holdoff_at.exists(cycle - OPEN_LATENCY) && model.holdoff_at[cycle - OPEN_LATENCY]) ? 1 : 0] = 1;
+    if (word[15:1] != 0)
+      fail("interface 3", $sformatf("TRIG_STATUS reads %h", word));
+    if (!seen[word[0]])
+      fail("10.1", $sformatf("TRIG_STATUS.HOLDOFF reads %0d, but no count cycle since %0d held it", word[0], from));
+    value = word[0];
+  endtask
+
+  task automatic run_holdoff();
+    bit [15:0] start;
+    bit        value;
+    int        ones;
+
+    configure_open_filter(16'h1002, 16'd640);
+    ring_write(7'h00, 16'h010F);
+    settle_config();
+    case_name = "";
+
+    // The next open 33 batches after the last at the earliest
+    trigger_case("hold-off of 32 batches", 1, 2, 2, 2);
+    start = ts_of(bench_cycle + 20);
+    pair(20, 1, start);
+    pair(20 + 32, 1, start + 16'd5000);
+    pair(20 + 33, 1, start + 16'd10000);
+    separate(300);
+
+    // Joins while open, discarded once closed, and a photon after the
+    // hold-off that must not find the discarded one held
+    trigger_case("photons found idle are discarded", 1, 2, 3, 2);
+    start = ts_of(bench_cycle + 20);
+    pair(20, 1, start);
+    photon(30, 2, 0, cell_at(4, 4), start + 16'd640);
+    start = start + 16'd5000;
+    photon(50, 3, 0, cell_at(5, 5), start);
+    photon(53, 0, 0, cell_at(6, 6), start + 16'd100);
+    photon(55, 1, 0, cell_at(7, 7), start + 16'd200);
+    separate(300);
+
+    // CLOSE 40 keeps the event open past the hold-off
+    ring_write(7'h03, 16'h2802);
+    settle_config();
+    trigger_case("event open through the hold-off", 1, 2, 5, 2);
+    start = ts_of(bench_cycle + 20);
+    pair(20, 1, start);
+    photon(40, 2, 0, cell_at(4, 4), start + 16'd3000);
+    photon(55, 3, 0, cell_at(5, 5), start + 16'd6000);
+    photon(60, 0, 1, cell_at(6, 6), start + 16'd9000);
+    pair(61, 1, start + 16'd12000);
+    separate(300);
+
+    // 64 photons close the event early, and the rest of the hold-off is
+    // discarded
+    ring_write(7'h03, 16'h1002);
+    settle_config();
+    trigger_case("64 photons inside the hold-off", 1, 2, 64, 2);
+    burst(20, 10, ts_of(bench_cycle + 20), 64, 63);
+    pair(20 + 33, 1, ts_of(bench_cycle + 20 + 33) + 16'd20000);
+    separate(300);
+    trigger_case("", 1);
+    if (model.holdoff_discards == 0 || model.holdoff_joins == 0)
+      fail("bench", "no photon was discarded or joined in a hold-off");
+
+    // SPARE cleared and set while photons arrive in every batch. Each
+    // round writes at another phase of the opens.
+    ring_write(7'h03, 16'h1001);
+    settle_config();
+    for (int round = 0; round < 6; round++) begin
+      stream_on = 1;
+      wait_cycles(150 + 7 * round);
+      ring_write(7'h00, (round % 2 == 0) ? 16'h000F : 16'h010F);
+      wait_cycles(400);
+      stream_on = 0;
+      drain();
+    end
+    $display("hold-off cut %0d times, %0d opens after a cut, SPARE set %0d times after an open and %0d in the batch after",
+             model.holdoff_cuts, model.holdoff_cut_opens, model.holdoff_late_sets, model.holdoff_own_batch_sets);
+    if (model.holdoff_cut_opens == 0)
+      fail("bench", "no SPARE clear landed where it let an event open inside a hold-off");
+    if (model.holdoff_late_sets == 0)
+      fail("bench", "no SPARE set landed within 32 batches of an open");
+
+    // Status while events open in every 33 batches, then with SPARE clear
+    ones = 0;
+    stream_on = 1;
+    wait_cycles(STALE_CYCLES);
+    for (int read = 0; read < 6; read++) begin
+      read_holdoff(value);
+      ones += value;
+    end
+    stream_on = 0;
+    drain();
+    if (ones == 0)
+      fail("10.1", "TRIG_STATUS.HOLDOFF never read 1 with hold-offs in 32 of every 33 cycles");
+    ring_write(7'h00, 16'h000F);
+    settle_config();
+    stream_on = 1;
+    wait_cycles(STALE_CYCLES);
+    for (int read = 0; read < 3; read++)
+      read_holdoff(value);
+    stream_on = 0;
+    drain();
+    check_counters("hold-off with SPARE written in traffic");
+
+    // A core reset in a hold-off. The first event after the reset opens at
+    // once. Once the refresh has set SPARE again, an event takes a pair ten
+    // batches later and holds off the one twenty batches later.
+    ring_write(7'h00, 16'h010F);
+    ring_write(7'h03, 16'h1002);
+    settle_config();
+    start = ts_of(bench_cycle + 20);
+    pair(20, 1, start);
+    wait_cycles(20 + OPEN_LATENCY + 10);
+    core_reset(12);
+    start = ts_of(bench_cycle + 2);
+    pair(2, 1, start);
+    pair(200, 1, start + 16'd5000);
+    pair(210, 5, start + 16'd10000);
+    pair(220, 9, start + 16'd15000);
+    pair(240, 13, start + 16'd20000);
+    drain();
+    if (model.events.size() != 3 || model.events[0].photons.size() != 2 || model.events[1].photons.size() != 4 ||
+        model.events[2].photons.size() != 2 || model.events[2].open_batch < 240)
+      fail("bench", $sformatf("model opened %0d events after the reset, of 2, 4 and 2 photons expected",
+                              model.events.size()));
+    settle_config();
+    check_counters("core reset in a hold-off");
+  endtask
+
+  // ------------------------------------------------------------------------
   // Registers, time base and writes during traffic
   // ------------------------------------------------------------------------
 
   task automatic run_config();
     bit [15:0] value;
     bit [6:0]  unused_addresses[4];
-    unused_addresses = '{7'h05, 7'h0F, 7'h18, 7'h7F};
+    unused_addresses = '{7'h05, 7'h0F, 7'h19, 7'h7F};
 
     // Reset values and unused addresses
     expect_register(7'h00, CTRL_RESET, "interface 3");
@@ -1850,8 +2127,10 @@
     expect_register(7'h03, TRIGGER_RESET, "interface 3");
     expect_register(7'h04, WINDOW_RESET, "interface 3");
     wait_cycles(STALE_CYCLES);
-    for (int address = 8'h10; address <= 8'h17; address++)
+    for (int address = 8'h10; address <= 8'h18; address++)
       expect_register(7'(address), (address == 8'h12 || address == 8'h13) ? 16'h0202 : 16'h0000, "interface 3");
+    ring_write(7'h18, 16'hFFFF);
+    expect_register(7'h18, 16'h0000, "interface 3");
     foreach (unused_addresses[index]) begin
       ring_write(unused_addresses[index], 16'hFFFF);
       expect_register(unused_addresses[index], 16'h0000, "interface 3");
@@ -1896,11 +2175,12 @@
     load_time(32'hFFFF_FFD0);
     wait_cycles(400);
 
-    // Writes during traffic that leave behaviour unchanged
-    ring_write(7'h00, 16'h010F);
+    // Writes during traffic that leave behaviour unchanged. SPARE stays
+    // clear, since it now holds off events.
+    ring_write(7'h00, 16'h000F);
     ring_write(7'h03, 16'h0402);
     ring_write(7'h01, 16'h0001);
-    expect_register(7'h00, 16'h010F, "interface 3");
+    expect_register(7'h00, 16'h000F, "interface 3");
     wait_cycles(300);
     ring_write(7'h00, 16'h000F);
     ring_write(7'h04, 16'd640);
@@ -1964,7 +2244,8 @@
   initial begin
     @(run_start);
     case (test_name)
-      "workload", "idle", "core_reset", "ring_reset", "burst", "trigger", "link", "filter", "config": ;
+      "workload", "idle", "core_reset", "ring_reset", "burst", "trigger", "link", "filter", "config",
+      "holdoff": ;
       default: begin
         fail("8", $sformatf("unknown test %s", test_name));
         finish_run();
@@ -2043,5 +2324,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(run_start);
+    if (test_name == "holdoff") begin
+      run_holdoff();
+      finish_run();
+    end
+  end
 
 endmodule

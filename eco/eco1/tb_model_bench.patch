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
@@ -523,14 +632,147 @@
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
+    // A capture seen at the ports narrows the change to the batches that
+    // read SPARE from earliest to latest
+    function void spare_narrow(int earliest, int latest);
+      if (!spare_pending)
+        return;
+      if (earliest - SPARE_READ > spare_first)
+        spare_first = earliest - SPARE_READ;
+      if (latest - SPARE_READ < spare_last)
+        spare_last = latest - SPARE_READ;
+      if (spare_last < spare_first)
+        spare_last = spare_first;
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
@@ -155,6 +159,9 @@
   int          series_count = 0;
   int          series_spacing = 0;
   int          series_length = 0;
+  bit          stream_on = 0;
+  bit          capture_armed = 0;
+  int          capture_cycle = -1;
 
   // Workload measurement
   bit          measure_on = 0;
@@ -296,6 +303,11 @@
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
@@ -327,6 +339,12 @@
 
     track_core(ready_now, {lane_ready[3], lane_ready[2], lane_ready[1], lane_ready[0]});
 
+    // First count cycle with SE hit_ready low after an armed CTRL write
+    if (capture_armed && core_state == CORE_ACTIVE && !ready_now[12]) begin
+      capture_armed = 0;
+      capture_cycle = model.cycle;
+    end
+
     // Lane inputs for the coming edge
     foreach (lane_taken[index])
       lane_taken[index] = 0;
@@ -400,6 +418,8 @@
         core_state = CORE_RESET;
         reset_age = 0;
         saw_ready_low = 0;
+        if (model.spare_pending && collected_header.size() > 0)
+          fail("bench", "core reset before a SPARE change was resolved");
         model.reset();
         model.cfg.copy_from(reset_config);
         link_reset();
@@ -426,6 +446,8 @@
           fail("5.4", "evt_valid high before the core left reset");
         if (ready_now != 0) begin
           core_state = CORE_ACTIVE;
+          if (ring_image[0][8])
+            model.spare_change(1'b1, 0, CROSSING_CYCLES);
           if (release_timed && release_edges < RESET_STAGES)
             fail("5.4", $sformatf("hit ready %0d rising edges after rst_n rose, at least %0d expected",
                                   release_edges, RESET_STAGES));
@@ -471,6 +493,9 @@
   function automatic void link_reset();
     words_left = 0;
     received.delete();
+    collected_header.delete();
+    collected_first.delete();
+    collected_photons.delete();
     link_holding = 0;
     next_event = 0;
     delivered = 0;
@@ -531,11 +556,11 @@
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
@@ -551,14 +576,33 @@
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
@@ -567,26 +611,96 @@
 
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
@@ -652,7 +766,7 @@
   endfunction
 
   function automatic bit status_address(bit [6:0] address);
-    return address >= 7'h10 && address <= 7'h17;
+    return address >= 7'h10 && address <= 7'h18;
   endfunction
 
   always @(negedge ring_clk) begin : ring_driver
@@ -709,6 +823,9 @@
         echo_next.check_data = !status_address(address);
         echo_next.capture = ring_frame;
       end
+      if (ring_current.write && ring_frame == 2 && ring_accepting && address == 7'h00 &&
+          ring_current.data[8] != ring_image[0][8] && core_state == CORE_ACTIVE)
+        declare_spare(ring_current.data[8], CROSSING_CYCLES);
       if (ring_current.write && ring_frame == 2 && ring_accepting && address <= 7'h04)
         ring_image[address] = ring_current.data & register_mask(address);
       ring_frame++;
@@ -721,6 +838,16 @@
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
@@ -808,6 +935,8 @@
   task automatic settle_step();
     ready_check_on = 0;
     wait_ring_cycles(SETTLE_RING);
+    if (model.spare_pending && model.spare_settled())
+      void'(score_collected(1));
     for (int address = 0; address < 5; address++)
       model.cfg.set_register(8'(address), ring_image[address]);
     ready_enable = ring_image[0][3:0];
@@ -830,8 +959,12 @@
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
@@ -844,6 +977,8 @@
     ring_rst_n = 1'b1;
     repeat (ring_reset_edges - 1) @(ring_cycle_done);
     ring_accepting = 1;
+    if (spare_was_set)
+      model.spare_extend(model.cycle + CROSSING_CYCLES);
     ring_post(1'b0, 7'h00, 16'h0000, 3);
   endtask
 
@@ -857,6 +992,7 @@
     ready_policy = READY_HIGH;
     while (link_idle_cycles < 300 || words_left != 0)
       @(cycle_done);
+    resolve_spare();
     ready_policy = saved;
   endtask
 
@@ -1626,7 +1762,7 @@
     for (int bank = 0; bank < 4; bank++)
       for (int lane = 0; lane < 4; lane++)
         plan_hit(at, bank, lane, cell_at(5 + lane / 2, 5 + lane % 2), ts_of(at) + 16'(bank * 4 + lane));
-    while (bench_cycle < at + 64)
+    while (bench_cycle < at + SPARE_READ + 8)
       @(cycle_done);
   endtask
 
@@ -1832,6 +1968,457 @@
     separate(300);
     trigger_case("", 1);
     check_counters("late masks and the diagonal corner");
+
+    // NW group 5 above threshold for 400 cycles. RUN saturates at 255, so
+    // LIMIT 255 never masks it, where 254 masks it from its 256th cycle.
+    expect_no_drop = 0;
+    hot_setting(7'h03, 16'h1002);
+    for (int limit = 255; limit >= 254; limit--) begin
+      hot_setting(7'h02, 16'(limit));
+      for (int offset = 10; offset < 410; offset++)
+        for (int lane = 0; lane < 2; lane++) begin
+          int member;
+          member = (2 * offset + lane) % 16;
+          photon(offset, 0, lane, cell_at(4 + member / 4, 4 + member % 4), ts_of(bench_cycle + offset) + 16'(lane));
+        end
+      wait_cycles(405);
+      if (model.run_length[0][5] != 255 || model.mask[0][5] != (limit == 254))
+        fail("bench", $sformatf("LIMIT %0d: model run %0d and mask %0d after 395 cycles above threshold", limit,
+                                model.run_length[0][5], model.mask[0][5]));
+      drain();
+    end
+    hot_setting(7'h02, 16'h0000);
+    check_counters("LIMIT 255 and 254");
+  endtask
+
+  // ------------------------------------------------------------------------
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
+  // ------------------------------------------------------------------------
+  // SPARE writes placed against the opens
+  // ------------------------------------------------------------------------
+
+  // A placed round starts the photon stream `lead` cycles after a ring
+  // cycle ends and posts the CTRL write PLACE_POST cycles after that ring
+  // cycle. The write then crosses at the same point of the ring in every
+  // round, while the opens move with the stream, one batch for each cycle
+  // of lead. Where the write lands among the opens therefore follows from
+  // the lead and from one landing measured in the run, at any core period.
+  localparam int PLACE_POST   = 40;
+  localparam int PLACE_STREAM = 80;
+  localparam int PLACE_TRIES  = 6;
+
+  // Results of the last placed round: the batches whose SPARE may have
+  // changed first and still explain the delivered events, and the first
+  // open of the round's stream
+  int place_first;
+  int place_last;
+  int place_open;
+
+  // Landing measured in an exact round: batches from the stream's first
+  // open to the landing, with the lead of that round
+  int place_lead = 16;
+  int place_offset = -1;
+
+  // Counts of the placed rounds
+  int placed_clear_cuts = 0;
+  int placed_late_sets = 0;
+
+  task automatic place_round(bit value, int lead);
+    int            events_before;
+    ready_policy_t saved;
+    events_before = model.events.size();
+    @(ring_cycle_done);
+    wait_cycles(lead);
+    stream_on = 1;
+    wait_cycles(PLACE_POST - lead);
+    ring_write(7'h00, value ? 16'h010F : 16'h000F);
+    wait_cycles(PLACE_STREAM);
+    stream_on = 0;
+
+    // Every batch decided and every event delivered, then each candidate
+    // batch of the change is tried against the delivered events
+    while (model.busy() || plan.size() > 0)
+      @(cycle_done);
+    saved = ready_policy;
+    ready_policy = READY_HIGH;
+    while (link_idle_cycles < 300 || words_left != 0)
+      @(cycle_done);
+    ready_policy = saved;
+    place_first = -1;
+    place_last = -1;
+    if (model.spare_pending)
+      for (int batch = model.spare_first; batch <= model.spare_last; batch++) begin
+        model.spare_replay(batch);
+        if (score_collected(0)) begin
+          if (place_first < 0)
+            place_first = batch;
+          place_last = batch;
+        end
+      end
+    drain();
+    place_open = (model.events.size() > events_before) ? model.events[events_before].open_batch : -1;
+
+    // SPARE back to its value before the round, settled before the next
+    ring_write(7'h00, value ? 16'h000F : 16'h010F);
+    wait_cycles(CROSSING_CYCLES + SPARE_READ + 8);
+  endtask
+
+  function automatic string signed_text(int value);
+    if (value >= 0)
+      return $sformatf("+%0d", value);
+    return $sformatf("%0d", value);
+  endfunction
+
+  // Writes SPARE at `phase` batches after an open of a stream whose opens
+  // come every `period` batches, trying again where the delivered events
+  // place the write elsewhere. SPARE must hold the other value before.
+  task automatic place_write(bit value, int phase, int period, output bit hit);
+    int lead;
+    int expected;
+    int aimed_open;
+    int cuts_before;
+    int late_before;
+    bit exact;
+    bit on_target;
+    bit contained;
+    int contained_lead;
+    int miss;
+    string written;
+    string outcome;
+    hit = 0;
+
+    // First placed round: the landing is measured where the delivered
+    // events give it exactly, half a period later where they don't
+    for (int attempt = 0; attempt < PLACE_TRIES && place_offset < 0; attempt++) begin
+      place_round(value, place_lead);
+      if (place_open < 0 || place_first < 0) begin
+        fail("bench", $sformatf("placed SPARE %0d write: no open in the stream, or no batch explains the events", value));
+        return;
+      end
+      if (place_first == place_last) begin
+        place_offset = place_first - place_open;
+        $display("placed SPARE %0d, measuring: landed %0d batches after the stream's first open with lead %0d",
+                 value, place_offset, place_lead);
+      end else begin
+        $display("placed SPARE %0d, measuring: batches %0d to %0d explain the events with lead %0d", value,
+                 place_first - place_open, place_last - place_open, place_lead);
+        place_lead = (place_lead + period / 2) % period;
+      end
+    end
+    if (place_offset < 0) begin
+      fail("bench", $sformatf("no placed SPARE %0d write landed where the events give its batch", value));
+      return;
+    end
+
+    contained = 0;
+    for (int attempt = 0; attempt < PLACE_TRIES && !hit; attempt++) begin
+      lead = ((place_lead + place_offset - phase) % period + period) % period;
+      cuts_before = model.holdoff_cut_opens;
+      late_before = model.holdoff_late_sets;
+      place_round(value, lead);
+      if (place_open < 0 || place_first < 0) begin
+        fail("bench", $sformatf("placed SPARE %0d write: no open in the stream, or no batch explains the events", value));
+        return;
+      end
+      exact = place_first == place_last;
+      expected = place_open + place_offset + place_lead - lead;
+      aimed_open = expected - phase;
+
+      // A target that the events give exactly is met by one landing on it.
+      // One that they give only among several batches is met by two rounds
+      // in a row with the same lead whose batches hold it: as the crossing
+      // alternates, one of the two lands on the target.
+      on_target = place_first <= aimed_open + phase && aimed_open + phase <= place_last;
+      if (exact)
+        hit = on_target;
+      else if (on_target)
+        hit = contained && lead == contained_lead;
+      contained = on_target && !exact;
+      contained_lead = lead;
+      if (value) begin
+        written = "set";
+        placed_late_sets += model.holdoff_late_sets - late_before;
+        outcome = (place_first > aimed_open + 1) ? "holds off nothing until the next open" : "holds off after that open";
+      end else begin
+        written = "clear";
+        placed_clear_cuts += model.holdoff_cut_opens - cuts_before;
+        outcome = (model.holdoff_cut_opens > cuts_before) ? "cut the hold-off" : "no cut";
+      end
+      $display("placed SPARE %s, aimed +%0d with lead %0d: batches %s to %s after the open of batch %0d explain the events, %s",
+               written, phase, lead, signed_text(place_first - aimed_open), signed_text(place_last - aimed_open),
+               aimed_open, outcome);
+      // The crossing lands a write one cycle earlier or later from round to
+      // round, as the phase of ring_clk to clk moves. A miss by one batch is
+      // tried again with the same lead. A miss by more measures the landing
+      // again, from an exact landing or from the nearer end of the batches.
+      if (!on_target) begin
+        if (exact)
+          miss = place_first - aimed_open - phase;
+        else if (place_first > aimed_open + phase)
+          miss = place_first - aimed_open - phase;
+        else
+          miss = place_last - aimed_open - phase;
+        if (miss > 1 || miss < -1)
+          place_offset += miss;
+      end
+    end
+  endtask
+
+  // Clears land in the first batch of a hold-off, its middle, its last
+  // batch (32 after the open) and the batch after it. With N = 1, CLOSE 1
+  // and a photon in every batch, the opens come every 33 batches while SPARE
+  // is set, and a clear from the third batch of a hold-off to its last opens
+  // an event in the batch where it lands, which gives that batch exactly.
+  // Sets land at the same distances from an open, with CLOSE 31: the opens
+  // then come every 32 batches while SPARE is clear, so a set 32 batches
+  // after an open lands in the next open's batch and one 33 after it in that
+  // open's first batch. A hold-off started by the set shows as a photon
+  // discarded 32 batches after the open.
+  task automatic placed_rounds();
+    int phases[4];
+    bit hit;
+    phases = '{16, 32, 1, 33};
+    ring_write(7'h03, 16'h0101);
+    settle_config();
+    foreach (phases[index]) begin
+      place_write(1'b0, phases[index], HOLDOFF + 1, hit);
+      if (!hit)
+        fail("bench", $sformatf("no SPARE clear landed %0d batches after an open in %0d tries", phases[index], PLACE_TRIES));
+    end
+    ring_write(7'h00, 16'h000F);
+    ring_write(7'h03, 16'h1F01);
+    settle_config();
+    foreach (phases[index]) begin
+      place_write(1'b1, phases[index], HOLDOFF, hit);
+      if (!hit)
+        fail("bench", $sformatf("no SPARE set landed %0d batches after an open in %0d tries", phases[index], PLACE_TRIES));
+    end
+    $display("placed rounds: %0d opens after a cut, SPARE set %0d times after an open", placed_clear_cuts,
+             placed_late_sets);
+    if (placed_clear_cuts < 2)
+      fail("bench", $sformatf("placed SPARE clears let events open in a hold-off %0d times, at least 2 expected",
+                              placed_clear_cuts));
+    if (placed_late_sets < 3)
+      fail("bench", $sformatf("placed SPARE sets landed after an open %0d times, at least 3 expected",
+                              placed_late_sets));
+    ring_write(7'h03, 16'h1001);
+    ring_write(7'h00, 16'h010F);
+    settle_config();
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
+
+    // With CLOSE 40 the event fills at 64 photons in its eighth batch. The
+    // hold-off still runs, so a pair 20 batches after the open is discarded
+    // and one 33 batches after opens, before CLOSE would have ended it.
+    ring_write(7'h03, 16'h2802);
+    settle_config();
+    trigger_case("64 photons before a CLOSE of 40", 1, 2, 64, 2);
+    burst(20, 10, ts_of(bench_cycle + 20), 64, 63);
+    pair(20 + 20, 1, ts_of(bench_cycle + 20 + 20) + 16'd10000);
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
+    $display("six rounds at fixed offsets: hold-off cut %0d times, %0d opens after a cut, SPARE set %0d times after an open and %0d in the batch after",
+             model.holdoff_cuts, model.holdoff_cut_opens, model.holdoff_late_sets, model.holdoff_own_batch_sets);
+    placed_rounds();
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
+
+    spare_after_clear();
+  endtask
+
+  // An open in batch t with SPARE read clear in t + 1 starts no hold-off,
+  // even when SPARE is set from t + 2 on, so a photon in t + 32 opens at
+  // N = 1. The CTRL write that sets SPARE also disables the SE bank, and the
+  // fall of SE hit_ready marks the capture. The switch then lies among the
+  // batches read within 8 cycles of the capture, widened by 4 for the path
+  // to hit_ready. A round is exact when all of them fall from t + 2 to
+  // t + 32. The first round measures the write's delay, and later rounds
+  // place the open from it.
+  task automatic spare_after_clear();
+    int delay;
+    int exact;
+    int open;
+    int write_at;
+
+    ring_write(7'h00, 16'h000F);
+    ring_write(7'h03, 16'h0101);
+    settle_config();
+    delay = 115;
+    exact = 0;
+    for (int round = 0; round < 4; round++) begin
+      drain();
+      open = model.cycle + 59;
+      photon(60, 0, 0, cell_at(2, 2), ts_of(bench_cycle + 60));
+      photon(92, 1, 0, cell_at(2, 2), ts_of(bench_cycle + 92) + 16'd20000);
+      write_at = open + 97 - delay + 3 * (round % 3) - 3;
+      while (model.cycle < write_at)
+        @(cycle_done);
+      write_at = model.cycle;
+      capture_cycle = -1;
+      capture_armed = 1;
+      ring_write(7'h00, 16'h0107);
+      while (capture_armed)
+        @(cycle_done);
+      if (round == 0)
+        delay = capture_cycle - write_at;
+      model.spare_narrow(capture_cycle - 12, capture_cycle + 8);
+      drain();
+      if (model.spare_first >= open + 2 && model.spare_last <= open + 32) begin
+        exact++;
+        if (model.events.size() == 0 || model.events[$].open_batch != open + 32)
+          fail("bench", $sformatf("photon 32 batches after the open of batch %0d, with SPARE clear in the next, did not open",
+                                  open));
+      end
+      ring_write(7'h00, 16'h000F);
+      while (lane_ready[3][0] !== 1'b1)
+        @(cycle_done);
+    end
+    settle_config();
+    $display("SPARE set after a clear batch: %0d exact rounds, write to capture %0d cycles", exact, delay);
+    if (exact == 0)
+      fail("bench", "no SPARE capture fell from 2 to 32 batches after an open");
+    check_counters("SPARE set after a clear batch");
   endtask
 
   // ------------------------------------------------------------------------
@@ -1841,7 +2428,7 @@
   task automatic run_config();
     bit [15:0] value;
     bit [6:0]  unused_addresses[4];
-    unused_addresses = '{7'h05, 7'h0F, 7'h18, 7'h7F};
+    unused_addresses = '{7'h05, 7'h0F, 7'h19, 7'h7F};
 
     // Reset values and unused addresses
     expect_register(7'h00, CTRL_RESET, "interface 3");
@@ -1850,8 +2437,10 @@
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
@@ -1896,11 +2485,12 @@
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
@@ -1964,7 +2554,8 @@
   initial begin
     @(run_start);
     case (test_name)
-      "workload", "idle", "core_reset", "ring_reset", "burst", "trigger", "link", "filter", "config": ;
+      "workload", "idle", "core_reset", "ring_reset", "burst", "trigger", "link", "filter", "config",
+      "holdoff": ;
       default: begin
         fail("8", $sformatf("unknown test %s", test_name));
         finish_run();
@@ -2043,5 +2634,13 @@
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

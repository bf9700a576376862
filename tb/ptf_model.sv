// ==========================================================================
// ptf_model.sv  Cycle-level reference model of filter and trigger
// ==========================================================================

package ptf_model_pkg;

  // ------------------------------------------------------------------------
  // Sizes and register defaults
  // ------------------------------------------------------------------------

  localparam int COUNT_W        = 2;
  localparam int COUNT_MAX      = (1 << COUNT_W) - 1;
  localparam int BANKS          = 4;
  localparam int LANES          = 4;
  localparam int SIDE           = 32;
  localparam int WINDOW         = 64;
  localparam int DECISION       = 56;
  localparam int BLOCK          = 128;
  localparam int THR_LAG        = 8;
  localparam int OPEN_LATENCY   = 79;
  localparam int EVENT_PHOTONS  = 64;

  localparam bit [15:0] CTRL_RESET      = 16'h000F;
  localparam bit [15:0] THRESHOLD_RESET = 16'h2002;
  localparam bit [15:0] MASK_RESET      = 16'h0048;
  localparam bit [15:0] TRIGGER_RESET   = 16'h1002;
  localparam bit [15:0] WINDOW_RESET    = 16'h0280;

  // ------------------------------------------------------------------------
  // Configuration as the core uses it
  // ------------------------------------------------------------------------

  class ptf_config;
    bit [3:0]  enable;
    bit [5:0]  thr_offset;
    bit [7:0]  thr_gain;
    bit [7:0]  mask_limit;
    bit [3:0]  trig_n;
    bit [7:0]  close;
    bit [14:0] window;

    function new();
      set_register(8'h00, CTRL_RESET);
      set_register(8'h01, THRESHOLD_RESET);
      set_register(8'h02, MASK_RESET);
      set_register(8'h03, TRIGGER_RESET);
      set_register(8'h04, WINDOW_RESET);
    endfunction

    function void set_register(bit [7:0] address, bit [15:0] value);
      case (address)
        8'h00: enable = value[3:0];
        8'h01: begin
          thr_offset = value[5:0];
          thr_gain = value[15:8];
        end
        8'h02: mask_limit = value[7:0];
        8'h03: begin
          trig_n = value[3:0];
          close = value[15:8];
        end
        8'h04: window = value[14:0];
        default: ;
      endcase
    endfunction

    function void copy_from(ptf_config other);
      enable = other.enable;
      thr_offset = other.thr_offset;
      thr_gain = other.thr_gain;
      mask_limit = other.mask_limit;
      trig_n = other.trig_n;
      close = other.close;
      window = other.window;
    endfunction

    function int photons_to_open();
      if (trig_n == 0)
        return 1;
      if (trig_n > 8)
        return 8;
      return int'(trig_n);
    endfunction

    function int close_batches();
      return (close == 0) ? 1 : int'(close);
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // One opened event
  // ------------------------------------------------------------------------

  // A photon is kept as its link field: bank in 25:24, address in 23:16,
  // fine timestamp in 15:0.
  class ptf_event;
    int              open_batch;
    bit              closed;
    bit [31:0]       photons[$];

    function string describe();
      if (closed)
        return $sformatf("batch %0d count %0d", open_batch, photons.size());
      return $sformatf("batch %0d count %0d, still open", open_batch, photons.size());
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Wrap-safe timestamp order
  // ------------------------------------------------------------------------

  function automatic bit ts_earlier(bit [15:0] a, bit [15:0] b);
    bit [15:0] difference;
    difference = a - b;
    return difference >= 16'h8000;
  endfunction

  // Earlier timestamp first, then the lower lane.
  function automatic bit photon_before(bit [15:0] ts_a, int lane_a, bit [15:0] ts_b, int lane_b);
    if (ts_a == ts_b)
      return lane_a < lane_b;
    return ts_earlier(ts_a, ts_b);
  endfunction

  // ------------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------------

  typedef enum int {TRIG_IDLE, TRIG_HELD, TRIG_OPEN} trig_state_t;

  class ptf_model;

    ptf_config       cfg;

    // Count cycle since the last core reset
    int              cycle;

    // Window counts and sums on the sensor grid (32 x 32, NW in the
    // north-west). Row and column -1 and 32 read as zero.
    int              count_grid[SIDE][SIDE];
    int              sum_grid[SIDE][SIDE];
    int              stored[WINDOW][$];

    // Cell geometry
    int              cell_bank[SIDE * SIDE];
    int              cell_group[SIDE * SIDE];

    // Threshold and mask per bank
    int              block_activity[BANKS][16];
    int              average[BANKS][16];
    int              pending_max[BANKS];
    int              applied_max[BANKS];
    int              apply_cycle;
    int              group_max[BANKS][16];
    bit              group_dirty[BANKS][16];
    int              run_length[BANKS][16];
    bit [15:0]       mask[BANKS];
    int              threshold[BANKS];

    // Hits awaiting their decision, one entry a count cycle
    bit [31:0]       waiting[DECISION + 1][$];

    // Trigger
    trig_state_t     state;
    bit [15:0]       first_time;
    int              first_batch;
    int              held_count;
    bit [31:0]       held_list[$];
    int              open_batch;

    // Results
    ptf_event        events[$];
    int              events_opened;
    int              survivors_total;
    int              hits_total;

    // Time base loads, in count cycles
    int              load_cycle[$];
    bit [31:0]       load_value[$];

    function new();
      cfg = new();
      for (int row = 0; row < SIDE; row++)
        for (int column = 0; column < SIDE; column++) begin
          int bank;
          int logical_row;
          int logical_column;
          bank = (row >= 16 ? 2 : 0) + (column >= 16 ? 1 : 0);
          logical_row = (row >= 16) ? SIDE - 1 - row : row;
          logical_column = (column >= 16) ? SIDE - 1 - column : column;
          cell_bank[row * SIDE + column] = bank;
          cell_group[row * SIDE + column] = (logical_row / 4) * 4 + logical_column / 4;
        end
      reset();
    endfunction

    // ----------------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------------

    // Empties every window, queue and event. The configuration is left to
    // the caller, because the core runs on reset values until its refresh.
    function void reset();
      cycle = 0;
      for (int row = 0; row < SIDE; row++)
        for (int column = 0; column < SIDE; column++) begin
          count_grid[row][column] = 0;
          sum_grid[row][column] = 0;
        end
      foreach (stored[index])
        stored[index].delete();
      foreach (waiting[index])
        waiting[index].delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int group = 0; group < 16; group++) begin
          block_activity[bank][group] = 0;
          average[bank][group] = 0;
          group_max[bank][group] = 0;
          group_dirty[bank][group] = 0;
          run_length[bank][group] = 0;
        end
        pending_max[bank] = 0;
        applied_max[bank] = 0;
        mask[bank] = 0;
        threshold[bank] = 0;
      end
      apply_cycle = -1;
      state = TRIG_IDLE;
      held_list.delete();
      held_count = 0;
      events.delete();
      events_opened = 0;
      survivors_total = 0;
      hits_total = 0;
      load_cycle.delete();
      load_value.delete();
    endfunction

    // ----------------------------------------------------------------------
    // Geometry
    // ----------------------------------------------------------------------

    // Bank logical frame to sensor grid. NE is mirrored in columns, SW in
    // rows and SE in both, so column 15 and row 15 face the neighbours.
    static function int grid_row(int bank, int address);
      int row;
      row = (address >> 4) & 15;
      return (bank >= 2) ? SIDE - 1 - row : row;
    endfunction

    static function int grid_column(int bank, int address);
      int column;
      column = address & 15;
      return (bank % 2 == 1) ? SIDE - 1 - column : column;
    endfunction

    function void add_count(int row, int column, int delta);
      count_grid[row][column] += delta;
      for (int near_row = row - 1; near_row <= row + 1; near_row++)
        for (int near_column = column - 1; near_column <= column + 1; near_column++)
          if (near_row >= 0 && near_row < SIDE && near_column >= 0 && near_column < SIDE) begin
            int site;
            sum_grid[near_row][near_column] += delta;
            site = near_row * SIDE + near_column;
            group_dirty[cell_bank[site]][cell_group[site]] = 1;
          end
    endfunction

    // ----------------------------------------------------------------------
    // Time base
    // ----------------------------------------------------------------------

    // A load sampled at the end of count cycle t is read from t + 2.
    function void time_load(int sampled_cycle, bit [31:0] value);
      load_cycle.push_back(sampled_cycle + 2);
      load_value.push_back(value);
    endfunction

    function bit [31:0] time_at(int count_cycle);
      bit [31:0] value;
      value = count_cycle;
      foreach (load_cycle[index])
        if (load_cycle[index] <= count_cycle)
          value = load_value[index] + (count_cycle - load_cycle[index]);
      return value;
    endfunction

    function bit [31:0] event_time(ptf_event item);
      return time_at(item.open_batch + OPEN_LATENCY);
    endfunction

    // ----------------------------------------------------------------------
    // One count cycle
    // ----------------------------------------------------------------------

    // hits: accepted hits of this cycle, each {bank[1:0], lane[1:0], word[23:0]}
    // in bits 27:26, 25:24 and 23:0.
    function void step(bit [31:0] hits[$]);
      bit [SIDE*SIDE-1:0] entering;
      int slot;

      // Entering row
      entering = '0;
      foreach (hits[index]) begin
        int bank;
        int address;
        bank = hits[index][27:26];
        address = hits[index][23:16];
        entering[grid_row(bank, address) * SIDE + grid_column(bank, address)] = 1'b1;
      end
      hits_total += hits.size();

      // Leaving row, then counted hits
      slot = cycle % WINDOW;
      for (int index = 0; index < stored[slot].size(); index++)
        add_count(stored[slot][index] / SIDE, stored[slot][index] % SIDE, -1);
      stored[slot].delete();
      for (int site = 0; site < SIDE * SIDE; site++)
        if (entering[site]) begin
          block_activity[cell_bank[site]][cell_group[site]]++;
          if (count_grid[site / SIDE][site % SIDE] < COUNT_MAX) begin
            stored[slot].push_back(site);
            add_count(site / SIDE, site % SIDE, 1);
          end
        end

      // Threshold of this cycle
      if (cycle == apply_cycle)
        for (int bank = 0; bank < BANKS; bank++)
          applied_max[bank] = pending_max[bank];
      for (int bank = 0; bank < BANKS; bank++) begin
        int value;
        value = int'(cfg.thr_offset) + ((int'(cfg.thr_gain) * applied_max[bank]) >> 8);
        threshold[bank] = (value > 63) ? 63 : value;
      end

      // Group mask, from the run length up to the previous cycle
      refresh_group_max();
      for (int bank = 0; bank < BANKS; bank++)
        for (int group = 0; group < 16; group++) begin
          mask[bank][group] = (cfg.mask_limit != 0) && (run_length[bank][group] > int'(cfg.mask_limit));
          if (group_max[bank][group] >= threshold[bank])
            run_length[bank][group] = (run_length[bank][group] >= 255) ? 255 : run_length[bank][group] + 1;
          else
            run_length[bank][group] = 0;
        end

      // Block end: the new averages apply eight cycles into the next block
      if (cycle % BLOCK == BLOCK - 1) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          int highest;
          highest = 0;
          for (int group = 0; group < 16; group++) begin
            int total;
            total = (block_activity[bank][group] > 1023) ? 1023 : block_activity[bank][group];
            average[bank][group] = (average[bank][group] + total) >> 1;
            block_activity[bank][group] = 0;
            if (average[bank][group] > highest)
              highest = average[bank][group];
          end
          pending_max[bank] = highest;
        end
        apply_cycle = cycle + 1 + THR_LAG;
      end

      // Decisions for the hits of cycle - 56
      waiting[cycle % (DECISION + 1)] = hits;
      if (cycle >= DECISION)
        decide(waiting[(cycle - DECISION) % (DECISION + 1)], cycle - DECISION);
      cycle++;
    endfunction

    function void refresh_group_max();
      for (int bank = 0; bank < BANKS; bank++)
        for (int group = 0; group < 16; group++)
          if (group_dirty[bank][group]) begin
            int highest;
            int logical_row;
            int logical_column;
            highest = 0;
            for (int row = 0; row < 4; row++)
              for (int column = 0; column < 4; column++) begin
                int address;
                logical_row = (group / 4) * 4 + row;
                logical_column = (group % 4) * 4 + column;
                address = logical_row * 16 + logical_column;
                if (sum_grid[grid_row(bank, address)][grid_column(bank, address)] > highest)
                  highest = sum_grid[grid_row(bank, address)][grid_column(bank, address)];
              end
            group_max[bank][group] = highest;
            group_dirty[bank][group] = 0;
          end
    endfunction

    function bit passes(int bank, int address);
      int sum;
      int group;
      sum = sum_grid[grid_row(bank, address)][grid_column(bank, address)];
      group = ((address >> 6) & 3) * 4 + ((address >> 2) & 3);
      return (sum >= threshold[bank]) && !mask[bank][group];
    endfunction

    // ----------------------------------------------------------------------
    // Survivors and batch
    // ----------------------------------------------------------------------

    function void decide(bit [31:0] hits[$], int batch);
      bit [31:0] batch_photons[$];
      int        batch_lanes[$];

      for (int bank = 0; bank < BANKS; bank++) begin
        bit [31:0] kept[$];
        int        kept_lane[$];
        foreach (hits[index])
          if (hits[index][27:26] == bank && passes(bank, hits[index][23:16])) begin
            int position;
            int lane;
            lane = hits[index][25:24];
            position = 0;
            while (position < kept.size() &&
                   photon_before(kept[position][15:0], kept_lane[position], hits[index][15:0], lane))
              position++;
            kept.insert(position, hits[index]);
            kept_lane.insert(position, lane);
          end
        for (int rank = 0; rank < 2 && rank < kept.size(); rank++) begin
          bit [31:0] photon;
          photon = {6'd0, 2'(bank), kept[rank][23:0]};
          insert_photon(batch_photons, batch_lanes, photon, 2 * bank + rank);
        end
      end
      survivors_total += batch_photons.size();
      trigger(batch, batch_photons);
    endfunction

    function void insert_photon(ref bit [31:0] photons[$], ref int lanes[$], input bit [31:0] photon, input int lane);
      int position;
      position = 0;
      while (position < photons.size() &&
             photon_before(photons[position][15:0], lanes[position], photon[15:0], lane))
        position++;
      photons.insert(position, photon);
      lanes.insert(position, lane);
    endfunction

    // ----------------------------------------------------------------------
    // Event-open rule
    // ----------------------------------------------------------------------

    function void start_held(bit [31:0] photon, int batch);
      first_time = photon[15:0];
      first_batch = batch;
      held_count = 1;
      held_list.delete();
      held_list.push_back(photon);
      state = TRIG_HELD;
    endfunction

    function void open_event(int batch);
      ptf_event item;
      item = new();
      item.open_batch = batch;
      item.closed = 0;
      foreach (held_list[index])
        item.photons.push_back(held_list[index]);
      held_list.delete();
      events.push_back(item);
      events_opened++;
      open_batch = batch;
      state = TRIG_OPEN;
    endfunction

    function bit beyond_window(bit [15:0] photon_time);
      bit [15:0] distance;
      distance = photon_time - first_time;
      return distance >= {1'b0, cfg.window} && distance < 16'h8000;
    endfunction

    function void trigger(int batch, bit [31:0] photons[$]);
      int age;
      int photons_needed;

      age = (int'(cfg.window) >> 6) + 2;
      photons_needed = cfg.photons_to_open();

      // Batch start
      if (state == TRIG_HELD && batch > first_batch + age) begin
        state = TRIG_IDLE;
        held_list.delete();
      end
      if (state == TRIG_OPEN && batch > open_batch + cfg.close_batches()) begin
        events[$].closed = 1;
        state = TRIG_IDLE;
      end

      // Photons in order
      foreach (photons[index]) begin
        if (state == TRIG_IDLE)
          start_held(photons[index], batch);
        else if (state == TRIG_HELD) begin
          if (beyond_window(photons[index][15:0]))
            start_held(photons[index], batch);
          else begin
            held_count++;
            held_list.push_back(photons[index]);
          end
        end else begin
          events[$].photons.push_back(photons[index]);
          if (events[$].photons.size() == EVENT_PHOTONS) begin
            events[$].closed = 1;
            state = TRIG_IDLE;
            break;
          end
          continue;
        end

        if (state == TRIG_HELD && held_count >= photons_needed)
          open_event(batch);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Status
    // ----------------------------------------------------------------------

    // True while any hit awaits its decision or an event is still open.
    function bit busy();
      foreach (waiting[index])
        if (waiting[index].size() != 0)
          return 1;
      return state == TRIG_OPEN;
    endfunction

  endclass

endpackage

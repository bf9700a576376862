// ==========================================================================
// ptf_tb.sv  Self-checking top-level testbench
// ==========================================================================

module ptf_tb;

  import ptf_model_pkg::*;

  // ========================================================================
  // Design under test
  // ========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;

  logic [3:0]  lane_valid[4];
  logic [95:0] lane_data[4];
  wire  [3:0]  lane_ready[4];

  logic        time_load;
  logic [31:0] time_value;

  wire         evt_valid;
  logic        evt_ready;
  wire  [63:0] evt_data;

  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;

  ptf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hit_nw_valid   (lane_valid[0]),
    .hit_nw_data    (lane_data[0]),
    .hit_nw_ready   (lane_ready[0]),
    .hit_ne_valid   (lane_valid[1]),
    .hit_ne_data    (lane_data[1]),
    .hit_ne_ready   (lane_ready[1]),
    .hit_sw_valid   (lane_valid[2]),
    .hit_sw_data    (lane_data[2]),
    .hit_sw_ready   (lane_ready[2]),
    .hit_se_valid   (lane_valid[3]),
    .hit_se_data    (lane_data[3]),
    .hit_se_ready   (lane_ready[3]),
    .time_load      (time_load),
    .time_value     (time_value),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Clocks and run options
  // ========================================================================

  localparam real RING_PERIOD_NS = 20.0;
  localparam int  STALE_CYCLES   = 1300;
  localparam int  SETTLE_RING    = 30;

  // Two synchronizer flops, the top stage and the partition stage lie
  // between rst_n and a bank, so hit_ready can't rise before the fourth
  // rising edge after the release.
  localparam int  RESET_STAGES   = 4;

  real   period_ns;
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // The high phase is rounded down to a whole picosecond, so the period
  // stays exact at 1 ps resolution.
  initial begin
    real high_ns;
    clk = 1'b0;
    #0.001;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Odd start offset keeps the two clocks from lining up.
  initial begin
    ring_clk = 1'b0;
    #7.313;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // ========================================================================
  // Model and core state
  // ========================================================================

  typedef enum int {CORE_RESET, CORE_WAIT, CORE_ACTIVE} core_state_t;

  ptf_model    model;
  ptf_config   reset_config;
  core_state_t core_state = CORE_RESET;
  int          bench_cycle = 0;
  int          reset_age = 0;
  int          release_edges = 0;
  bit          release_timed = 0;
  bit          saw_ready_low = 0;
  bit          auto_time_load = 1;
  bit [31:0]   auto_time_value = 32'hFFFF_FF00;
  bit          time_load_request = 0;
  bit [31:0]   time_load_value = 0;
  event        cycle_done;
  event        run_start;

  // Ready checks, applied once the enable bits have settled
  bit          ready_check_on = 0;
  bit [3:0]    ready_enable = 0;

  // Directed traffic
  bit          first_cycle_hits = 0;
  bit          hot_on = 0;
  int          hot_base = 0;
  int          burst_from = 0;
  int          burst_length = 0;
  bit [15:0]   burst_ts = 0;
  int          burst_ts_step = 0;
  int          burst_jitter = 0;
  int          series_from = 0;
  int          series_count = 0;
  int          series_spacing = 0;
  int          series_length = 0;

  // Workload measurement
  bit          measure_on = 0;
  longint      measured_hits = 0;
  longint      measured_cycles = 0;

  initial begin
    model = new();
    reset_config = new();
  end

  // ========================================================================
  // Error reporting
  // ========================================================================

  int errors = 0;

  function automatic void fail(string section, string message);
    errors++;
    if (errors <= 25)
      $display("BENCH ERROR %s cycle %0d count %0d (spec %s): %s", test_name, bench_cycle,
               model.cycle, section, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "bench checks failed");
    end
  endtask

  // ========================================================================
  // Hit traffic
  // ========================================================================

  typedef bit [31:0] word_queue_t[$];

  // Planned hits by bench cycle, each {lane[3:0], word[23:0]} in 27:0,
  // lane = 4 * bank + bank lane.
  word_queue_t plan[int];

  // Random traffic: per-lane probability in 1/65536 a cycle, drawn from
  // each bank's candidate cells, timestamps up to spread units into the cycle.
  int          lane_rate[4] = '{0, 0, 0, 0};
  int          region[4][$];
  int          spread = 63;

  function automatic bit [15:0] ts_of(int cycle);
    return 16'((cycle * 64) & 32'hFFFF);
  endfunction

  function automatic void plan_hit(int cycle, int bank, int lane, int address, bit [15:0] ts);
    bit [31:0] entry;
    if (cycle <= bench_cycle)
      fail("bench", $sformatf("hit planned for past cycle %0d", cycle));
    entry = {4'd0, 4'(bank * 4 + lane), 8'(address), ts};
    plan[cycle].push_back(entry);
  endfunction

  function automatic int cell_at(int row, int column);
    return row * 16 + column;
  endfunction

  function automatic void traffic_off();
    for (int bank = 0; bank < 4; bank++) begin
      lane_rate[bank] = 0;
      region[bank].delete();
    end
  endfunction

  function automatic void traffic_everywhere(int rate);
    for (int bank = 0; bank < 4; bank++) begin
      lane_rate[bank] = rate;
      region[bank].delete();
      for (int address = 0; address < 256; address++)
        region[bank].push_back(address);
    end
  endfunction

  // Cells of rows and columns from..to in every bank
  function automatic void traffic_block(int rate, int row_from, int row_to, int column_from, int column_to);
    for (int bank = 0; bank < 4; bank++) begin
      lane_rate[bank] = rate;
      region[bank].delete();
      for (int row = row_from; row <= row_to; row++)
        for (int column = column_from; column <= column_to; column++)
          region[bank].push_back(cell_at(row, column));
    end
  endfunction

  // Rows and columns 14 and 15, which face the neighbours, and the outer
  // corner
  function automatic void traffic_edges();
    for (int bank = 0; bank < 4; bank++) begin
      lane_rate[bank] = 9000;
      region[bank].delete();
      for (int index = 0; index < 16; index++) begin
        region[bank].push_back(cell_at(15, index));
        region[bank].push_back(cell_at(index, 15));
        region[bank].push_back(cell_at(14, index));
        region[bank].push_back(cell_at(index, 14));
      end
      region[bank].push_back(cell_at(0, 0));
      region[bank].push_back(cell_at(0, 1));
      region[bank].push_back(cell_at(1, 0));
      region[bank].push_back(cell_at(15, 15));
    end
  endfunction

  function automatic void drive_lane(ref bit lane_taken[16], input int bank, input int lane, input int address,
                                     input bit [15:0] ts);
    if (lane_taken[bank * 4 + lane])
      return;
    lane_taken[bank * 4 + lane] = 1;
    lane_valid[bank][lane] = 1'b1;
    lane_data[bank][24 * lane +: 24] = {8'(address), ts};
  endfunction

  // Bursts on all sixteen lanes, series of small events, and the hot cells
  // that are kept at the count maximum
  function automatic void directed_patterns(ref bit lane_taken[16]);
    int offset;

    offset = bench_cycle - burst_from;
    if (offset >= 0 && offset < burst_length)
      for (int bank = 0; bank < 4; bank++)
        for (int lane = 0; lane < 4; lane++)
          drive_lane(lane_taken, bank, lane, $urandom_range(255, 0),
                     burst_ts + 16'(offset * burst_ts_step) + 16'($urandom_range(burst_jitter, 0)));

    offset = bench_cycle - series_from;
    if (series_count > 0 && offset >= 0 && offset / series_spacing < series_count &&
        offset % series_spacing < series_length)
      for (int bank = 0; bank < 4; bank++)
        drive_lane(lane_taken, bank, (offset % series_spacing) % 4,
                   cell_at((offset % series_spacing) % 16, bank + 4 * ((offset / series_spacing) % 3)),
                   ts_of(bench_cycle) + 16'(bank));

    // Timestamps are spread by more than the window, so these hits never
    // open an event themselves.
    offset = bench_cycle - hot_base;
    if (hot_on && offset >= 0 && offset % 64 < 3)
      for (int bank = 0; bank < 4; bank++)
        for (int lane = 0; lane < 4; lane++)
          drive_lane(lane_taken, bank, lane, cell_at(5 + lane / 2, 5 + lane % 2),
                     16'((offset / 64) * 8000 + (offset % 64) * 2000 + (bank * 4 + lane) * 100));
  endfunction

  // ========================================================================
  // Core driver
  // ========================================================================

  // Inputs change and outputs are sampled on the falling edge, so the
  // rising edge sees stable values in every simulator.
  always @(negedge clk) begin : core_driver
    bit [15:0] ready_now;
    bit [31:0] accepted[$];
    bit [31:0] planned[$];
    bit        lane_taken[16];

    bench_cycle++;
    accepted.delete();
    planned.delete();
    for (int bank = 0; bank < 4; bank++)
      for (int lane = 0; lane < 4; lane++)
        ready_now[bank * 4 + lane] = (lane_ready[bank][lane] === 1'b1);

    track_core(ready_now, {lane_ready[3], lane_ready[2], lane_ready[1], lane_ready[0]});

    // Lane inputs for the coming edge
    foreach (lane_taken[index])
      lane_taken[index] = 0;
    for (int bank = 0; bank < 4; bank++) begin
      lane_valid[bank] = '0;
      lane_data[bank] = '0;
    end
    if (plan.exists(bench_cycle)) begin
      planned = plan[bench_cycle];
      plan.delete(bench_cycle);
      foreach (planned[index]) begin
        int lane;
        lane = planned[index][27:24];
        lane_valid[lane / 4][lane % 4] = 1'b1;
        lane_data[lane / 4][24 * (lane % 4) +: 24] = planned[index][23:0];
        lane_taken[lane] = 1;
      end
    end
    directed_patterns(lane_taken);
    for (int bank = 0; bank < 4; bank++)
      for (int lane = 0; lane < 4; lane++)
        if (!lane_taken[bank * 4 + lane] && region[bank].size() > 0 &&
            ((lane_rate[bank] > 0 && $urandom_range(65535, 0) < lane_rate[bank]) ||
             (first_cycle_hits && core_state == CORE_ACTIVE && model.cycle == 0))) begin
          int address;
          bit [15:0] ts;
          address = region[bank][$urandom_range(region[bank].size() - 1, 0)];
          ts = ts_of(bench_cycle) + 16'($urandom_range(spread, 0));
          lane_valid[bank][lane] = 1'b1;
          lane_data[bank][24 * lane +: 24] = {8'(address), ts};
        end

    // Time base load
    time_load = 1'b0;
    if (core_state == CORE_ACTIVE && (time_load_request || (auto_time_load && model.cycle == 0))) begin
      time_load = 1'b1;
      time_value = time_load_request ? time_load_value : auto_time_value;
      model.time_load(model.cycle, time_value);
      time_load_request = 0;
    end

    // Accepted hits go to the model
    for (int bank = 0; bank < 4; bank++)
      for (int lane = 0; lane < 4; lane++)
        if (lane_valid[bank][lane] && ready_now[bank * 4 + lane])
          accepted.push_back({4'd0, 2'(bank), 2'(lane), lane_data[bank][24 * lane +: 24]});
    if (core_state == CORE_ACTIVE) begin
      model.step(accepted);
      if (measure_on) begin
        measured_hits += accepted.size();
        measured_cycles++;
      end
    end

    link_cycle();
    -> cycle_done;
  end

  // ------------------------------------------------------------------------
  // Reset tracking
  // ------------------------------------------------------------------------

  // Count cycle 0 is the first cycle with hit_ready high after ready was
  // seen low, because a short reset pulse may end before the partitions
  // have taken it.
  function automatic void track_core(bit [15:0] ready_now, logic [15:0] ready_raw);
    if (rst_n !== 1'b1) begin
      if (core_state != CORE_RESET) begin
        if (words_left != 0)
          $display("core reset at cycle %0d cuts an event with %0d words to go", bench_cycle, words_left);
        core_state = CORE_RESET;
        reset_age = 0;
        saw_ready_low = 0;
        model.reset();
        model.cfg.copy_from(reset_config);
        link_reset();
      end
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_WAIT;
      release_edges = 0;
    end

    if (core_state != CORE_ACTIVE) begin
      reset_age++;
      if (core_state == CORE_WAIT)
        release_edges++;
      if (ready_raw === 16'h0000)
        saw_ready_low = 1;
      if (rst_n !== 1'b1 && reset_age >= 4) begin
        if (ready_raw !== 16'h0000)
          fail("5.4", $sformatf("hit ready %h during core reset", ready_raw));
        if (evt_valid !== 1'b0)
          fail("5.4", "evt_valid high during core reset");
      end
      if (core_state == CORE_WAIT && saw_ready_low) begin
        if (evt_valid !== 1'b0)
          fail("5.4", "evt_valid high before the core left reset");
        if (ready_now != 0) begin
          core_state = CORE_ACTIVE;
          if (release_timed && release_edges < RESET_STAGES)
            fail("5.4", $sformatf("hit ready %0d rising edges after rst_n rose, at least %0d expected",
                                  release_edges, RESET_STAGES));
          if (ready_raw !== 16'hFFFF)
            fail("3.6", $sformatf("hit ready %h in count cycle 0, all lanes expected", ready_raw));
        end
      end
      if (reset_age == 400)
        fail("3.6", "hit ready never rose after the core reset");
    end else begin
      for (int bank = 0; bank < 4; bank++)
        if (ready_raw[4 * bank +: 4] !== 4'h0 && ready_raw[4 * bank +: 4] !== 4'hF)
          fail("3.6", $sformatf("bank %0d lanes disagree on ready: %b", bank, ready_raw[4 * bank +: 4]));
        else if (ready_check_on && ready_raw[4 * bank] !== ready_enable[bank])
          fail("3.6", $sformatf("bank %0d ready %b with enable %b", bank, ready_raw[4 * bank], ready_enable[bank]));
    end
  endfunction

  // ========================================================================
  // Event link receiver
  // ========================================================================

  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM} ready_policy_t;

  ready_policy_t ready_policy = READY_HIGH;
  bit            link_holding = 0;
  bit [63:0]     link_held_word = 0;
  int            link_idle_cycles = 0;

  // Event in reception
  int            words_left = 0;
  bit [63:0]     header = 0;
  bit [31:0]     received[$];
  int            photons_expected = 0;

  // Scoreboard
  bit            expect_no_drop = 0;
  bit            check_time = 1;
  int            next_event = 0;
  int            delivered = 0;
  int            carried_drops = 0;

  function automatic void link_reset();
    words_left = 0;
    received.delete();
    link_holding = 0;
    next_event = 0;
    delivered = 0;
    carried_drops = 0;
  endfunction

  function automatic void link_cycle();
    bit ready_next;
    bit valid_now;

    valid_now = (evt_valid === 1'b1);
    if (core_state == CORE_ACTIVE && link_holding &&
        (evt_valid !== 1'b1 || evt_data !== link_held_word))
      fail("interface 5", "event word changed or withdrawn before evt_ready");

    case (ready_policy)
      READY_HIGH:   ready_next = 1'b1;
      READY_LOW:    ready_next = 1'b0;
      READY_TOGGLE: ready_next = ~evt_ready;
      default:      ready_next = ($urandom_range(1, 0) == 1);
    endcase
    evt_ready = ready_next;

    link_holding = valid_now && !ready_next && core_state == CORE_ACTIVE;
    link_held_word = evt_data;
    link_idle_cycles = valid_now ? 0 : link_idle_cycles + 1;
    if (valid_now && ready_next && core_state == CORE_ACTIVE)
      receive_word(evt_data);
  endfunction

  function automatic void receive_word(logic [63:0] word);
    if ($isunknown(word)) begin
      fail("interface 5", $sformatf("unknown bits in event word %h", word));
      return;
    end
    if (words_left == 0) begin
      header = word;
      photons_expected = word[46:40];
      if (word[63:56] != 8'hA5)
        fail("interface 5", $sformatf("header marker %h in word %h", word[63:56], word));
      if (word[47] || word[39:32] != 0)
        fail("interface 5", $sformatf("reserved header bits set in %h", word));
      if (photons_expected == 0 || photons_expected > 64)
        fail("interface 5", $sformatf("header count %0d", photons_expected));
      received.delete();
      words_left = (photons_expected + 1) / 2;
      return;
    end
    if (word[31:26] != 0 || word[63:58] != 0)
      fail("interface 5", $sformatf("reserved photon bits set in %h", word));
    received.push_back(word[31:0]);
    if (received.size() < photons_expected)
      received.push_back(word[63:32]);
    else if (word[63:32] != 0)
      fail("interface 5", $sformatf("upper half of last word not zero: %h", word));
    words_left--;
    if (words_left == 0)
      score_event();
  endfunction

  function automatic bit same_photons(ptf_event item);
    if (item.photons.size() != received.size())
      return 0;
    foreach (received[index])
      if (item.photons[index] != received[index])
        return 0;
    return 1;
  endfunction

  function automatic string photon_list(bit [31:0] photons[$]);
    string text;
    text = "";
    foreach (photons[index])
      if (index < 6)
        text = {text, $sformatf(" %0d/%02h/%04h", photons[index][25:24], photons[index][23:16], photons[index][15:0])};
    if (photons.size() > 6)
      text = {text, " ..."};
    return text;
  endfunction

  // Delivered events must appear in open order. Where the run may drop,
  // skipped model events are the dropped ones.
  function automatic void score_event();
    int found;
    int skipped;
    found = -1;
    for (int index = next_event; index < model.events.size(); index++)
      if (same_photons(model.events[index])) begin
        found = index;
        break;
      end
      else if (expect_no_drop)
        break;

    if (found < 0) begin
      string expected_text;
      expected_text = (next_event < model.events.size()) ?
                      {model.events[next_event].describe(), photon_list(model.events[next_event].photons)} :
                      "none";
      fail("4.2", $sformatf("event time %0d count %0d:%s not expected, next model event %s",
                            header[31:0], header[46:40], photon_list(received), expected_text));
      return;
    end

    skipped = found - next_event;
    if (!model.events[found].closed)
      fail("4.2", $sformatf("event of batch %0d delivered before the model closed it", model.events[found].open_batch));
    if (check_time && header[31:0] != model.event_time(model.events[found]))
      fail("4.4", $sformatf("event of batch %0d has time %0d, expected %0d", model.events[found].open_batch,
                            header[31:0], model.event_time(model.events[found])));
    skipped += carried_drops;
    carried_drops = 0;
    if (header[55:48] != ((skipped > 255) ? 255 : skipped))
      fail("4.3", $sformatf("header dropped field %0d after %0d skipped events", header[55:48], skipped));
    next_event = found + 1;
    delivered++;
  endfunction

  // ========================================================================
  // Ring driver and reader
  // ========================================================================

  typedef struct packed {
    bit        write;
    bit [6:0]  address;
    bit [15:0] data;
    int        frames;
    int        id;
  } ring_request_t;

  typedef struct packed {
    bit        valid;
    bit [7:0]  data;
    bit        check_data;
    int        capture;
    int        id;
    bit        last;
  } ring_echo_t;

  ring_request_t ring_queue[$];
  bit [15:0]     ring_result[int];
  bit            ring_done[int];
  int            ring_next_id = 0;
  int            ring_cycle = 0;
  event          ring_cycle_done;

  // Register image as the ring should hold it
  bit [15:0]     ring_image[5];
  bit            ring_accepting = 0;
  // ring_clk edges from the ring reset pin to the ring logic: two
  // synchronizer stages and two register stages (specification 5.1)
  localparam int RING_RESET_EDGES = 4;
  int            ring_reset_edges = RING_RESET_EDGES;
  int            ring_grace = RING_RESET_EDGES;
  bit            back_to_back = 0;

  ring_request_t ring_current = '0;
  int            ring_frame = -1;
  ring_echo_t    ring_echo = '0;
  bit [15:0]     ring_read_value = 0;

  initial begin
    ring_image[0] = CTRL_RESET;
    ring_image[1] = THRESHOLD_RESET;
    ring_image[2] = MASK_RESET;
    ring_image[3] = TRIGGER_RESET;
    ring_image[4] = WINDOW_RESET;
  end

  function automatic bit [15:0] register_mask(bit [6:0] address);
    case (address)
      7'h00:   return 16'h010F;
      7'h01:   return 16'hFF3F;
      7'h02:   return 16'h00FF;
      7'h03:   return 16'hFF0F;
      7'h04:   return 16'h7FFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit status_address(bit [6:0] address);
    return address >= 7'h10 && address <= 7'h17;
  endfunction

  always @(negedge ring_clk) begin : ring_driver
    ring_echo_t echo_next;
    ring_cycle++;

    // Echo of last cycle's frame
    if (ring_grace > 0)
      ring_grace--;
    else begin
      if (ring_out_valid !== ring_echo.valid)
        fail("interface 4", $sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_echo.valid));
      else if (ring_echo.valid) begin
        if (ring_echo.check_data && ring_out_data !== ring_echo.data)
          fail("interface 4", $sformatf("ring frame %h, expected %h", ring_out_data, ring_echo.data));
        if (ring_echo.capture == 1)
          ring_read_value[15:8] = ring_out_data;
        if (ring_echo.capture == 2) begin
          ring_read_value[7:0] = ring_out_data;
          ring_result[ring_echo.id] = ring_read_value;
        end
      end
    end
    if (ring_echo.last)
      ring_done[ring_echo.id] = 1;

    // Next frame
    echo_next = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    if (ring_frame < 0 && ring_queue.size() > 0 && (back_to_back || ring_echo.valid == 0 || !ring_accepting)) begin
      ring_current = ring_queue.pop_front();
      ring_frame = 0;
    end
    if (ring_frame >= 0) begin
      bit [7:0] frame;
      bit [6:0] address;
      address = ring_current.address;
      case (ring_frame)
        0:       frame = {ring_current.write, address};
        1:       frame = ring_current.data[15:8];
        default: frame = ring_current.data[7:0];
      endcase
      ring_in_valid = 1'b1;
      ring_in_data = frame;
      echo_next.valid = ring_accepting;
      echo_next.data = frame;
      echo_next.check_data = 1;
      echo_next.id = ring_current.id;
      if (!ring_current.write && ring_frame == 0 && !status_address(address))
        ring_current.data = (address <= 7'h04) ? ring_image[address] & register_mask(address) : 16'h0000;
      if (!ring_current.write && ring_frame > 0) begin
        echo_next.data = (ring_frame == 1) ? ring_current.data[15:8] : ring_current.data[7:0];
        echo_next.check_data = !status_address(address);
        echo_next.capture = ring_frame;
      end
      if (ring_current.write && ring_frame == 2 && ring_accepting && address <= 7'h04)
        ring_image[address] = ring_current.data & register_mask(address);
      ring_frame++;
      if (ring_frame == ring_current.frames) begin
        ring_frame = -1;
        echo_next.last = 1;
      end
    end
    ring_echo = echo_next;
    -> ring_cycle_done;
  end

  // ========================================================================
  // Sequencer steps
  // ========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_cycle_done);
  endtask

  task automatic ring_transfer(bit write, bit [6:0] address, bit [15:0] data, int frames,
                               output bit [15:0] value);
    ring_request_t request;
    int id;
    if (write && address == 7'h00)
      ready_check_on = 0;
    id = ring_next_id++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.frames = frames;
    request.id = id;
    ring_done[id] = 0;
    ring_result[id] = 16'h0000;
    ring_queue.push_back(request);
    while (!ring_done[id])
      @(ring_cycle_done);
    value = ring_result[id];
    ring_done.delete(id);
    ring_result.delete(id);
  endtask

  // ------------------------------------------------------------------------
  // Step server
  // ------------------------------------------------------------------------

  // Steps that wait run in one server process behind small wrappers. Every
  // task is inlined into its caller when verilated, and the inlined copies
  // made coroutines that took the C++ compiler very long to build.
  typedef enum int {STEP_WRITE, STEP_READ, STEP_REGISTER, STEP_SETTLE, STEP_CORE_RESET,
                    STEP_RING_RESET, STEP_DRAIN, STEP_COUNTERS} step_t;

  step_t     step_kind = STEP_WRITE;
  bit        step_busy = 0;
  bit [6:0]  step_address = 0;
  bit [15:0] step_data = 0;
  int        step_count = 0;
  string     step_text;

  task automatic run_step(step_t kind);
    step_kind = kind;
    step_busy = 1;
    while (step_busy)
      @(cycle_done);
  endtask

  initial forever begin
    @(cycle_done);
    if (step_busy) begin
      case (step_kind)
        STEP_WRITE:      ring_transfer(1'b1, step_address, step_data, step_count, step_data);
        STEP_READ:       ring_transfer(1'b0, step_address, 16'h0000, 3, step_data);
        STEP_REGISTER:   check_register();
        STEP_SETTLE:     settle_step();
        STEP_CORE_RESET: core_reset_step();
        STEP_RING_RESET: ring_reset_step();
        STEP_DRAIN:      drain_step();
        default:         counters_step();
      endcase
      step_busy = 0;
    end
  end

  task automatic check_register();
    bit [15:0] value;
    ring_transfer(1'b0, step_address, 16'h0000, 3, value);
    if (value !== step_data)
      fail(step_text, $sformatf("register %02h reads %h, expected %h", step_address, value, step_data));
  endtask

  // The core takes the ring image within a few ring cycles of a write, so
  // the model switches only after that.
  task automatic settle_step();
    ready_check_on = 0;
    wait_ring_cycles(SETTLE_RING);
    for (int address = 0; address < 5; address++)
      model.cfg.set_register(8'(address), ring_image[address]);
    ready_enable = ring_image[0][3:0];
    ready_check_on = 1;
  endtask

  task automatic core_reset_step();
    ready_check_on = 0;
    rst_n = 1'b0;
    repeat (step_count) @(negedge clk);
    release_timed = 1;
    #0.1 rst_n = 1'b1;
    while (core_state != CORE_ACTIVE)
      @(cycle_done);
  endtask

  // The ring logic leaves reset four ring_clk edges after the pin rises
  // (two synchronizer stages and two register stages) and enters it two
  // edges after the pin falls, so output checks pause for four cycles and
  // the first frame that counts is driven on the fourth falling edge after
  // release.
  task automatic ring_reset_step();
    @(ring_cycle_done);
    ready_check_on = 0;
    ring_rst_n = 1'b0;
    ring_accepting = 0;
    ring_grace = ring_reset_edges;
    ring_image[0] = CTRL_RESET;
    ring_image[1] = THRESHOLD_RESET;
    ring_image[2] = MASK_RESET;
    ring_image[3] = TRIGGER_RESET;
    ring_image[4] = WINDOW_RESET;
    wait_ring_cycles(step_count);
    ring_rst_n = 1'b1;
    repeat (ring_reset_edges - 1) @(ring_cycle_done);
    ring_accepting = 1;
    ring_post(1'b0, 7'h00, 16'h0000, 3);
  endtask

  // Waits until the model holds no open work and the link has been quiet.
  task automatic drain_step();
    ready_policy_t saved;
    saved = ready_policy;
    traffic_off();
    while (model.busy() || plan.size() > 0)
      @(cycle_done);
    ready_policy = READY_HIGH;
    while (link_idle_cycles < 300 || words_left != 0)
      @(cycle_done);
    ready_policy = saved;
  endtask

  // Counters count from the last core reset. Every event the model opened
  // must have been delivered or counted as dropped.
  task automatic counters_step();
    bit [15:0] sent;
    bit [15:0] dropped;
    drain_step();
    foreach (model.events[index])
      if (!model.events[index].closed)
        fail("4.2", $sformatf("%s: model event of batch %0d never closed", step_text, model.events[index].open_batch));
    wait_cycles(STALE_CYCLES);
    ring_transfer(1'b0, 7'h10, 16'h0000, 3, sent);
    ring_transfer(1'b0, 7'h11, 16'h0000, 3, dropped);
    if (sent != 16'(delivered))
      fail("4.3", $sformatf("%s: EVENTS_SENT %0d, delivered %0d", step_text, sent, delivered));
    if (dropped != 16'(model.events_opened - delivered))
      fail("4.3", $sformatf("%s: EVENTS_DROPPED %0d, model opened %0d and %0d were delivered",
                            step_text, dropped, model.events_opened, delivered));
    if (expect_no_drop && next_event != model.events.size())
      fail("4.3", $sformatf("%s: %0d of %0d events missing where none may drop", step_text,
                            model.events.size() - next_event, model.events.size()));
    $display("%s: %0d hits, %0d survivors, %0d events opened, %0d delivered, %0d dropped",
             step_text, model.hits_total, model.survivors_total, model.events_opened, delivered, dropped);

    // Events after the last delivered one were dropped, and the counters
    // have just accounted for them. The next header reports them.
    carried_drops += model.events.size() - next_event;
    next_event = model.events.size();
  endtask

  // ------------------------------------------------------------------------
  // Step wrappers
  // ------------------------------------------------------------------------

  task automatic ring_write(bit [6:0] address, bit [15:0] data, int frames = 3);
    step_address = address;
    step_data = data;
    step_count = frames;
    run_step(STEP_WRITE);
  endtask

  task automatic ring_read(bit [6:0] address, output bit [15:0] value);
    step_address = address;
    run_step(STEP_READ);
    value = step_data;
  endtask

  task automatic expect_register(bit [6:0] address, bit [15:0] expected, string section);
    step_address = address;
    step_data = expected;
    step_text = section;
    run_step(STEP_REGISTER);
  endtask

  task automatic settle_config();
    run_step(STEP_SETTLE);
  endtask

  task automatic core_reset(int cycles);
    step_count = cycles;
    run_step(STEP_CORE_RESET);
  endtask

  task automatic ring_reset(int cycles);
    step_count = cycles;
    run_step(STEP_RING_RESET);
  endtask

  task automatic drain();
    run_step(STEP_DRAIN);
  endtask

  task automatic check_counters(string where);
    step_text = where;
    run_step(STEP_COUNTERS);
  endtask

  task automatic configure(bit [15:0] ctrl, bit [15:0] threshold, bit [15:0] mask_limit,
                           bit [15:0] trigger, bit [15:0] window);
    ring_write(7'h00, ctrl);
    ring_write(7'h01, threshold);
    ring_write(7'h02, mask_limit);
    ring_write(7'h03, trigger);
    ring_write(7'h04, window);
    settle_config();
  endtask

  // Every hit passes, nothing is masked.
  task automatic configure_open_filter(bit [15:0] trigger, bit [15:0] window);
    configure(16'h000F, 16'h0001, 16'h0000, trigger, window);
  endtask

  task automatic load_time(bit [31:0] value);
    time_load_value = value;
    time_load_request = 1;
    while (time_load_request)
      @(cycle_done);
  endtask

  task automatic expect_thresholds(int north_west, int north_east, int south_west, int south_east, string section);
    wait_cycles(STALE_CYCLES);
    expect_register(7'h12, {2'b00, 6'(north_east), 2'b00, 6'(north_west)}, section);
    expect_register(7'h13, {2'b00, 6'(south_east), 2'b00, 6'(south_west)}, section);
  endtask

  // ========================================================================
  // Runs
  // ========================================================================

  // ------------------------------------------------------------------------
  // Shared directed steps
  // ------------------------------------------------------------------------

  function automatic void ring_post(bit write, bit [6:0] address, bit [15:0] data, int frames);
    ring_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.frames = frames;
    request.id = ring_next_id++;
    ring_done[request.id] = 0;
    ring_queue.push_back(request);
  endfunction

  function automatic void mark(string name);
    $display("FIGURE %s %0d", name, $rtoi($realtime));
  endfunction

  // One photon that survives an open filter
  function automatic void photon(int offset, int bank, int lane, int address, bit [15:0] ts);
    plan_hit(bench_cycle + offset, bank, lane, address, ts);
  endfunction

  // Sixteen hits a cycle for length cycles, timestamps stepping per cycle
  function automatic void burst(int offset, int length, bit [15:0] ts, int ts_step, int jitter);
    burst_from = bench_cycle + offset;
    burst_length = length;
    burst_ts = ts;
    burst_ts_step = ts_step;
    burst_jitter = jitter;
  endfunction

  // One batch of up to eight photons, two a bank, each on its own cell
  function automatic void batch(int offset, bit [15:0] times[$]);
    foreach (times[index])
      photon(offset, index % 4, index / 4, cell_at(8 + index / 4, offset % 16), times[index]);
  endfunction

  // Events of length batches of four photons, spacing cycles apart
  function automatic void event_series(int count, int spacing, int length);
    series_from = bench_cycle + 10;
    series_count = count;
    series_spacing = spacing;
    series_length = length;
  endfunction

  task automatic separate(int cycles);
    wait_cycles(cycles);
  endtask

  // ------------------------------------------------------------------------
  // Workload: every lane valid every cycle
  // ------------------------------------------------------------------------

  // Masking is turned off so that survivors load the merge and the link.
  task automatic run_workload();
    expect_no_drop = 0;
    ring_write(7'h02, 16'h0000);
    settle_config();
    traffic_everywhere(65536);
    wait_cycles(300);
    mark("workload_start_ns");
    measured_hits = 0;
    measured_cycles = 0;
    measure_on = 1;
    wait_cycles(2400);
    measure_on = 0;
    mark("workload_end_ns");
    $display("FIGURE hits_per_cycle %0.2f", real'(measured_hits) / real'(measured_cycles));
    $display("FIGURE cycles %0d", measured_cycles);
    if (measured_hits != 16 * measured_cycles)
      fail("3.6", $sformatf("%0d hits accepted in %0d cycles at full load", measured_hits, measured_cycles));
    check_counters("workload");
  endtask

  // ------------------------------------------------------------------------
  // Idle: dark counts only, 100 kcps a cell
  // ------------------------------------------------------------------------

  // 1,024 cells x 1e5 / 1.125e9 is 0.091 hits a cycle, or 373 / 65536 a lane.
  task automatic run_idle();
    expect_no_drop = 0;
    traffic_everywhere(373);
    wait_cycles(200);
    mark("idle_start_ns");
    wait_cycles(6000);
    mark("idle_end_ns");
    check_counters("idle");
    expect_thresholds(2, 2, 2, 2, "3.4");
  endtask

  // ------------------------------------------------------------------------
  // Core reset alone
  // ------------------------------------------------------------------------

  task automatic directed_pairs(int banks);
    for (int bank = 0; bank < 4; bank++)
      if (banks[bank]) begin
        photon(20 + 40 * bank, bank, 0, cell_at(2, 2), ts_of(bench_cycle + 20 + 40 * bank));
        photon(22 + 40 * bank, bank, 1, cell_at(9, 9), ts_of(bench_cycle + 22 + 40 * bank) + 5);
        photon(60 + 40 * bank, bank, 2, cell_at(4, 13), ts_of(bench_cycle + 60 + 40 * bank));
      end
  endtask

  task automatic core_reset_after_writes(bit [6:0] addresses[$], bit [15:0] values[$],
                                         int enables, int offset, int reset_cycles, string where);
    traffic_off();
    drain();
    foreach (addresses[index])
      ring_write(addresses[index], values[index]);
    settle_config();
    expect_thresholds(offset, offset, offset, offset, "5.2");
    core_reset(reset_cycles);
    settle_config();
    if (ready_enable != 4'(enables))
      fail("bench", "enable image differs from the writes");
    foreach (addresses[index])
      expect_register(addresses[index], ring_image[addresses[index]], "5.4");
    expect_thresholds(offset, offset, offset, offset, "5.2");
    directed_pairs(4'hF);
    traffic_block(4000, 4, 7, 4, 7);
    wait_cycles(500);
    check_counters(where);
  endtask

  task automatic run_core_reset();
    bit [6:0]  addresses[$];
    bit [15:0] values[$];

    // Mid-traffic, on reset values
    expect_no_drop = 0;
    first_cycle_hits = 1;
    traffic_block(20000, 4, 7, 4, 7);
    wait_cycles(700);
    core_reset(12);

    // Again while a 64-photon event crosses a toggling link. The burst
    // comes before the first block ends, while the threshold is OFFSET.
    ready_policy = READY_TOGGLE;
    burst(5, 10, ts_of(bench_cycle + 5), 64, 63);
    wait_cycles(5 + 79 + 30);
    core_reset(12);

    // Again while a header waits with evt_ready low
    ready_policy = READY_LOW;
    burst(5, 4, ts_of(bench_cycle + 5), 64, 63);
    wait_cycles(5 + 79 + 30);
    core_reset(12);
    ready_policy = READY_HIGH;
    wait_cycles(600);

    // A three-cycle reset in dense traffic on every bank
    traffic_everywhere(30000);
    wait_cycles(300);
    core_reset(3);
    wait_cycles(300);
    traffic_everywhere(12000);
    wait_cycles(300);
    core_reset(40);
    wait_cycles(500);
    check_counters("core reset in traffic");

    // Odd number of writes
    addresses = '{7'h01, 7'h01, 7'h00};
    values = '{16'h0007, 16'h0001, 16'h000E};
    core_reset_after_writes(addresses, values, 4'hE, 1, 20, "core reset after three writes");

    // Even number of writes
    addresses = '{7'h01, 7'h00, 7'h00, 7'h01};
    values = '{16'h0003, 16'h000D, 16'h000B, 16'h0004};
    core_reset_after_writes(addresses, values, 4'hB, 4, 20, "core reset after four writes");

    // Shorter than one ring_clk cycle
    addresses = '{7'h00, 7'h01};
    values = '{16'h0007, 16'h0002};
    core_reset_after_writes(addresses, values, 4'h7, 2, 3, "short core reset");

    // A core reset late in a block, after NW group 13 was busy in it and
    // then quiet. The block sum must restart from zero, so at gain 255 the
    // threshold stays at its offset and a later pair passes.
    traffic_off();
    drain();
    ring_write(7'h01, 16'hFF02);
    settle_config();
    while (model.cycle % 128 != 1)
      @(cycle_done);
    for (int offset = 1; offset <= 90; offset++)
      for (int lane = 0; lane < 4; lane++)
        photon(offset, 0, lane, cell_at(12 + lane, 4 + offset % 4), ts_of(bench_cycle + offset) + 16'(lane));
    while (model.cycle % 128 != 110)
      @(cycle_done);
    core_reset(12);
    expect_no_drop = 1;
    photon(350, 0, 0, cell_at(2, 2), ts_of(bench_cycle + 350));
    photon(351, 0, 1, cell_at(2, 2), ts_of(bench_cycle + 351));
    settle_config();
    drain();
    if (model.events_opened != 1)
      fail("bench", $sformatf("model opened %0d events for the pair after the reset, 1 expected", model.events_opened));
    check_counters("core reset after a busy group");
  endtask

  // ------------------------------------------------------------------------
  // Ring reset alone
  // ------------------------------------------------------------------------

  task automatic ring_reset_after_writes(bit [6:0] addresses[$], bit [15:0] values[$],
                                         int programmed_offset, string where);
    traffic_off();
    drain();
    foreach (addresses[index])
      ring_write(addresses[index], values[index]);
    settle_config();
    expect_thresholds(programmed_offset, programmed_offset, programmed_offset, programmed_offset, "5.2");
    directed_pairs(ready_enable);
    drain();
    ring_reset(4);
    settle_config();
    expect_register(7'h00, CTRL_RESET, "5.1");
    expect_register(7'h01, THRESHOLD_RESET, "5.1");
    expect_register(7'h02, MASK_RESET, "5.1");
    expect_register(7'h03, TRIGGER_RESET, "5.1");
    expect_register(7'h04, WINDOW_RESET, "5.1");
    expect_thresholds(2, 2, 2, 2, "5.2");
    directed_pairs(4'hF);
    traffic_block(4000, 4, 7, 4, 7);
    wait_cycles(500);
    check_counters(where);
  endtask

  task automatic run_ring_reset();
    bit [6:0]  addresses[$];
    bit [15:0] values[$];

    // Mid-traffic, with a write cut short by the reset and one sent during it
    expect_no_drop = 0;
    ring_write(7'h00, 16'h010F);
    settle_config();
    traffic_block(20000, 4, 7, 4, 7);
    wait_cycles(600);
    ring_post(1'b1, 7'h01, 16'h0001, 3);
    while (ring_frame != 2)
      @(ring_cycle_done);
    fork
      ring_reset(4);
      begin
        wait_ring_cycles(2);
        ring_post(1'b1, 7'h01, 16'h0001, 3);
      end
    join
    settle_config();
    expect_register(7'h00, CTRL_RESET, "5.1");
    expect_register(7'h01, THRESHOLD_RESET, "5.1");
    wait_cycles(600);
    ring_reset(2);
    wait_cycles(400);
    check_counters("ring reset in traffic");

    // Odd number of writes
    addresses = '{7'h01, 7'h03, 7'h00};
    values = '{16'h0001, 16'h0401, 16'h0006};
    ring_reset_after_writes(addresses, values, 1, "ring reset after three writes");

    // Even number of writes
    addresses = '{7'h01, 7'h00};
    values = '{16'h0003, 16'h0009};
    ring_reset_after_writes(addresses, values, 3, "ring reset after two writes");
  endtask

  // ------------------------------------------------------------------------
  // Bursts of eight survivors a cycle
  // ------------------------------------------------------------------------

  task automatic run_burst();
    expect_no_drop = 0;
    configure_open_filter(16'h1002, 16'd640);

    // Two events back to back: 64 photons, then one that starts as the
    // first still drains
    burst(10, 12, ts_of(bench_cycle + 10), 64, 63);
    separate(400);
    if (model.events.size() != 2 || model.events[0].photons.size() != 64 || model.events[1].photons.size() != 32)
      fail("bench", "model split the first burst other than 64 and 32 photons");

    // Equal timestamps in a batch, ordered by lane
    burst(10, 9, ts_of(bench_cycle + 10), 64, 0);
    separate(400);

    // Timestamps that wrap inside a batch
    burst(10, 10, 16'hFFE0, 3, 60);
    separate(400);

    // With N = 1 the 64th photon falls mid-batch: five photons, then
    // eight a batch, so the eighth batch keeps three
    ring_write(7'h03, 16'h1001);
    settle_config();
    photon(10, 0, 0, cell_at(1, 1), ts_of(bench_cycle + 10));
    photon(10, 0, 1, cell_at(1, 2), ts_of(bench_cycle + 10) + 1);
    photon(10, 1, 0, cell_at(1, 1), ts_of(bench_cycle + 10) + 2);
    photon(10, 1, 1, cell_at(1, 2), ts_of(bench_cycle + 10) + 3);
    photon(10, 2, 0, cell_at(1, 1), ts_of(bench_cycle + 10) + 4);
    burst(11, 9, ts_of(bench_cycle + 11), 64, 63);
    separate(400);

    // Random link stalls during bursts
    ready_policy = READY_RANDOM;
    for (int round = 0; round < 3; round++) begin
      burst(10, 8 + 4 * round, ts_of(bench_cycle + 10), 64, 63);
      separate(150);
    end
    ready_policy = READY_HIGH;
    check_counters("bursts");
  endtask

  // ------------------------------------------------------------------------
  // Event-open rule, directed
  // ------------------------------------------------------------------------

  int    case_first_event = 0;
  string case_name;
  int    case_sizes[$];

  // Closes the previous case, holding the model to the event sizes that
  // the written rule gives, then opens the next.
  task automatic trigger_case(string name, bit no_drop, int count = 0, int first = 0, int second = 0,
                              int third = 0);
    drain();
    close_case();
    expect_no_drop = no_drop;
    case_name = name;
    case_sizes.delete();
    if (count > 0)
      case_sizes.push_back(first);
    if (count > 1)
      case_sizes.push_back(second);
    if (count > 2)
      case_sizes.push_back(third);
    case_first_event = model.events.size();
  endtask

  function automatic void close_case();
    int opened;
    if (case_name == "")
      return;
    opened = model.events.size() - case_first_event;
    if (opened != case_sizes.size())
      fail("bench", $sformatf("case %s: model opened %0d events, the rule gives %0d", case_name, opened,
                              case_sizes.size()));
    else
      foreach (case_sizes[index])
        if (model.events[case_first_event + index].photons.size() != case_sizes[index])
          fail("bench", $sformatf("case %s: model event %0d holds %0d photons, the rule gives %0d", case_name,
                                  index, model.events[case_first_event + index].photons.size(), case_sizes[index]));
    case_name = "";
  endfunction

  task automatic run_trigger();
    bit [15:0] start;

    configure_open_filter(16'h1002, 16'd640);
    case_name = "";

    // Restart, then back-to-back batches, N = 2
    trigger_case("restart N=2", 1, 1, 2);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(21, 1, 0, cell_at(2, 2), start + 16'd690);
    photon(22, 2, 0, cell_at(3, 3), start + 16'd700);
    separate(300);

    trigger_case("restart and open in one batch", 1, 1, 2);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(21, 1, 0, cell_at(2, 2), start + 16'd690);
    photon(21, 3, 0, cell_at(3, 3), start + 16'd695);
    separate(300);

    // Restart, then back-to-back batches, N = 8
    ring_write(7'h03, 16'h1008);
    settle_config();
    trigger_case("restart N=8", 1, 1, 8);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(21, 1, 0, cell_at(2, 2), start + 16'd690);
    for (int index = 0; index < 4; index++)
      photon(22, index, 1, cell_at(4, index), start + 16'd700 + 16'(index));
    for (int index = 0; index < 3; index++)
      photon(23, index, 2, cell_at(5, index), start + 16'd720 + 16'(index));
    separate(300);

    trigger_case("restart N=8, seven in the next batch", 1, 1, 8);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(21, 1, 0, cell_at(2, 2), start + 16'd690);
    for (int index = 0; index < 7; index++)
      photon(22, index % 4, index / 4, cell_at(6, index), start + 16'd700 + 16'(index));
    separate(300);

    // Gaps against the window and the age
    ring_write(7'h03, 16'h1002);
    settle_config();
    trigger_case("gap W-1 opens", 1, 1, 2);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(29, 1, 0, cell_at(1, 2), start + 16'd639);
    separate(300);

    trigger_case("gap W", 1);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(30, 1, 0, cell_at(1, 2), start + 16'd640);
    separate(300);

    trigger_case("gap W+1", 1);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(30, 1, 0, cell_at(1, 2), start + 16'd641);
    separate(300);

    trigger_case("gap 2^15", 1);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(20 + 512, 1, 0, cell_at(1, 2), start + 16'h8000);
    separate(800);

    trigger_case("gap 2^16-1", 1);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(20 + 1024, 1, 0, cell_at(1, 2), start + 16'hFFFF);
    separate(1300);

    trigger_case("held state across a timestamp wrap", 1, 1, 2);
    start = ts_of(bench_cycle + 20);
    photon(20, 2, 0, cell_at(7, 7), start);
    photon(20 + 1030, 3, 0, cell_at(7, 8), ts_of(bench_cycle + 20 + 1030));
    photon(20 + 1031, 1, 0, cell_at(7, 9), ts_of(bench_cycle + 20 + 1031));
    separate(1300);

    // Window example: N = 4, W = 100
    ring_write(7'h03, 16'h0404);
    ring_write(7'h04, 16'd100);
    settle_config();
    trigger_case("batch across the window end", 1, 1, 5);
    photon(20, 0, 0, cell_at(1, 1), 16'd1000);
    photon(21, 0, 0, cell_at(2, 1), 16'd1095);
    photon(21, 0, 1, cell_at(2, 2), 16'd1101);
    photon(21, 1, 0, cell_at(2, 3), 16'd1102);
    photon(21, 1, 1, cell_at(2, 4), 16'd1103);
    photon(21, 2, 0, cell_at(2, 5), 16'd1104);
    photon(23, 3, 0, cell_at(3, 3), 16'd1150);
    photon(26, 3, 0, cell_at(3, 4), 16'd1400);
    separate(300);

    // Fewer than 64 photons, closed by CLOSE, and the next event at once
    ring_write(7'h03, 16'h0502);
    ring_write(7'h04, 16'd640);
    settle_config();
    trigger_case("close after CLOSE batches", 0, 2, 4, 3);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    photon(21, 1, 0, cell_at(1, 2), start + 16'd64);
    photon(23, 2, 0, cell_at(1, 3), start + 16'd192);
    photon(26, 3, 0, cell_at(1, 4), start + 16'd384);
    photon(27, 0, 0, cell_at(1, 5), start + 16'd448);
    photon(28, 1, 0, cell_at(1, 6), start + 16'd512);
    photon(30, 2, 0, cell_at(1, 7), start + 16'd640);
    separate(300);

    // Limits of N and CLOSE
    ring_write(7'h03, 16'h0200);
    settle_config();
    trigger_case("N = 0 acts as 1", 1, 1, 2);
    photon(20, 0, 0, cell_at(1, 1), ts_of(bench_cycle + 20));
    photon(22, 1, 0, cell_at(1, 2), ts_of(bench_cycle + 22));
    separate(300);

    ring_write(7'h03, 16'h020C);
    settle_config();
    trigger_case("N = 12 acts as 8", 1);
    start = ts_of(bench_cycle + 20);
    for (int index = 0; index < 7; index++)
      photon(20, index % 4, index / 4, cell_at(8, index), start + 16'(index));
    separate(300);
    trigger_case("N = 12 acts as 8, eight photons", 1, 1, 8);
    start = ts_of(bench_cycle + 20);
    for (int index = 0; index < 8; index++)
      photon(20, index % 4, index / 4, cell_at(8, index), start + 16'(index));
    separate(300);

    ring_write(7'h03, 16'h0001);
    settle_config();
    trigger_case("CLOSE = 0 acts as 1", 0, 3, 2, 2, 1);
    for (int index = 0; index < 5; index++)
      photon(20 + index, 1, index % 4, cell_at(index, 3 * index), ts_of(bench_cycle + 20 + index));
    separate(300);

    // Batch order: equal timestamps, then a wrap inside the batch
    ring_write(7'h03, 16'h0108);
    settle_config();
    trigger_case("equal timestamps", 1, 1, 8);
    start = ts_of(bench_cycle + 20);
    for (int bank = 3; bank >= 0; bank--)
      for (int lane = 0; lane < 4; lane++)
        photon(20, bank, lane, cell_at(lane, bank), start);
    separate(300);

    trigger_case("wrap inside a batch", 1, 1, 8);
    photon(20, 0, 0, cell_at(1, 1), 16'h0005);
    photon(20, 0, 1, cell_at(1, 2), 16'hFFF0);
    photon(20, 1, 0, cell_at(1, 3), 16'h0000);
    photon(20, 1, 1, cell_at(1, 4), 16'hFFFA);
    photon(20, 2, 2, cell_at(1, 5), 16'h0010);
    photon(20, 2, 3, cell_at(1, 6), 16'hFFFF);
    photon(20, 3, 0, cell_at(1, 7), 16'h0001);
    photon(20, 3, 3, cell_at(1, 8), 16'hFFF1);
    separate(300);
    trigger_case("", 1);
    if (model.events[$].photons[0][15:0] != 16'hFFF0 || model.events[$].photons[7][15:0] != 16'h0010)
      fail("bench", "model order across the timestamp wrap");

    // Restart chains in full batches. Each batch of eight is built so that
    // the outcome depends on one lane of the chain: a restart that opens
    // beside one that doesn't, chains of restarts up to lanes 6 and 5,
    // restarts from a held state at lanes 3, 5 and 6, and a batch whose
    // first photon lies beyond the window while the rest wrap to before the
    // first.
    ring_write(7'h03, 16'h1005);
    ring_write(7'h04, 16'd100);
    settle_config();
    trigger_case("N=5, chain broken at lane 4, opening from lane 3 only", 1);
    start = ts_of(bench_cycle + 20);
    batch(20, '{start, start + 16'd10, start + 16'd20, start + 16'd60,
                start + 16'd120, start + 16'd130, start + 16'd140, start + 16'd150});
    separate(300);

    trigger_case("N=5, held restart at lane 3 opens", 1, 1, 5);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    batch(21, '{start + 16'd10, start + 16'd20, start + 16'd30, start + 16'd150,
                start + 16'd160, start + 16'd170, start + 16'd180, start + 16'd190});
    separate(300);

    ring_write(7'h03, 16'h1002);
    settle_config();
    trigger_case("N=2, restarts on every lane up to 6", 1, 1, 2);
    start = ts_of(bench_cycle + 20);
    batch(20, '{start, start + 16'd200, start + 16'd400, start + 16'd600,
                start + 16'd800, start + 16'd1000, start + 16'd1200, start + 16'd1250});
    separate(300);

    trigger_case("N=2, restarts on every lane up to 5", 1, 1, 3);
    start = ts_of(bench_cycle + 20);
    batch(20, '{start, start + 16'd200, start + 16'd400, start + 16'd600,
                start + 16'd800, start + 16'd1000, start + 16'd1050, start + 16'd1060});
    separate(300);

    ring_write(7'h03, 16'h1008);
    settle_config();
    trigger_case("N=8, held restart at lane 5", 1, 1, 8);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    batch(21, '{start + 16'd10, start + 16'd20, start + 16'd30, start + 16'd40,
                start + 16'd50, start + 16'd150, start + 16'd160, start + 16'd170});
    batch(22, '{start + 16'd180, start + 16'd190, start + 16'd200, start + 16'd210, start + 16'd220});
    separate(300);

    // The second batch starts one window after the restart at lane 6, and
    // its other photons lie more than 2^15 after that first, so they count
    // as earlier and stay inside while lane 0 is beyond.
    trigger_case("N=8, held restart at lane 6, then lane 0 beyond", 1);
    start = ts_of(bench_cycle + 20);
    photon(20, 0, 0, cell_at(1, 1), start);
    batch(21, '{start + 16'd10, start + 16'd20, start + 16'd30, start + 16'd40,
                start + 16'd50, start + 16'd60, start + 16'd150, start + 16'd160});
    batch(22, '{start + 16'd250, start + 16'd32928, start + 16'd32929, start + 16'd32930,
                start + 16'd32931, start + 16'd32932, start + 16'd32933, start + 16'd32934});
    separate(300);
    trigger_case("", 1);

    // Random batches spread over three windows, so that restarts and opens
    // fall anywhere inside a batch
    expect_no_drop = 0;
    for (int round = 0; round < 6; round++) begin
      bit [15:0] trigger_values[6];
      int        window_values[6];
      trigger_values = '{16'h0302, 16'h0605, 16'h0208, 16'h0103, 16'h0102, 16'h0104};
      window_values = '{200, 640, 100, 64, 64, 100};
      ring_write(7'h03, trigger_values[round]);
      ring_write(7'h04, 16'(window_values[round]));
      settle_config();
      spread = 3 * window_values[round];
      traffic_everywhere((round < 4) ? 12000 : 50000);
      wait_cycles(1200);
      drain();
    end
    spread = 63;

    check_counters("trigger cases");
  endtask

  // ------------------------------------------------------------------------
  // Event link: stalls and drops
  // ------------------------------------------------------------------------

  task automatic run_link();
    bit [15:0] dropped_early;

    expect_no_drop = 0;
    configure_open_filter(16'h0402, 16'd640);

    // evt_ready toggling every cycle
    ready_policy = READY_TOGGLE;
    event_series(12, 60, 5);
    burst(12 * 60 + 20, 6, ts_of(bench_cycle + 12 * 60 + 20), 64, 63);
    wait_cycles(12 * 60 + 300);
    check_counters("evt_ready toggling");

    // evt_ready low across event starts, then the queue drains. The 52
    // events overfill the 16 slots by more than 32, so the DROPPED field of
    // the next stored header passes 31.
    ready_policy = READY_LOW;
    event_series(52, 40, 3);
    wait_cycles(52 * 40 + 100);
    burst(10, 20, ts_of(bench_cycle + 10), 64, 63);
    wait_cycles(200);
    wait_cycles(STALE_CYCLES);
    ring_read(7'h11, dropped_early);
    $display("EVENTS_DROPPED reads %0d with evt_ready low", dropped_early);
    if (dropped_early == 0)
      fail("4.3", "no event dropped while the link was stalled across the series");
    else if (dropped_early < 32)
      fail("bench", $sformatf("only %0d events dropped while the link was stalled, 32 or more planned", dropped_early));
    ready_policy = READY_HIGH;
    check_counters("evt_ready held low");

    // Random stalls with events close together
    ready_policy = READY_RANDOM;
    event_series(20, 25, 4);
    wait_cycles(20 * 25 + 100);
    ready_policy = READY_HIGH;
    check_counters("random stalls");
  endtask

  // ------------------------------------------------------------------------
  // Filter: saturation, window edges, bank edges, threshold and mask
  // ------------------------------------------------------------------------

  // Sixteen hits on the hot cells, none of them counted, 20 cycles into the
  // next free period
  task automatic hot_probe();
    int period;
    int at;
    period = (bench_cycle - hot_base) / 64 + 1;
    at = hot_base + 64 * period + 20;
    for (int bank = 0; bank < 4; bank++)
      for (int lane = 0; lane < 4; lane++)
        plan_hit(at, bank, lane, cell_at(5 + lane / 2, 5 + lane % 2), ts_of(at) + 16'(bank * 4 + lane));
    while (bench_cycle < at + 64)
      @(cycle_done);
  endtask

  // One NW cell hit every fourth cycle gives its group a block sum of 32,
  // so the average settles at 31 with bit 4 set. Hits go on through the
  // status read, because THR_NORTH can lag by one snapshot.
  task automatic noisy_quarter(int quarter);
    for (int offset = 1; offset < 2400; offset += 4)
      photon(offset, 0, 0, cell_at(4 * quarter + 1, 1), ts_of(bench_cycle + offset));
    wait_cycles(900);
    if (model.threshold[0] != 2 + (255 * 31 >> 8))
      fail("bench", $sformatf("NW threshold %0d in quarter %0d, average not settled", model.threshold[0], quarter));
    wait_cycles(STALE_CYCLES);
    expect_register(7'h12, {2'b00, 6'(model.threshold[1]), 2'b00, 6'(model.threshold[0])}, "3.4");
    while (plan.size() != 0)
      @(cycle_done);
  endtask

  task automatic hot_setting(bit [6:0] address, bit [15:0] value);
    ring_write(address, value);
    settle_config();
  endtask

  task automatic run_filter();
    int events_before;

    // Saturation patterns of single cells
    expect_no_drop = 0;
    configure(16'h000F, 16'h0003, 16'h0000, 16'h0801, 16'd640);
    for (int bank = 0; bank < 4; bank++) begin
      lane_rate[bank] = 3000;
      region[bank] = '{cell_at(3, 3), cell_at(3, 12), cell_at(12, 3), cell_at(12, 12)};
    end
    photon(10, 0, 0, cell_at(8, 8), ts_of(bench_cycle + 10));
    photon(20, 0, 0, cell_at(8, 8), ts_of(bench_cycle + 20));
    photon(30, 0, 0, cell_at(8, 8), ts_of(bench_cycle + 30));
    photon(40, 0, 0, cell_at(8, 8), ts_of(bench_cycle + 40));
    photon(50, 0, 0, cell_at(8, 8), ts_of(bench_cycle + 50));
    photon(74, 0, 0, cell_at(8, 8), ts_of(bench_cycle + 74));
    photon(80, 0, 0, cell_at(8, 8), ts_of(bench_cycle + 80));
    photon(84, 0, 0, cell_at(8, 8), ts_of(bench_cycle + 84));
    wait_cycles(1200);
    traffic_off();
    drain();
    hot_setting(7'h01, 16'h0002);
    for (int bank = 0; bank < 4; bank++) begin
      lane_rate[bank] = 3000;
      region[bank] = '{cell_at(3, 3), cell_at(3, 12), cell_at(12, 3), cell_at(12, 12)};
    end
    wait_cycles(800);
    traffic_off();

    // Two hits 63, 64 and 65 cycles apart, with probes decided at the
    // window edge
    for (int threshold = 2; threshold <= 3; threshold++) begin
      drain();
      hot_setting(7'h01, 16'(threshold));
      for (int distance = 63; distance <= 65; distance++) begin
        int column;
        column = 2 * (distance - 63);
        photon(10, 0, 0, cell_at(2, column), ts_of(bench_cycle + 10));
        photon(10 + distance, 0, 0, cell_at(2, column), ts_of(bench_cycle + 10 + distance));
        photon(10, 1, 0, cell_at(6, column), ts_of(bench_cycle + 10));
        photon(10 + distance - 56, 1, 0, cell_at(6, column), ts_of(bench_cycle + 10 + distance - 56));
        photon(10 + distance, 1, 0, cell_at(6, column), ts_of(bench_cycle + 10 + distance));
        photon(10, 2, 0, cell_at(10, column), ts_of(bench_cycle + 10));
        photon(10 + distance - 57, 2, 0, cell_at(10, column), ts_of(bench_cycle + 10 + distance - 57));
        photon(10 + distance, 2, 0, cell_at(10, column), ts_of(bench_cycle + 10 + distance));
        photon(10, 3, 0, cell_at(14, column), ts_of(bench_cycle + 10));
        photon(10 + distance - 55, 3, 0, cell_at(14, column), ts_of(bench_cycle + 10 + distance - 55));
        photon(10 + distance, 3, 0, cell_at(14, column), ts_of(bench_cycle + 10 + distance));
        wait_cycles(300);
      end
    end

    // Two lanes on one cell in one cycle set one bit
    drain();
    hot_setting(7'h01, 16'h0002);
    events_before = model.events_opened;
    photon(10, 0, 0, cell_at(9, 9), ts_of(bench_cycle + 10));
    photon(10, 0, 1, cell_at(9, 9), ts_of(bench_cycle + 10) + 7);
    photon(10, 1, 2, cell_at(9, 9), ts_of(bench_cycle + 10) + 3);
    photon(10, 1, 3, cell_at(9, 9), ts_of(bench_cycle + 10) + 9);
    photon(10, 1, 0, cell_at(9, 9), ts_of(bench_cycle + 10) + 11);
    drain();
    if (model.events_opened != events_before)
      fail("bench", "the model passed a doubled hit");
    hot_setting(7'h01, 16'h0001);
    photon(10, 2, 0, cell_at(9, 9), ts_of(bench_cycle + 10));
    photon(10, 2, 3, cell_at(9, 9), ts_of(bench_cycle + 10) + 2);
    drain();

    // Bank edges and corners
    hot_setting(7'h01, 16'h0004);
    traffic_edges();
    wait_cycles(1200);

    // Thresholds that follow the noisiest group, at two gains, with a
    // different density in each bank
    for (int round = 0; round < 2; round++) begin
      traffic_off();
      drain();
      hot_setting(7'h01, (round == 0) ? 16'h4001 : 16'h7002);
      for (int bank = 0; bank < 4; bank++) begin
        lane_rate[bank] = (bank % 2 == 0) ? 18000 + 3000 * bank : 9000 + 1500 * bank;
        region[bank].delete();
        for (int address = 0; address < 128; address++)
          region[bank].push_back(address);
      end
      wait_cycles(1500);
    end
    traffic_off();
    drain();
    hot_setting(7'h01, 16'h0004);
    traffic_edges();

    // A bank disabled and enabled again during traffic
    ring_write(7'h00, 16'h000D);
    settle_config();
    wait_cycles(300);
    ring_write(7'h00, 16'h000F);
    settle_config();
    wait_cycles(300);
    traffic_off();
    check_counters("saturation, window and edges");

    // Threshold step and mask on static saturated counts
    drain();
    hot_setting(7'h02, 16'h0000);
    hot_setting(7'h03, 16'h1008);
    hot_setting(7'h04, 16'd64);
    hot_setting(7'h01, 16'h0001);
    expect_no_drop = 1;
    hot_base = bench_cycle + 10;
    hot_on = 1;
    wait_cycles(200);
    events_before = model.events_opened;
    hot_probe();
    if (model.events_opened != events_before + 1)
      fail("bench", "probe on saturated cells opened no event at threshold 1");
    hot_setting(7'h01, 16'h000D);
    events_before = model.events_opened;
    hot_probe();
    if (model.events_opened != events_before)
      fail("bench", "probe opened an event at threshold 13");
    expect_thresholds(13, 13, 13, 13, "3.4");
    hot_setting(7'h01, 16'h0001);
    hot_probe();
    hot_setting(7'h02, 16'd100);
    events_before = model.events_opened;
    hot_probe();
    if (model.events_opened != events_before)
      fail("bench", "probe of a masked group opened an event");
    wait_cycles(STALE_CYCLES);
    for (int bank = 0; bank < 4; bank++)
      expect_register(7'(8'h14 + bank), 16'h0020, "3.5");
    hot_setting(7'h02, 16'h0000);
    hot_probe();
    hot_on = 0;
    check_counters("threshold step and mask");

    // Noisiest NW group in each quarter of groups
    expect_no_drop = 0;
    hot_setting(7'h01, 16'hFF02);
    for (int quarter = 3; quarter >= 1; quarter--)
      noisy_quarter(quarter);
    drain();

    // Groups 11 and 14 of the NW bank are held above threshold by hits in
    // three cycles of every 64, so their sums reload only then. The mask of
    // group 11 rises between two reloads and must still stop the probe
    // decided before the next one. Group 14's mask must clear once its
    // window is empty, so that a later probe passes.
    hot_setting(7'h01, 16'h0001);
    hot_setting(7'h02, 16'd93);
    hot_setting(7'h03, 16'h1001);
    hot_setting(7'h04, 16'd640);
    trigger_case("mask rise between sum loads, then release", 1, 2, 6, 1);
    for (int period = 0; period < 4; period++)
      for (int step = 0; step < 3; step++) begin
        int at;
        at = 20 + 64 * period + step;
        photon(at, 0, 0, cell_at(9, 13), ts_of(bench_cycle + at));
        photon(at, 0, 1, cell_at(10, 14), ts_of(bench_cycle + at) + 1);
        photon(at, 0, 2, cell_at(13, 9), ts_of(bench_cycle + at) + 2);
        photon(at, 0, 3, cell_at(14, 10), ts_of(bench_cycle + at) + 3);
      end
    photon(20 + 68, 0, 0, cell_at(8, 15), ts_of(bench_cycle + 20 + 68));
    photon(20 + 320, 0, 0, cell_at(12, 11), ts_of(bench_cycle + 20 + 320));
    separate(500);

    // The SE bank's corner cell enters, then leaves, the NW corner cell's
    // sum in the very cycle that decides the NW hit.
    hot_setting(7'h01, 16'h0002);
    hot_setting(7'h02, 16'h0000);
    trigger_case("diagonal corner count arriving at the decision", 1, 1, 1);
    photon(20, 0, 0, cell_at(15, 15), ts_of(bench_cycle + 20));
    photon(20 + 56, 3, 0, cell_at(15, 15), ts_of(bench_cycle + 20 + 56));
    separate(300);
    trigger_case("diagonal corner count leaving at the decision", 1, 1, 1);
    photon(12, 3, 0, cell_at(15, 15), ts_of(bench_cycle + 12));
    photon(20, 0, 0, cell_at(15, 15), ts_of(bench_cycle + 20));
    separate(300);
    trigger_case("", 1);
    check_counters("late masks and the diagonal corner");
  endtask

  // ------------------------------------------------------------------------
  // Registers, time base and writes during traffic
  // ------------------------------------------------------------------------

  task automatic run_config();
    bit [15:0] value;
    bit [6:0]  unused_addresses[4];
    unused_addresses = '{7'h05, 7'h0F, 7'h18, 7'h7F};

    // Reset values and unused addresses
    expect_register(7'h00, CTRL_RESET, "interface 3");
    expect_register(7'h01, THRESHOLD_RESET, "interface 3");
    expect_register(7'h02, MASK_RESET, "interface 3");
    expect_register(7'h03, TRIGGER_RESET, "interface 3");
    expect_register(7'h04, WINDOW_RESET, "interface 3");
    wait_cycles(STALE_CYCLES);
    for (int address = 8'h10; address <= 8'h17; address++)
      expect_register(7'(address), (address == 8'h12 || address == 8'h13) ? 16'h0202 : 16'h0000, "interface 3");
    foreach (unused_addresses[index]) begin
      ring_write(unused_addresses[index], 16'hFFFF);
      expect_register(unused_addresses[index], 16'h0000, "interface 3");
    end

    // Every bit written, then back-to-back transactions
    for (int address = 0; address < 5; address++)
      ring_write(7'(address), 16'hFFFF);
    for (int address = 0; address < 5; address++)
      expect_register(7'(address), register_mask(7'(address)), "interface 3");
    ring_write(7'h10, 16'hFFFF);
    ring_write(7'h11, 16'hFFFF);
    back_to_back = 1;
    ring_post(1'b1, 7'h01, 16'h1234, 3);
    ring_post(1'b0, 7'h01, 16'h0000, 3);
    ring_post(1'b1, 7'h03, 16'h0502, 3);
    ring_post(1'b0, 7'h03, 16'h0000, 3);
    ring_read(7'h01, value);
    back_to_back = 0;
    if (value != 16'h1234 & register_mask(7'h01))
      fail("interface 4", $sformatf("THRESHOLD reads %h after back-to-back writes", value));

    // A transaction cut after two frames is ignored
    ring_write(7'h01, 16'h0505, 2);
    expect_register(7'h01, 16'h1234 & register_mask(7'h01), "interface 4");
    wait_cycles(STALE_CYCLES);
    expect_register(7'h10, 16'h0000, "interface 3");
    expect_register(7'h11, 16'h0000, "interface 3");

    // Time base from reset, with no load: the first events
    configure_open_filter(16'h0402, 16'd640);
    expect_no_drop = 1;
    directed_pairs(4'hF);
    drain();

    // Time base loads during traffic, one across the 32-bit wrap
    expect_no_drop = 0;
    traffic_block(12000, 6, 9, 6, 9);
    wait_cycles(400);
    load_time(32'h1234_5678);
    wait_cycles(400);
    load_time(32'hFFFF_FFD0);
    wait_cycles(400);

    // Writes during traffic that leave behaviour unchanged
    ring_write(7'h00, 16'h010F);
    ring_write(7'h03, 16'h0402);
    ring_write(7'h01, 16'h0001);
    expect_register(7'h00, 16'h010F, "interface 3");
    wait_cycles(300);
    ring_write(7'h00, 16'h000F);
    ring_write(7'h04, 16'd640);
    wait_cycles(300);
    settle_config();
    traffic_off();
    check_counters("registers and time base");
  endtask

  // ========================================================================
  // Start and watchdog
  // ========================================================================

  initial begin
    int watchdog_us;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    time_load = 1'b0;
    time_value = '0;
    evt_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      lane_valid[bank] = '0;
      lane_data[bank] = '0;
    end
    #1;
    void'($urandom(seed));
    auto_time_load = (test_name != "config");
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 200;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL %s: watchdog after %0d us", test_name, watchdog_us);
        $fatal(1, "watchdog");
      end
    join_none

    // Both resets together at the start
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (ring_reset_edges - 1) @(ring_cycle_done);
    ring_accepting = 1;
    rst_n = 1'b1;
    while (core_state != CORE_ACTIVE)
      @(cycle_done);
    wait_ring_cycles(SETTLE_RING);
    ready_enable = 4'hF;
    ready_check_on = 1;

    -> run_start;
  end

  // Each run has its own process. Every task is inlined into its caller
  // when verilated, and one process holding all runs became a coroutine
  // that the C++ compiler took very long to build.
  initial begin
    @(run_start);
    case (test_name)
      "workload", "idle", "core_reset", "ring_reset", "burst", "trigger", "link", "filter", "config": ;
      default: begin
        fail("8", $sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "burst") begin
      run_burst();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "trigger") begin
      run_trigger();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "link") begin
      run_link();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "filter") begin
      run_filter();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "config") begin
      run_config();
      finish_run();
    end
  end

endmodule

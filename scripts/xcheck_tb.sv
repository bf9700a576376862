// ==========================================================================
// xcheck_tb.sv  Unknown control outputs of ptf_top after reset
// ==========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD  = 0.8889;
  localparam real RING_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE       = 32;
  localparam int  RUN_CYCLES   = 3000;
  localparam int  HIT_RATE     = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [3:0]  hit_valid [4];
  logic [95:0] hit_data [4];
  wire  [3:0]  hit_ready [4];
  wire         evt_valid;
  wire  [63:0] evt_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [11:0] scan_out;

  ptf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hit_nw_valid   (hit_valid[0]),
    .hit_nw_data    (hit_data[0]),
    .hit_nw_ready   (hit_ready[0]),
    .hit_ne_valid   (hit_valid[1]),
    .hit_ne_data    (hit_data[1]),
    .hit_ne_ready   (hit_ready[1]),
    .hit_sw_valid   (hit_valid[2]),
    .hit_sw_data    (hit_data[2]),
    .hit_sw_ready   (hit_ready[2]),
    .hit_se_valid   (hit_valid[3]),
    .hit_se_data    (hit_data[3]),
    .hit_se_ready   (hit_ready[3]),
    .time_load      (1'b0),
    .time_value     (32'd0),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b1),
    .evt_data       (evt_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // +period_ns sets another core period, as the bench's own plusarg
  real core_period;
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = CORE_PERIOD;
    forever #(core_period / 2.0) clk = ~clk;
  end

  // Odd start offset keeps the two clocks from lining up
  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------------

  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"hit_nw_ready", "hit_ne_ready", "hit_sw_ready", "hit_se_ready",
                                        "evt_valid", "ring_out_valid"};

  bit checking;
  int    unknown [OUTPUTS + 12];
  real   last_unknown [OUTPUTS + 12];
  string unknown_name [OUTPUTS + 12];
  int    samples;
  int    ready_cycles;

  function automatic void sample(int index, logic value, string name);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("unknown %s first at %0.3f ns", name, $realtime);
      unknown[index]++;
      last_unknown[index] = $realtime;
      unknown_name[index] = name;
    end
  endfunction

  // Core outputs are sampled before each rising clk edge, ring outputs
  // before each rising ring_clk edge.
  always @(negedge clk)
    if (checking) begin
      for (int bank = 0; bank < 4; bank++)
        sample(bank, ^hit_ready[bank], NAMES[bank]);
      sample(4, evt_valid, NAMES[4]);
      if (&{hit_ready[0], hit_ready[1], hit_ready[2], hit_ready[3]} === 1'b1)
        ready_cycles++;
      for (int chain = 0; chain < 11; chain++)
        sample(OUTPUTS + chain, scan_out[chain], $sformatf("scan_out[%0d]", chain));
      samples++;
    end

  always @(negedge ring_clk)
    if (checking) begin
      sample(5, ring_out_valid, NAMES[5]);
      sample(OUTPUTS + 11, scan_out[11], "scan_out[11]");
    end

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  // Light random hits after reset keep the SRAM and pipeline contents,
  // which start unknown, moving towards the outputs.
  always @(negedge clk)
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++)
        hit_valid[bank][lane] = rst_n && ($urandom_range(99) < HIT_RATE);
      hit_data[bank] = {$urandom, $urandom, $urandom};
    end

  initial begin
    int failed;
    // Both resets have acted once the core reset has passed its
    // synchronizer and the retiming stages of the top and the partitions.
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    checking = 1;
    repeat (RUN_CYCLES) @(posedge clk);

    failed = 0;
    foreach (unknown[index])
      if (unknown[index]) begin
        $display("unknown %s in %0d samples, last at %0.3f ns", unknown_name[index], unknown[index],
                 last_unknown[index]);
        failed++;
      end
    if (failed == 0) begin
      $display("xcheck ptf_top  %0d control outputs known in %0d cycles after both resets, ready in %0d  PASS",
               OUTPUTS + 12, samples, ready_cycles);
      $finish;
    end
    $display("xcheck ptf_top  %0d of %0d control outputs unknown after both resets  FAIL", failed, OUTPUTS + 12);
    $fatal(1, "unknown control outputs");
  end

endmodule

// ==========================================================================
// scan_shift_tb.sv  Scan chain flush through a level's netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = 2 * LONGEST + 16;
  localparam int SEARCH = 64;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk       (clk),
`ifdef SCAN_RING_CLOCK
    .ring_clk  (clk),
    .ring_rst_n(1'b1),
`endif
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  // Both clocks run at the shift period. Each cycle samples scan_out, then
  // drives the next scan_in bit ahead of the rising edge.
  bit       shifted_in  [CHAINS][CYCLES];
  logic     shifted_out [CHAINS][CYCLES];

  initial begin
    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = 1'($urandom);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      #0;
    end
    check_chains();
  end

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------

  // Every SDFH passes on QN, so a chain of odd length inverts its data.
  function automatic int mismatches(int chain, int length);
    int count = 0;
    for (int cycle = length; cycle < CYCLES; cycle++)
      if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length] ^ 1'(length % 2)))
        count++;
    return count;
  endfunction

  task automatic check_chains();
    int failed = 0;
    int flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected = CHAIN_LENGTH[chain];
      int errors = mismatches(chain, expected);
      int found = -1;
      flops += expected;
      if (errors == 0)
        found = expected;
      else
        for (int length = (expected > SEARCH ? expected - SEARCH : 1); length <= expected + SEARCH; length++)
          if (length < CYCLES && mismatches(chain, length) == 0) begin
            found = length;
            break;
          end
      $display("chain %0d  length %0s  expected %0d  %0s  %0d of %0d bits wrong",
               chain, found < 0 ? "unknown" : $sformatf("%0d", found), expected,
               expected % 2 ? "inverted" : "true", errors, CYCLES - expected);
      if (errors != 0)
        failed++;
    end
    if (failed == 0) begin
      $display("scan_shift %s  %0d chains, %0d flops, every bit shifted through  PASS", LEVEL, CHAINS, flops);
      $finish;
    end
    $display("scan_shift %s  %0d of %0d chains wrong  FAIL", LEVEL, failed, CHAINS);
    $fatal(1, "scan chains failed");
  endtask

endmodule

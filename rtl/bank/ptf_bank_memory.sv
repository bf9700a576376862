// ==========================================================================
// ptf_bank_memory.sv  Occupancy ring and hit delay memories
// ==========================================================================

module ptf_bank_memory
  import ptf_pkg::*;
  import ptf_bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [CELLS-1:0]            stored_row,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][HIT_W-1:0] lane_hit,
  output logic [CELLS-1:0]            leaving_row,
  output logic [LANES-1:0]            delayed_valid,
  output logic [LANES-1:0][HIT_W-1:0] delayed_hit,
  output logic                        read_live
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  // The ring row of count cycle c is written in cycle c + 3 and read in
  // cycle c + 64, so the read address runs three ahead of the write address.
  // Lanes accepted in cycle c share these addresses: written in c + 1, read
  // in c + 62, and registered for the flag select in c + 64.
  localparam int READ_LEAD = 3;
  localparam int ADDRESS_W = $clog2(WINDOW);

  logic [ADDRESS_W-1:0] write_address;
  logic [ADDRESS_W-1:0] read_address;
  logic                 memory_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= ADDRESS_W'(WINDOW - READ_LEAD);
      read_address  <= '0;
      memory_enable <= 1'b0;
    end else begin
      write_address <= write_address + 1'b1;
      read_address  <= read_address + 1'b1;
      memory_enable <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Written-row record
  // --------------------------------------------------------------------------

  // One bit an address, set while the word last written there holds a set
  // ring bit or a valid lane. A core reset clears it, so a word not written
  // since the reset is read as zero, whatever the SRAMs kept or powered up
  // with. The read-back registers load only behind a set bit.
  logic [WINDOW-1:0] row_written;
  logic              write_any;
  logic              record_enable;
  logic              record_clk;
  logic              word_live;
  logic              write_live;
  logic              read_clk;

  // An address is read three cycles before it is written, so the bit read
  // then, delayed, is the bit being replaced. This keeps the 64-to-1 select
  // off the gate enable.
  assign write_any     = |stored_row | |lane_valid;
  assign record_enable = (memory_enable & (write_live != write_any)) | !rst_n;

  ptf_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      row_written <= '0;
    end else begin
      row_written[write_address] <= write_any;
    end
  end

  // word_live comes with the SRAM read data and read_live with the
  // read-back registers, which it qualifies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_live  <= 1'b0;
      read_live  <= 1'b0;
      write_live <= 1'b0;
    end else begin
      word_live  <= row_written[read_address];
      read_live  <= word_live;
      write_live <= read_live;
    end
  end

  ptf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (word_live),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // --------------------------------------------------------------------------
  // Occupancy ring, SRAM k holds grid rows 4k to 4k + 3
  // --------------------------------------------------------------------------

  for (genvar stripe = 0; stripe < STRIPES; stripe++) begin : g_ring
    logic [STRIPE_W-1:0] read_data;

    ptf_regfile_64x64 u_ram (
      .clk           (clk),
      .write_enable  (memory_enable),
      .write_address (write_address),
      .write_data    (stored_row[STRIPE_W*stripe +: STRIPE_W]),
      .read_enable   (memory_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    always_ff @(posedge read_clk) begin
      leaving_row[STRIPE_W*stripe +: STRIPE_W] <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Hit delay, two lanes a word
  // --------------------------------------------------------------------------

  localparam int LANE_W = HIT_W + 1;
  localparam int PAD_W  = STRIPE_W - 2 * LANE_W;

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_delay
    logic [STRIPE_W-1:0] write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [STRIPE_W-1:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_data = {
      {PAD_W{1'b0}},
      lane_valid[2*pair+1],
      lane_hit[2*pair+1],
      lane_valid[2*pair],
      lane_hit[2*pair]
    };

    ptf_regfile_64x64 u_ram (
      .clk           (clk),
      .write_enable  (memory_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (memory_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    always_ff @(posedge read_clk) begin
      delayed_hit[2*pair]     <= read_data[0 +: HIT_W];
      delayed_valid[2*pair]   <= read_data[HIT_W];
      delayed_hit[2*pair+1]   <= read_data[LANE_W +: HIT_W];
      delayed_valid[2*pair+1] <= read_data[LANE_W+HIT_W];
    end
  end

endmodule

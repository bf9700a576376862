// ==========================================================================
// ptf_bank_memory.sv  Occupancy ring and hit delay memories
// ==========================================================================

module ptf_bank_memory
  import ptf_pkg::*;
  import ptf_bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [CELLS-1:0]            stored_row,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][HIT_W-1:0] lane_hit,
  output logic [CELLS-1:0]            leaving_row,
  output logic [LANES-1:0]            delayed_valid,
  output logic [LANES-1:0][HIT_W-1:0] delayed_hit,
  output logic                        read_filled
);

  // --------------------------------------------------------------------------
  // Addresses and fill counter
  // --------------------------------------------------------------------------

  // The ring row of count cycle c is written in cycle c + 3 and read in
  // cycle c + 64, so the read address runs three ahead of the write address.
  // Lanes accepted in cycle c share these addresses: written in c + 1, read
  // in c + 62, and registered for the flag select in c + 64.
  localparam int READ_LEAD   = 3;
  localparam int ADDRESS_W   = $clog2(WINDOW);
  localparam int FILL_CYCLES = WINDOW - READ_LEAD + 1;

  logic [ADDRESS_W-1:0] write_address;
  logic [ADDRESS_W-1:0] read_address;
  logic                 memory_enable;
  logic [ADDRESS_W-1:0] fill_count;
  logic                 fill_done;
  logic                 fill_done_q;

  // The first address written after reset is read back in cycle FILL_CYCLES
  assign fill_done = (fill_count == ADDRESS_W'(FILL_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= ADDRESS_W'(WINDOW - READ_LEAD);
      read_address  <= '0;
      memory_enable <= 1'b0;
      fill_count    <= '0;
      fill_done_q   <= 1'b0;
      read_filled   <= 1'b0;
    end else begin
      write_address <= write_address + 1'b1;
      read_address  <= read_address + 1'b1;
      memory_enable <= 1'b1;
      fill_count    <= fill_count + ADDRESS_W'(!fill_done);
      fill_done_q   <= fill_done;
      read_filled   <= fill_done_q;
    end
  end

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

    always_ff @(posedge clk) begin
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

    always_ff @(posedge clk) begin
      delayed_hit[2*pair]     <= read_data[0 +: HIT_W];
      delayed_valid[2*pair]   <= read_data[HIT_W];
      delayed_hit[2*pair+1]   <= read_data[LANE_W +: HIT_W];
      delayed_valid[2*pair+1] <= read_data[LANE_W+HIT_W];
    end
  end

endmodule

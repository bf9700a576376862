// ==========================================================================
// ptf_merge_staging.sv  Sixty-four photon staging buffer
// ==========================================================================

module ptf_merge_staging (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [5:0]       write_start,
  input  logic [2:0]       write_first,
  input  logic [3:0]       write_count,
  input  logic [7:0][25:0] write_photon,
  input  logic [4:0]       read_pair,
  output logic [51:0]      read_data
);

  // Lane write_first goes to place write_start and the lanes after it follow
  // in order. Place p always takes rotated lane p mod 8, so each place needs
  // a clock gate but no input multiplexer.
  logic [2:0]        rotation;
  logic [7:0][25:0]  rotated;
  logic [63:0]       place_write;
  logic [63:0]       place_clk;
  logic [63:0][25:0] place;

  assign rotation = write_start[2:0] - write_first;

  always_comb begin
    for (int slot = 0; slot < 8; slot++)
      rotated[slot] = write_photon[3'(slot) - rotation];
  end

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      logic [5:0] offset;
      offset = 6'(index) - write_start;
      place_write[index] = write_enable & ({2'b00, offset} < {4'b0000, write_count});
    end
  end

  for (genvar index = 0; index < 64; index++) begin : g_place
    logic [25:0] photon;

    ptf_clock_gate u_gate (
      .clk         (clk),
      .enable      (place_write[index]),
      .test_enable (scan_en),
      .gated_clk   (place_clk[index])
    );

    always_ff @(posedge place_clk[index]) begin
      photon <= rotated[index % 8];
    end

    assign place[index] = photon;
  end

  assign read_data = {place[{read_pair, 1'b1}], place[{read_pair, 1'b0}]};

endmodule

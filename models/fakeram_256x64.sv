// ==========================================================================
// fakeram_256x64.sv  Behavioural model of the 256x64 RAM
// ==========================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Left uninitialised so that simulation can start it at random
  logic [63:0] memory [256];

  // A write replaces the word and leaves rd_out as it was.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule

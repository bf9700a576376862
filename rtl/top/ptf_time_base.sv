// ==========================================================================
// ptf_time_base.sv  Core cycle counter with load
// ==========================================================================

module ptf_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        time_load,
  input  logic [31:0] time_value,
  output logic [31:0] time_count
);

  logic        load;
  logic [31:0] value;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      load <= 1'b0;
    else
      load <= time_load;
  end

  always_ff @(posedge clk) begin
    value <= time_value;
  end

  // Counter
  always_ff @(posedge clk) begin
    if (!rst_n)
      time_count <= 32'd0;
    else if (load)
      time_count <= value;
    else
      time_count <= time_count + 32'd1;
  end

endmodule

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
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        low_full;

  // The carry into the upper half is registered a cycle ahead (low_full is
  // set while count_low is all ones), so no 32-bit carry chain remains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low  <= 16'd0;
      count_high <= 16'd0;
      low_full   <= 1'b0;
    end else if (load) begin
      count_low  <= value[15:0];
      count_high <= value[31:16];
      low_full   <= &value[15:0];
    end else begin
      count_low  <= count_low + 16'd1;
      count_high <= count_high + {15'd0, low_full};
      low_full   <= count_low == 16'hFFFE;
    end
  end

  assign time_count = {count_high, count_low};

endmodule

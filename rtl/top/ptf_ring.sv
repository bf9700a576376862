// ==========================================================================
// ptf_ring.sv  Register ring frames and register map
// ==========================================================================

module ptf_ring #(
  parameter logic [3:0]  ENABLE_RESET     = 4'hF,
  parameter logic        SPARE_RESET      = 1'b0,
  parameter logic [5:0]  THR_OFFSET_RESET = 6'd2,
  parameter logic [7:0]  THR_GAIN_RESET   = 8'd32,
  parameter logic [7:0]  MASK_LIMIT_RESET = 8'd72,
  parameter logic [3:0]  TRIG_N_RESET     = 4'd2,
  parameter logic [7:0]  CLOSE_RESET      = 8'd16,
  parameter logic [14:0] WINDOW_RESET     = 15'd640
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [3:0]  cfg_enable,
  output logic        cfg_spare,
  output logic [5:0]  cfg_thr_offset,
  output logic [7:0]  cfg_thr_gain,
  output logic [7:0]  cfg_mask_limit,
  output logic [3:0]  cfg_trig_n,
  output logic [7:0]  cfg_close,
  output logic [14:0] cfg_window,
  output logic        cfg_written,

  input  logic [15:0] sts_sent,
  input  logic [15:0] sts_dropped,
  input  logic [5:0]  sts_thr_nw,
  input  logic [5:0]  sts_thr_ne,
  input  logic [5:0]  sts_thr_sw,
  input  logic [5:0]  sts_thr_se,
  input  logic [15:0] sts_mask_nw,
  input  logic [15:0] sts_mask_ne,
  input  logic [15:0] sts_mask_sw,
  input  logic [15:0] sts_mask_se
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [6:0] ADDR_CTRL           = 7'h00;
  localparam logic [6:0] ADDR_THRESHOLD      = 7'h01;
  localparam logic [6:0] ADDR_MASK           = 7'h02;
  localparam logic [6:0] ADDR_TRIGGER        = 7'h03;
  localparam logic [6:0] ADDR_WINDOW         = 7'h04;
  localparam logic [6:0] ADDR_EVENTS_SENT    = 7'h10;
  localparam logic [6:0] ADDR_EVENTS_DROPPED = 7'h11;
  localparam logic [6:0] ADDR_THR_NORTH      = 7'h12;
  localparam logic [6:0] ADDR_THR_SOUTH      = 7'h13;
  localparam logic [6:0] ADDR_MASK_NW        = 7'h14;
  localparam logic [6:0] ADDR_MASK_NE        = 7'h15;
  localparam logic [6:0] ADDR_MASK_SW        = 7'h16;
  localparam logic [6:0] ADDR_MASK_SE        = 7'h17;

  function automatic logic [15:0] register_value(input logic [6:0] address);
    case (address)
      ADDR_CTRL:           return {7'b0, cfg_spare, 4'b0, cfg_enable};
      ADDR_THRESHOLD:      return {cfg_thr_gain, 2'b0, cfg_thr_offset};
      ADDR_MASK:           return {8'b0, cfg_mask_limit};
      ADDR_TRIGGER:        return {cfg_close, 4'b0, cfg_trig_n};
      ADDR_WINDOW:         return {1'b0, cfg_window};
      ADDR_EVENTS_SENT:    return sts_sent;
      ADDR_EVENTS_DROPPED: return sts_dropped;
      ADDR_THR_NORTH:      return {2'b0, sts_thr_ne, 2'b0, sts_thr_nw};
      ADDR_THR_SOUTH:      return {2'b0, sts_thr_se, 2'b0, sts_thr_sw};
      ADDR_MASK_NW:        return sts_mask_nw;
      ADDR_MASK_NE:        return sts_mask_ne;
      ADDR_MASK_SW:        return sts_mask_sw;
      ADDR_MASK_SE:        return sts_mask_se;
      default:             return 16'b0;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Frame decode
  // ------------------------------------------------------------------------

  localparam logic [1:0] FRAME_COMMAND   = 2'd0;
  localparam logic [1:0] FRAME_DATA_HIGH = 2'd1;
  localparam logic [1:0] FRAME_DATA_LOW  = 2'd2;

  logic [1:0]  frame;
  logic        is_write;
  logic [6:0]  address;
  logic [15:0] frame_data;

  logic command_frame;
  logic data_high_frame;
  logic data_low_frame;
  logic write_strobe;

  assign command_frame   = ring_in_valid && frame == FRAME_COMMAND;
  assign data_high_frame = ring_in_valid && frame == FRAME_DATA_HIGH;
  assign data_low_frame  = ring_in_valid && frame == FRAME_DATA_LOW;
  assign write_strobe    = data_low_frame && is_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame <= FRAME_COMMAND;
    else if (!ring_in_valid || frame == FRAME_DATA_LOW)
      frame <= FRAME_COMMAND;
    else
      frame <= frame + 2'd1;
  end

  // A read keeps the value seen at its command frame. A write keeps its
  // high data byte in the same register.
  always_ff @(posedge clk) begin
    if (command_frame) begin
      is_write   <= ring_in_data[7];
      address    <= ring_in_data[6:0];
      frame_data <= register_value(ring_in_data[6:0]);
    end else if (data_high_frame && is_write) begin
      frame_data[15:8] <= ring_in_data;
    end
  end

  // ------------------------------------------------------------------------
  // Forwarding
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    if (data_high_frame && !is_write)
      ring_out_data <= frame_data[15:8];
    else if (data_low_frame && !is_write)
      ring_out_data <= frame_data[7:0];
    else
      ring_out_data <= ring_in_data;
  end

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------

  logic [15:0] write_value;

  assign write_value = {frame_data[15:8], ring_in_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable     <= ENABLE_RESET;
      cfg_spare      <= SPARE_RESET;
      cfg_thr_offset <= THR_OFFSET_RESET;
      cfg_thr_gain   <= THR_GAIN_RESET;
      cfg_mask_limit <= MASK_LIMIT_RESET;
      cfg_trig_n     <= TRIG_N_RESET;
      cfg_close      <= CLOSE_RESET;
      cfg_window     <= WINDOW_RESET;
    end else if (write_strobe) begin
      case (address)
        ADDR_CTRL: begin
          cfg_enable <= write_value[3:0];
          cfg_spare  <= write_value[8];
        end
        ADDR_THRESHOLD: begin
          cfg_thr_offset <= write_value[5:0];
          cfg_thr_gain   <= write_value[15:8];
        end
        ADDR_MASK: begin
          cfg_mask_limit <= write_value[7:0];
        end
        ADDR_TRIGGER: begin
          cfg_trig_n <= write_value[3:0];
          cfg_close  <= write_value[15:8];
        end
        ADDR_WINDOW: begin
          cfg_window <= write_value[14:0];
        end
        default: ;
      endcase
    end
  end

  // Only the configuration addresses start a transfer to the core
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_written <= 1'b0;
    else
      cfg_written <= write_strobe && address <= ADDR_WINDOW;
  end

endmodule

// ==========================================================================
// ptf_merge_trigger.sv  Event-open decision loop, E6
// ==========================================================================

module ptf_merge_trigger (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           close_batches,
  input  logic [9:0]           age_batches,
  input  logic [14:0]          window,
  input  logic [31:0]          time_count,
  input  logic [7:0]           batch_valid,
  input  logic [3:0]           batch_count,
  input  logic [7:0][25:0]     batch_photon,
  input  logic [7:0]           restart_open,
  input  logic [7:0][7:0]      restart_first,
  input  logic [7:0][3:0]      restart_count,
  input  logic [7:0][7:0]      restart_need,
  output logic [7:0][25:0]     store_photon,
  output logic [2:0]           store_first,
  output logic [3:0]           store_count,
  output logic                 store_close,
  output logic                 store_expire,
  output logic                 store_restart,
  output logic                 store_open,
  output logic                 store_full,
  output logic [31:0]          store_time
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    HELD = 2'd1,
    OPEN = 2'd2
  } trigger_state_t;

  function automatic logic is_beyond(
    input logic [15:0] photon,
    input logic [15:0] first,
    input logic [15:0] bound
  );
    // Only the sign bits are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] since_first;
    logic [15:0] since_bound;
    /* verilator lint_on UNUSEDSIGNAL */
    since_first = photon - first;
    since_bound = photon - bound;
    return ~since_first[15] & ~since_bound[15];
  endfunction

  // ------------------------------------------------------------------------
  // Loop registers
  // ------------------------------------------------------------------------

  // The loop runs on the free clock, so that the tree's leaves beside it
  // stay ungated for registers added there later.
  logic            loop_clk;
  trigger_state_t  state;
  logic            held_source;
  logic [7:0]      lane_source;
  logic [2:0]      held_count;
  logic [7:0]      need_mask;
  logic [9:0]      timer;
  logic [6:0]      event_count;
  logic [15:0]     first_time;
  logic [15:0]     first_bound;

  assign loop_clk = clk;

  // ------------------------------------------------------------------------
  // E6 batch register and cross flags
  // ------------------------------------------------------------------------

  // Flags of the incoming batch against every first time that the loop can
  // hold when the batch arrives: the one held now, or any lane of the batch
  // now in E6.
  logic [7:0]       e6_valid;
  logic [3:0]       e6_count;
  logic [7:0][25:0] e6_photon;
  logic [7:0][15:0] e6_bound;
  logic [7:0]       e6_held_beyond;
  logic [7:0][7:0]  e6_lane_beyond;
  logic [7:0]       e6_restart_open;
  logic [7:0][7:0]  e6_restart_first;
  logic [7:0][3:0]  e6_restart_count;
  logic [7:0][7:0]  e6_restart_need;
  logic [7:0][15:0] bound_next;
  logic [7:0]       held_beyond_next;
  logic [7:0][7:0]  lane_beyond_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      bound_next[lane] = batch_photon[lane][15:0] + {1'b0, window};
      held_beyond_next[lane] = is_beyond(batch_photon[lane][15:0], first_time, first_bound);
      for (int source = 0; source < 8; source++)
        lane_beyond_next[source][lane] = is_beyond(batch_photon[lane][15:0],
                                                   e6_photon[source][15:0],
                                                   e6_bound[source]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_valid <= '0;
      e6_count <= '0;
    end else begin
      e6_valid <= batch_valid;
      e6_count <= batch_count;
    end
  end

  // Batch words and flags load only with a valid lane. The decision masks
  // every flag with the valid bits, and reads a lane's restart outcome or
  // first time only where that lane restarts.
  logic e6_clk;

  ptf_clock_gate u_e6_gate (
    .clk         (clk),
    .enable      (|batch_valid),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    e6_photon <= batch_photon;
    e6_bound <= bound_next;
    e6_held_beyond <= held_beyond_next;
    e6_lane_beyond <= lane_beyond_next;
    e6_restart_open <= restart_open;
    e6_restart_first <= restart_first;
    e6_restart_count <= restart_count;
    e6_restart_need <= restart_need;
  end

  // ------------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------------

  logic        timer_zero;
  logic        expire;
  logic        close_now;
  logic        idle_now;
  logic        held_now;
  logic        open_now;
  logic [7:0]  beyond;
  logic [7:0]  first_beyond;
  logic        opens_held;
  logic [7:0]  restart_lane;
  logic        restart;
  logic        chosen_open;
  logic [7:0]  chosen_first;
  logic [3:0]  chosen_count;
  logic [7:0]  chosen_need;
  logic        held_continue;
  logic [6:0]  open_total;
  logic        full;
  logic        opening;
  logic [2:0]  chosen_index;
  logic [15:0] chosen_time;
  logic [15:0] chosen_bound;

  assign timer_zero = timer == '0;
  assign expire = (state == HELD) & timer_zero;
  assign close_now = (state == OPEN) & timer_zero;
  assign idle_now = (state == IDLE) | expire | close_now;
  assign held_now = (state == HELD) & ~timer_zero;
  assign open_now = (state == OPEN) & ~timer_zero;

  // Flag set chosen by the source of the held first time
  always_comb begin
    beyond = {8{held_source}} & e6_held_beyond;
    for (int source = 0; source < 8; source++)
      beyond = beyond | ({8{lane_source[source]}} & e6_lane_beyond[source]);
    beyond = beyond & e6_valid;
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      first_beyond[lane] = beyond[lane] & ~seen;
      seen = seen | beyond[lane];
    end
  end

  // The held count reaches N before the first photon beyond the window
  assign opens_held = held_now & ((need_mask & ~e6_valid) == '0) & ((need_mask & beyond) == '0);

  assign restart_lane = held_now ? first_beyond : {7'b0, idle_now & e6_valid[0]};
  assign restart = (restart_lane != '0) & ~opens_held;

  always_comb begin
    chosen_open = 1'b0;
    chosen_first = '0;
    chosen_count = '0;
    chosen_need = '0;
    for (int lane = 0; lane < 8; lane++) begin
      chosen_open = chosen_open | (restart_lane[lane] & e6_restart_open[lane]);
      chosen_first = chosen_first | ({8{restart_lane[lane]}} & e6_restart_first[lane]);
      chosen_count = chosen_count | ({4{restart_lane[lane]}} & e6_restart_count[lane]);
      chosen_need = chosen_need | ({8{restart_lane[lane]}} & e6_restart_need[lane]);
    end
  end

  assign held_continue = held_now & ~opens_held & (beyond == '0);
  assign open_total = event_count + {3'b000, e6_count};
  assign full = open_now & (open_total >= 7'd64);
  assign opening = opens_held | (restart & chosen_open);

  always_comb begin
    chosen_index = '0;
    chosen_time = '0;
    chosen_bound = '0;
    for (int lane = 0; lane < 8; lane++) begin
      chosen_index = chosen_index | ({3{chosen_first[lane]}} & 3'(lane));
      chosen_time = chosen_time | ({16{chosen_first[lane]}} & e6_photon[lane][15:0]);
      chosen_bound = chosen_bound | ({16{chosen_first[lane]}} & e6_bound[lane]);
    end
  end

  // ------------------------------------------------------------------------
  // Loop update
  // ------------------------------------------------------------------------

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (opening) begin
      state <= OPEN;
      timer <= {2'b00, close_batches};
      event_count <= opens_held ? {4'b0000, held_count} + {3'b000, e6_count} : {3'b000, chosen_count};
    end else if (restart) begin
      state <= HELD;
      timer <= age_batches;
      held_source <= 1'b0;
      lane_source <= chosen_first;
      held_count <= chosen_count[2:0];
      need_mask <= chosen_need;
      first_time <= chosen_time;
      first_bound <= chosen_bound;
    end else if (held_continue) begin
      timer <= timer - 10'd1;
      held_source <= 1'b1;
      lane_source <= '0;
      held_count <= held_count + e6_count[2:0];
      need_mask <= need_mask >> e6_count;
    end else if (open_now & ~full) begin
      timer <= timer - 10'd1;
      event_count <= open_total;
    end else if (full | idle_now) begin
      state <= IDLE;
    end
  end

  // ------------------------------------------------------------------------
  // E7 storage commands
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_close <= 1'b0;
      store_expire <= 1'b0;
      store_restart <= 1'b0;
      store_open <= 1'b0;
      store_full <= 1'b0;
      store_count <= '0;
    end else begin
      store_close <= close_now;
      store_expire <= expire;
      store_restart <= restart;
      store_open <= opening;
      store_full <= full;
      if (restart)
        store_count <= chosen_count;
      else if (full)
        store_count <= 4'(7'd64 - event_count);
      else if (held_now | open_now)
        store_count <= e6_count;
      else
        store_count <= '0;
    end
  end

  // The staging buffer takes photons only where the batch had a valid lane,
  // and the store reads the time only in the cycle after an open. An open
  // needs a valid lane or a held state, which keeps the loop's late opening
  // signal off the time gate.
  logic photon_clk;
  logic time_clk;

  ptf_clock_gate u_photon_gate (
    .clk         (clk),
    .enable      (|e6_valid),
    .test_enable (scan_en),
    .gated_clk   (photon_clk)
  );

  ptf_clock_gate u_time_gate (
    .clk         (clk),
    .enable      ((state == HELD) | (|e6_valid)),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge photon_clk) begin
    store_photon <= e6_photon;
    store_first <= restart ? chosen_index : 3'd0;
  end

  always_ff @(posedge time_clk) begin
    store_time <= time_count;
  end

endmodule

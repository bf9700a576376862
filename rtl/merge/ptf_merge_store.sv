// ==========================================================================
// ptf_merge_store.sv  Event staging, room reservation and SRAM drain
// ==========================================================================

module ptf_merge_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0][25:0] store_photon,
  input  logic [2:0]       store_first,
  input  logic [3:0]       store_count,
  input  logic             store_close,
  input  logic             store_expire,
  input  logic             store_restart,
  input  logic             store_open,
  input  logic             store_full,
  input  logic [31:0]      store_time,
  input  logic [4:0]       read_seq,
  output logic             drain_valid,
  output logic             drain_sram,
  output logic [7:0]       drain_address,
  output logic [51:0]      drain_data,
  output logic [4:0]       drain_seq,
  output logic [6:0]       head_count,
  output logic [31:0]      head_time,
  output logic [7:0]       head_dropped,
  output logic [15:0]      sts_sent,
  output logic [15:0]      sts_dropped
);

  // Staging places are counted modulo 128 so that a full buffer differs from
  // an empty one. Events are numbered modulo 32, and event k uses SRAM k mod 2,
  // slot (k / 2) mod 8.

  // A tentative event has room while at most six places of older events wait
  // to drain and an SRAM slot is free. Both only improve while an event is
  // held, so room is checked again on every batch, and the speculative
  // photons of a held event, at most seven, always fit behind older events.
  localparam logic [6:0] ROOM_PENDING = 7'd6;

  logic [6:0]        write_pointer;
  logic [6:0]        drain_pointer;
  logic [6:0]        commit_pointer;
  logic [6:0]        event_base;
  logic              tentative;
  logic              event_open;
  logic              event_room;
  logic [4:0]        alloc_seq;
  logic [4:0]        drain_word;
  logic [7:0]        drop_since;
  logic [31:0]       event_time;
  logic [7:0]        event_dropped;
  logic [15:0]       slot_closed;
  logic [15:0][6:0]  slot_count;
  logic [15:0][31:0] slot_time;
  logic [15:0][7:0]  slot_dropped;

  // ------------------------------------------------------------------------
  // Batch commands
  // ------------------------------------------------------------------------

  logic        closing_start;
  logic [6:0]  pointer_closed;
  logic [6:0]  pointer_kept;
  logic [6:0]  base_next;
  logic        tentative_now;
  logic [6:0]  write_start;
  logic        slot_free;
  logic        room;
  logic        write_allowed;
  logic [6:0]  pointer_written;
  logic        commit;
  logic        drop;
  logic [6:0]  pointer_opened;
  logic        closing_full;
  logic [6:0]  pointer_next;
  logic [6:0]  commit_next;
  logic        close_record;
  logic [3:0]  close_slot;
  logic [6:0]  close_count;
  logic [6:0]  close_end;

  // Close at the batch start rounds the pointer up to a whole word
  assign closing_start = store_close & event_room;
  assign pointer_closed = closing_start ? write_pointer + {6'b0, write_pointer[0]} : write_pointer;

  // Age-out or restart rewinds to the base of the held event
  assign pointer_kept = (store_expire & tentative) ? event_base : pointer_closed;
  assign base_next = (store_restart & ~tentative) ? pointer_closed : event_base;
  assign tentative_now = (tentative & ~store_expire) | store_restart;
  assign write_start = store_restart ? base_next : pointer_kept;

  assign slot_free = (alloc_seq - read_seq) != 5'd16;
  assign room = (base_next - drain_pointer <= ROOM_PENDING) & slot_free;

  assign write_allowed = tentative_now ? (~store_open | room) : (event_open & ~store_close & event_room);
  assign pointer_written = write_allowed ? write_start + {3'b000, store_count} : pointer_kept;

  // Open commits the held photons or drops the event whole
  assign commit = store_open & room;
  assign drop = store_open & ~room;
  assign pointer_opened = drop ? base_next : pointer_written;

  // Close at 64 photons
  assign closing_full = store_full & event_room;
  assign pointer_next = closing_full ? pointer_opened + {6'b0, pointer_opened[0]} : pointer_opened;

  always_comb begin
    commit_next = commit_pointer;
    if (closing_start)
      commit_next = pointer_closed;
    if (commit | (event_open & event_room & ~store_close))
      commit_next = pointer_written;
    if (closing_full)
      commit_next = pointer_next;
  end

  assign close_record = closing_start | closing_full;
  assign close_slot = 4'(alloc_seq - 5'd1);
  assign close_count = (closing_full ? pointer_opened : write_pointer) - event_base;
  assign close_end = closing_full ? pointer_next : pointer_closed;

  // ------------------------------------------------------------------------
  // Pointer and counter gates
  // ------------------------------------------------------------------------

  // Without a command the pointers hold, except that the commit pointer of
  // an open event with room follows the write pointer. The counters and the
  // event's time move only at an open.
  logic command;
  logic pointer_clk;
  logic open_clk;

  assign command = store_close | store_expire | store_restart | store_open | store_full | (store_count != '0);

  ptf_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (command | (event_open & event_room) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  ptf_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (store_open | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      event_base <= '0;
      tentative <= 1'b0;
      event_open <= 1'b0;
    end else begin
      write_pointer <= pointer_next;
      commit_pointer <= commit_next;
      event_base <= base_next;
      tentative <= tentative_now & ~store_open;
      event_open <= (event_open & ~store_close & ~store_full) | store_open;
    end
  end

  always_ff @(posedge open_clk) begin
    if (!rst_n) begin
      event_room <= 1'b0;
      alloc_seq <= '0;
      drop_since <= '0;
      sts_sent <= '0;
      sts_dropped <= '0;
    end else begin
      event_room <= room;
      if (commit) begin
        alloc_seq <= alloc_seq + 5'd1;
        drop_since <= '0;
        sts_sent <= sts_sent + 16'd1;
      end
      if (drop) begin
        if (drop_since != 8'hFF)
          drop_since <= drop_since + 8'd1;
        sts_dropped <= sts_dropped + 16'd1;
      end
    end
  end

  always_ff @(posedge open_clk) begin
    if (commit) begin
      event_time <= store_time;
      event_dropped <= drop_since;
    end
  end

  // ------------------------------------------------------------------------
  // Staging buffer
  // ------------------------------------------------------------------------

  logic [51:0] staged_pair;

  ptf_merge_staging u_staging (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_allowed & (store_count != '0)),
    .write_start  (write_start[5:0]),
    .write_first  (store_first),
    .write_count  (store_count),
    .write_photon (store_photon),
    .read_pair    (drain_pointer[5:1]),
    .read_data    (staged_pair)
  );

  // ------------------------------------------------------------------------
  // Event slots
  // ------------------------------------------------------------------------

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        slot_clk;
    logic [6:0]  count;
    logic [31:0] time_opened;
    logic [7:0]  dropped;

    ptf_clock_gate u_gate (
      .clk         (clk),
      .enable      (close_record & (close_slot == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      count <= close_count;
      time_opened <= event_time;
      dropped <= event_dropped;
    end

    assign slot_count[slot] = count;
    assign slot_time[slot] = time_opened;
    assign slot_dropped[slot] = dropped;
  end

  logic closed_clk;

  ptf_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (commit | close_record | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    if (!rst_n) begin
      slot_closed <= '0;
    end else begin
      if (commit)
        slot_closed[alloc_seq[3:0]] <= 1'b0;
      if (close_record)
        slot_closed[close_slot] <= 1'b1;
    end
  end

  assign head_count = slot_count[read_seq[3:0]];
  assign head_time = slot_time[read_seq[3:0]];
  assign head_dropped = slot_dropped[read_seq[3:0]];

  // ------------------------------------------------------------------------
  // Drain, one word a cycle
  // ------------------------------------------------------------------------

  logic        pair_ready;
  logic        drain_closed;
  logic [6:0]  drain_count;
  logic        word_last;
  logic [6:0]  drain_pointer_next;
  logic        close_drained;

  assign pair_ready = (commit_pointer - drain_pointer) >= 7'd2;
  assign drain_closed = slot_closed[drain_seq[3:0]];
  assign drain_count = slot_count[drain_seq[3:0]];
  assign word_last = drain_closed & ({1'b0, drain_word, 1'b0} + 7'd2 >= drain_count);
  assign drain_pointer_next = pair_ready ? drain_pointer + 7'd2 : drain_pointer;

  // An event that closes with all its places already drained has no last
  // word, so it is retired here.
  assign close_drained = close_record & (drain_pointer_next == close_end);

  // The SRAM takes the drain word only with drain_valid, so the word loads
  // only with a pair
  logic drain_clk;
  logic word_clk;

  ptf_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (pair_ready | close_drained | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  ptf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pair_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= pair_ready;
  end

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_pointer <= '0;
      drain_seq <= '0;
      drain_word <= '0;
    end else begin
      drain_pointer <= drain_pointer_next;
      drain_seq <= drain_seq + {4'b0000, pair_ready & word_last} + {4'b0000, close_drained};
      if ((pair_ready & word_last) | close_drained)
        drain_word <= '0;
      else if (pair_ready)
        drain_word <= drain_word + 5'd1;
    end
  end

  always_ff @(posedge word_clk) begin
    drain_sram <= drain_seq[0];
    drain_address <= {drain_seq[3:1], drain_word};
    drain_data <= {(word_last & drain_count[0]) ? 26'd0 : staged_pair[51:26], staged_pair[25:0]};
  end

endmodule

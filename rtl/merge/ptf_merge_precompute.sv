// ==========================================================================
// ptf_merge_precompute.sv  Batch window flags and restart outcomes, E5
// ==========================================================================

module ptf_merge_precompute (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           trig_count,
  input  logic [14:0]          window,
  input  logic [7:0]           sorted_valid,
  input  logic [7:0][26:0]     sorted_lane,
  output logic [7:0]           batch_valid,
  output logic [3:0]           batch_count,
  output logic [7:0][25:0]     batch_photon,
  output logic [7:0]           restart_open,
  output logic [7:0][7:0]      restart_first,
  output logic [7:0][3:0]      restart_count,
  output logic [7:0][7:0]      restart_need
);

  // Place of the pair (s, j), s < j, in the 28-bit upper triangle
  function automatic int pair_index(input int s, input int j);
    return s * (15 - s) / 2 + j - s - 1;
  endfunction

  // ------------------------------------------------------------------------
  // E5a beyond matrix
  // ------------------------------------------------------------------------

  logic [27:0]       beyond_next;
  logic [3:0]        count_next;
  logic [7:0]        e5a_valid;
  logic [3:0]        e5a_count;
  logic [7:0][25:0]  e5a_photon;
  logic [27:0]       e5a_beyond;

  // Lane j lies beyond a first photon at lane s when p_j - p_s is in
  // [W, 2^15), which holds when neither p_j - p_s nor p_j - p_s - W is
  // negative.
  always_comb begin
    for (int s = 0; s < 7; s++) begin
      for (int j = s + 1; j < 8; j++) begin
        // Only the sign bits are used
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0] span;
        logic [15:0] excess;
        /* verilator lint_on UNUSEDSIGNAL */
        span = sorted_lane[j][15:0] - sorted_lane[s][15:0];
        excess = sorted_lane[j][15:0] - sorted_lane[s][15:0] - {1'b0, window};
        beyond_next[pair_index(s, j)] = ~span[15] & ~excess[15];
      end
    end
  end

  always_comb begin
    count_next = '0;
    for (int lane = 0; lane < 8; lane++)
      count_next = count_next + {3'b000, sorted_valid[lane]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5a_valid <= '0;
      e5a_count <= '0;
    end else begin
      e5a_valid <= sorted_valid;
      e5a_count <= count_next;
    end
  end

  // Batch words load only with a valid lane, as in the sort. Every later use
  // of a lane word is qualified by its valid bit.
  logic e5a_clk;

  ptf_clock_gate u_e5a_gate (
    .clk         (clk),
    .enable      (|sorted_valid),
    .test_enable (scan_en),
    .gated_clk   (e5a_clk)
  );

  always_ff @(posedge e5a_clk) begin
    for (int lane = 0; lane < 8; lane++)
      e5a_photon[lane] <= {sorted_lane[lane][26:25], sorted_lane[lane][23:0]};
    e5a_beyond <= beyond_next;
  end

  // ------------------------------------------------------------------------
  // E5b restart outcomes
  // ------------------------------------------------------------------------

  // For each lane s, the outcome of a restart on s run to the end of the
  // batch: whether an event opens and the lane of the final first photon.
  // A later restart inherits the outcome of its own lane, so the chain is
  // built from lane 7 down.
  logic [7:0]       chain_open;
  logic [7:0][7:0]  chain_first;
  logic [7:0][3:0]  lanes_left;
  logic [7:0][7:0]  lanes_needed;
  logic [7:0][3:0]  count_of;
  logic [7:0][7:0]  need_of;

  always_comb begin
    chain_open = '0;
    chain_first = '0;
    for (int s = 7; s >= 0; s--) begin
      logic [7:0] later;
      logic [7:0] inside_count;
      logic [7:0] first_later;
      logic       reaches_count;
      logic       seen;
      later = '0;
      inside_count = '0;
      for (int j = s + 1; j < 8; j++) begin
        later[j] = e5a_beyond[pair_index(s, j)] & e5a_valid[j];
        inside_count[j] = 4'(j - s) < trig_count;
      end

      first_later = '0;
      seen = 1'b0;
      for (int j = s + 1; j < 8; j++) begin
        first_later[j] = later[j] & ~seen;
        seen = seen | later[j];
      end

      reaches_count = {1'b0, e5a_count} >= 5'(s) + {1'b0, trig_count};

      if (reaches_count && (later & inside_count) == '0) begin
        chain_open[s] = 1'b1;
        chain_first[s] = 8'(1 << s);
      end else if (seen) begin
        for (int j = s + 1; j < 8; j++) begin
          chain_open[s] = chain_open[s] | (first_later[j] & chain_open[j]);
          chain_first[s] = chain_first[s] | ({8{first_later[j]}} & chain_first[j]);
        end
      end else begin
        chain_first[s] = 8'(1 << s);
      end
    end
  end

  // Photons from a first lane k to the batch end, and the thermometer mask of
  // the lanes that a held state then still needs in the next batch
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lanes_left[k] = e5a_count - 4'(k);
      for (int b = 0; b < 8; b++)
        lanes_needed[k][b] = 5'(b) + {1'b0, lanes_left[k]} < {1'b0, trig_count};
    end
  end

  always_comb begin
    count_of = '0;
    need_of = '0;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++) begin
        count_of[s] = count_of[s] | ({4{chain_first[s][k]}} & lanes_left[k]);
        need_of[s] = need_of[s] | ({8{chain_first[s][k]}} & lanes_needed[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= '0;
      batch_count <= '0;
    end else begin
      batch_valid <= e5a_valid;
      batch_count <= e5a_count;
    end
  end

  logic e5b_clk;

  ptf_clock_gate u_e5b_gate (
    .clk         (clk),
    .enable      (|e5a_valid),
    .test_enable (scan_en),
    .gated_clk   (e5b_clk)
  );

  always_ff @(posedge e5b_clk) begin
    batch_photon <= e5a_photon;
    restart_open <= chain_open;
    restart_first <= chain_first;
    restart_count <= count_of;
    restart_need <= need_of;
  end

endmodule

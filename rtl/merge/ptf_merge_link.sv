// ==========================================================================
// ptf_merge_link.sv  Event readout and 64-bit valid/ready link
// ==========================================================================

module ptf_merge_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  drain_seq,
  input  logic        drain_valid,
  input  logic        drain_sram,
  input  logic [6:0]  head_count,
  input  logic [31:0] head_time,
  input  logic [7:0]  head_dropped,
  input  logic [51:0] ram0_data,
  input  logic [51:0] ram1_data,
  output logic [4:0]  read_seq,
  output logic        read_valid,
  output logic        read_sram,
  output logic [7:0]  read_address,
  input  logic        evt_ready,
  output logic        evt_valid,
  output logic [63:0] evt_data
);

  localparam int QUEUE_DEPTH = 4;

  // ------------------------------------------------------------------------
  // Word issue
  // ------------------------------------------------------------------------

  // A word is issued only when the queue has a place for it counting the
  // words still in flight, so the queue never refuses one. The count does
  // not see this cycle's evt_ready, which costs one place of depth.
  logic        sending;
  logic [4:0]  word;
  logic [4:0]  last_word;
  logic [2:0]  queue_count;
  logic        access_valid;
  logic        access_header;
  logic        access_sram;
  logic        capture_valid;
  logic        capture_header;
  logic        capture_sram;
  logic [46:0] header;
  logic [51:0] ram0_word;
  logic [51:0] ram1_word;
  logic [2:0]  queued;
  logic        space;
  logic        waiting;
  logic        conflict;
  logic        issue_header;
  logic        issue_word;

  assign queued = queue_count + {2'b00, access_valid} + {2'b00, capture_valid};
  assign space = queued < 3'(QUEUE_DEPTH);
  assign waiting = read_seq != drain_seq;

  // The drain writer has the SRAM first
  assign conflict = drain_valid & (drain_sram == read_seq[0]);

  assign issue_header = ~sending & waiting & space;
  assign issue_word = sending & space & ~conflict;

  assign read_valid = issue_word;
  assign read_sram = read_seq[0];
  assign read_address = {read_seq[3:1], word};

  logic issue_clk;
  logic header_clk;

  ptf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_header | issue_word | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  ptf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (issue_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      read_seq <= '0;
    end else if (issue_header) begin
      sending <= 1'b1;
      word <= '0;
      last_word <= 5'((head_count - 7'd1) >> 1);
    end else begin
      word <= word + 5'd1;
      if (word == last_word) begin
        sending <= 1'b0;
        read_seq <= read_seq + 5'd1;
      end
    end
  end

  always_ff @(posedge header_clk) begin
    header <= {head_dropped, head_count, head_time};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      access_valid <= issue_header | issue_word;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_header <= issue_header;
    access_sram <= read_seq[0];
    capture_header <= access_header;
    capture_sram <= access_sram;
  end

  // SRAM outputs go straight into registers, each loaded in the cycle after
  // a word read from its SRAM
  logic [1:0] ram_word_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ram_word
    ptf_clock_gate u_gate (
      .clk         (clk),
      .enable      (access_valid & ~access_header & (access_sram == 1'(bank))),
      .test_enable (scan_en),
      .gated_clk   (ram_word_clk[bank])
    );
  end

  always_ff @(posedge ram_word_clk[0]) begin
    ram0_word <= ram0_data;
  end

  always_ff @(posedge ram_word_clk[1]) begin
    ram1_word <= ram1_data;
  end

  // ------------------------------------------------------------------------
  // Word queue
  // ------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][52:0] queue;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [52:0]                  queue_head;
  logic                         link_load;
  logic                         pop;

  logic [52:0] capture_word;

  assign capture_word = capture_header ? {1'b1, 5'b00000, header} : {1'b0, capture_sram ? ram1_word : ram0_word};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [52:0] entry_word;

    ptf_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid & (queue_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= capture_word;
    end

    assign queue[entry] = entry_word;
  end

  // evt_ready drives the link register enable and the queue read directly,
  // with no register on the way, because a registered ready would send a
  // word twice. This path is a timing exception.
  assign link_load = evt_ready | ~word_valid;
  assign pop = link_load & (queue_count != '0);
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (capture_valid)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'b00, capture_valid} - {2'b00, pop};
    end
  end

  // ------------------------------------------------------------------------
  // Link register
  // ------------------------------------------------------------------------

  logic word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (link_load)
      word_valid <= queue_count != '0;
  end

  // The retimed reset also masks the word in its first cycle, so that no
  // word is offered while the link is in reset
  assign evt_valid = word_valid & rst_n;

  // The link word is gated by head_stale, set when the queue head has moved
  // since the last load, so that evt_ready stays off the gate enable. With
  // the flag clear the register already holds the word that a load would
  // take.
  logic head_stale;
  logic data_clk;

  always_ff @(posedge clk) begin
    head_stale <= (link_load ? queue_count != '0 : head_stale) | (capture_valid & (queue_write == queue_read)) | !rst_n;
  end

  ptf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_stale),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Header: marker, dropped, count and time. Photon word: two 26-bit fields
  always_ff @(posedge data_clk) begin
    if (link_load) begin
      if (queue_head[52])
        evt_data <= {8'hA5, queue_head[46:39], 1'b0, queue_head[38:32], 8'h00, queue_head[31:0]};
      else
        evt_data <= {6'b000000, queue_head[51:26], 6'b000000, queue_head[25:0]};
    end
  end

endmodule

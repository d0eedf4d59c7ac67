// Command stream sink: port flops, FIFO, packet parser and command staging.
module cmd_if (
  input  logic                  clk,
  input  logic                  early_rst_n,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cmd_valid,
  input  logic [31:0]           cmd_data,
  input  logic                  cmd_sop,
  input  logic                  cmd_eop,
  input  logic                  cmd_sync,
  input  logic [15:0]           cmd_bsn,
  output logic                  cmd_ready,
  output logic                  commit,
  output logic [2:0]            commit_profile,
  output logic                  commit_arm,
  output profile_pkg::profile_t profile,
  input  logic                  bsn_error_clear,
  input  logic                  frame_error_clear,
  output logic                  bsn_error,
  output logic                  frame_error,
  output logic [15:0]           bsn_expected
);

  localparam logic [7:0] OPCODE_PROFILE = 8'h01;
  localparam int         FIFO_DEPTH     = 4;
  localparam logic [2:0] LAST_WORD      = 3'd7;

  typedef struct packed {
    logic        sop;
    logic        eop;
    logic        sync;
    logic [15:0] bsn;
    logic [31:0] data;
  } word_t;

  // READY

  // The early reset drops cmd_ready at once. The rest of the port takes the
  // core reset, which ends 20 cycles later, and ready rises after both.
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= 1'b1;
    end
  end

  // PORT FLOPS

  // With ready latency 1 a word is taken when ready was high the cycle
  // before, so one word can still arrive after cmd_ready falls.
  logic  ready_previous;
  logic  in_valid;
  word_t in_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_previous <= 1'b0;
      in_valid       <= 1'b0;
    end else begin
      ready_previous <= cmd_ready;
      in_valid       <= cmd_valid & ready_previous;
    end
  end

  always_ff @(posedge clk) begin
    in_word.sop  <= cmd_sop;
    in_word.eop  <= cmd_eop;
    in_word.sync <= cmd_sync;
    in_word.bsn  <= cmd_bsn;
    in_word.data <= cmd_data;
  end

  // FIFO

  // The parser takes a word every cycle, so the FIFO never fills and
  // cmd_ready does not depend on it.
  word_t      fifo [FIFO_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       take;
  word_t      head;
  logic       word_valid;
  word_t      word;

  // Each entry is clocked only when it is written. The entries have no
  // reset, so neither have their gates.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic  entry_clk;
    word_t stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid & (write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_word;
    end

    assign fifo[entry] = stored;
  end

  assign take = write_pointer != read_pointer;
  assign head = fifo[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // The parser works on a registered copy of the head, to keep the read
  // multiplexer off its paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word <= head;
    end
  end

  // PARSER

  logic       in_packet;
  logic [2:0] word_count;        // profile word expected next, 1 to 7
  logic [2:0] packet_profile;
  logic       packet_arm;
  logic       header_ok;
  logic       packet_done;
  logic       frame_event;
  logic       bsn_event;
  logic       bsn_started;

  assign header_ok = (word.data[31:24] == OPCODE_PROFILE) & ~word.eop;

  always_comb begin
    frame_event = 1'b0;
    packet_done = 1'b0;
    if (word_valid) begin
      if (word.sop) begin
        frame_event = in_packet | ~header_ok;
      end else if (!in_packet) begin
        frame_event = 1'b1;
      end else if (word_count == LAST_WORD) begin
        packet_done = word.eop;
        frame_event = ~word.eop;
      end else begin
        frame_event = word.eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      word_count <= 3'd1;
    end else if (word_valid) begin
      if (word.sop) begin
        in_packet  <= header_ok;
        word_count <= 3'd1;
      end else if (in_packet) begin
        in_packet  <= ~word.eop & (word_count != LAST_WORD);
        word_count <= word_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word.sop) begin
      packet_profile <= word.data[2:0];
      packet_arm     <= word.sync;
    end
  end

  // STAGING

  // A dropped packet can leave staging half written. Only a whole packet
  // commits, and it rewrites every word first. Each word is clocked only
  // when it is written, with no reset term, as it has no reset.
  logic [197:0] staging;
  logic         staging_write;
  logic [6:0]   staging_enable;

  assign staging_write = word_valid & ~word.sop & in_packet;

  always_comb begin
    staging_enable = '0;
    case (word_count)
      3'd1: staging_enable[0] = staging_write;
      3'd2: staging_enable[1] = staging_write;
      3'd3: staging_enable[2] = staging_write;
      3'd4: staging_enable[3] = staging_write;
      3'd5: staging_enable[4] = staging_write;
      3'd6: staging_enable[5] = staging_write;
      default: staging_enable[6] = staging_write;
    endcase
  end

  for (genvar index = 0; index < 6; index++) begin : g_staging
    logic word_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (staging_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      staging[32*index +: 32] <= word.data;
    end
  end

  logic last_word_clk;

  clock_gate u_last_word_gate (
    .clk         (clk),
    .enable      (staging_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (last_word_clk)
  );

  always_ff @(posedge last_word_clk) begin
    staging[197:192] <= word.data[5:0];
  end

  assign profile = staging;

  // COMMIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= packet_done;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_done) begin
      commit_profile <= packet_profile;
      commit_arm     <= packet_arm;
    end
  end

  // BLOCK SEQUENCE NUMBER

  // Every header counts in the sequence, also one whose packet is dropped.
  assign bsn_event = word_valid & word.sop & bsn_started & (word.bsn != bsn_expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bsn_started  <= 1'b0;
      bsn_expected <= '0;
    end else if (word_valid && word.sop) begin
      bsn_started  <= 1'b1;
      bsn_expected <= word.bsn + 16'd1;
    end
  end

  // STICKY ERRORS

  // An error in the cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bsn_error   <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      bsn_error   <= bsn_event | (bsn_error & ~bsn_error_clear);
      frame_error <= frame_event | (frame_error & ~frame_error_clear);
    end
  end

endmodule

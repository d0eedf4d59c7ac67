module reset_x_top_tb;

  localparam real REG_CLK_NS = 5.0;
  localparam real REG_CLK_OFFSET_NS = 0.8;
  localparam real REG_RESET_NS = 8.0 * REG_CLK_NS;

  real clk_ns = 1.0;                        // +period_ns
  real core_reset_ns = 40.0;                // 40 clk and 8 reg_clk cycles, whichever is longer
  logic [31:0] expected_revision;           // +revision

  // DUT
  logic          clk;
  logic          rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          cmd_valid;
  logic [31:0]   cmd_data;
  logic          cmd_sop;
  logic          cmd_eop;
  logic          cmd_sync;
  logic [15:0]   cmd_bsn;
  logic          cmd_ready;
  logic          trig_in;
  logic          sync_in;
  logic [1023:0] sample;
  logic [72:0]   scan_out;

  dds_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_sop   (cmd_sop),
    .cmd_eop   (cmd_eop),
    .cmd_sync  (cmd_sync),
    .cmd_bsn   (cmd_bsn),
    .cmd_ready (cmd_ready),
    .trig_in   (trig_in),
    .sync_in   (sync_in),
    .sample    (sample),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('x),
    .scan_out  (scan_out)
  );

  // CLOCKS

  // Started by the main block once the period is known.
  task automatic core_clock();
    forever #(clk_ns / 2.0) clk = !clk;
  endtask

  task automatic register_clock();
    #(REG_CLK_OFFSET_NS);
    forever #(REG_CLK_NS / 2.0) reg_clk = !reg_clk;
  endtask

  task automatic watchdog();
    #(clk_ns * 20000.0);
    $fatal(1, "RESET X FAIL watchdog");
  endtask

  // CHECKS
  logic watching;
  int   checks;
  int   errors;
  int   nonzero_cycles;
  int   acknowledges;
  int   words_sent;
  int   reset_reads;                        // CTRL and REVISION read after a reset

  task automatic report_unknown(input string name);
    errors++;
    if (errors <= 10)
      $display("%0.2f ns: %s is unknown", $realtime, name);
  endtask

  always @(posedge clk) begin
    #(clk_ns / 4.0);
    if (watching) begin
      checks++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack");
      if ($isunknown(reg_rdata))
        report_unknown($sformatf("reg_rdata (%h)", reg_rdata));
      if ($isunknown(cmd_ready))
        report_unknown("cmd_ready");
      // With scan_en low a scan output shows the last flop of its chain,
      // and a chain can end on a data flop that keeps no reset (the
      // staging profile), so scan_out is no control output here.
      for (int lane = 0; lane < 64; lane++)
        if ($isunknown(sample[16 * lane +: 16]))
          report_unknown($sformatf("sample %0d (%h)", lane, sample[16 * lane +: 16]));
      nonzero_cycles += int'(sample != '0);
    end
  end

  // REGISTER PORT
  logic        register_busy;
  logic        reset_seen;                  // a reset ended, CTRL and REVISION not read since
  logic [31:0] read_data;
  logic        read_done;

  // The request is withdrawn when the port is reset under it.
  task automatic register_handshake(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;

    read_done = 1'b0;
    @(negedge reg_clk);
    if (!reg_rst_n)
      return;
    register_busy = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && reg_rst_n && waited < 400);
    if (reg_ack === 1'b1) begin
      acknowledges++;
      read_data = reg_rdata;
      read_done = 1'b1;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    register_busy = 1'b0;
  endtask

  // The first accesses after each reset read CTRL, with MUTE_ON_ERROR in
  // bit 8, and REVISION, which must read the value that the run names.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    if (reset_seen) begin
      reset_seen = 1'b0;
      register_handshake(1'b0, 8'h04, 'x);
      if (read_done && $isunknown(read_data))
        report_unknown($sformatf("CTRL after reset (%h)", read_data));
      if (read_done)
        register_handshake(1'b0, 8'h18, 'x);
      if (read_done && $isunknown(read_data))
        report_unknown($sformatf("REVISION after reset (%h)", read_data));
      if (read_done) begin
        $display("%0.2f ns: REVISION reads %h after reset", $realtime, read_data);
        if (read_data !== expected_revision) begin
          $error("RESET X FAIL REVISION reads %h after reset, expected %h", read_data, expected_revision);
          $finish;
        end
        reset_reads++;
      end
    end
    register_handshake(write, address, data);
  endtask

  task automatic register_traffic();
    forever begin
      register_access(1'b1, 8'h04, 32'h0000_0001 | 32'($urandom_range(1)) << 2 | 32'($urandom_range(1)) << 8);
      for (int word = 0; word < 7; word++)
        register_access(1'b1, 8'h20 + 8'(4 * word), $urandom);
      register_access(1'b1, 8'h10, 32'h0000_0100 | 32'($urandom_range(7)));
      register_access(1'b0, 8'h00, 'x);
      register_access(1'b0, 8'h08, 'x);
      register_access(1'b0, 8'h24, 'x);
      register_access(1'b0, 8'h04, 'x);
      register_access(1'b1, 8'h08, 32'h0003_0000);
    end
  endtask

  // COMMAND STREAM

  // Ready latency 1: a word may be offered in the cycle after cmd_ready was
  // seen high. A packet now and then skips a sequence number, so that
  // BSN_ERROR rises and, with MUTE_ON_ERROR set, mutes the samples.
  task automatic command_traffic();
    logic        ready_before;
    logic [15:0] sequence_number;
    int          word;

    ready_before = 1'b0;
    sequence_number = 16'($urandom);
    word = 0;
    forever begin
      @(negedge clk);
      if (ready_before === 1'b1 && $urandom_range(3) != 0) begin
        cmd_valid = 1'b1;
        cmd_sop = word == 0;
        cmd_eop = word == 7;
        cmd_sync = word == 0 && $urandom_range(1);
        cmd_bsn = sequence_number;
        cmd_data = word == 0 ? {8'h01, 21'h0, 3'($urandom)} : $urandom;
        words_sent++;
        word = (word + 1) % 8;
        if (word == 0)
          sequence_number += $urandom_range(7) == 0 ? 16'd2 : 16'd1;
      end else begin
        cmd_valid = 1'b0;
        cmd_data = 'x;
        cmd_sop = 1'bx;
        cmd_eop = 1'bx;
        cmd_sync = 1'bx;
        cmd_bsn = 'x;
      end
      ready_before = cmd_ready;
    end
  endtask

  task automatic trigger_traffic();
    forever begin
      @(negedge clk);
      trig_in = $urandom_range(15) == 0;
      sync_in = $urandom_range(31) == 0;
    end
  endtask

  // RESETS
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
    reset_seen = 1'b1;
  endtask

  task automatic register_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
    reset_seen = 1'b1;
  endtask

  function automatic logic hex_word(input string text, output logic [31:0] value);
    value = '0;
    if (text.len() != 8) return 1'b0;
    for (int i = 0; i < 8; i++) begin
      byte c;
      c = text.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) return 1'b0;
    end
    value = 32'(text.atohex());
    return 1'b1;
  endfunction

  // MAIN
  initial begin
    int    seed;
    string revision_text;

    if (!$value$plusargs("revision=%s", revision_text)) begin
      $error("RESET X FAIL bench: no +revision plusarg with the expected REVISION");
      $finish;
    end
    if (!hex_word(revision_text, expected_revision)) begin
      $error("RESET X FAIL bench: +revision=%s is not 8 hex digits", revision_text);
      $finish;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", clk_ns));
    if (40.0 * clk_ns > core_reset_ns) core_reset_ns = 40.0 * clk_ns;
    $display("clk period %0.3f ns, core reset %0.1f ns, register port reset %0.1f ns",
             clk_ns, core_reset_ns, REG_RESET_NS);
    clk = 1'b0;
    reg_clk = 1'b0;
    fork
      core_clock();
      register_clock();
      watchdog();
    join_none
    watching = 1'b0;
    checks = 0;
    errors = 0;
    nonzero_cycles = 0;
    acknowledges = 0;
    words_sent = 0;
    reset_reads = 0;
    register_busy = 1'b0;
    reset_seen = 1'b0;

    // Everything unknown at power-up, clocks aside.
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    reg_req = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    cmd_valid = 1'bx;
    cmd_data = 'x;
    cmd_sop = 1'bx;
    cmd_eop = 1'bx;
    cmd_sync = 1'bx;
    cmd_bsn = 'x;
    trig_in = 1'bx;
    sync_in = 1'bx;
    #(clk_ns * 3.0);

    // Both resets from power-up. The requester and the source are quiet,
    // and the trigger inputs carry known levels.
    reg_req = 1'b0;
    cmd_valid = 1'b0;
    fork
      trigger_traffic();
    join_none
    fork
      core_reset();
      register_reset();
    join
    watching = 1'b1;

    fork
      register_traffic();
      command_traffic();
    join_none
    #(clk_ns * 600.0);

    // Core reset alone, with an access waiting.
    wait (register_busy);
    core_reset();
    #(clk_ns * 400.0);

    // Register port reset alone, in an access.
    wait (register_busy);
    register_reset();
    #(clk_ns * 400.0);

    // Both again, in traffic.
    fork
      core_reset();
      register_reset();
    join
    #(clk_ns * 400.0);

    $display("%0d cycles judged, %0d unknown outputs, %0d with samples, %0d acknowledges, %0d command words",
             checks, errors, nonzero_cycles, acknowledges, words_sent);
    $display("CTRL and REVISION read after %0d resets", reset_reads);
    if (checks < 1500 || nonzero_cycles == 0 || acknowledges < 10 || words_sent < 50 || reset_reads < 4)
      $error("RESET X FAIL too little traffic");
    else if (errors > 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule

module reset_x_tile_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int  RESET_CYCLES = 12;
  localparam int  TRAFFIC_CYCLES = 40;

  // DUT
  logic        clk;
  logic        rst_n;
  logic [3:0]  tile_index;
  logic [47:0] bc_phase;
  logic [47:0] bc_freq;
  logic [47:0] bc_rate;
  logic [15:0] bc_amp;
  logic        bc_mute;
  logic        bc_phase_reset;
  logic        bc_enable;
  logic [63:0] sample;
  logic [3:0]  scan_out;

  dds_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (tile_index),
    .bc_phase       (bc_phase),
    .bc_freq        (bc_freq),
    .bc_rate        (bc_rate),
    .bc_amp         (bc_amp),
    .bc_mute        (bc_mute),
    .bc_phase_reset (bc_phase_reset),
    .bc_enable      (bc_enable),
    .sample         (sample),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out)
  );

  // CHECKS
  logic watching;
  int   checks;
  int   errors;
  int   cycles;

  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    cycles++;
    if (watching) begin
      checks++;
      if ($isunknown(sample) || $isunknown(scan_out)) begin
        errors++;
        if (errors <= 8)
          $display("cycle %0d: sample %h scan_out %b", cycles, sample, scan_out);
      end
    end
  end

  // STIMULUS
  task automatic drive_word(input logic enable);
    bc_phase = 48'({$urandom, $urandom});
    bc_freq = 48'({$urandom, $urandom});
    bc_rate = 48'({$urandom, $urandom});
    bc_amp = 16'($urandom);
    bc_mute = 1'($urandom);
    bc_phase_reset = 1'($urandom);
    bc_enable = enable;
  endtask

  task automatic traffic(input int length);
    repeat (length) begin
      @(negedge clk);
      drive_word($urandom_range(3) != 0);
    end
  endtask

  // The last edge of the reset is its twelfth, and outputs are judged from it on.
  task automatic reset_tile(input logic enable);
    for (int c = 0; c < RESET_CYCLES; c++) begin
      @(negedge clk);
      rst_n = 1'b0;
      drive_word(enable);
    end
    @(posedge clk);
    watching = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    #(PERIOD_NS * 2000.0);
    $fatal(1, "RESET X FAIL watchdog");
  end

  // MAIN
  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watching = 1'b0;
    checks = 0;
    errors = 0;
    cycles = 0;
    tile_index = 4'($urandom);

    // From power-up, with the gate opened by reset alone.
    rst_n = 1'bx;
    bc_phase = 'x;
    bc_freq = 'x;
    bc_rate = 'x;
    bc_amp = 'x;
    bc_mute = 1'bx;
    bc_phase_reset = 1'bx;
    bc_enable = 1'bx;
    reset_tile(1'b0);
    traffic(TRAFFIC_CYCLES);

    // In traffic, then into a stopped pipeline.
    reset_tile(1'b1);
    traffic(TRAFFIC_CYCLES);
    repeat (4) begin
      @(negedge clk);
      drive_word(1'b0);
    end
    reset_tile(1'b0);
    traffic(TRAFFIC_CYCLES);
    @(posedge clk);
    #(PERIOD_NS / 2.0);

    $display("%0d cycles judged, %0d with an unknown output", checks, errors);
    if (checks < 3 * TRAFFIC_CYCLES)
      $error("RESET X FAIL only %0d cycles judged", checks);
    else if (errors > 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule

// Core reads of CTRL with rst_n falling at swept times around each read.
module reset_order_tb;

  real clk_period = 0.8;
  real reg_phase = 1.15;
  real step = 0.03;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic cmd_ready;
  logic [1023:0] sample;
  logic [72:0] scan_out;

  int trials = 0;
  int before_reset = 0;
  int after_reset = 0;
  int wrong = 0;
  int acknowledged_in_reset = 0;

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    void'($value$plusargs("step_ns=%f", step));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_phase);
        forever #2.5 reg_clk = ~reg_clk;
      end
    join_none
  end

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
    .cmd_valid (1'b0),
    .cmd_data  ('0),
    .cmd_sop   (1'b0),
    .cmd_eop   (1'b0),
    .cmd_sync  (1'b0),
    .cmd_bsn   ('0),
    .cmd_ready (cmd_ready),
    .trig_in   (1'b0),
    .sync_in   (1'b0),
    .sample    (sample),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  task automatic write_control(input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = 8'h04;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
  endtask

  // SWEEP

  // A read in flight returns 5, written before it, or 1, the reset value of
  // CTRL once the read is held through the core reset. Any other value was
  // taken from a core that had already started its reset.
  initial begin
    real offset;
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #400;
    for (offset = 0.0; offset < 30.0; offset += step) begin
      logic core_in_reset;
      write_control(32'h5);
      repeat (4) @(negedge reg_clk);
      reg_write = 1'b0;
      reg_addr = 8'h04;
      reg_req = 1'b1;
      fork
        begin
          #(offset);
          rst_n = 1'b0;
          #40.0;
          rst_n = 1'b1;
        end
        begin
          @(posedge reg_ack);
          core_in_reset = !dut.core_rst_n;
        end
      join
      @(negedge reg_clk);
      trials++;
      if (core_in_reset) acknowledged_in_reset++;
      if (reg_rdata == 32'h5) begin
        before_reset++;
      end else if (reg_rdata == 32'h1) begin
        after_reset++;
      end else begin
        wrong++;
        $display("WRONG read %h with rst_n falling %0.2f ns after the request", reg_rdata, offset);
      end
      reg_req = 1'b0;
      do @(negedge reg_clk); while (reg_ack);
      #100;
    end
    $display("ORDER period %0.2f ns, reg_clk phase %0.2f ns: %0d reads, %0d before the reset, %0d after it, %0d wrong, %0d acknowledged in core reset",
             clk_period, reg_phase, trials, before_reset, after_reset, wrong, acknowledged_in_reset);
    if (wrong == 0 && acknowledged_in_reset == 0) begin
      $display("RESET ORDER PASS");
    end else begin
      $display("RESET ORDER FAIL");
    end
    $finish;
  end

endmodule

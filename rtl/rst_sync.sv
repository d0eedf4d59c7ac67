// Reset synchronizers for the core and register clocks.
module rst_sync (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic early_rst_n,       // clk, clears cmd_ready
  output logic core_rst_n,        // clk, 20 cycles after the early reset
  output logic reg_core_rst_n,    // reg_clk copy of rst_n, blocks reg_ack
  output logic reg_port_rst_n     // reg_clk, register port reset
);

  // The register clock's copy can take three reg_clk edges (15 ns) to block
  // reg_ack. 20 cycles keep the core's reset behind it at 0.8 ns as well.
  localparam int CORE_DELAY = 20;

  // CORE CLOCK

  logic early_sync_n;

  sync_2ff u_early_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (early_sync_n)
  );

  // The delay applies to both edges, so the core leaves reset last and
  // cmd_ready can rise only after it.
  logic [CORE_DELAY-1:0] core_delay_n;

  always_ff @(posedge clk) begin
    core_delay_n <= {core_delay_n[CORE_DELAY-2:0], early_sync_n};
  end

  // REGISTER CLOCK

  logic reg_core_sync_n;
  logic reg_port_sync_n;

  sync_2ff u_reg_core_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (reg_core_sync_n)
  );

  sync_2ff u_reg_port_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (reg_rst_n),
    .sync_out (reg_port_sync_n)
  );

  // OUTPUTS

  // No test bypass: every reset flop is a scan flop, so the tester reaches
  // the reset nets through the chains, and the raw pin meets only
  // synchronizers in every mode.
  assign early_rst_n    = early_sync_n;
  assign core_rst_n     = core_delay_n[CORE_DELAY-1];
  assign reg_core_rst_n = reg_core_sync_n;
  assign reg_port_rst_n = reg_port_sync_n;

endmodule

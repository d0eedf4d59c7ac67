// Broadcast pipeline of release 1.4 beside release 1.3's, for the sequential proof.
module bc_pipe_miter (
  input logic        rst_n,
  input logic [47:0] phase,
  input logic [47:0] freq,
  input logic [47:0] rate,
  input logic [15:0] amp,
  input logic        mute,
  input logic        phase_reset,
  input logic        enable
);

  // CLOCK

  // The core clock toggles on every step of the solver, so that the clock
  // gates' latches and the gated registers run as in the circuit.
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // BOTH PIPELINES

  logic [15:0][47:0] phase_13;
  logic [15:0][47:0] freq_13;
  logic [15:0][47:0] rate_13;
  logic [15:0][15:0] amp_13;
  logic [15:0]       mute_13;
  logic [15:0]       phase_reset_13;
  logic [15:0]       enable_13;
  logic [15:0]       tile_rst_n_13;

  logic [15:0][47:0] phase_14;
  logic [15:0][47:0] freq_14;
  logic [15:0][47:0] rate_14;
  logic [15:0][15:0] amp_14;
  logic [15:0]       mute_14;
  logic [15:0]       phase_reset_14;
  logic [15:0]       enable_14;
  logic [15:0]       tile_rst_n_14;

  release13_bc_pipe u_release_13 (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .freq             (freq),
    .rate             (rate),
    .amp              (amp),
    .mute             (mute),
    .phase_reset      (phase_reset),
    .enable           (enable),
    .tile_phase       (phase_13),
    .tile_freq        (freq_13),
    .tile_rate        (rate_13),
    .tile_amp         (amp_13),
    .tile_mute        (mute_13),
    .tile_phase_reset (phase_reset_13),
    .tile_enable      (enable_13),
    .tile_rst_n       (tile_rst_n_13)
  );

  bc_pipe u_release_14 (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .freq             (freq),
    .rate             (rate),
    .amp              (amp),
    .mute             (mute),
    .phase_reset      (phase_reset),
    .enable           (enable),
    .test_enable      (1'b0),
    .tile_phase       (phase_14),
    .tile_freq        (freq_14),
    .tile_rate        (rate_14),
    .tile_amp         (amp_14),
    .tile_mute        (mute_14),
    .tile_phase_reset (phase_reset_14),
    .tile_enable      (enable_14),
    .tile_rst_n       (tile_rst_n_14)
  );

  // EDGES SINCE THE FIRST RESET EDGE

  // Both pipelines start in any state. The first reset edge sets stage A
  // alike on both sides, and the next edge sets every bank.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges == 2'd0 && !rst_n) begin
      edges <= 2'd1;
    end else if (edges == 2'd1) begin
      edges <= 2'd2;
    end
  end

  // STAGE A

  always_comb begin
    if (edges != 2'd0) begin
      trunk_equal: assert (
        u_release_14.trunk_phase == u_release_13.trunk_phase &&
        u_release_14.trunk_freq == u_release_13.trunk_freq &&
        u_release_14.trunk_rate == u_release_13.trunk_rate &&
        u_release_14.trunk_amp == u_release_13.trunk_amp &&
        u_release_14.trunk_mute == u_release_13.trunk_mute &&
        u_release_14.trunk_phase_reset == u_release_13.trunk_phase_reset &&
        u_release_14.trunk_enable == u_release_13.trunk_enable &&
        u_release_14.trunk_tile_rst_n == u_release_13.trunk_tile_rst_n);
    end
  end

  // BANKS

  // The carried flag's invariant. A bank whose gate stays closed must
  // already hold the trunk's rate and amplitude.
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    always_comb begin
      if (edges != 2'd0 && !u_release_14.trunk_change) begin
        holds_trunk: assert (
          rate_14[bank] == u_release_14.trunk_rate &&
          amp_14[bank] == u_release_14.trunk_amp);
      end
      if (edges == 2'd2) begin
        outputs_equal: assert (
          phase_14[bank] == phase_13[bank] &&
          freq_14[bank] == freq_13[bank] &&
          rate_14[bank] == rate_13[bank] &&
          amp_14[bank] == amp_13[bank] &&
          mute_14[bank] == mute_13[bank] &&
          phase_reset_14[bank] == phase_reset_13[bank] &&
          enable_14[bank] == enable_13[bank] &&
          tile_rst_n_14[bank] == tile_rst_n_13[bank]);
      end
    end
  end

endmodule

// One register stage of the 164-bit broadcast word.
module bc_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] phase_in,
  input  logic [47:0] freq_in,
  input  logic [47:0] rate_in,
  input  logic [15:0] amp_in,
  input  logic        mute_in,
  input  logic        phase_reset_in,
  input  logic        enable_in,
  input  logic        tile_rst_n_in,
  input  logic        change_in,        // rate or amplitude takes a new value here
  input  logic        test_enable = 1'b0,
  output logic [47:0] phase_out,
  output logic [47:0] freq_out,
  output logic [47:0] rate_out,
  output logic [15:0] amp_out,
  output logic        mute_out,
  output logic        phase_reset_out,
  output logic        enable_out,
  output logic        tile_rst_n_out
);

  // DATA

  // Data bits take no reset. The accumulators hold zero in reset, so every
  // stage fills with zeros within two cycles, and a reset here would put a
  // gate in front of every bit of all sixteen banks.
  always_ff @(posedge clk) begin
    phase_out <= phase_in;
    freq_out  <= freq_in;
  end

  // Rate and amplitude hold for a whole segment, so they are clocked only
  // when a change reaches this stage.
  logic hold_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (change_in | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    rate_out <= rate_in;
    amp_out  <= amp_in;
  end

  // CONTROL

  // In reset the word is muted and enabled with the tile reset asserted, so
  // the tile pipelines flush to zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mute_out        <= 1'b1;
      phase_reset_out <= 1'b0;
      enable_out      <= 1'b1;
      tile_rst_n_out  <= 1'b0;
    end else begin
      mute_out        <= mute_in;
      phase_reset_out <= phase_reset_in;
      enable_out      <= enable_in;
      tile_rst_n_out  <= tile_rst_n_in;
    end
  end

endmodule

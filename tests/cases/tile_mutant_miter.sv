// Tile beside a copy with one change in its stage 2 rate gate, for the sequential proof.
module tile_mutant_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  tile_index,
  input logic [47:0] bc_phase,
  input logic [47:0] bc_freq,
  input logic [47:0] bc_rate,
  input logic [15:0] bc_amp,
  input logic        bc_mute,
  input logic        bc_phase_reset,
  input logic        bc_enable,
  input logic        scan_en,
  input logic        test_mode,
  input logic [3:0]  scan_in
);

  // BOTH TILES

  logic [63:0] sample_original;
  logic [3:0]  scan_out_original;
  logic [63:0] sample_mutant;
  logic [3:0]  scan_out_mutant;

  dds_tile u_original (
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
    .sample         (sample_original),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out_original)
  );

  mutant_dds_tile u_mutant (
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
    .sample         (sample_mutant),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out_mutant)
  );

  // REGISTER PAIRS

`define SAME(name) (u_original.name == u_mutant.name)
`define LANE_SAME(lane) ( \
  `SAME(lane.sign_5) && `SAME(lane.folded) && `SAME(lane.sign_6) && `SAME(lane.value_6) && \
  `SAME(lane.slope_6) && `SAME(lane.fraction) && `SAME(lane.sign_7) && `SAME(lane.value_7) && \
  `SAME(lane.correction) && `SAME(lane.sine) && `SAME(lane.partial_high) && `SAME(lane.partial_low) && \
  `SAME(lane.rounded) && `SAME(lane.sample))

  logic inputs_same;
  logic amplitudes_same;
  logic base_same;
  logic lanes_same;
  logic registers_same;

  assign inputs_same = `SAME(index_in) && `SAME(phase_in) && `SAME(freq_in) && `SAME(rate_in) &&
    `SAME(amplitude_in) && `SAME(phase_reset_in) && `SAME(mute_in) && `SAME(sample);

  assign amplitudes_same = `SAME(u_amplitude_2.delayed) && `SAME(u_amplitude_3.delayed) &&
    `SAME(u_amplitude_4.delayed) && `SAME(u_amplitude_5.delayed) && `SAME(u_amplitude_6.delayed) &&
    `SAME(u_amplitude_7.delayed) && `SAME(u_amplitude_8.delayed);

  // index_2 is left out, because a mutant of the index compare can leave it
  // stale. It is read only as a factor of t*R, which the products below
  // bound.
  assign base_same = `SAME(u_base.partial) && `SAME(u_base.freq_2) && `SAME(u_base.index_rate) &&
    `SAME(u_base.rate_2) && `SAME(u_base.base_3) && `SAME(u_base.tile_freq) && `SAME(u_base.rate_3) &&
    `SAME(u_base.base) && `SAME(u_base.offset_1) && `SAME(u_base.offset_2) && `SAME(u_base.offset_3);

  assign lanes_same = `LANE_SAME(u_lane_0) && `LANE_SAME(u_lane_1) && `LANE_SAME(u_lane_2) &&
    `LANE_SAME(u_lane_3);

  assign registers_same = inputs_same && amplitudes_same && base_same && lanes_same;

  // START

  // Both tiles start in one state, any state, and the first edge is a reset
  // edge. The reset opens every gate, so t*R matches its factors from then on.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      start: assume (!rst_n && registers_same && `SAME(u_base.index_2));
    end
  end

  // CLAIMS

  always_comb begin
    outputs_equal: assert (sample_original == sample_mutant && scan_out_original == scan_out_mutant);
`ifndef OUTPUTS_ONLY
    if (started) begin
      registers_equal: assert (registers_same);
      original_product: assert (u_original.u_base.index_rate ==
        47'(u_original.u_base.rate_2 * {44'h0, u_original.u_base.index_2}));
      mutant_product: assert (u_mutant.u_base.index_rate ==
        47'(u_mutant.u_base.rate_2 * {44'h0, u_mutant.u_base.index_2}));
    end
`endif
  end

endmodule

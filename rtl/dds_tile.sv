// Synthesizer tile that computes four consecutive lanes of each broadcast cycle.
module dds_tile (
  input  logic        clk,
  input  logic        rst_n,            // synchronous, from stage B
  input  logic [3:0]  tile_index,
  input  logic [47:0] bc_phase,
  input  logic [47:0] bc_freq,
  input  logic [47:0] bc_rate,
  input  logic [15:0] bc_amp,
  input  logic        bc_mute,
  input  logic        bc_phase_reset,
  input  logic        bc_enable,
  output logic [63:0] sample,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,          // read once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // CLOCK GATE

  // The enable comes straight from the pins, so the gate opens for the edge
  // after stage B launches the word. Reset holds it open to flush the pipeline.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bc_enable | ~rst_n),
    .test_enable (scan_en | test_mode),
    .gated_clk   (gated_clk)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // STAGE 1: INPUT REGISTERS

  logic [3:0]  index_in;
  logic [47:0] phase_in;
  logic [47:0] freq_in;
  logic [47:0] rate_in;
  logic [15:0] amplitude_in;
  logic        phase_reset_in;
  logic        mute_in;

  always_ff @(posedge gated_clk) begin
    phase_in       <= bc_phase;
    freq_in        <= bc_freq;
    phase_reset_in <= bc_phase_reset;
  end

  // Rate, amplitude and index hold for a whole segment, so each group is
  // clocked only when the broadcast word differs from what it holds.
  logic rate_clk;
  logic amplitude_clk;

  clock_gate u_rate_gate (
    .clk         (gated_clk),
    .enable      ((bc_rate != rate_in) | (tile_index != index_in) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  clock_gate u_amplitude_gate (
    .clk         (gated_clk),
    .enable      ((bc_amp != amplitude_in) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge rate_clk) begin
    index_in <= tile_index;
    rate_in  <= bc_rate;
  end

  always_ff @(posedge amplitude_clk) begin
    amplitude_in <= bc_amp;
  end

  // Words captured in reset are muted.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mute_in <= 1'b1;
    end else begin
      mute_in <= bc_mute;
    end
  end

  // AMPLITUDE, STAGES 2 TO 8

  // Mute zeroes the amplitude here and the word carries it to the lanes.
  // Each stage has its own gate, opened when its input differs from it.
  logic [15:0] amplitude_2;
  logic [15:0] amplitude_3;
  logic [15:0] amplitude_4;
  logic [15:0] amplitude_5;
  logic [15:0] amplitude_6;
  logic [15:0] amplitude_7;
  logic [15:0] amplitude_8;
  logic [15:0] amplitude_muted;

  assign amplitude_muted = mute_in ? 16'h0000 : amplitude_in;

  amplitude_stage u_amplitude_2 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .amplitude (amplitude_muted),
    .delayed   (amplitude_2)
  );

  amplitude_stage u_amplitude_3 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .amplitude (amplitude_2),
    .delayed   (amplitude_3)
  );

  amplitude_stage u_amplitude_4 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .amplitude (amplitude_3),
    .delayed   (amplitude_4)
  );

  amplitude_stage u_amplitude_5 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .amplitude (amplitude_4),
    .delayed   (amplitude_5)
  );

  amplitude_stage u_amplitude_6 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .amplitude (amplitude_5),
    .delayed   (amplitude_6)
  );

  amplitude_stage u_amplitude_7 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .amplitude (amplitude_6),
    .delayed   (amplitude_7)
  );

  amplitude_stage u_amplitude_8 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .amplitude (amplitude_7),
    .delayed   (amplitude_8)
  );

  // STAGES 2 TO 4: BASE AND LANE OFFSETS

  logic [47:0] base;
  logic [47:0] offset_1;
  logic [47:0] offset_2;
  logic [47:0] offset_3;

  tile_base u_base (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .index       (index_in),
    .phase       (phase_in),
    .freq        (freq_in),
    .rate        (rate_in),
    .phase_reset (phase_reset_in),
    .base        (base),
    .offset_1    (offset_1),
    .offset_2    (offset_2),
    .offset_3    (offset_3)
  );

  // STAGES 5 TO 11: LANES

  logic [15:0] lane_0;
  logic [15:0] lane_1;
  logic [15:0] lane_2;
  logic [15:0] lane_3;

  tile_lane u_lane_0 (
    .clk          (gated_clk),
    .phase_base   (base),
    .phase_offset (48'h0),
    .amplitude    (amplitude_8),
    .sample       (lane_0)
  );

  tile_lane u_lane_1 (
    .clk          (gated_clk),
    .phase_base   (base),
    .phase_offset (offset_1),
    .amplitude    (amplitude_8),
    .sample       (lane_1)
  );

  tile_lane u_lane_2 (
    .clk          (gated_clk),
    .phase_base   (base),
    .phase_offset (offset_2),
    .amplitude    (amplitude_8),
    .sample       (lane_2)
  );

  tile_lane u_lane_3 (
    .clk          (gated_clk),
    .phase_base   (base),
    .phase_offset (offset_3),
    .amplitude    (amplitude_8),
    .sample       (lane_3)
  );

  // STAGE 12: OUTPUT REGISTERS

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= {lane_3, lane_2, lane_1, lane_0};
    end
  end

endmodule

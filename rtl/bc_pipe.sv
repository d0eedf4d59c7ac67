// Broadcast pipeline: stage A at the centre, one stage B bank above each tile.
module bc_pipe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [47:0]       phase,
  input  logic [47:0]       freq,
  input  logic [47:0]       rate,
  input  logic [15:0]       amp,
  input  logic              mute,
  input  logic              phase_reset,
  input  logic              enable,
  input  logic              test_enable = 1'b0,
  output logic [15:0][47:0] tile_phase,
  output logic [15:0][47:0] tile_freq,
  output logic [15:0][47:0] tile_rate,
  output logic [15:0][15:0] tile_amp,
  output logic [15:0]       tile_mute,
  output logic [15:0]       tile_phase_reset,
  output logic [15:0]       tile_enable,
  output logic [15:0]       tile_rst_n
);

  // STAGE A

  logic [47:0] trunk_phase;
  logic [47:0] trunk_freq;
  logic [47:0] trunk_rate;
  logic [15:0] trunk_amp;
  logic        trunk_mute;
  logic        trunk_phase_reset;
  logic        trunk_enable;
  logic        trunk_tile_rst_n;
  logic        change;
  logic        trunk_change;

  // The change flag is formed once, here, and travels on the trunk with the
  // word, so no bank compares anything. It is set in reset, because the
  // banks take the word in reset too.
  assign change = (rate != trunk_rate) | (amp != trunk_amp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_change <= 1'b1;
    end else begin
      trunk_change <= change;
    end
  end

  // The tile reset bit is 1 here and takes the core reset in stage A and
  // stage B, so the tiles leave reset with the first word after it.
  bc_stage u_stage_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (phase),
    .freq_in         (freq),
    .rate_in         (rate),
    .amp_in          (amp),
    .mute_in         (mute),
    .phase_reset_in  (phase_reset),
    .enable_in       (enable),
    .tile_rst_n_in   (1'b1),
    .change_in       (change),
    .test_enable     (test_enable),
    .phase_out       (trunk_phase),
    .freq_out        (trunk_freq),
    .rate_out        (trunk_rate),
    .amp_out         (trunk_amp),
    .mute_out        (trunk_mute),
    .phase_reset_out (trunk_phase_reset),
    .enable_out      (trunk_enable),
    .tile_rst_n_out  (trunk_tile_rst_n)
  );

  // STAGE B

  bc_stage u_stage_b_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[0]),
    .freq_out        (tile_freq[0]),
    .rate_out        (tile_rate[0]),
    .amp_out         (tile_amp[0]),
    .mute_out        (tile_mute[0]),
    .phase_reset_out (tile_phase_reset[0]),
    .enable_out      (tile_enable[0]),
    .tile_rst_n_out  (tile_rst_n[0])
  );

  bc_stage u_stage_b_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[1]),
    .freq_out        (tile_freq[1]),
    .rate_out        (tile_rate[1]),
    .amp_out         (tile_amp[1]),
    .mute_out        (tile_mute[1]),
    .phase_reset_out (tile_phase_reset[1]),
    .enable_out      (tile_enable[1]),
    .tile_rst_n_out  (tile_rst_n[1])
  );

  bc_stage u_stage_b_2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[2]),
    .freq_out        (tile_freq[2]),
    .rate_out        (tile_rate[2]),
    .amp_out         (tile_amp[2]),
    .mute_out        (tile_mute[2]),
    .phase_reset_out (tile_phase_reset[2]),
    .enable_out      (tile_enable[2]),
    .tile_rst_n_out  (tile_rst_n[2])
  );

  bc_stage u_stage_b_3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[3]),
    .freq_out        (tile_freq[3]),
    .rate_out        (tile_rate[3]),
    .amp_out         (tile_amp[3]),
    .mute_out        (tile_mute[3]),
    .phase_reset_out (tile_phase_reset[3]),
    .enable_out      (tile_enable[3]),
    .tile_rst_n_out  (tile_rst_n[3])
  );

  bc_stage u_stage_b_4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[4]),
    .freq_out        (tile_freq[4]),
    .rate_out        (tile_rate[4]),
    .amp_out         (tile_amp[4]),
    .mute_out        (tile_mute[4]),
    .phase_reset_out (tile_phase_reset[4]),
    .enable_out      (tile_enable[4]),
    .tile_rst_n_out  (tile_rst_n[4])
  );

  bc_stage u_stage_b_5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[5]),
    .freq_out        (tile_freq[5]),
    .rate_out        (tile_rate[5]),
    .amp_out         (tile_amp[5]),
    .mute_out        (tile_mute[5]),
    .phase_reset_out (tile_phase_reset[5]),
    .enable_out      (tile_enable[5]),
    .tile_rst_n_out  (tile_rst_n[5])
  );

  bc_stage u_stage_b_6 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[6]),
    .freq_out        (tile_freq[6]),
    .rate_out        (tile_rate[6]),
    .amp_out         (tile_amp[6]),
    .mute_out        (tile_mute[6]),
    .phase_reset_out (tile_phase_reset[6]),
    .enable_out      (tile_enable[6]),
    .tile_rst_n_out  (tile_rst_n[6])
  );

  bc_stage u_stage_b_7 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[7]),
    .freq_out        (tile_freq[7]),
    .rate_out        (tile_rate[7]),
    .amp_out         (tile_amp[7]),
    .mute_out        (tile_mute[7]),
    .phase_reset_out (tile_phase_reset[7]),
    .enable_out      (tile_enable[7]),
    .tile_rst_n_out  (tile_rst_n[7])
  );

  bc_stage u_stage_b_8 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[8]),
    .freq_out        (tile_freq[8]),
    .rate_out        (tile_rate[8]),
    .amp_out         (tile_amp[8]),
    .mute_out        (tile_mute[8]),
    .phase_reset_out (tile_phase_reset[8]),
    .enable_out      (tile_enable[8]),
    .tile_rst_n_out  (tile_rst_n[8])
  );

  bc_stage u_stage_b_9 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[9]),
    .freq_out        (tile_freq[9]),
    .rate_out        (tile_rate[9]),
    .amp_out         (tile_amp[9]),
    .mute_out        (tile_mute[9]),
    .phase_reset_out (tile_phase_reset[9]),
    .enable_out      (tile_enable[9]),
    .tile_rst_n_out  (tile_rst_n[9])
  );

  bc_stage u_stage_b_10 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[10]),
    .freq_out        (tile_freq[10]),
    .rate_out        (tile_rate[10]),
    .amp_out         (tile_amp[10]),
    .mute_out        (tile_mute[10]),
    .phase_reset_out (tile_phase_reset[10]),
    .enable_out      (tile_enable[10]),
    .tile_rst_n_out  (tile_rst_n[10])
  );

  bc_stage u_stage_b_11 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[11]),
    .freq_out        (tile_freq[11]),
    .rate_out        (tile_rate[11]),
    .amp_out         (tile_amp[11]),
    .mute_out        (tile_mute[11]),
    .phase_reset_out (tile_phase_reset[11]),
    .enable_out      (tile_enable[11]),
    .tile_rst_n_out  (tile_rst_n[11])
  );

  bc_stage u_stage_b_12 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[12]),
    .freq_out        (tile_freq[12]),
    .rate_out        (tile_rate[12]),
    .amp_out         (tile_amp[12]),
    .mute_out        (tile_mute[12]),
    .phase_reset_out (tile_phase_reset[12]),
    .enable_out      (tile_enable[12]),
    .tile_rst_n_out  (tile_rst_n[12])
  );

  bc_stage u_stage_b_13 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[13]),
    .freq_out        (tile_freq[13]),
    .rate_out        (tile_rate[13]),
    .amp_out         (tile_amp[13]),
    .mute_out        (tile_mute[13]),
    .phase_reset_out (tile_phase_reset[13]),
    .enable_out      (tile_enable[13]),
    .tile_rst_n_out  (tile_rst_n[13])
  );

  bc_stage u_stage_b_14 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[14]),
    .freq_out        (tile_freq[14]),
    .rate_out        (tile_rate[14]),
    .amp_out         (tile_amp[14]),
    .mute_out        (tile_mute[14]),
    .phase_reset_out (tile_phase_reset[14]),
    .enable_out      (tile_enable[14]),
    .tile_rst_n_out  (tile_rst_n[14])
  );

  bc_stage u_stage_b_15 (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_in        (trunk_phase),
    .freq_in         (trunk_freq),
    .rate_in         (trunk_rate),
    .amp_in          (trunk_amp),
    .mute_in         (trunk_mute),
    .phase_reset_in  (trunk_phase_reset),
    .enable_in       (trunk_enable),
    .tile_rst_n_in   (trunk_tile_rst_n),
    .change_in       (trunk_change),
    .test_enable     (test_enable),
    .phase_out       (tile_phase[15]),
    .freq_out        (tile_freq[15]),
    .rate_out        (tile_rate[15]),
    .amp_out         (tile_amp[15]),
    .mute_out        (tile_mute[15]),
    .phase_reset_out (tile_phase_reset[15]),
    .enable_out      (tile_enable[15]),
    .tile_rst_n_out  (tile_rst_n[15])
  );

endmodule

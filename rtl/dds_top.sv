// Yungas-DDS control top: ports, profile bank, ramp control, accumulators and 16 tiles.
module dds_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          cmd_valid,
  input  logic [31:0]   cmd_data,
  input  logic          cmd_sop,
  input  logic          cmd_eop,
  input  logic          cmd_sync,
  input  logic [15:0]   cmd_bsn,
  output logic          cmd_ready,
  input  logic          trig_in,
  input  logic          sync_in,
  output logic [1023:0] sample,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [72:0]   scan_in,        // 72:64 read once the top chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [72:0]   scan_out
);

  // RESETS

  logic early_rst_n;
  logic core_rst_n;
  logic reg_core_rst_n;
  logic reg_port_rst_n;

  rst_sync u_rst_sync (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .early_rst_n    (early_rst_n),
    .core_rst_n     (core_rst_n),
    .reg_core_rst_n (reg_core_rst_n),
    .reg_port_rst_n (reg_port_rst_n)
  );

  // REGISTER PORT

  profile_pkg::profile_t reg_staging;
  logic                  ctrl_enable;
  logic                  ctrl_mute;
  logic                  ctrl_sync_en;
  logic                  reg_commit;
  logic [2:0]            reg_commit_profile;
  logic                  reg_commit_arm;
  logic                  reg_arm_write;
  logic                  reg_arm_value;
  logic [2:0]            reg_arm_profile;
  logic                  bsn_error_clear;
  logic                  frame_error_clear;
  logic                  running;
  logic [2:0]            running_profile;
  logic                  armed;
  logic [2:0]            armed_profile;
  logic                  bsn_error;
  logic                  frame_error;
  logic [15:0]           bsn_expected;
  logic                  acc_enable_next;
  logic                  error_mute;
  logic                  mute_request;

  reg_if u_reg_if (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_port_rst_n),
    .reg_core_rst_n    (reg_core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .staging           (reg_staging),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ctrl_enable       (ctrl_enable),
    .ctrl_mute         (ctrl_mute),
    .ctrl_sync_en      (ctrl_sync_en),
    .error_mute        (error_mute),
    .commit            (reg_commit),
    .commit_profile    (reg_commit_profile),
    .commit_arm        (reg_commit_arm),
    .arm_write         (reg_arm_write),
    .arm_value         (reg_arm_value),
    .arm_profile       (reg_arm_profile),
    .bsn_error_clear   (bsn_error_clear),
    .frame_error_clear (frame_error_clear),
    .running           (running),
    .running_profile   (running_profile),
    .armed             (armed),
    .armed_profile     (armed_profile),
    .bsn_error         (bsn_error),
    .frame_error       (frame_error),
    .tiles_on          (acc_enable_next),
    .bsn_expected      (bsn_expected)
  );

  // COMMAND PORT

  profile_pkg::profile_t cmd_staging;
  logic                  cmd_commit;
  logic [2:0]            cmd_commit_profile;
  logic                  cmd_commit_arm;

  cmd_if u_cmd_if (
    .clk               (clk),
    .early_rst_n       (early_rst_n),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_sop           (cmd_sop),
    .cmd_eop           (cmd_eop),
    .cmd_sync          (cmd_sync),
    .cmd_bsn           (cmd_bsn),
    .cmd_ready         (cmd_ready),
    .commit            (cmd_commit),
    .commit_profile    (cmd_commit_profile),
    .commit_arm        (cmd_commit_arm),
    .profile           (cmd_staging),
    .bsn_error_clear   (bsn_error_clear),
    .frame_error_clear (frame_error_clear),
    .bsn_error         (bsn_error),
    .frame_error       (frame_error),
    .bsn_expected      (bsn_expected)
  );

  // PROFILE BANK

  logic                  trigger_take;
  logic [2:0]            read_profile;
  profile_pkg::profile_t read_data;

  profile_bank u_profile_bank (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_commit         (cmd_commit),
    .cmd_commit_profile (cmd_commit_profile),
    .cmd_commit_arm     (cmd_commit_arm),
    .cmd_profile        (cmd_staging),
    .reg_commit         (reg_commit),
    .reg_commit_profile (reg_commit_profile),
    .reg_commit_arm     (reg_commit_arm),
    .reg_profile        (reg_staging),
    .reg_arm_write      (reg_arm_write),
    .reg_arm_value      (reg_arm_value),
    .reg_arm_profile    (reg_arm_profile),
    .trigger_take       (trigger_take),
    .read_profile       (read_profile),
    .read_data          (read_data),
    .armed              (armed),
    .armed_profile      (armed_profile)
  );

  // RAMP CONTROL

  logic        acc_load_freq;
  logic [47:0] acc_start_freq;
  logic        acc_load_phase;
  logic [31:0] acc_start_phase;
  logic        acc_phase_reset_next;
  logic [47:0] acc_rate_next;
  logic [15:0] acc_amp_next;
  logic        acc_mute_next;

  // The error mute takes CTRL.MUTE's path, so it reaches the lanes with the
  // same latency.
  assign mute_request = ctrl_mute | error_mute;

  ramp_ctrl u_ramp_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .trig_in          (trig_in),
    .sync_in          (sync_in),
    .ctrl_enable      (ctrl_enable),
    .ctrl_mute        (mute_request),
    .ctrl_sync_en     (ctrl_sync_en),
    .armed            (armed),
    .armed_profile    (armed_profile),
    .trigger_take     (trigger_take),
    .read_profile     (read_profile),
    .read_data        (read_data),
    .load_freq        (acc_load_freq),
    .start_freq       (acc_start_freq),
    .load_phase       (acc_load_phase),
    .start_phase      (acc_start_phase),
    .phase_reset_next (acc_phase_reset_next),
    .rate_next        (acc_rate_next),
    .amp_next         (acc_amp_next),
    .mute_next        (acc_mute_next),
    .enable_next      (acc_enable_next),
    .running          (running),
    .running_profile  (running_profile)
  );

  // ACCUMULATORS

  logic [47:0] state_phase;
  logic [47:0] state_freq;
  logic [47:0] state_rate;
  logic [15:0] state_amp;
  logic        state_mute;
  logic        state_phase_reset;
  logic        state_enable;

  accum u_accum (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .load_freq        (acc_load_freq),
    .start_freq       (acc_start_freq),
    .load_phase       (acc_load_phase),
    .start_phase      (acc_start_phase),
    .phase_reset_next (acc_phase_reset_next),
    .rate_next        (acc_rate_next),
    .amp_next         (acc_amp_next),
    .mute_next        (acc_mute_next),
    .enable_next      (acc_enable_next),
    .phase            (state_phase),
    .freq             (state_freq),
    .rate             (state_rate),
    .amp              (state_amp),
    .mute             (state_mute),
    .phase_reset      (state_phase_reset),
    .enable           (state_enable)
  );

  // BROADCAST

  logic [15:0][47:0] tile_phase;
  logic [15:0][47:0] tile_freq;
  logic [15:0][47:0] tile_rate;
  logic [15:0][15:0] tile_amp;
  logic [15:0]       tile_mute;
  logic [15:0]       tile_phase_reset;
  logic [15:0]       tile_enable;
  logic [15:0]       tile_rst_n;

  bc_pipe u_bc_pipe (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .phase            (state_phase),
    .freq             (state_freq),
    .rate             (state_rate),
    .amp              (state_amp),
    .mute             (state_mute),
    .phase_reset      (state_phase_reset),
    .enable           (state_enable),
    .test_enable      (scan_en),
    .tile_phase       (tile_phase),
    .tile_freq        (tile_freq),
    .tile_rate        (tile_rate),
    .tile_amp         (tile_amp),
    .tile_mute        (tile_mute),
    .tile_phase_reset (tile_phase_reset),
    .tile_enable      (tile_enable),
    .tile_rst_n       (tile_rst_n)
  );

  // TILES

  // Tile chains go straight to the pins. The top's own chains on 72:64 are
  // stitched in the layout.
  assign scan_out[72:64] = '0;

  dds_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .tile_index     (4'd0),
    .bc_phase       (tile_phase[0]),
    .bc_freq        (tile_freq[0]),
    .bc_rate        (tile_rate[0]),
    .bc_amp         (tile_amp[0]),
    .bc_mute        (tile_mute[0]),
    .bc_phase_reset (tile_phase_reset[0]),
    .bc_enable      (tile_enable[0]),
    .sample         (sample[63:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  dds_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .tile_index     (4'd1),
    .bc_phase       (tile_phase[1]),
    .bc_freq        (tile_freq[1]),
    .bc_rate        (tile_rate[1]),
    .bc_amp         (tile_amp[1]),
    .bc_mute        (tile_mute[1]),
    .bc_phase_reset (tile_phase_reset[1]),
    .bc_enable      (tile_enable[1]),
    .sample         (sample[127:64]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  dds_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .tile_index     (4'd2),
    .bc_phase       (tile_phase[2]),
    .bc_freq        (tile_freq[2]),
    .bc_rate        (tile_rate[2]),
    .bc_amp         (tile_amp[2]),
    .bc_mute        (tile_mute[2]),
    .bc_phase_reset (tile_phase_reset[2]),
    .bc_enable      (tile_enable[2]),
    .sample         (sample[191:128]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  dds_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .tile_index     (4'd3),
    .bc_phase       (tile_phase[3]),
    .bc_freq        (tile_freq[3]),
    .bc_rate        (tile_rate[3]),
    .bc_amp         (tile_amp[3]),
    .bc_mute        (tile_mute[3]),
    .bc_phase_reset (tile_phase_reset[3]),
    .bc_enable      (tile_enable[3]),
    .sample         (sample[255:192]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  dds_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .tile_index     (4'd4),
    .bc_phase       (tile_phase[4]),
    .bc_freq        (tile_freq[4]),
    .bc_rate        (tile_rate[4]),
    .bc_amp         (tile_amp[4]),
    .bc_mute        (tile_mute[4]),
    .bc_phase_reset (tile_phase_reset[4]),
    .bc_enable      (tile_enable[4]),
    .sample         (sample[319:256]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  dds_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .tile_index     (4'd5),
    .bc_phase       (tile_phase[5]),
    .bc_freq        (tile_freq[5]),
    .bc_rate        (tile_rate[5]),
    .bc_amp         (tile_amp[5]),
    .bc_mute        (tile_mute[5]),
    .bc_phase_reset (tile_phase_reset[5]),
    .bc_enable      (tile_enable[5]),
    .sample         (sample[383:320]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  dds_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .tile_index     (4'd6),
    .bc_phase       (tile_phase[6]),
    .bc_freq        (tile_freq[6]),
    .bc_rate        (tile_rate[6]),
    .bc_amp         (tile_amp[6]),
    .bc_mute        (tile_mute[6]),
    .bc_phase_reset (tile_phase_reset[6]),
    .bc_enable      (tile_enable[6]),
    .sample         (sample[447:384]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  dds_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .tile_index     (4'd7),
    .bc_phase       (tile_phase[7]),
    .bc_freq        (tile_freq[7]),
    .bc_rate        (tile_rate[7]),
    .bc_amp         (tile_amp[7]),
    .bc_mute        (tile_mute[7]),
    .bc_phase_reset (tile_phase_reset[7]),
    .bc_enable      (tile_enable[7]),
    .sample         (sample[511:448]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  dds_tile u_tile_8 (
    .clk            (clk),
    .rst_n          (tile_rst_n[8]),
    .tile_index     (4'd8),
    .bc_phase       (tile_phase[8]),
    .bc_freq        (tile_freq[8]),
    .bc_rate        (tile_rate[8]),
    .bc_amp         (tile_amp[8]),
    .bc_mute        (tile_mute[8]),
    .bc_phase_reset (tile_phase_reset[8]),
    .bc_enable      (tile_enable[8]),
    .sample         (sample[575:512]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32])
  );

  dds_tile u_tile_9 (
    .clk            (clk),
    .rst_n          (tile_rst_n[9]),
    .tile_index     (4'd9),
    .bc_phase       (tile_phase[9]),
    .bc_freq        (tile_freq[9]),
    .bc_rate        (tile_rate[9]),
    .bc_amp         (tile_amp[9]),
    .bc_mute        (tile_mute[9]),
    .bc_phase_reset (tile_phase_reset[9]),
    .bc_enable      (tile_enable[9]),
    .sample         (sample[639:576]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:36]),
    .scan_out       (scan_out[39:36])
  );

  dds_tile u_tile_10 (
    .clk            (clk),
    .rst_n          (tile_rst_n[10]),
    .tile_index     (4'd10),
    .bc_phase       (tile_phase[10]),
    .bc_freq        (tile_freq[10]),
    .bc_rate        (tile_rate[10]),
    .bc_amp         (tile_amp[10]),
    .bc_mute        (tile_mute[10]),
    .bc_phase_reset (tile_phase_reset[10]),
    .bc_enable      (tile_enable[10]),
    .sample         (sample[703:640]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[43:40]),
    .scan_out       (scan_out[43:40])
  );

  dds_tile u_tile_11 (
    .clk            (clk),
    .rst_n          (tile_rst_n[11]),
    .tile_index     (4'd11),
    .bc_phase       (tile_phase[11]),
    .bc_freq        (tile_freq[11]),
    .bc_rate        (tile_rate[11]),
    .bc_amp         (tile_amp[11]),
    .bc_mute        (tile_mute[11]),
    .bc_phase_reset (tile_phase_reset[11]),
    .bc_enable      (tile_enable[11]),
    .sample         (sample[767:704]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:44]),
    .scan_out       (scan_out[47:44])
  );

  dds_tile u_tile_12 (
    .clk            (clk),
    .rst_n          (tile_rst_n[12]),
    .tile_index     (4'd12),
    .bc_phase       (tile_phase[12]),
    .bc_freq        (tile_freq[12]),
    .bc_rate        (tile_rate[12]),
    .bc_amp         (tile_amp[12]),
    .bc_mute        (tile_mute[12]),
    .bc_phase_reset (tile_phase_reset[12]),
    .bc_enable      (tile_enable[12]),
    .sample         (sample[831:768]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[51:48]),
    .scan_out       (scan_out[51:48])
  );

  dds_tile u_tile_13 (
    .clk            (clk),
    .rst_n          (tile_rst_n[13]),
    .tile_index     (4'd13),
    .bc_phase       (tile_phase[13]),
    .bc_freq        (tile_freq[13]),
    .bc_rate        (tile_rate[13]),
    .bc_amp         (tile_amp[13]),
    .bc_mute        (tile_mute[13]),
    .bc_phase_reset (tile_phase_reset[13]),
    .bc_enable      (tile_enable[13]),
    .sample         (sample[895:832]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[55:52]),
    .scan_out       (scan_out[55:52])
  );

  dds_tile u_tile_14 (
    .clk            (clk),
    .rst_n          (tile_rst_n[14]),
    .tile_index     (4'd14),
    .bc_phase       (tile_phase[14]),
    .bc_freq        (tile_freq[14]),
    .bc_rate        (tile_rate[14]),
    .bc_amp         (tile_amp[14]),
    .bc_mute        (tile_mute[14]),
    .bc_phase_reset (tile_phase_reset[14]),
    .bc_enable      (tile_enable[14]),
    .sample         (sample[959:896]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[59:56]),
    .scan_out       (scan_out[59:56])
  );

  dds_tile u_tile_15 (
    .clk            (clk),
    .rst_n          (tile_rst_n[15]),
    .tile_index     (4'd15),
    .bc_phase       (tile_phase[15]),
    .bc_freq        (tile_freq[15]),
    .bc_rate        (tile_rate[15]),
    .bc_amp         (tile_amp[15]),
    .bc_mute        (tile_mute[15]),
    .bc_phase_reset (tile_phase_reset[15]),
    .bc_enable      (tile_enable[15]),
    .sample         (sample[1023:960]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:60]),
    .scan_out       (scan_out[63:60])
  );

endmodule

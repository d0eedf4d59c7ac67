// Command interface of release 1.4 beside release 1.3's, for the sequential proof.
module cmd_if_miter (
  input logic        early_rst_n,
  input logic        rst_n,
  input logic        cmd_valid,
  input logic [31:0] cmd_data,
  input logic        cmd_sop,
  input logic        cmd_eop,
  input logic        cmd_sync,
  input logic [15:0] cmd_bsn,
  input logic        bsn_error_clear,
  input logic        frame_error_clear
);

  // CLOCK

  // The core clock toggles on every step of the solver, so that the clock
  // gates' latches and the gated registers run as in the circuit.
  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

  // BOTH INTERFACES

  logic                   cmd_ready_13;
  logic                   commit_13;
  logic [2:0]             commit_profile_13;
  logic                   commit_arm_13;
  profile_pkg::profile_t  profile_13;
  logic                   bsn_error_13;
  logic                   frame_error_13;
  logic [15:0]            bsn_expected_13;

  logic                   cmd_ready_14;
  logic                   commit_14;
  logic [2:0]             commit_profile_14;
  logic                   commit_arm_14;
  profile_pkg::profile_t  profile_14;
  logic                   bsn_error_14;
  logic                   frame_error_14;
  logic [15:0]            bsn_expected_14;

  release13_cmd_if u_release_13 (
    .clk               (clk),
    .early_rst_n       (early_rst_n),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_sop           (cmd_sop),
    .cmd_eop           (cmd_eop),
    .cmd_sync          (cmd_sync),
    .cmd_bsn           (cmd_bsn),
    .cmd_ready         (cmd_ready_13),
    .commit            (commit_13),
    .commit_profile    (commit_profile_13),
    .commit_arm        (commit_arm_13),
    .profile           (profile_13),
    .bsn_error_clear   (bsn_error_clear),
    .frame_error_clear (frame_error_clear),
    .bsn_error         (bsn_error_13),
    .frame_error       (frame_error_13),
    .bsn_expected      (bsn_expected_13)
  );

  cmd_if u_release_14 (
    .clk               (clk),
    .early_rst_n       (early_rst_n),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_sop           (cmd_sop),
    .cmd_eop           (cmd_eop),
    .cmd_sync          (cmd_sync),
    .cmd_bsn           (cmd_bsn),
    .cmd_ready         (cmd_ready_14),
    .commit            (commit_14),
    .commit_profile    (commit_profile_14),
    .commit_arm        (commit_arm_14),
    .profile           (profile_14),
    .bsn_error_clear   (bsn_error_clear),
    .frame_error_clear (frame_error_clear),
    .bsn_error         (bsn_error_14),
    .frame_error       (frame_error_14),
    .bsn_expected      (bsn_expected_14)
  );

  // REGISTER PAIRS

  // Each register of release 1.4 is paired with its release 1.3 register.
  // The pairs start equal, in any state, and must stay equal.
  logic control_equal;
  logic fifo_equal;
  logic staging_equal;
  logic commit_equal;

  assign control_equal =
    u_release_14.cmd_ready == u_release_13.cmd_ready &&
    u_release_14.ready_previous == u_release_13.ready_previous &&
    u_release_14.in_valid == u_release_13.in_valid &&
    u_release_14.in_word == u_release_13.in_word &&
    u_release_14.write_pointer == u_release_13.write_pointer &&
    u_release_14.read_pointer == u_release_13.read_pointer &&
    u_release_14.word_valid == u_release_13.word_valid &&
    u_release_14.word == u_release_13.word &&
    u_release_14.in_packet == u_release_13.in_packet &&
    u_release_14.word_count == u_release_13.word_count &&
    u_release_14.packet_profile == u_release_13.packet_profile &&
    u_release_14.packet_arm == u_release_13.packet_arm &&
    u_release_14.bsn_started == u_release_13.bsn_started &&
    u_release_14.bsn_expected == u_release_13.bsn_expected &&
    u_release_14.bsn_error == u_release_13.bsn_error &&
    u_release_14.frame_error == u_release_13.frame_error;

  assign fifo_equal =
    u_release_14.g_fifo[0].stored == u_release_13.fifo[0] &&
    u_release_14.g_fifo[1].stored == u_release_13.fifo[1] &&
    u_release_14.g_fifo[2].stored == u_release_13.fifo[2] &&
    u_release_14.g_fifo[3].stored == u_release_13.fifo[3];

  assign staging_equal = u_release_14.staging == u_release_13.staging;

  assign commit_equal =
    u_release_14.commit == u_release_13.commit &&
    u_release_14.commit_profile == u_release_13.commit_profile &&
    u_release_14.commit_arm == u_release_13.commit_arm;

  always_comb begin
    if (first_step) begin
      pairs_start_equal: assume (control_equal && fifo_equal && staging_equal && commit_equal);
    end
    control_pairs: assert (control_equal);
    fifo_pairs: assert (fifo_equal);
    staging_pairs: assert (staging_equal);
    commit_pairs: assert (commit_equal);
    outputs_equal: assert (
      cmd_ready_14 == cmd_ready_13 &&
      commit_14 == commit_13 &&
      commit_profile_14 == commit_profile_13 &&
      commit_arm_14 == commit_arm_13 &&
      profile_14 == profile_13 &&
      bsn_error_14 == bsn_error_13 &&
      frame_error_14 == frame_error_13 &&
      bsn_expected_14 == bsn_expected_13);
  end

endmodule

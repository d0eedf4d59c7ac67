// Register port: handshake and staging on reg_clk, core registers on clk.
module reg_if #(
  parameter logic [7:0] METAL = 8'h00      // metal revision of the tie cells
) (
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,          // synchronized reg_rst_n
  input  logic                  reg_core_rst_n,     // rst_n synchronized into reg_clk
  input  logic                  reg_req,
  input  logic                  reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            reg_addr,           // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output profile_pkg::profile_t staging,
  input  logic                  clk,
  input  logic                  rst_n,              // core reset
  output logic                  ctrl_enable,
  output logic                  ctrl_mute,
  output logic                  ctrl_sync_en,
  output logic                  error_mute,         // mute on a command error
  output logic                  commit,
  output logic [2:0]            commit_profile,
  output logic                  commit_arm,
  output logic                  arm_write,
  output logic                  arm_value,
  output logic [2:0]            arm_profile,
  output logic                  bsn_error_clear,
  output logic                  frame_error_clear,
  input  logic                  running,
  input  logic [2:0]            running_profile,
  input  logic                  armed,
  input  logic [2:0]            armed_profile,
  input  logic                  bsn_error,
  input  logic                  frame_error,
  input  logic                  tiles_on,
  input  logic [15:0]           bsn_expected
);

  // WORD ADDRESSES

  localparam logic [5:0]  ADDR_ID       = 6'h00;
  localparam logic [5:0]  ADDR_CTRL     = 6'h01;
  localparam logic [5:0]  ADDR_STATUS   = 6'h02;
  localparam logic [5:0]  ADDR_ARM      = 6'h03;
  localparam logic [5:0]  ADDR_COMMIT   = 6'h04;
  localparam logic [5:0]  ADDR_BSN      = 6'h05;
  localparam logic [5:0]  ADDR_REVISION = 6'h06;
  localparam logic [5:0]  ADDR_STAGE0   = 6'h08;
  localparam logic [5:0]  ADDR_STAGE1   = 6'h09;
  localparam logic [5:0]  ADDR_STAGE2   = 6'h0A;
  localparam logic [5:0]  ADDR_STAGE3   = 6'h0B;
  localparam logic [5:0]  ADDR_STAGE4   = 6'h0C;
  localparam logic [5:0]  ADDR_STAGE5   = 6'h0D;
  localparam logic [5:0]  ADDR_STAGE6   = 6'h0E;
  localparam logic [31:0] ID_VALUE      = 32'h5944_4453;   // "YDDS"
  localparam logic [7:0]  BASE_REVISION = 8'h05;           // base layers of release 1.6

  logic [5:0] word_addr;

  assign word_addr = reg_addr[7:2];

  // REGISTER CLOCK: HANDSHAKE

  // ID, REVISION and the staging words are answered here. Every other
  // address goes to the core as a request level, with write, address and the
  // data bits the core uses held in hold_* until the next request.
  logic        local_access;
  logic        blocked;
  logic        request_level;
  logic        acknowledge_sync;
  logic        acknowledge_level;
  logic        idle;
  logic        local_start;
  logic        core_start;
  logic        core_done;
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [5:0]  hold_wdata;        // wdata bits 17, 16, 8, 2, 1, 0
  logic [31:0] core_rdata;

  assign local_access = (word_addr == ADDR_ID) | (word_addr == ADDR_REVISION) |
                        ((word_addr >= ADDR_STAGE0) & (word_addr <= ADDR_STAGE6));

  // Nothing is acknowledged while rst_n is seen on reg_clk. This copy acts
  // before the core logic takes its delayed reset, so no acknowledge comes
  // from a core in reset, and a held request is carried out after it.
  assign blocked = ~reg_core_rst_n;

  assign idle        = ~request_level & ~reg_ack;
  assign local_start = idle & reg_req & ~blocked & local_access;
  assign core_start  = idle & reg_req & ~blocked & ~local_access & ~acknowledge_sync;
  assign core_done   = request_level & acknowledge_sync & ~blocked;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      if (core_start) begin
        request_level <= 1'b1;
      end else if (core_done) begin
        request_level <= 1'b0;
      end
      if (local_start || core_done) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (core_start) begin
      hold_write <= reg_write;
      hold_addr  <= word_addr;
      hold_wdata <= {reg_wdata[17:16], reg_wdata[8], reg_wdata[2:0]};
    end
  end

  // Reset value 1 makes a new core request wait until the acknowledge of a
  // cancelled one has been seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  // REGISTER CLOCK: STAGING

  // reg_rst_n clears the staging one cycle after it drops the request, so
  // a commit that the core has taken copies a whole profile.
  logic        reset_previous_n;
  logic        staging_rst_n;
  logic [31:0] stage_word [6];
  logic [7:0]  stage_mode;
  logic        stage_write;

  always_ff @(posedge reg_clk) begin
    reset_previous_n <= reg_rst_n;
  end

  assign staging_rst_n = reg_rst_n | reset_previous_n;
  assign stage_write   = local_start & reg_write;

  for (genvar index = 0; index < 6; index++) begin : g_stage
    always_ff @(posedge reg_clk) begin
      if (!staging_rst_n) begin
        stage_word[index] <= '0;
      end else if (stage_write && word_addr == ADDR_STAGE0 + 6'(index)) begin
        stage_word[index] <= reg_wdata;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!staging_rst_n) begin
      stage_mode <= '0;
    end else if (stage_write && word_addr == ADDR_STAGE6) begin
      stage_mode <= reg_wdata[7:0];
    end
  end

  assign staging = {stage_mode[5:0], stage_word[5], stage_word[4], stage_word[3], stage_word[2], stage_word[1], stage_word[0]};

  // REGISTER CLOCK: REVISION

  // Each METAL bit comes from a tie cell of its own, so a metal-only change
  // can set the revision without new base layers.
  logic [7:0] metal_revision;

  for (genvar index = 0; index < 8; index++) begin : g_metal
    metal_bit #(
      .VALUE (METAL[index])
    ) u_metal_bit (
      .value (metal_revision[index])
    );
  end

  // REGISTER CLOCK: READ DATA

  logic [31:0] local_rdata;

  always_comb begin
    case (word_addr)
      ADDR_ID:       local_rdata = ID_VALUE;
      ADDR_REVISION: local_rdata = {16'h0000, BASE_REVISION, metal_revision};
      ADDR_STAGE0:   local_rdata = stage_word[0];
      ADDR_STAGE1:   local_rdata = stage_word[1];
      ADDR_STAGE2:   local_rdata = stage_word[2];
      ADDR_STAGE3:   local_rdata = stage_word[3];
      ADDR_STAGE4:   local_rdata = stage_word[4];
      ADDR_STAGE5:   local_rdata = stage_word[5];
      ADDR_STAGE6:   local_rdata = {24'h000000, stage_mode};
      default:       local_rdata = '0;
    endcase
  end

  // Core read data is held in core_rdata until the request falls, and is
  // taken here with the synchronized acknowledge.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (local_start && !reg_write) begin
      reg_rdata <= local_rdata;
    end else if (core_done && !hold_write) begin
      reg_rdata <= core_rdata;
    end
  end

  // CORE CLOCK: REQUEST

  logic        request_sync;
  logic        capture;
  logic        pending;
  logic        core_write;
  logic [5:0]  core_addr;
  logic [5:0]  core_wdata;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // The held request is taken when its synchronized level rises, and again
  // after a core reset if the level is still high.
  assign capture = request_sync & ~pending & ~acknowledge_level;

  always_ff @(posedge clk) begin
    if (capture) begin
      core_write <= hold_write;
      core_addr  <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending           <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      pending <= capture;
      if (pending) begin
        acknowledge_level <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // CORE CLOCK: ACCESS

  // A commit copies the staging in the cycle after capture, well before
  // a cancelled request could let the staging change.
  logic perform_write;

  assign perform_write     = pending & core_write;
  assign commit            = perform_write & (core_addr == ADDR_COMMIT);
  assign commit_profile    = core_wdata[2:0];
  assign commit_arm        = core_wdata[3];
  assign arm_write         = perform_write & (core_addr == ADDR_ARM);
  assign arm_value         = core_wdata[3];
  assign arm_profile       = core_wdata[2:0];
  assign bsn_error_clear   = perform_write & (core_addr == ADDR_STATUS) & core_wdata[4];
  assign frame_error_clear = perform_write & (core_addr == ADDR_STATUS) & core_wdata[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable  <= 1'b1;
      ctrl_mute    <= 1'b0;
      ctrl_sync_en <= 1'b0;
    end else if (perform_write && core_addr == ADDR_CTRL) begin
      ctrl_enable  <= core_wdata[0];
      ctrl_mute    <= core_wdata[1];
      ctrl_sync_en <= core_wdata[2];
    end
  end

  // MUTE_ON_ERROR is CTRL bit 8, which reaches the core as core_wdata[3].
  // The error flags are registers, so the mute joins CTRL.MUTE's path into
  // the ramp controller's mute register with the same latency.
  logic ctrl_mute_on_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_mute_on_error <= 1'b0;
    end else if (perform_write && core_addr == ADDR_CTRL) begin
      ctrl_mute_on_error <= core_wdata[3];
    end
  end

  assign error_mute = ctrl_mute_on_error & (bsn_error | frame_error);

  // CORE CLOCK: READ DATA

  logic [31:0] status;
  logic [31:0] core_read;

  assign status = {13'h0000, tiles_on, frame_error, bsn_error, 1'b0, armed_profile, 3'b000, armed, 1'b0, running_profile, 3'b000, running};

  always_comb begin
    case (core_addr)
      ADDR_CTRL:   core_read = {23'h000000, ctrl_mute_on_error, 5'b00000, ctrl_sync_en, ctrl_mute, ctrl_enable};
      ADDR_STATUS: core_read = status;
      ADDR_ARM:    core_read = {23'h000000, armed, 5'b00000, armed_profile};
      ADDR_BSN:    core_read = {16'h0000, bsn_expected};
      default:     core_read = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else if (pending && !core_write) begin
      core_rdata <= core_read;
    end
  end

endmodule

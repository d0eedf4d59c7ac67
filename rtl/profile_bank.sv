// Bank of eight ramp profiles and the arming register.
module profile_bank (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cmd_commit,
  input  logic [2:0]            cmd_commit_profile,
  input  logic                  cmd_commit_arm,
  input  profile_pkg::profile_t cmd_profile,
  input  logic                  reg_commit,
  input  logic [2:0]            reg_commit_profile,
  input  logic                  reg_commit_arm,
  input  profile_pkg::profile_t reg_profile,         // reg_clk staging, stable through a commit
  input  logic                  reg_arm_write,
  input  logic                  reg_arm_value,
  input  logic [2:0]            reg_arm_profile,
  input  logic                  trigger_take,
  input  logic [2:0]            read_profile,
  output profile_pkg::profile_t read_data,
  output logic                  armed,
  output logic [2:0]            armed_profile
);

  localparam int ENTRIES = 8;

  // ENTRIES

  // A register commit in the same cycle as a command commit to the same
  // entry lands second, so the register's profile stays.
  profile_pkg::profile_t entry [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                  cmd_hit;
    logic                  reg_hit;
    logic                  gated_clk;
    profile_pkg::profile_t stored;

    assign cmd_hit = cmd_commit & (cmd_commit_profile == 3'(index));
    assign reg_hit = reg_commit & (reg_commit_profile == 3'(index));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (cmd_hit | reg_hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (reg_hit) begin
        stored <= reg_profile;
      end else begin
        stored <= cmd_profile;
      end
    end

    assign entry[index] = stored;
  end

  // A switch reads the entry as it stood before this edge, so a commit in
  // the same cycle is seen by the next switch.
  assign read_data = entry[read_profile];

  // ARMING

  // Arming by a commit takes effect the cycle after the commit. Register
  // arming lands after command arming, and both after a trigger clears it.
  logic       cmd_arm_pending;
  logic [2:0] cmd_arm_profile;
  logic       reg_arm_pending;
  logic [2:0] reg_arm_pending_profile;

  always_ff @(posedge clk) begin
    cmd_arm_profile         <= cmd_commit_profile;
    reg_arm_pending_profile <= reg_commit_profile;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_arm_pending <= 1'b0;
      reg_arm_pending <= 1'b0;
      armed           <= 1'b0;
      armed_profile   <= '0;
    end else begin
      cmd_arm_pending <= cmd_commit & cmd_commit_arm;
      reg_arm_pending <= reg_commit & reg_commit_arm;
      if (reg_arm_write) begin
        armed <= reg_arm_value;
        if (reg_arm_value)
          armed_profile <= reg_arm_profile;
      end else if (reg_arm_pending) begin
        armed         <= 1'b1;
        armed_profile <= reg_arm_pending_profile;
      end else if (cmd_arm_pending) begin
        armed         <= 1'b1;
        armed_profile <= cmd_arm_profile;
      end else if (trigger_take) begin
        armed         <= 1'b0;
      end
    end
  end

endmodule

// Ramp controller and accumulators through segments of up to 2^24 - 1 cycles.
module ramp_ctrl_tb;

  localparam int MAX_ROWS = 64;
  localparam int MAX_EVENTS = 16;
  localparam int ERROR_LIMIT = 4;
  localparam int COUNTER_BITS = 24;

  // DUT
  logic                  clk;
  logic                  rst_n;
  logic                  trig_in;
  logic                  armed;
  logic [2:0]            armed_profile;
  logic                  trigger_take;
  logic [2:0]            read_profile;
  profile_pkg::profile_t bank [8];
  logic                  load_freq;
  logic [47:0]           start_freq;
  logic                  load_phase;
  logic [31:0]           start_phase;
  logic                  phase_reset_next;
  logic [47:0]           rate_next;
  logic [15:0]           amp_next;
  logic                  mute_next;
  logic                  enable_next;
  logic                  running;
  logic [2:0]            running_profile;
  logic [47:0]           phase;
  logic [47:0]           freq;
  logic [47:0]           rate;
  logic [15:0]           amp;
  logic                  mute;
  logic                  phase_reset;
  logic                  enable;

  ramp_ctrl u_ramp_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .trig_in          (trig_in),
    .sync_in          (1'b0),
    .ctrl_enable      (1'b1),
    .ctrl_mute        (1'b0),
    .ctrl_sync_en     (1'b0),
    .armed            (armed),
    .armed_profile    (armed_profile),
    .trigger_take     (trigger_take),
    .read_profile     (read_profile),
    .read_data        (bank[read_profile]),
    .load_freq        (load_freq),
    .start_freq       (start_freq),
    .load_phase       (load_phase),
    .start_phase      (start_phase),
    .phase_reset_next (phase_reset_next),
    .rate_next        (rate_next),
    .amp_next         (amp_next),
    .mute_next        (mute_next),
    .enable_next      (enable_next),
    .running          (running),
    .running_profile  (running_profile)
  );

  accum u_accum (
    .clk              (clk),
    .rst_n            (rst_n),
    .load_freq        (load_freq),
    .start_freq       (start_freq),
    .load_phase       (load_phase),
    .start_phase      (start_phase),
    .phase_reset_next (phase_reset_next),
    .rate_next        (rate_next),
    .amp_next         (amp_next),
    .mute_next        (mute_next),
    .enable_next      (enable_next),
    .phase            (phase),
    .freq             (freq),
    .rate             (rate),
    .amp              (amp),
    .mute             (mute),
    .phase_reset      (phase_reset),
    .enable           (enable)
  );

  // BOUNDARY FILE
  typedef struct packed {
    logic [31:0] cycle;
    logic [47:0] phase;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [15:0] amp;
    logic        mute;
    logic        phase_reset;
  } row_t;

  row_t        rows [MAX_ROWS];
  int          row_count;
  logic [31:0] trigger_cycle [MAX_EVENTS];
  int          trigger_count;
  logic [31:0] arm_cycle [MAX_EVENTS];
  logic [2:0]  arm_profile [MAX_EVENTS];
  int          arm_count;
  logic [31:0] end_cycle;

  task automatic read_boundaries(input string path);
    int          file;
    string       line;
    string       word;
    logic [3:0]  index;
    logic [7:0]  mode;
    profile_pkg::profile_t entry;
    row_t        row;

    for (int i = 0; i < 8; i++) bank[i] = '0;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "RAMP COUNTERS FAIL: cannot open %s", path);
    end_cycle = '0;
    while ($fgets(line, file) != 0) begin
      if (row_count == MAX_ROWS || trigger_count == MAX_EVENTS || arm_count == MAX_EVENTS)
        $fatal(1, "RAMP COUNTERS FAIL: %s is longer than the bench's tables", path);
      if ($sscanf(line, "%s", word) != 1 || word == "//") continue;
      case (word)
        "profile": begin
          if ($sscanf(line, "profile %h %h %h %h %h %h %h %h", index, entry.start_freq, entry.rate, entry.ramp_len,
                      entry.dwell, entry.amplitude, entry.phase_offset, mode) != 8)
            $fatal(1, "RAMP COUNTERS FAIL: bad line %s", line);
          entry.triangular   = mode[0];
          entry.next_profile = mode[3:1];
          entry.restart      = mode[4];
          entry.hold         = mode[5];
          bank[index[2:0]]   = entry;
        end
        "arm": begin
          if ($sscanf(line, "arm %h %h", arm_cycle[arm_count], arm_profile[arm_count]) != 2)
            $fatal(1, "RAMP COUNTERS FAIL: bad line %s", line);
          arm_count++;
        end
        "trigger": begin
          if ($sscanf(line, "trigger %h", trigger_cycle[trigger_count]) != 1)
            $fatal(1, "RAMP COUNTERS FAIL: bad line %s", line);
          trigger_count++;
        end
        "state": begin
          if ($sscanf(line, "state %h %h %h %h %h %h %h", row.cycle, row.phase, row.freq, row.rate, row.amp,
                      row.mute, row.phase_reset) != 7)
            $fatal(1, "RAMP COUNTERS FAIL: bad line %s", line);
          rows[row_count] = row;
          row_count++;
        end
        "end": begin
          if ($sscanf(line, "end %h", end_cycle) != 1) $fatal(1, "RAMP COUNTERS FAIL: bad line %s", line);
        end
        default: $fatal(1, "RAMP COUNTERS FAIL: bad line %s", line);
      endcase
    end
    $fclose(file);
    if (row_count == 0 || end_cycle == 0 || rows[row_count-1].cycle != end_cycle - 1)
      $fatal(1, "RAMP COUNTERS FAIL: %s ends early", path);
  endtask

  // STIMULUS AND CHECKS

  // The state after edge e (counted from the first edge out of reset) is
  // the model's cycle e, and edge e + 1 ends it. A trigger sampled at edge
  // n starts its profile in cycle n + 3. An arm at cycle a is seen from the
  // switch of cycle a + 1 on, decided at edge a, so it is set at edge a - 1.
  logic [31:0] cycle;
  int          row_next;
  int          trigger_next;
  int          arm_next;
  row_t        expected;
  int          errors;

  // borrows seen inside the controller
  logic [COUNTER_BITS-1:0] remaining_before;
  int                      ramp_borrows [COUNTER_BITS];
  int                      dwell_borrows [COUNTER_BITS];

  task automatic report(input string what, input row_t model);
    errors++;
    $display("MISMATCH cycle %0d (%s): got P %h F %h R %h A %h mute %b reset %b, model P %h F %h R %h A %h mute %b reset %b",
             cycle, what, phase, freq, rate, amp, mute, phase_reset,
             model.phase, model.freq, model.rate, model.amp, model.mute, model.phase_reset);
  endtask

  task automatic check_state();
    if (row_next < row_count && rows[row_next].cycle == cycle) begin
      expected = rows[row_next];
      row_next++;
      if ({phase, freq, rate, amp, mute, phase_reset} !=
          {expected.phase, expected.freq, expected.rate, expected.amp, expected.mute, expected.phase_reset})
        report("boundary", expected);
    end else begin
      expected.phase = (expected.phase_reset ? 48'd0 : expected.phase) + 48'(64 * expected.freq) +
                       48'(2016 * expected.rate);
      expected.freq = expected.freq + 48'(64 * expected.rate);
      expected.phase_reset = 1'b0;
      if ({phase, freq, rate, amp, mute, phase_reset} !=
          {expected.phase, expected.freq, expected.rate, expected.amp, expected.mute, expected.phase_reset})
        report("inside a segment", expected);
    end
    if (!enable) report("tiles stopped", expected);
  endtask

  // Reads the controller's counter to show which borrows the run made. The
  // edge after a switch sets load_freq and may load any length.
  task automatic count_borrows();
    logic [COUNTER_BITS-1:0] remaining_now;

    remaining_now = u_ramp_ctrl.remaining;
    if (!load_freq && remaining_now == remaining_before - 1'b1) begin
      for (int i = 1; i < COUNTER_BITS && remaining_before[i-1] == 1'b0; i++) begin
        if (rate_next != '0)
          ramp_borrows[i]++;
        else
          dwell_borrows[i]++;
      end
    end
    remaining_before = remaining_now;
  endtask

  task automatic finish_run();
    int missing;
    string line;

    missing = 0;
    for (int i = 1; i < COUNTER_BITS; i++) begin
      if (ramp_borrows[i] == 0 || dwell_borrows[i] == 0) missing++;
    end
    line = "borrows into bits 19 to 23, ramp/dwell:";
    for (int i = 19; i < COUNTER_BITS; i++) line = {line, $sformatf(" %0d/%0d", ramp_borrows[i], dwell_borrows[i])};
    $display("%s", line);
    if (row_next != row_count) begin
      errors++;
      $display("MISMATCH %0d of %0d boundaries reached", row_next, row_count);
    end
    if (missing != 0) begin
      errors++;
      $display("COVERAGE %0d of bits 1 to 23 without a borrow in both a ramp and a dwell", missing);
    end
    if (errors != 0) $fatal(1, "RAMP COUNTERS FAIL: %0d errors", errors);
    $display("RAMP COUNTERS PASS: %0d boundaries over %0d cycles, every bit 1 to 23 borrowed into in ramps and dwells",
             row_count, end_cycle);
    $finish;
  endtask

  // CLOCK AND RESET
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  initial begin
    string path;

    if (!$value$plusargs("boundaries=%s", path)) $fatal(1, "RAMP COUNTERS FAIL: no +boundaries file");
    read_boundaries(path);
    rst_n = 1'b0;
    trig_in = 1'b0;
    armed = 1'b0;
    armed_profile = '0;
    if (arm_count > 0 && arm_cycle[0] == 0) begin
      armed = 1'b1;
      armed_profile = arm_profile[0];
      arm_next = 1;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check_state();
      count_borrows();
      if (errors >= ERROR_LIMIT || cycle + 1 == end_cycle) finish_run();

      if (trigger_next < trigger_count && cycle + 5 == trigger_cycle[trigger_next]) begin
        trig_in <= 1'b1;
      end else if (trigger_next < trigger_count && cycle + 4 == trigger_cycle[trigger_next]) begin
        trig_in <= 1'b0;
        trigger_next++;
      end
      if (trigger_take) armed <= 1'b0;
      if (arm_next < arm_count && cycle + 2 == arm_cycle[arm_next]) begin
        armed <= 1'b1;
        armed_profile <= arm_profile[arm_next];
        arm_next++;
      end
      cycle <= cycle + 1;
    end
  end

  initial begin
    cycle = '0;
    errors = 0;
    remaining_before = '0;
    for (int i = 0; i < COUNTER_BITS; i++) begin
      ramp_borrows[i] = 0;
      dwell_borrows[i] = 0;
    end
  end

endmodule

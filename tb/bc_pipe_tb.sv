// Testbench of the broadcast pipeline, checked against a two-stage reference.
module bc_pipe_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int  BANKS = 16;
  localparam int  DRAIN_WORDS = 16;
  localparam int  TILE_STAGES = 12;
  localparam int  RESET_CYCLES = 40;
  localparam int  STOPS = 8;
  localparam int  TRAFFIC_CYCLES = 800;
  localparam int  MAX_REPORTS = 10;

  typedef struct packed {
    logic [47:0] phase;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [15:0] amp;
    logic        mute;
    logic        phase_reset;
    logic        enable;
  } word_t;

  // DUT
  logic              clk;
  logic              rst_n;
  logic [47:0]       phase;
  logic [47:0]       freq;
  logic [47:0]       rate;
  logic [15:0]       amp;
  logic              mute;
  logic              phase_reset;
  logic              enable;
  logic [15:0][47:0] tile_phase;
  logic [15:0][47:0] tile_freq;
  logic [15:0][47:0] tile_rate;
  logic [15:0][15:0] tile_amp;
  logic [15:0]       tile_mute;
  logic [15:0]       tile_phase_reset;
  logic [15:0]       tile_enable;
  logic [15:0]       tile_rst_n;

  bc_pipe dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .freq             (freq),
    .rate             (rate),
    .amp              (amp),
    .mute             (mute),
    .phase_reset      (phase_reset),
    .enable           (enable),
    .tile_phase       (tile_phase),
    .tile_freq        (tile_freq),
    .tile_rate        (tile_rate),
    .tile_amp         (tile_amp),
    .tile_mute        (tile_mute),
    .tile_phase_reset (tile_phase_reset),
    .tile_enable      (tile_enable),
    .tile_rst_n       (tile_rst_n)
  );

  // REPORTS
  int cycles;
  int errors = 0;

  task automatic report(input int bank, input string field, input logic [47:0] got, input string expected);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("BC PIPE FAIL cycle %0d bank %0d %s got %0h expected %s", cycles, bank, field, got, expected);
  endtask

  task automatic compare(input int bank, input string field, input logic [47:0] got, input logic [47:0] expected);
    if (got !== expected)
      report(bank, field, got, $sformatf("%0h", expected));
  endtask

  task automatic either(input int bank, input string field, input logic got, input logic first, input logic second);
    if (got !== first && got !== second)
      report(bank, field, 48'(got), first === second ? $sformatf("%0h", first) : $sformatf("%0h or %0h", first, second));
  endtask

  // A bit that the reference leaves open must still be the same in every bank.
  task automatic agree(input string field, input logic [15:0] bits);
    logic majority;

    majority = $countones(bits) > BANKS / 2;
    for (int bank = 0; bank < BANKS; bank++)
      if (bits[bank] !== majority)
        report(bank, field, 48'(bits[bank]), $sformatf("%0h as in the other banks", majority));
  endtask

  // REFERENCE

  // Stage A and stage B take one edge each, so the word taken at one edge
  // is on every bank after the next. In core reset the banks drive an
  // enabled, muted word with the tile reset asserted, and the data bits keep
  // no reset. In the first cycle after the reset the control bits may still
  // carry the reset word, which stage A may also hold.
  word_t current_word;
  word_t previous_word;
  logic  current_reset;
  logic  previous_reset;

  task automatic check_data();
    for (int bank = 0; bank < BANKS; bank++) begin
      compare(bank, "tile_phase", tile_phase[bank], previous_word.phase);
      compare(bank, "tile_freq", tile_freq[bank], previous_word.freq);
      compare(bank, "tile_rate", tile_rate[bank], previous_word.rate);
      compare(bank, "tile_amp", 48'(tile_amp[bank]), 48'(previous_word.amp));
    end
  endtask

  task automatic check_control();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (current_reset) begin
        compare(bank, "tile_mute", 48'(tile_mute[bank]), 48'(1));
        either(bank, "tile_phase_reset", tile_phase_reset[bank], 1'b0, 1'b1);
        compare(bank, "tile_enable", 48'(tile_enable[bank]), 48'(1));
        compare(bank, "tile_rst_n", 48'(tile_rst_n[bank]), 48'(0));
      end else if (previous_reset) begin
        either(bank, "tile_mute", tile_mute[bank], 1'b1, previous_word.mute);
        either(bank, "tile_phase_reset", tile_phase_reset[bank], 1'b0, 1'b1);
        either(bank, "tile_enable", tile_enable[bank], 1'b1, previous_word.enable);
        either(bank, "tile_rst_n", tile_rst_n[bank], 1'b0, 1'b1);
      end else begin
        compare(bank, "tile_mute", 48'(tile_mute[bank]), 48'(previous_word.mute));
        compare(bank, "tile_phase_reset", 48'(tile_phase_reset[bank]), 48'(previous_word.phase_reset));
        compare(bank, "tile_enable", 48'(tile_enable[bank]), 48'(previous_word.enable));
        compare(bank, "tile_rst_n", 48'(tile_rst_n[bank]), 48'(1));
      end
    end

    if (current_reset || previous_reset) begin
      agree("tile_mute", tile_mute);
      agree("tile_phase_reset", tile_phase_reset);
      agree("tile_enable", tile_enable);
      agree("tile_rst_n", tile_rst_n);
    end
  endtask

  // STOP AND RELEASE AT THE BANKS

  // While the stimulus follows the controller's stop, every bank must
  // deliver exactly 16 muted, enabled words before its enable falls, and
  // must raise the enable on the edge that clears the mute. Each bank also
  // feeds a model of its tile's pipeline, which advances on an enabled or
  // reset word, and which must hold only muted words while stopped.
  logic                   protocol = 1'b0;
  logic                   drain_exact = 1'b1;
  int                     stops_seen = 0;
  int                     releases_seen = 0;
  int                     stopped_cycles = 0;
  int                     muted_run [BANKS];
  logic [15:0]            last_mute = '0;
  logic [15:0]            last_enable = '0;
  logic [15:0]            last_rst_n = '1;
  logic [TILE_STAGES-1:0] tile_muted [BANKS];

  task automatic check_stop();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (last_enable[bank] || !last_rst_n[bank])
        tile_muted[bank] = {tile_muted[bank][TILE_STAGES-2:0], last_mute[bank] | !last_rst_n[bank]};

      if (protocol && tile_rst_n[bank] === 1'b1 && last_rst_n[bank]) begin
        if (last_enable[bank] && tile_enable[bank] === 1'b0) begin
          stops_seen++;
          if (drain_exact ? muted_run[bank] != DRAIN_WORDS : muted_run[bank] < DRAIN_WORDS)
            report(bank, "tile_enable fall after muted words", 48'(muted_run[bank]),
                   $sformatf("%s%0d", drain_exact ? "" : "at least ", DRAIN_WORDS));
        end
        if (!last_enable[bank] && tile_enable[bank] === 1'b1) begin
          releases_seen++;
          if (tile_mute[bank] !== 1'b0)
            report(bank, "tile_mute at the release", 48'(tile_mute[bank]), "0");
        end
        if (tile_enable[bank] === 1'b0) begin
          stopped_cycles++;
          if (tile_muted[bank] !== '1)
            report(bank, "tile pipeline drained", 48'(tile_muted[bank]), $sformatf("%0h", {TILE_STAGES{1'b1}}));
        end
      end

      if (tile_mute[bank] && tile_enable[bank] && tile_rst_n[bank])
        muted_run[bank]++;
      else
        muted_run[bank] = 0;
    end

    last_mute = tile_mute;
    last_enable = tile_enable;
    last_rst_n = tile_rst_n;
  endtask

  // Inputs are taken at the edge and the banks are judged a quarter period
  // after it.
  always @(posedge clk) begin
    previous_word = current_word;
    previous_reset = current_reset;
    current_word = {phase, freq, rate, amp, mute, phase_reset, enable};
    current_reset = !rst_n;
    cycles++;

    #(PERIOD_NS / 4.0);
    check_control();
    if (cycles >= 2)
      check_data();
    check_stop();
  end

  // STIMULUS
  int stops_driven = 0;
  int releases_driven = 0;

  task automatic random_data();
    phase = 48'({$urandom, $urandom});
    freq = 48'({$urandom, $urandom});
    rate = 48'({$urandom, $urandom});
    amp = 16'($urandom);
  endtask

  task automatic random_word();
    random_data();
    mute = 1'($urandom);
    phase_reset = 1'($urandom);
    enable = 1'($urandom);
  endtask

  // The accumulators keep running whatever the mute and enable.
  task automatic drive(input int length, input logic mute_value, input logic enable_value);
    repeat (length) begin
      @(negedge clk);
      random_data();
      phase_reset = $urandom_range(7) == 0;
      mute = mute_value;
      enable = enable_value;
    end
  endtask

  // The accumulators hold zero from the first edge of the core reset, and
  // the controller is idle (muted) with CTRL.ENABLE at its reset value 1.
  // A live word follows in the first cycle after the reset.
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    random_word();
    repeat (length - 1) begin
      @(negedge clk);
      {phase, freq, rate, amp} = '0;
      mute = 1'b1;
      phase_reset = 1'b0;
      enable = 1'b1;
    end
    @(negedge clk);
    rst_n = 1'b1;
    random_data();
    mute = 1'b0;
    phase_reset = 1'b1;
    enable = 1'b1;
  endtask

  // Random words, with resets of random length and random data.
  task automatic random_traffic(input int length);
    int reset_left;

    reset_left = 0;
    repeat (length) begin
      @(negedge clk);
      if (reset_left == 0 && $urandom_range(49) == 0)
        reset_left = $urandom_range(RESET_CYCLES + 5, 1);
      rst_n = reset_left == 0;
      if (reset_left > 0)
        reset_left--;
      random_word();
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The controller's stop: mute, 16 muted words while the tiles drain,
  // enable low with the accumulators running, then mute and enable
  // released together.
  task automatic stop_and_release(input int stopped);
    drive(DRAIN_WORDS, 1'b1, 1'b1);
    drive(stopped, 1'b1, 1'b0);
    stops_driven++;
    drive(1, 1'b0, 1'b1);
    releases_driven++;
  endtask

  task automatic directed_stops();
    drive(TILE_STAGES + 20, 1'b0, 1'b1);
    protocol = 1'b1;
    for (int stop = 0; stop < STOPS; stop++) begin
      case (stop)

        // shortest stop, one cycle with enable low
        0: stop_and_release(1);

        // CTRL.MUTE set before the stop and cleared while stopped
        2: begin
          drive(10, 1'b1, 1'b1);
          drain_exact = 1'b0;
          drive(DRAIN_WORDS, 1'b1, 1'b1);
          drive($urandom_range(80, 20), 1'b1, 1'b0);
          stops_driven++;
          drive(1, 1'b0, 1'b1);
          releases_driven++;
          drive(4, 1'b0, 1'b1);
          drain_exact = 1'b1;
        end

        // core reset while stopped, which enables the tiles again
        4: begin
          drive(DRAIN_WORDS, 1'b1, 1'b1);
          drive($urandom_range(60, 10), 1'b1, 1'b0);
          stops_driven++;
          core_reset(RESET_CYCLES);
        end

        // core reset part way through the drain
        6: begin
          drive(7, 1'b1, 1'b1);
          core_reset(RESET_CYCLES);
        end

        default: stop_and_release($urandom_range(200, 20));
      endcase
      drive($urandom_range(60, 20), 1'b0, 1'b1);
    end
    drive(4, 1'b0, 1'b1);
    protocol = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    #(PERIOD_NS * 20000.0);
    $fatal(1, "BC PIPE FAIL watchdog at cycle %0d", cycles);
  end

  // MAIN
  initial begin
    int seed;

    cycles = 0;
    current_word = '0;
    previous_word = '0;
    current_reset = 1'b0;
    previous_reset = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int bank = 0; bank < BANKS; bank++) begin
      muted_run[bank] = 0;
      tile_muted[bank] = '0;
    end

    rst_n = 1'b0;
    random_word();
    core_reset(RESET_CYCLES);
    random_traffic(TRAFFIC_CYCLES);
    directed_stops();
    random_traffic(TRAFFIC_CYCLES);
    core_reset(RESET_CYCLES);
    drive(8, 1'b0, 1'b1);
    @(posedge clk);
    #(PERIOD_NS / 2.0);

    $display("%0d cycles, %0d stops and %0d releases at the banks, %0d stopped bank cycles, %0d mismatches",
             cycles, stops_seen, releases_seen, stopped_cycles, errors);
    if (errors > 0)
      $fatal(1, "BC PIPE FAIL %0d mismatches", errors);
    if (stops_seen != stops_driven * BANKS || releases_seen != releases_driven * BANKS)
      $fatal(1, "BC PIPE FAIL %0d stops and %0d releases seen, %0d and %0d expected in each of %0d banks",
             stops_seen, releases_seen, stops_driven, releases_driven, BANKS);
    $display("BC PIPE PASS");
    $finish;
  end

endmodule

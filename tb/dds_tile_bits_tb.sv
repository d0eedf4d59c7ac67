module dds_tile_bits_tb;

  import sine_pkg::*;

  localparam int LATENCY = 12;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int ENTRY_W = VALUE_W + SLOPE_W;
  localparam int MAX_ERRORS = 8;
  localparam int STEP_WORDS = 2;   // words sent at each value of a step
  localparam int TRIES = 256;      // candidate words before a step gives up
  localparam int TILES = 4;        // tile indices a run steps through

  typedef struct packed {
    logic [47:0] phase;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [15:0] amp;
    logic        mute;
    logic        phase_reset;
    logic        enable;
  } bc_word_t;

  // DUT
  logic        clk;
  logic        rst_n;
  logic [3:0]  tile_index;
  logic [47:0] bc_phase;
  logic [47:0] bc_freq;
  logic [47:0] bc_rate;
  logic [15:0] bc_amp;
  logic        bc_mute;
  logic        bc_phase_reset;
  logic        bc_enable;
  logic [63:0] sample;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  dds_tile dut (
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
    .sample         (sample),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string test_name;
  string missing;
  string first_error;
  int    seed;
  real   period_ns;
  real   settle_ns;

  int cycles;
  int checked_cycles;
  int errors;
  int rate_steps;
  int amplitude_steps;
  int index_steps;

  logic [3:0]  index;       // index driven with the next word
  logic [47:0] rate;        // rate of the words now sent
  logic [15:0] amp;         // amplitude of the words now sent

  // SINE TABLE
  logic [ENTRY_W-1:0] sine_table [DEPTH];

  function automatic logic [VALUE_W-1:0] table_value(input int address);
    return sine_table[address][SLOPE_W +: VALUE_W];
  endfunction

  // Entries that the file does not fill stay all ones, above full scale.
  task automatic load_table();
    for (int a = 0; a < DEPTH; a++)
      sine_table[a] = '1;
    $readmemh("model/sine_table.hex", sine_table);
    for (int a = 0; a < DEPTH; a++)
      if (table_value(a) > VALUE_W'(1 << 17) || (a > 0 && table_value(a) < table_value(a - 1)))
        $fatal(1, "BENCH FAIL model/sine_table.hex entry %0d is %h, not a rising quarter wave", a, sine_table[a]);
    if (table_value(DEPTH - 1) < VALUE_W'(1 << 16))
      $fatal(1, "BENCH FAIL model/sine_table.hex does not reach full scale");
  endtask

  // MODEL
  function automatic logic [15:0] lane_sample(input logic [47:0] phase, input logic [15:0] amplitude);
    logic [19:0]        ph;
    logic [17:0]        x;
    logic [ENTRY_W-1:0] entry;
    longint             frac;
    longint             mag;
    longint             rounded;

    ph = phase[47:28];
    x = ph[18] ? ~ph[17:0] : ph[17:0];
    entry = sine_table[x[17 -: DEPTH_LOG2]];
    frac = longint'(x) & ((longint'(1) << FRAC_W) - 1);
    mag = longint'(entry[SLOPE_W +: VALUE_W])
          + ((longint'(entry[SLOPE_W-1:0]) * frac + (longint'(1) << (FRAC_W - 1))) >> FRAC_W);
    if (ph[19])
      mag = -mag;
    rounded = (longint'($signed(amplitude)) * mag + 65536) >>> 17;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return rounded[15:0];
  endfunction

  // Phase of sample k from P = 0, stepped one sample at a time.
  function automatic logic [47:0] lane_offset(input logic [47:0] freq, input logic [47:0] step_rate, input int k);
    logic [47:0] phase;
    logic [47:0] step;
    phase = '0;
    step = freq;
    for (int i = 0; i < k; i++) begin
      phase = phase + step;
      step = step + step_rate;
    end
    return phase;
  endfunction

  function automatic logic [63:0] expected_word(input bc_word_t word, input logic [3:0] tile);
    logic [63:0] result;
    logic [47:0] start;
    int          k;

    result = '0;
    if (word.mute)
      return result;
    start = word.phase_reset ? 48'h0 : word.phase;
    for (int j = 0; j < 4; j++) begin
      k = 4 * int'(tile) + j;
      result[16 * j +: 16] = lane_sample(start + lane_offset(word.freq, word.rate, k), word.amp);
    end
    return result;
  endfunction

  // PIPELINE MODEL
  logic [63:0] pipe_value [LATENCY];
  logic        pipe_known [LATENCY];
  logic        pipe_reset [LATENCY];
  logic [3:0]  pipe_index [LATENCY];
  bc_word_t    pipe_word  [LATENCY];
  string       pipe_label [LATENCY];

  task automatic advance_pipe(input bc_word_t word, input logic [3:0] tile, input logic reset, input string label);
    for (int i = LATENCY - 1; i > 0; i--) begin
      pipe_value[i] = pipe_value[i - 1];
      pipe_known[i] = pipe_known[i - 1];
      pipe_reset[i] = pipe_reset[i - 1];
      pipe_index[i] = pipe_index[i - 1];
      pipe_word[i] = pipe_word[i - 1];
      pipe_label[i] = pipe_label[i - 1];
    end

    // Words in flight when reset arrives may be flushed or finish, so they are not judged.
    if (reset)
      for (int i = 1; i < LATENCY; i++)
        if (!pipe_reset[i])
          pipe_known[i] = 1'b0;

    pipe_value[0] = reset ? 64'h0 : expected_word(word, tile);
    pipe_known[0] = 1'b1;
    pipe_reset[0] = reset;
    pipe_index[0] = tile;
    pipe_word[0] = word;
    pipe_label[0] = label;
  endtask

  task automatic check_output();
    bc_word_t word;
    int       last;

    last = LATENCY - 1;
    if (!pipe_known[last])
      return;
    checked_cycles++;
    if (sample === pipe_value[last])
      return;

    errors++;
    if (first_error == "")
      first_error = pipe_label[last];
    word = pipe_word[last];
    $display("mismatch in cycle %0d at %s, tile %0d: P=%h F=%h R=%h A=%h mute=%b phase_reset=%b",
             cycles, pipe_label[last], pipe_index[last], word.phase, word.freq, word.rate, word.amp,
             word.mute, word.phase_reset);
    for (int j = 0; j < 4; j++)
      $display("  lane %0d (k=%0d): expected %0d, got %0d", j, 4 * int'(pipe_index[last]) + j,
               $signed(pipe_value[last][16 * j +: 16]), $signed(sample[16 * j +: 16]));
    if (errors >= MAX_ERRORS)
      $fatal(1, "BENCH FAIL %0d errors, first at %s", errors, first_error);
  endtask

  // DRIVER
  task automatic clock_word(input bc_word_t word, input logic reset, input string label);
    tile_index = index;
    bc_phase = word.phase;
    bc_freq = word.freq;
    bc_rate = word.rate;
    bc_amp = word.amp;
    bc_mute = word.mute;
    bc_phase_reset = word.phase_reset;
    bc_enable = word.enable;
    rst_n = !reset;

    @(posedge clk);
    #(settle_ns);
    cycles++;
    if (word.enable || reset)
      advance_pipe(word, index, reset, label);
    check_output();
  endtask

  // WORDS
  function automatic logic [47:0] random48();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[47:0];
  endfunction

  function automatic logic [47:0] random_below(input logic [47:0] limit);
    return random48() % limit;
  endfunction

  // Q1.15 of magnitude 0.5 or more, either sign, so that samples step often.
  function automatic logic [15:0] large_amplitude();
    logic [15:0] magnitude;
    magnitude = 16'h4000 + 16'($urandom_range(16'h3FFF));
    return $urandom_range(1) ? -magnitude : magnitude;
  endfunction

  function automatic bc_word_t plain_word();
    bc_word_t word;
    word = '0;
    word.phase = random48();
    word.freq = random48();
    word.rate = rate;
    word.amp = amp;
    word.enable = 1'b1;
    return word;
  endfunction

  function automatic bc_word_t idle_word();
    bc_word_t word;
    word = '0;
    word.mute = 1'b1;
    word.enable = 1'b1;
    return word;
  endfunction

  // A top phase whose sample differs from the one just below it.
  function automatic logic [19:0] sample_step(input logic [15:0] amplitude);
    logic [19:0] ph;
    for (int tries = 0; tries < 4096; tries++) begin
      ph = 20'($urandom);
      if (lane_sample({ph, 28'h0}, amplitude) != lane_sample({ph - 20'd1, 28'h0}, amplitude))
        return ph;
    end
    $fatal(1, "BENCH FAIL no sample step found at amplitude %h", amplitude);
    return '0;
  endfunction

  // One lane's phase is placed just past a sample step, on the side that the
  // stale rate does not reach. A rate bit far below bit 28 moves the phase by
  // less than one step of phase[47:28], so only such a phase shows it.
  function automatic bc_word_t rate_word(input logic [47:0] stale);
    bc_word_t    word;
    bc_word_t    old_word;
    logic [47:0] shift;
    logic [47:0] span;
    logic [47:0] target;
    int          k;

    for (int tries = 0; tries < TRIES; tries++) begin
      word = plain_word();
      k = 4 * int'(index) + $urandom_range(3);
      shift = lane_offset('0, rate, k) - lane_offset('0, stale, k);
      if (shift == '0)
        continue;
      target = {sample_step(amp), 28'h0};
      if (!shift[47]) begin
        span = shift < 48'h1000_0000 ? shift : 48'h1000_0000;
        target = target + random_below(span);
      end else begin
        span = -shift < 48'h1000_0000 ? -shift : 48'h1000_0000;
        target = target - 48'd1 - random_below(span);
      end
      word.phase = target - lane_offset(word.freq, rate, k);
      old_word = word;
      old_word.rate = stale;
      if (expected_word(word, index) != expected_word(old_word, index))
        return word;
    end
    $fatal(1, "BENCH FAIL no word at tile %0d shows rate %h against %h", index, rate, stale);
    return plain_word();
  endfunction

  function automatic bc_word_t amplitude_word(input logic [15:0] stale);
    bc_word_t    word;
    bc_word_t    old_word;
    logic [47:0] target;
    int          k;

    for (int tries = 0; tries < TRIES; tries++) begin
      word = plain_word();
      k = 4 * int'(index) + $urandom_range(3);
      target = random48();
      word.phase = target - lane_offset(word.freq, rate, k);
      old_word = word;
      old_word.amp = stale;
      if (expected_word(word, index) != expected_word(old_word, index))
        return word;
    end
    $fatal(1, "BENCH FAIL no word at tile %0d shows amplitude %h against %h", index, amp, stale);
    return plain_word();
  endfunction

  function automatic bc_word_t index_word(input logic [3:0] stale);
    bc_word_t word;
    for (int tries = 0; tries < TRIES; tries++) begin
      word = plain_word();
      if (expected_word(word, index) != expected_word(word, stale))
        return word;
    end
    $fatal(1, "BENCH FAIL no word shows tile %0d against tile %0d", index, stale);
    return plain_word();
  endfunction

  function automatic string direction(input logic [47:0] value, input int b);
    return value[b] ? "set" : "cleared";
  endfunction

  // STEPS

  // Every word of a step is one whose samples the stale value would change.
  task automatic rate_step(input int b);
    logic [47:0] base;
    logic [47:0] stale;
    string       label;

    base = rate;
    for (int leg = 0; leg < 2; leg++) begin
      stale = rate;
      rate = rate ^ (48'h1 << b);
      label = $sformatf("rate bit %0d %s", b, direction(rate, b));
      repeat (STEP_WORDS)
        clock_word(rate_word(stale), 1'b0, label);
      rate_steps++;
    end
    if (rate != base)
      $fatal(1, "BENCH FAIL rate step at bit %0d did not return to %h", b, base);
  endtask

  task automatic amplitude_step(input int b);
    logic [15:0] stale;
    string       label;

    for (int leg = 0; leg < 2; leg++) begin
      stale = amp;
      amp = amp ^ (16'h1 << b);
      label = $sformatf("amplitude bit %0d %s", b, direction(48'(amp), b));
      repeat (STEP_WORDS)
        clock_word(amplitude_word(stale), 1'b0, label);
      amplitude_steps++;
    end
  endtask

  // The index moves while rate and amplitude hold, so only its own compare
  // can load the new value.
  task automatic index_move(input logic [3:0] next, input string label);
    logic [3:0] stale;
    stale = index;
    index = next;
    repeat (STEP_WORDS)
      clock_word(index_word(stale), 1'b0, label);
    index_steps++;
  endtask

  task automatic run_tile(input logic [3:0] tile);
    logic [3:0] next;

    if (tile != index)
      index_move(tile, $sformatf("index %0d to %0d", index, tile));
    for (int b = 0; b < 4; b++)
      for (int leg = 0; leg < 2; leg++) begin
        next = index ^ (4'h1 << b);
        index_move(next, $sformatf("index bit %0d %s", b, direction(48'(next), b)));
      end

    rate = random48();
    amp = large_amplitude();
    clock_word(plain_word(), 1'b0, "new rate and amplitude");
    for (int b = 0; b < 48; b++)
      rate_step(b);

    for (int b = 0; b < 16; b++)
      amplitude_step(b);
  endtask

  // Tiles 0 and 15 hold the smallest and largest rate multiples, and two
  // others are drawn. The order is shuffled.
  task automatic test_bits();
    logic [3:0] tiles [TILES];
    logic [3:0] swap;
    int         other;

    tiles[0] = 4'd0;
    tiles[1] = 4'd15;
    tiles[2] = 4'(1 + $urandom_range(13));
    tiles[3] = 4'(1 + $urandom_range(13));
    for (int n = TILES - 1; n > 0; n--) begin
      other = $urandom_range(n);
      swap = tiles[n];
      tiles[n] = tiles[other];
      tiles[other] = swap;
    end
    for (int n = 0; n < TILES; n++)
      run_tile(tiles[n]);
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    tile_index = '0;
    bc_phase = '0;
    bc_freq = '0;
    bc_rate = '0;
    bc_amp = '0;
    bc_mute = 1'b1;
    bc_phase_reset = 1'b0;
    bc_enable = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycles = 0;
    checked_cycles = 0;
    errors = 0;
    rate_steps = 0;
    amplitude_steps = 0;
    index_steps = 0;
    first_error = "";
    missing = "";
    for (int i = 0; i < LATENCY; i++) begin
      pipe_value[i] = '0;
      pipe_known[i] = 1'b0;
      pipe_reset[i] = 1'b0;
      pipe_index[i] = '0;
      pipe_word[i] = '0;
      pipe_label[i] = "";
    end

    period_ns = 1.0;
    seed = 1;
    test_name = "bits";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    settle_ns = period_ns / 10.0;
    void'($urandom(seed));
    load_table();
    if (test_name != "bits")
      $fatal(1, "BENCH FAIL unknown test %s", test_name);

    fork
      forever #(period_ns / 2.0) clk = !clk;
    join_none

    // Watchdog
    fork
      begin
        #(period_ns * 5000.0);
        $fatal(1, "BENCH FAIL watchdog after %0d cycles", cycles);
      end
    join_none

    // Reset from a random start, then one word at the first tile's index.
    index = 4'($urandom_range(15));
    rate = random48();
    amp = large_amplitude();
    @(posedge clk);
    #(settle_ns);
    repeat (12) clock_word(idle_word(), 1'b1, "reset");
    clock_word(plain_word(), 1'b0, "first word");

    test_bits();

    repeat (LATENCY) clock_word(idle_word(), 1'b0, "drain");

    $display("checked %0d of %0d cycles: %0d rate steps, %0d amplitude steps, %0d index steps",
             checked_cycles, cycles, rate_steps, amplitude_steps, index_steps);

    if (checked_cycles != cycles - LATENCY + 1)
      missing = {missing, " checked cycles"};
    if (rate_steps != TILES * 96)
      missing = {missing, " rate steps"};
    if (amplitude_steps != TILES * 32)
      missing = {missing, " amplitude steps"};
    if (index_steps < TILES * 8)
      missing = {missing, " index steps"};

    if (errors > 0)
      $fatal(1, "BENCH FAIL %0d errors, first at %s", errors, first_error);
    if (missing != "")
      $fatal(1, "BENCH FAIL not exercised:%s", missing);
    $display("BENCH PASS");
    $finish;
  end

endmodule

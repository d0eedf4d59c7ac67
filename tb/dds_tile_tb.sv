module dds_tile_tb;

  import sine_pkg::*;

  localparam int LATENCY = 12;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int ENTRY_W = VALUE_W + SLOPE_W;
  localparam int MAX_ERRORS = 8;
  localparam logic [47:0] TONE_FREQ = 48'h0400_0000_0000;  // 2^42, 64 samples a turn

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
  int    seed;
  real   period_ns;
  real   settle_ns;

  logic [63:0] sample_at_edge;

  int cycles;
  int checked_cycles;
  int nonzero_samples;
  int errors;
  int reset_zero_checks;
  int tone_checks;
  int known_answers;
  int saturations;
  int negative_full_scale;
  int ties_up;
  int ties_down;
  int test_mode_captures;
  int shift_edges;

  // SINE TABLE
  logic [ENTRY_W-1:0] sine_table [DEPTH];

  function automatic logic [VALUE_W-1:0] table_value(input int address);
    return sine_table[address][SLOPE_W +: VALUE_W];
  endfunction

  task automatic load_table();
    for (int a = 0; a < DEPTH; a++)
      sine_table[a] = '1;
    $readmemh("model/sine_table.hex", sine_table);

    // A short or missing file leaves all-ones entries, which are above full scale.
    for (int a = 0; a < DEPTH; a++) begin
      if (table_value(a) > VALUE_W'(1 << 17) || (a > 0 && table_value(a) < table_value(a - 1)))
        $fatal(1, "BENCH FAIL model/sine_table.hex entry %0d is %h, not a rising quarter wave", a, sine_table[a]);
    end
    if (table_value(DEPTH - 1) < VALUE_W'(1 << 16))
      $fatal(1, "BENCH FAIL model/sine_table.hex does not reach full scale");
  endtask

  // SCOREBOARD
  function automatic logic [15:0] lane_sample(input logic [47:0] phase, input logic [15:0] amp,
                                              output logic saturated, output logic tie);
    logic [19:0] ph;
    logic [17:0] x;
    logic [ENTRY_W-1:0] entry;
    longint value;
    longint slope;
    longint frac;
    longint mag;
    longint level;
    longint product;
    longint rounded;

    ph = phase[47:28];
    x = ph[18] ? ~ph[17:0] : ph[17:0];
    entry = sine_table[x[17 -: DEPTH_LOG2]];
    value = longint'(entry[SLOPE_W +: VALUE_W]);
    slope = longint'(entry[SLOPE_W-1:0]);
    frac = longint'(x) & ((longint'(1) << FRAC_W) - 1);
    mag = value + ((slope * frac + (longint'(1) << (FRAC_W - 1))) >> FRAC_W);
    level = ph[19] ? -mag : mag;
    product = longint'($signed(amp)) * level;
    tie = (product & 64'h1_FFFF) == 64'h1_0000;
    rounded = (product + 65536) >>> 17;
    saturated = rounded > 32767 || rounded < -32768;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return rounded[15:0];
  endfunction

  // Steps the serial recurrence from sample 0 up to the tile's last lane.
  task automatic expected_word(input bc_word_t word, input logic [3:0] index, output logic [63:0] result);
    logic [47:0] phase;
    logic [47:0] freq;
    logic [15:0] lane;
    logic        saturated;
    logic        tie;
    int          first;

    result = '0;
    phase = word.phase_reset ? 48'h0 : word.phase;
    freq = word.freq;
    first = 4 * int'(index);
    for (int k = 0; k < first + 4; k++) begin
      if (k >= first) begin
        lane = lane_sample(phase, word.amp, saturated, tie);
        result[16 * (k - first) +: 16] = lane;
        if (!word.mute) begin
          saturations += int'(saturated);
          negative_full_scale += int'(lane == 16'h8000);
          ties_up += int'(tie && !lane[15]);
          ties_down += int'(tie && lane[15]);
        end
      end
      phase = phase + freq;
      freq = freq + word.rate;
    end
    if (word.mute)
      result = '0;
  endtask

  // PIPELINE MODEL
  logic [63:0] pipe_value [LATENCY];
  logic        pipe_known [LATENCY];
  logic        pipe_reset [LATENCY];
  logic        pipe_tone  [LATENCY];
  logic [3:0]  pipe_index [LATENCY];
  bc_word_t    pipe_word  [LATENCY];

  task automatic clear_pipe();
    for (int i = 0; i < LATENCY; i++) begin
      pipe_value[i] = '0;
      pipe_known[i] = 1'b0;
      pipe_reset[i] = 1'b0;
      pipe_tone[i] = 1'b0;
      pipe_index[i] = '0;
      pipe_word[i] = '0;
    end
  endtask

  task automatic advance_pipe(input bc_word_t word, input logic reset);
    logic [63:0] value;

    for (int i = LATENCY - 1; i > 0; i--) begin
      pipe_value[i] = pipe_value[i - 1];
      pipe_known[i] = pipe_known[i - 1];
      pipe_reset[i] = pipe_reset[i - 1];
      pipe_tone[i] = pipe_tone[i - 1];
      pipe_index[i] = pipe_index[i - 1];
      pipe_word[i] = pipe_word[i - 1];
    end

    // Words in flight when reset arrives may be flushed or finish, so they are not judged.
    if (reset) begin
      for (int i = 1; i < LATENCY; i++)
        if (!pipe_reset[i])
          pipe_known[i] = 1'b0;
      value = '0;
    end else begin
      expected_word(word, tile_index, value);
    end

    pipe_value[0] = value;
    pipe_known[0] = 1'b1;
    pipe_reset[0] = reset;
    pipe_tone[0] = !reset && !word.mute && word.phase_reset && word.freq == TONE_FREQ
                   && word.rate == '0 && word.amp == 16'h7FFF;
    pipe_index[0] = tile_index;
    pipe_word[0] = word;
  endtask

  task automatic report_mismatch();
    bc_word_t word;
    int       first;
    string    kind;

    word = pipe_word[LATENCY - 1];
    first = 4 * int'(pipe_index[LATENCY - 1]);
    kind = pipe_reset[LATENCY - 1] ? ", captured in reset" : "";
    $display("mismatch in cycle %0d, test %s, tile %0d: P=%h F=%h R=%h A=%h mute=%b phase_reset=%b%s",
             cycles, test_name, pipe_index[LATENCY - 1], word.phase, word.freq, word.rate, word.amp,
             word.mute, word.phase_reset, kind);
    for (int j = 0; j < 4; j++)
      $display("  lane %0d (k=%0d): expected %0d, got %0d", j, first + j,
               $signed(pipe_value[LATENCY - 1][16 * j +: 16]), $signed(sample[16 * j +: 16]));
  endtask

  // A phase-reset tone gives 32767*sin(2*pi*k/64) within the table's error, and k = 16 is exactly 32767.
  task automatic check_tone();
    int  k;
    real wanted;
    real got;

    for (int j = 0; j < 4; j++) begin
      k = 4 * int'(pipe_index[LATENCY - 1]) + j;
      wanted = 32767.0 * $sin(2.0 * 3.14159265358979 * k / 64.0);
      got = real'($signed(sample[16 * j +: 16]));
      if (got - wanted > 1.25 || wanted - got > 1.25) begin
        $display("tone sample k=%0d is %0.0f, %0.2f wanted", k, got, wanted);
        errors++;
      end
      if (k == 16) begin
        known_answers++;
        if (got != 32767.0) begin
          $display("tone sample k=16 is %0.0f, not 32767", got);
          errors++;
        end
      end
    end
    tone_checks++;
  endtask

  task automatic check_output();
    if (!pipe_known[LATENCY - 1])
      return;
    checked_cycles++;
    if (pipe_reset[LATENCY - 1])
      reset_zero_checks++;
    for (int j = 0; j < 4; j++)
      nonzero_samples += int'(sample[16 * j +: 16] != 16'h0);

    if (sample !== pipe_value[LATENCY - 1]) begin
      errors++;
      report_mismatch();
    end else if (pipe_tone[LATENCY - 1]) begin
      check_tone();
    end

    if (errors >= MAX_ERRORS)
      $fatal(1, "BENCH FAIL %0d errors by cycle %0d", errors, cycles);
  endtask

  // DRIVER
  task automatic clock_word(input bc_word_t word, input logic reset);
    bc_phase = word.phase;
    bc_freq = word.freq;
    bc_rate = word.rate;
    bc_amp = word.amp;
    bc_mute = word.mute;
    bc_phase_reset = word.phase_reset;
    bc_enable = word.enable;
    rst_n = !reset;

    // Outputs may change only at the rising edge.
    @(negedge clk);
    #(settle_ns);
    if (pipe_known[LATENCY - 1] && sample !== sample_at_edge) begin
      $display("sample changed from %h to %h in the low phase of cycle %0d", sample_at_edge, sample, cycles);
      errors++;
    end

    @(posedge clk);
    #(settle_ns);
    cycles++;

    // With scan_en at 1 a netlist shifts its chains instead of capturing, so
    // only the movement of the output is judged and the pipeline is written off.
    if (scan_en) begin
      shift_edges++;
      if (sample === sample_at_edge) begin
        $display("sample held at %h with scan_en at 1 in cycle %0d", sample, cycles);
        errors++;
      end
      sample_at_edge = sample;
      clear_pipe();
      return;
    end
    sample_at_edge = sample;

    if (word.enable || reset || test_mode) begin
      if (test_mode && !word.enable && !reset && pipe_known[LATENCY - 1])
        test_mode_captures++;
      advance_pipe(word, reset);
    end
    check_output();
  endtask

  // WORD SOURCES
  function automatic logic [47:0] random48();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[47:0];
  endfunction

  // Uniform magnitude below 2^bits, either sign.
  function automatic logic [47:0] random_signed(input int bits);
    logic [47:0] magnitude;
    magnitude = random48() & ((48'h1 << bits) - 48'h1);
    return $urandom_range(1) ? -magnitude : magnitude;
  endfunction

  function automatic bc_word_t idle_word();
    bc_word_t word;
    word = '0;
    word.mute = 1'b1;
    word.enable = 1'b1;
    return word;
  endfunction

  function automatic bc_word_t random_word();
    bc_word_t word;
    word.phase = random48();
    word.freq = random48();
    word.rate = random48();
    word.amp = 16'($urandom);
    word.mute = $urandom_range(15) == 0;
    word.phase_reset = $urandom_range(15) == 0;
    word.enable = 1'b1;
    return word;
  endfunction

  function automatic bc_word_t garbage_word();
    bc_word_t word;
    word = random_word();
    word.mute = 1'($urandom);
    word.phase_reset = 1'($urandom);
    word.enable = 1'($urandom);
    return word;
  endfunction

  // Chirp as the accumulators give it: P' = P + 64F + 2016R, F' = F + 64R.
  logic [47:0] chirp_phase;
  logic [47:0] chirp_freq;
  logic [47:0] chirp_rate;
  logic [15:0] chirp_amp;
  int          chirp_left;

  task automatic new_profile();
    chirp_freq = random48() >> (1 + $urandom_range(8));
    chirp_rate = random_signed(16 + $urandom_range(20));
    chirp_amp = 16'h2000 + 16'($urandom_range(16'h5FFF));
    if ($urandom_range(1))
      chirp_phase = {32'($urandom), 16'h0000};
    chirp_left = 8 + $urandom_range(40);
  endtask

  task automatic next_segment();
    case ($urandom_range(3))
      0: chirp_rate = -chirp_rate;
      1: chirp_rate = '0;
      2: chirp_rate = random_signed(16 + $urandom_range(20));
      default: new_profile();
    endcase
    chirp_left = 4 + $urandom_range(40);
  endtask

  task automatic chirp_word(input logic mute, input logic phase_reset, output bc_word_t word);
    logic [47:0] start;

    if (chirp_left <= 0)
      next_segment();
    chirp_left--;

    word.phase = chirp_phase;
    word.freq = chirp_freq;
    word.rate = chirp_rate;
    word.amp = chirp_amp;
    word.mute = mute;
    word.phase_reset = phase_reset;
    word.enable = 1'b1;

    start = phase_reset ? 48'h0 : chirp_phase;
    chirp_phase = start + (chirp_freq << 6) + 48'd2016 * chirp_rate;
    chirp_freq = chirp_freq + (chirp_rate << 6);
  endtask

  function automatic logic [47:0] pick48(input logic [47:0] choices [8]);
    return choices[$urandom_range(7)];
  endfunction

  // Fields at the edges of their ranges, phases near the quarter boundaries.
  function automatic bc_word_t extreme_word();
    bc_word_t    word;
    logic [47:0] quarter;
    logic [47:0] offsets [8];
    logic [47:0] freqs [8];
    logic [47:0] rates [8];
    logic [15:0] amps [10];
    logic [47:0] peaks [4];

    offsets = '{48'h0, 48'h1, -48'h1, 48'h1000_0000, -48'h1000_0000, 48'h0FFF_FFFF, -48'h1000_0001,
                random_signed(30)};
    freqs = '{48'h0, 48'h1, -48'h1, 48'h8000_0000_0000, 48'h7FFF_FFFF_FFFF, -48'h1000_0000,
              48'h4000_0000_0000, random_signed(20 + $urandom_range(27))};
    rates = '{48'h0, 48'h1, -48'h1, 48'h8000_0000_0000, 48'h7FFF_FFFF_FFFF, -48'h10_0000,
              random_signed(8 + $urandom_range(39)), random_signed(4 + $urandom_range(20))};
    amps = '{16'h7FFF, 16'h8000, 16'h8001, 16'hFFFF, 16'h0001, 16'h0000, 16'h4000, 16'hC000,
             16'h2000, 16'($urandom)};

    peaks = '{48'hC000_0000_0000, 48'hBFFF_F000_0000, 48'h4000_0000_0000, 48'h3FFF_F000_0000};
    quarter = {2'($urandom_range(3)), 46'h0};
    word.mute = 1'b0;
    word.phase_reset = 1'b0;
    word.enable = 1'b1;
    word.amp = amps[$urandom_range(9)];

    case ($urandom_range(3))
      // Peaks with a slow tone, so every lane is close to full scale.
      0: begin
        word.phase = peaks[$urandom_range(3)] + 48'($urandom_range(16'hFFFF));
        word.freq = random_signed($urandom_range(16));
        word.rate = $urandom_range(1) ? 48'h0 : random_signed($urandom_range(6));
        word.amp = $urandom_range(1) ? 16'h8000 : amps[$urandom_range(9)];
      end
      // With A = +-2^14 one sample in eight is a rounding tie.
      1: begin
        word.phase = random48();
        word.freq = random48();
        word.rate = random48();
        word.amp = $urandom_range(1) ? 16'h4000 : 16'hC000;
      end
      default: begin
        word.phase = quarter + pick48(offsets);
        word.freq = pick48(freqs);
        word.rate = pick48(rates);
      end
    endcase
    return word;
  endfunction

  // Sample k of a word with P = 0, stepped serially.
  function automatic logic [47:0] lane_offset(input logic [47:0] freq, input logic [47:0] rate, input int k);
    logic [47:0] phase;
    logic [47:0] step;
    phase = '0;
    step = freq;
    for (int i = 0; i < k; i++) begin
      phase = phase + step;
      step = step + rate;
    end
    return phase;
  endfunction

  // One lane just above or below a step of phase[47:28] where the rounded sample changes, so
  // that a carry lost or gained anywhere in the lane's sums changes the output.
  function automatic bc_word_t boundary_word(input logic [3:0] index);
    bc_word_t    word;
    logic [19:0] ph;
    logic [47:0] target;
    logic        saturated;
    logic        tie;
    int          lane;

    word = random_word();
    word.mute = 1'b0;
    word.phase_reset = 1'b0;
    word.amp = $urandom_range(1) ? 16'h7FFF : 16'h8001;
    ph = 20'($urandom);
    for (int tries = 0; tries < 64; tries++) begin
      if (lane_sample({ph, 28'h0}, word.amp, saturated, tie) != lane_sample({ph - 20'd1, 28'h0}, word.amp, saturated, tie))
        break;
      ph = 20'($urandom);
    end
    lane = $urandom_range(3);
    target = {ph, 28'h0};
    target = $urandom_range(1) ? target + 48'($urandom_range(1023)) : target - 48'd1 - 48'($urandom_range(1023));
    word.phase = target - lane_offset(word.freq, word.rate, 4 * int'(index) + lane);
    return word;
  endfunction

  // RESET
  task automatic reset_tile(input int length, input logic [3:0] index, input logic garbage);
    tile_index = index;
    for (int c = 0; c < length; c++)
      clock_word(garbage ? garbage_word() : idle_word(), 1'b1);
  endtask

  // TESTS
  task automatic test_workload();
    bc_word_t word;

    chirp_phase = '0;
    for (int n = 0; n < 16; n++) begin
      reset_tile(12 + $urandom_range(3), 4'(n), 1'b0);
      new_profile();
      for (int c = 0; c < 130; c++) begin
        chirp_word(c < 2, c == 2 && $urandom_range(1), word);
        clock_word(word, 1'b0);
      end
    end
  endtask

  task automatic test_random();
    int order [16];
    int other;
    int swap;

    for (int n = 0; n < 16; n++)
      order[n] = n;
    for (int n = 15; n > 0; n--) begin
      other = $urandom_range(n);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    for (int n = 0; n < 16; n++) begin
      reset_tile(12 + $urandom_range(3), 4'(order[n]), 1'b0);
      repeat (100) clock_word(random_word(), 1'b0);
    end
  endtask

  task automatic test_extremes();
    for (int n = 0; n < 16; n++) begin
      reset_tile(12, 4'(n), 1'b0);
      repeat (110) clock_word($urandom_range(2) == 0 ? boundary_word(tile_index) : extreme_word(), 1'b0);
    end
  endtask

  function automatic logic pattern_bit(input int mode, input int c, input logic previous);
    case (mode)
      0: return c[0];
      1: return 1'($urandom);
      2: return $urandom_range(3) == 0 ? !previous : previous;
      default: return c % 5 == 0;
    endcase
  endfunction

  task automatic test_mute();
    bc_word_t word;
    int       mute_mode;
    int       reset_mode;
    logic     mute;
    logic     phase_reset;

    chirp_phase = '0;
    for (int n = 0; n < 16; n++) begin
      reset_tile(12 + $urandom_range(3), 4'(n), 1'b0);

      new_profile();
      mute_mode = $urandom_range(3);
      reset_mode = $urandom_range(3);
      mute = 1'b0;
      phase_reset = 1'b0;
      for (int c = 0; c < 40; c++) begin
        mute = pattern_bit(mute_mode, c, mute);
        phase_reset = pattern_bit(reset_mode, c + 1, phase_reset);
        chirp_word(mute, phase_reset, word);
        clock_word(word, 1'b0);
      end

      // Tone at F = 2^42. Phase-reset cycles carry an unrelated P, which must be ignored.
      for (int c = 0; c < 30; c++) begin
        word.freq = TONE_FREQ;
        word.rate = '0;
        word.amp = 16'h7FFF;
        word.phase_reset = c % 3 == 0 || $urandom_range(3) == 0;
        word.phase = word.phase_reset ? random48() : '0;
        word.mute = c > 20 && $urandom_range(2) == 0;
        word.enable = 1'b1;
        clock_word(word, 1'b0);
      end
    end
  endtask

  task automatic test_enable();
    bc_word_t word;
    int       gap;
    int       lengths [6];

    lengths = '{1, 2, 11, 12, 13, 20};
    chirp_phase = '0;
    for (int n = 0; n < 10; n++) begin
      reset_tile(12 + $urandom_range(3), 4'($urandom_range(15)), 1'b0);
      new_profile();

      // First cycle after reset without enable.
      if (n % 2 == 1)
        repeat (1 + $urandom_range(3)) begin
          word = garbage_word();
          word.enable = 1'b0;
          clock_word(word, 1'b0);
        end

      for (int c = 0; c < 60; c++) begin
        chirp_word($urandom_range(15) == 0, $urandom_range(15) == 0, word);
        clock_word(word, 1'b0);

        // Stopped cycles carry unrelated data.
        case ($urandom_range(5))
          0: gap = 1;
          1: gap = lengths[$urandom_range(5)];
          default: gap = 0;
        endcase
        repeat (gap) begin
          word = garbage_word();
          word.enable = 1'b0;
          clock_word(word, 1'b0);
        end
      end

      // Controller stop: mute, drain, stop, restart.
      repeat (16) begin
        chirp_word(1'b1, 1'b0, word);
        clock_word(word, 1'b0);
      end
      repeat (5 + $urandom_range(10)) begin
        word = garbage_word();
        word.enable = 1'b0;
        clock_word(word, 1'b0);
      end
      for (int c = 0; c < 20; c++) begin
        chirp_word(1'b0, 1'b0, word);
        word.enable = c % 2 == 0 || c > 10;
        clock_word(word, 1'b0);
      end
    end
  endtask

  task automatic test_reset();
    bc_word_t word;
    int       lengths [6];
    int       traffic;

    lengths = '{12, 12, 13, 16, 20, 40};
    chirp_phase = '0;
    for (int n = 0; n < 16; n++) begin
      traffic = 20 + $urandom_range(40);
      new_profile();
      for (int c = 0; c < traffic; c++) begin
        if (n % 2 == 0)
          word = random_word();
        else
          chirp_word($urandom_range(7) == 0, $urandom_range(7) == 0, word);
        word.enable = $urandom_range(7) != 0;
        clock_word(word, 1'b0);
      end

      // Reset into a stopped pipeline: the gate must open for reset alone.
      if (n % 4 == 1)
        repeat (3) begin
          word = garbage_word();
          word.enable = 1'b0;
          clock_word(word, 1'b0);
        end

      reset_tile(lengths[$urandom_range(5)], 4'($urandom_range(15)), 1'b1);

      // Back to back, with one working cycle between.
      if (n % 4 == 3) begin
        clock_word(random_word(), 1'b0);
        reset_tile(12, tile_index, 1'b1);
      end
    end
    repeat (20) clock_word(random_word(), 1'b0);
  endtask

  task automatic test_test_mode();
    bc_word_t word;

    chirp_phase = '0;
    for (int n = 0; n < 8; n++) begin
      reset_tile(12 + $urandom_range(3), 4'($urandom_range(15)), 1'b0);
      new_profile();

      // Test mode holds the gate open through stopped cycles.
      test_mode = 1'b1;
      for (int c = 0; c < 80; c++) begin
        chirp_word($urandom_range(15) == 0, $urandom_range(15) == 0, word);
        if ($urandom_range(1)) begin
          if ($urandom_range(1))
            word = garbage_word();
          word.enable = 1'b0;
        end
        clock_word(word, 1'b0);
      end
      test_mode = 1'b0;

      repeat (3) begin
        word = garbage_word();
        word.enable = 1'b0;
        clock_word(word, 1'b0);
      end

      // Unmuted random words, so that every output word differs from the last.
      repeat (LATENCY) begin
        word = random_word();
        word.mute = 1'b0;
        clock_word(word, 1'b0);
      end

      // Scan enable alone, stopped, just before the next reset.
      scan_en = 1'b1;
      repeat (1 + $urandom_range(2)) begin
        scan_in = 4'($urandom);
        word = garbage_word();
        word.enable = 1'b0;
        clock_word(word, 1'b0);
      end
      scan_en = 1'b0;
      scan_in = '0;
    end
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
    chirp_phase = '0;
    chirp_freq = '0;
    chirp_rate = '0;
    chirp_amp = '0;
    chirp_left = 0;
    cycles = 0;
    checked_cycles = 0;
    nonzero_samples = 0;
    errors = 0;
    reset_zero_checks = 0;
    tone_checks = 0;
    known_answers = 0;
    saturations = 0;
    negative_full_scale = 0;
    ties_up = 0;
    ties_down = 0;
    test_mode_captures = 0;
    shift_edges = 0;
    clear_pipe();

    period_ns = 1.0;
    seed = 1;
    test_name = "random";
    missing = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    settle_ns = period_ns / 10.0;
    void'($urandom(seed));
    load_table();

    fork
      forever #(period_ns / 2.0) clk = !clk;
    join_none

    // Watchdog
    fork
      begin
        #(period_ns * 20000.0);
        $fatal(1, "BENCH FAIL watchdog after %0d cycles", cycles);
      end
    join_none

    // Random start state; the first reset is judged from its 12th edge.
    @(posedge clk);
    #(settle_ns);
    sample_at_edge = sample;
    reset_tile(12, 4'($urandom_range(15)), 1'b1);

    case (test_name)
      "workload":  test_workload();
      "random":    test_random();
      "extremes":  test_extremes();
      "mute":      test_mute();
      "enable":    test_enable();
      "reset":     test_reset();
      "test_mode": test_test_mode();
      default: $fatal(1, "BENCH FAIL unknown test %s", test_name);
    endcase

    // Drain the last words.
    repeat (LATENCY) clock_word(idle_word(), 1'b0);

    $display("FIGURE cycles %0d", cycles);
    $display("checked %0d cycles, %0d nonzero samples, %0d reset zeros, %0d tone words (%0d at k=16)",
             checked_cycles, nonzero_samples, reset_zero_checks, tone_checks, known_answers);
    $display("saturated %0d, at -32768 %0d, ties rounded up %0d positive and %0d negative",
             saturations, negative_full_scale, ties_up, ties_down);
    $display("captured %0d stopped words in test mode, %0d edges with scan_en", test_mode_captures, shift_edges);

    // Each run must have exercised what it is named for.
    if (checked_cycles < cycles * 3 / 4)
      missing = {missing, " checked cycles"};
    if (nonzero_samples < checked_cycles)
      missing = {missing, " nonzero samples"};
    if (reset_zero_checks == 0)
      missing = {missing, " zeros after reset"};
    if (test_name == "extremes" && (saturations == 0 || negative_full_scale == 0))
      missing = {missing, " full scale"};
    if (test_name == "extremes" && (ties_up == 0 || ties_down == 0))
      missing = {missing, " rounding ties"};
    if (test_name == "mute" && (tone_checks < 16 || known_answers == 0))
      missing = {missing, " phase-reset tones"};
    if (test_name == "test_mode" && (test_mode_captures < 100 || shift_edges < 8))
      missing = {missing, " test-mode captures and shift edges"};

    if (errors > 0)
      $fatal(1, "BENCH FAIL %0d errors", errors);
    if (missing != "")
      $fatal(1, "BENCH FAIL not exercised:%s", missing);
    $display("BENCH PASS");
    $finish;
  end

endmodule

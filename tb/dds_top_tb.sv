module dds_top_tb;

  import sine_pkg::*;

  // TYPES

  typedef struct packed {
    logic [47:0] start_freq;
    logic [47:0] rate;
    logic [23:0] ramp_len;
    logic [23:0] dwell;
    logic [15:0] amplitude;
    logic [31:0] phase_offset;
    logic [7:0]  mode;
  } profile_t;

  // accumulator word as broadcast
  typedef struct packed {
    logic [47:0] phase;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [15:0] amp;
    logic        mute;
    logic        phase_reset;
  } word_t;

  localparam int EVENT_SLOTS = 6;
  localparam int OUTPUT_DELAY = 14;     // accumulator edge to sample edge

  // One possible state of the core. Register and command effects whose
  // exact cycle is open fork the scoreboard into several of these.
  typedef struct packed {
    profile_t [7:0]         bank;
    logic                   armed;
    logic [2:0]             arm_profile;
    logic                   cmd_arm_wait;
    logic [2:0]             cmd_arm_profile;
    logic                   reg_arm_wait;
    logic [2:0]             reg_arm_profile;
    logic                   switch_wait;
    logic [2:0]             switch_profile;
    logic                   running;
    logic [2:0]             profile;
    logic [47:0]            work_rate;
    logic [23:0]            work_len;
    logic [23:0]            work_dwell;
    logic [7:0]             work_mode;
    logic [15:0]            work_amp;
    logic [2:0]             segment;
    logic [23:0]            count;
    logic                   sync_en;
    logic [EVENT_SLOTS-1:0] applied;
    word_t [OUTPUT_DELAY:0] history;    // history[0] is the newest
  } state_t;

  typedef enum logic [1:0] {
    EV_CMD_COMMIT,
    EV_REG_COMMIT,
    EV_REG_ARM,
    EV_REG_CTRL
  } event_kind_t;

  typedef struct packed {
    logic        active;
    event_kind_t kind;
    logic        optional;              // may never happen (register port reset)
    longint      lo;
    longint      hi;
    logic [2:0]  index;
    logic        arm;
    profile_t    profile;
    logic [31:0] value;
  } event_t;

  typedef struct packed {
    logic [31:0] data;
    logic        sop;
    logic        eop;
    logic        sync;
    logic [15:0] bsn;
    logic        commit;                // last word of a well-formed packet
    logic        malformed;             // last word of a dropped packet
    logic [2:0]  index;
    profile_t    profile;
    logic [7:0]  gap;                   // idle cycles before this word
    int          trigger_after;         // trigger sampled this many edges after the word, or -1
  } cmd_word_t;

  typedef enum {
    PACKET_GOOD,
    PACKET_BAD_OPCODE,
    PACKET_EARLY_EOP,
    PACKET_LATE_EOP,
    PACKET_CUT_BY_SOP,
    PACKET_STRAY_WORD
  } packet_kind_t;

  typedef struct packed {
    logic [2:0]  index;
    profile_t    profile;
    logic        sync;
    logic [15:0] bsn;
    logic [2:0]  kind;
    logic [7:0]  gap;
    logic [3:0]  trigger_word;          // word that carries a trigger, 15 for none
    logic [3:0]  trigger_after;
  } packet_t;

  typedef struct {
    longint lo;
    longint hi;
    logic   closed;
  } gate_window_t;

  // MODE BITS AND SEGMENTS

  localparam logic [7:0] TRI     = 8'h01;
  localparam logic [7:0] RESTART = 8'h10;
  localparam logic [7:0] HOLD    = 8'h20;

  localparam logic [2:0] SEG_UP         = 3'd0;
  localparam logic [2:0] SEG_DWELL      = 3'd1;
  localparam logic [2:0] SEG_DOWN       = 3'd2;
  localparam logic [2:0] SEG_DWELL_BACK = 3'd3;
  localparam logic [2:0] SEG_FLAT       = 3'd4;
  localparam logic [2:0] SEG_TAIL       = 3'd5;

  // REGISTER MAP

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ARM    = 8'h0C;
  localparam logic [7:0] ADDR_COMMIT = 8'h10;
  localparam logic [7:0] ADDR_BSN    = 8'h14;
  localparam logic [7:0] ADDR_STAGE0 = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5944_4453;
  localparam logic [31:0] CTRL_ENABLE  = 32'h1;
  localparam logic [31:0] CTRL_MUTE    = 32'h2;
  localparam logic [31:0] CTRL_SYNC_EN = 32'h4;

  // CLOCKS

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real  clk_period = 1.0;
  real  reg_period = 5.0;
  real  reg_phase = 0.3;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase)) reg_phase = 0.3;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // DESIGN

  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          cmd_valid = 1'b0;
  logic [31:0]   cmd_data = '0;
  logic          cmd_sop = 1'b0;
  logic          cmd_eop = 1'b0;
  logic          cmd_sync = 1'b0;
  logic [15:0]   cmd_bsn = '0;
  logic          cmd_ready;
  logic          trig_in = 1'b0;
  logic          sync_in = 1'b0;
  logic [1023:0] sample;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [72:0]   scan_in = '0;
  logic [72:0]   scan_out;

  dds_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_sop   (cmd_sop),
    .cmd_eop   (cmd_eop),
    .cmd_sync  (cmd_sync),
    .cmd_bsn   (cmd_bsn),
    .cmd_ready (cmd_ready),
    .trig_in   (trig_in),
    .sync_in   (sync_in),
    .sample    (sample),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // BENCH STATE

  string  test_name = "workload";
  longint cycle = 0;                    // clk rising edges so far
  logic   verbose = 1'b0;
  logic   quiet_lines = 1'b0;           // no noise on lines that cmd_valid qualifies
  int     lane_count = 64;              // a variable, so the simulator keeps sample loops rolled

  state_t candidates[$];
  event_t events [EVENT_SLOTS];
  int     most_candidates = 1;

  logic [VALUE_W+SLOPE_W-1:0] sine_table [0:(1<<DEPTH_LOG2)-1];

  // trigger and sync events, bit 0 newest
  logic [3:0] trig_events = '0;
  logic [3:0] sync_events = '0;
  logic       trig_previous = 1'b1;
  logic       sync_previous = 1'b1;

  // resets as driven
  longint core_fall = -1000;
  longint core_rise = -1000;
  longint core_clear_at = -1;           // edge where the scoreboard takes the core reset
  logic   core_hold = 1'b1;             // core in reset, inputs give no event
  logic   judging = 1'b0;
  int     reg_edges_in_core_reset = 0;
  int     reg_edges_in_reg_reset = 0;
  int     reg_edges_since_reg_reset = 0;

  // output gate for mute, enable and reset
  gate_window_t gate_windows[$];
  logic   gate_closed = 1'b0;
  logic   gate_switched = 1'b0;
  longint last_gate_switch = -1;

  // register side model
  logic [31:0] stage_model [7];
  logic [2:0]  ctrl_model = 3'b001;
  longint      ctrl_changed = 0;
  logic        reg_busy = 1'b0;
  int          reg_hold_cycles = 0;     // reg_clk cycles that reg_req stays high after reg_ack is seen

  // command side model
  packet_t   cmd_packets[$];
  cmd_word_t cmd_queue[$];
  logic      cmd_ready_previous = 1'b0;
  int        cmd_gap_count = 0;
  longint    last_cmd_edge = 0;
  longint    last_eop_edge = 0;
  longint    word_edges[$];             // transfer edge of every word sent
  longint    ready_rose = 0;            // last edge after which cmd_ready went high
  logic      bsn_started = 1'b0;
  logic      bsn_known = 1'b1;
  logic [15:0] bsn_next = '0;
  logic      bsn_error_model = 1'b0;
  logic      bsn_error_unknown = 1'b0;
  logic      frame_error_model = 1'b0;
  int        commit_first = 1;          // edges after the eop word's negedge where its commit may act
  int        commit_last = 6;

  // scoreboard status per edge, {running, profile, armed, arm_profile}
  logic [7:0] status_ring [0:255][0:7];
  int         status_count [0:255];

  // planned trig_in and sync_in per edge
  logic [1:0] pulse_plan [longint];

  // figures
  longint live_cycles = 0;
  longint judged_cycles = 0;
  longint judged_live = 0;
  longint window_cycles = 0;
  logic   counting = 1'b0;
  int     worst_latency = -1;

  // expected words of recent cycles
  word_t         cache_key [4];
  logic [1023:0] cache_value [4];
  logic          cache_valid [4];
  int            cache_next = 0;

  // FAILURE

  task automatic fail(input string message);
    $display("ERROR edge %0d (%0t): %s", cycle, $time, message);
    $display("BENCH FAIL %s", test_name);
    $error("%s", message);
    $finish;
  endtask

  // SINE AND SAMPLES

  function automatic logic [15:0] sine_sample(logic [47:0] phase, logic [15:0] amplitude);
    logic [19:0] top;
    logic [17:0] folded;
    logic [VALUE_W+SLOPE_W-1:0] entry;
    longint value;
    longint slope;
    longint fraction;
    longint magnitude;
    longint product;
    longint rounded;
    top = phase[47:28];
    folded = top[18] ? ~top[17:0] : top[17:0];
    entry = sine_table[folded >> FRAC_W];
    value = longint'(entry >> SLOPE_W);
    slope = longint'(entry & ((1 << SLOPE_W) - 1));
    fraction = longint'(folded & ((1 << FRAC_W) - 1));
    magnitude = value + ((slope * fraction + (longint'(1) << (FRAC_W - 1))) >> FRAC_W);
    if (top[19]) magnitude = -magnitude;
    product = longint'($signed(amplitude)) * magnitude;
    rounded = (product + 65536) >>> 17;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  // Sample k of the cycle is the serial recurrence stepped k times from P.
  function automatic logic [1023:0] word_samples(word_t w);
    logic [1023:0] result;
    logic [47:0] phase;
    logic [47:0] freq;
    result = '0;
    if (w.mute) return result;
    phase = w.phase_reset ? 48'h0 : w.phase;
    freq = w.freq;
    for (int k = 0; k < lane_count; k++) begin
      result[16*k +: 16] = sine_sample(phase, w.amp);
      phase = phase + freq;
      freq = freq + w.rate;
    end
    return result;
  endfunction

  function automatic logic [1023:0] expected_samples(word_t w);
    logic [1023:0] result;
    for (int i = 0; i < 4; i++) begin
      if (cache_valid[i] && cache_key[i] == w) return cache_value[i];
    end
    result = word_samples(w);
    cache_key[cache_next] = w;
    cache_value[cache_next] = result;
    cache_valid[cache_next] = 1'b1;
    cache_next = (cache_next + 1) % 4;
    return result;
  endfunction

  function automatic logic signed [15:0] lane(logic [1023:0] word, int k);
    return $signed(word[16*k +: 16]);
  endfunction

  // RAMP CONTROLLER MODEL

  function automatic void first_segment(inout state_t s);
    if (s.work_len != 0) begin
      s.segment = SEG_UP;
      s.count = s.work_len;
    end else if (s.work_dwell != 0) begin
      s.segment = SEG_DWELL;
      s.count = s.work_dwell;
    end else if (s.work_mode[0] || s.work_mode[5]) begin
      s.segment = SEG_FLAT;
      s.count = 0;
    end else begin
      s.segment = SEG_TAIL;
      s.count = 1;
    end
  endfunction

  // Moves to the next segment of non-zero length. Returns 1 where a one-shot
  // profile without HOLD has ended and hands over to NEXT.
  function automatic logic next_segment(inout state_t s);
    logic triangular;
    logic finished;
    triangular = s.work_mode[0];
    finished = 1'b0;
    case (s.segment)
      SEG_UP: begin
        if (s.work_dwell != 0) begin
          s.segment = SEG_DWELL;
          s.count = s.work_dwell;
        end else if (triangular) begin
          s.segment = SEG_DOWN;
          s.count = s.work_len;
        end else begin
          finished = 1'b1;
        end
      end
      SEG_DWELL: begin
        if (!triangular) begin
          finished = 1'b1;
        end else if (s.work_len != 0) begin
          s.segment = SEG_DOWN;
          s.count = s.work_len;
        end else begin
          s.segment = SEG_DWELL_BACK;
          s.count = s.work_dwell;
        end
      end
      SEG_DOWN: begin
        if (s.work_dwell != 0) begin
          s.segment = SEG_DWELL_BACK;
          s.count = s.work_dwell;
        end else begin
          s.segment = SEG_UP;
          s.count = s.work_len;
        end
      end
      SEG_DWELL_BACK: begin
        if (s.work_len != 0) begin
          s.segment = SEG_UP;
          s.count = s.work_len;
        end else begin
          s.segment = SEG_DWELL;
          s.count = s.work_dwell;
        end
      end
      default: finished = 1'b1;
    endcase
    if (finished && s.work_mode[5]) begin
      s.segment = SEG_FLAT;
      s.count = 0;
      finished = 1'b0;
    end
    return finished;
  endfunction

  function automatic void start_profile(inout state_t s, input logic [2:0] index, inout word_t w);
    profile_t p;
    p = s.bank[index];
    s.running = 1'b1;
    s.profile = index;
    s.work_rate = p.rate;
    s.work_len = p.ramp_len;
    s.work_dwell = p.dwell;
    s.work_mode = p.mode;
    s.work_amp = p.amplitude;
    first_segment(s);
    w.freq = p.start_freq;
    if (p.mode[4]) w.phase = {p.phase_offset, 16'h0000};
  endfunction

  function automatic logic [47:0] segment_rate(state_t s);
    if (!s.running) return 48'h0;
    if (s.segment == SEG_UP) return s.work_rate;
    if (s.segment == SEG_DOWN) return -s.work_rate;
    return 48'h0;
  endfunction

  // One core edge. The trigger event was sampled two edges ago and the
  // sync event three edges ago.
  function automatic state_t step_state(state_t c, logic trig_event, logic sync_event);
    state_t n;
    word_t  w;
    word_t  next;
    logic   loaded;
    logic   restart;
    n = c;
    w = c.history[0];
    loaded = 1'b0;
    restart = 1'b0;

    // serial phase and frequency
    next = '0;
    next.phase = w.phase_reset ? 48'h0 : w.phase;
    next.freq = w.freq;
    for (int k = 0; k < lane_count; k++) begin
      next.phase = next.phase + next.freq;
      next.freq = next.freq + w.rate;
    end

    // switches and segments
    if (c.switch_wait) begin
      start_profile(n, c.switch_profile, next);
      loaded = 1'b1;
    end else if (c.running && c.segment != SEG_FLAT) begin
      if (c.count > 1) begin
        n.count = c.count - 1;
      end else if (next_segment(n)) begin
        start_profile(n, c.work_mode[3:1], next);
        loaded = 1'b1;
      end
    end
    restart = loaded && n.work_mode[4];
    next.rate = segment_rate(n);
    next.amp = n.work_amp;
    next.mute = !n.running;
    next.phase_reset = sync_event && c.sync_en && !restart;

    // trigger decision and arming
    n.switch_wait = trig_event && c.armed;
    n.switch_profile = c.arm_profile;
    if (n.switch_wait) n.armed = 1'b0;
    if (c.cmd_arm_wait) begin
      n.armed = 1'b1;
      n.arm_profile = c.cmd_arm_profile;
    end
    if (c.reg_arm_wait) begin
      n.armed = 1'b1;
      n.arm_profile = c.reg_arm_profile;
    end
    n.cmd_arm_wait = 1'b0;
    n.reg_arm_wait = 1'b0;

    n.history = {c.history[OUTPUT_DELAY-1:0], next};
    return n;
  endfunction

  function automatic state_t reset_state(state_t c);
    state_t n;
    word_t  idle;
    n = '0;
    idle = '0;
    idle.mute = 1'b1;
    n.history = {c.history[OUTPUT_DELAY-1:0], idle};
    return n;
  endfunction

  function automatic void apply_event(inout state_t s, input int slot);
    event_t e;
    e = events[slot];
    s.applied[slot] = 1'b1;
    case (e.kind)
      EV_CMD_COMMIT: begin
        s.bank[e.index] = e.profile;
        if (e.arm) begin
          s.cmd_arm_wait = 1'b1;
          s.cmd_arm_profile = e.index;
        end
      end
      EV_REG_COMMIT: begin
        s.bank[e.index] = e.profile;
        if (e.arm) begin
          s.reg_arm_wait = 1'b1;
          s.reg_arm_profile = e.index;
        end
      end
      EV_REG_ARM: begin
        s.armed = e.value[8];
        s.arm_profile = e.value[2:0];
      end
      default: s.sync_en = e.value[2];
    endcase
  endfunction

  // SCOREBOARD BOOKKEEPING

  function automatic void add_unique(ref state_t list[$], input state_t s);
    foreach (list[i]) begin
      if (list[i] == s) return;
    end
    list.push_back(s);
  endfunction

  function automatic int open_event(event_kind_t kind, longint lo, longint hi, logic [2:0] index,
                                    logic arm, profile_t profile, logic [31:0] value);
    for (int slot = 0; slot < EVENT_SLOTS; slot++) begin
      if (!events[slot].active) begin
        events[slot] = '0;
        events[slot].active = 1'b1;
        events[slot].kind = kind;
        events[slot].lo = lo;
        events[slot].hi = hi;
        events[slot].index = index;
        events[slot].arm = arm;
        events[slot].profile = profile;
        events[slot].value = value;
        foreach (candidates[i]) candidates[i].applied[slot] = 1'b0;
        return slot;
      end
    end
    return -1;
  endfunction

  // Candidates that never took a closing event are dropped, unless the
  // event was allowed not to happen.
  task automatic close_event(input int slot);
    state_t kept[$];
    foreach (candidates[i]) begin
      if (candidates[i].applied[slot] || events[slot].optional) begin
        state_t s;
        s = candidates[i];
        s.applied[slot] = 1'b0;
        add_unique(kept, s);
      end
    end
    events[slot].active = 1'b0;
    if (kept.size() == 0) begin
      fail($sformatf("no scoreboard state allows the %s event to have taken effect by edge %0d",
                     events[slot].kind.name(), cycle));
    end
    candidates = kept;
  endtask

  task automatic scoreboard_step();
    state_t next_set[$];
    logic   trig_event;
    logic   sync_event;
    trig_event = trig_events[2];
    sync_event = sync_events[3];

    // Any subset of the open events can take effect at this edge. Command
    // port effects go first.
    foreach (candidates[i]) begin
      state_t base;
      int     open_slots[$];
      base = step_state(candidates[i], trig_event, sync_event);
      for (int pass = 0; pass < 2; pass++) begin
        for (int slot = 0; slot < EVENT_SLOTS; slot++) begin
          if (events[slot].active && !candidates[i].applied[slot] &&
              events[slot].lo <= cycle && cycle <= events[slot].hi &&
              ((events[slot].kind == EV_CMD_COMMIT) == (pass == 0))) begin
            open_slots.push_back(slot);
          end
        end
      end
      for (int mask = 0; mask < (1 << open_slots.size()); mask++) begin
        state_t forked;
        forked = base;
        foreach (open_slots[j]) begin
          if (mask[j]) apply_event(forked, open_slots[j]);
        end
        add_unique(next_set, forked);
      end
    end
    candidates = next_set;

    for (int slot = 0; slot < EVENT_SLOTS; slot++) begin
      if (events[slot].active && events[slot].hi == cycle) close_event(slot);
    end

    if (candidates.size() > most_candidates) most_candidates = candidates.size();
    if (candidates.size() > 256) fail("scoreboard holds more than 256 possible states");
  endtask

  task automatic take_core_reset();
    state_t kept[$];
    foreach (candidates[i]) add_unique(kept, reset_state(candidates[i]));
    candidates = kept;
    // held register accesses are carried out again after the reset
    for (int slot = 0; slot < EVENT_SLOTS; slot++) begin
      if (events[slot].active) begin
        if (events[slot].kind == EV_CMD_COMMIT) begin
          events[slot].active = 1'b0;
        end else begin
          events[slot].lo = 64'sh7fff_ffff_ffff_ffff;
        end
      end
    end
    core_hold = 1'b1;
    ctrl_model = 3'b001;
    ctrl_changed = cycle;
    bsn_started = 1'b0;
    bsn_known = 1'b1;
    bsn_next = '0;
    bsn_error_model = 1'b0;
    bsn_error_unknown = 1'b0;
    frame_error_model = 1'b0;
  endtask

  function automatic void record_status();
    int slot;
    slot = int'(cycle % 256);
    status_count[slot] = 0;
    foreach (candidates[i]) begin
      logic [7:0] status;
      logic       seen;
      status = {candidates[i].running, candidates[i].profile, candidates[i].armed, candidates[i].arm_profile};
      seen = 1'b0;
      for (int j = 0; j < status_count[slot]; j++) seen |= status_ring[slot][j] == status;
      if (!seen && status_count[slot] < 8) begin
        status_ring[slot][status_count[slot]] = status;
        status_count[slot]++;
      end
    end
  endfunction

  // Whether some state in edges lo to hi shows the given status bits.
  function automatic logic status_possible(longint lo, longint hi, logic [7:0] value, logic [7:0] mask);
    if (hi - lo > 250 || lo > hi) return 1'b1;
    for (longint e = lo; e <= hi; e++) begin
      int slot;
      slot = int'(e % 256);
      for (int j = 0; j < status_count[slot]; j++) begin
        if (((status_ring[slot][j] ^ value) & mask) == 0) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CORE EDGE

  always @(posedge clk) begin
    cycle++;

    // An event is a 1 sampled after a 0. An input held high through reset
    // gives none.
    trig_events = {trig_events[2:0], trig_in && !trig_previous};
    sync_events = {sync_events[2:0], sync_in && !sync_previous};
    trig_previous = core_hold ? 1'b1 : trig_in;
    sync_previous = core_hold ? 1'b1 : sync_in;
    if (core_hold) begin
      trig_events[0] = 1'b0;
      sync_events[0] = 1'b0;
    end

    scoreboard_step();
    if (cycle == core_clear_at) take_core_reset();
    if (core_hold && rst_n && cycle >= core_rise + 20) core_hold = 1'b0;
    record_status();
  end

  // OUTPUT CHECK

  task automatic check_samples();
    logic [1023:0] got;
    logic          old_closed;
    logic          new_closed;
    logic          in_window;
    logic          allow_old;
    logic          any_old;
    logic          any_new;
    logic          live;
    state_t        kept[$];
    got = sample;

    // gate windows that have ended settle the gate
    while (gate_windows.size() != 0 && gate_windows[0].hi < cycle) begin
      gate_closed = gate_windows[0].closed;
      gate_switched = 1'b0;
      void'(gate_windows.pop_front());
    end
    in_window = gate_windows.size() != 0 && gate_windows[0].lo <= cycle;
    old_closed = gate_closed;
    new_closed = in_window ? gate_windows[0].closed : gate_closed;
    allow_old = !(in_window && gate_switched);

    any_old = 1'b0;
    any_new = 1'b0;
    live = 1'b0;
    foreach (candidates[i]) begin
      logic [1023:0] expected;
      logic          match_old;
      logic          match_new;
      // A closed gate needs no expected samples. Skipping them keeps long
      // stretches with the tiles stopped cheap.
      expected = '0;
      if ((allow_old && !old_closed) || (in_window && !new_closed))
        expected = expected_samples(candidates[i].history[OUTPUT_DELAY]);
      match_old = allow_old && (old_closed ? got == '0 : got == expected);
      match_new = in_window && (new_closed ? got == '0 : got == expected);
      if (match_old || match_new) begin
        kept.push_back(candidates[i]);
        if (!candidates[i].history[OUTPUT_DELAY].mute &&
            ((match_old && !old_closed) || (match_new && !new_closed))) live = 1'b1;
      end
      any_old |= match_old;
      any_new |= match_new;
    end

    if (kept.size() == 0) begin
      report_mismatch(got, old_closed);
      fail("sample word matches no expected state");
    end
    candidates = kept;
    if (in_window && any_new && !any_old && !gate_switched) begin
      gate_switched = 1'b1;
      last_gate_switch = cycle;
    end

    if (counting) begin
      window_cycles++;
      if (live) live_cycles++;
    end
    judged_cycles++;
    if (live) judged_live++;
  endtask

  task automatic report_mismatch(input logic [1023:0] got, input logic closed);
    logic [1023:0] expected;
    word_t         w;
    int            shown;
    int            wrong;
    w = candidates[0].history[OUTPUT_DELAY];
    expected = closed ? '0 : expected_samples(w);
    wrong = 0;
    for (int k = 0; k < lane_count; k++) wrong += (got[16*k +: 16] != expected[16*k +: 16]) ? 1 : 0;
    $display("  %0d possible states, gate %s, %0d of 64 lanes differ from the first state",
             candidates.size(), closed ? "closed" : "open", wrong);
    $display("  word of edge %0d: P %h F %h R %h A %h mute %b phase reset %b",
             cycle - OUTPUT_DELAY, w.phase, w.freq, w.rate, w.amp, w.mute, w.phase_reset);
    $display("  state: running %b profile %0d segment %0d count %0d armed %b/%0d",
             candidates[0].running, candidates[0].profile, candidates[0].segment,
             candidates[0].count, candidates[0].armed, candidates[0].arm_profile);
    shown = 0;
    for (int k = 0; k < lane_count && shown < 6; k++) begin
      if (got[16*k +: 16] != expected[16*k +: 16]) begin
        $display("  sample %0d: expected %0d got %0d", k, lane(expected, k), lane(got, k));
        shown++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (judging) check_samples();
  end

  // PORT MONITORS

  // Every output comes from a register of its clock, so it may change only
  // in the time step of that clock's rising edge. The samples are checked
  // at the falling edge, which alone would not see a tile clocked on the
  // wrong edge.
  always @(sample or cmd_ready) begin
    if (judging && clk !== 1'b1) fail("sample or cmd_ready changed away from a rising edge of clk");
  end

  always @(reg_ack or reg_rdata) begin
    if (judging && reg_clk !== 1'b1) fail("reg_ack or reg_rdata changed away from a rising edge of reg_clk");
  end

  // cmd_ready is low through a core reset and high at every other time.
  always @(negedge clk) begin
    if (judging) begin
      if (!rst_n && cycle >= core_fall + 5 && cmd_ready)
        fail("cmd_ready high during core reset");
      if (rst_n && cycle <= core_rise + 1 && cmd_ready)
        fail("cmd_ready high at the end of core reset");
      if (rst_n && cycle >= core_rise + 40 && !cmd_ready)
        fail("cmd_ready low outside reset");
    end
  end

  always @(posedge reg_clk) begin
    reg_edges_in_core_reset = rst_n ? 0 : reg_edges_in_core_reset + 1;
    reg_edges_in_reg_reset = reg_rst_n ? 0 : reg_edges_in_reg_reset + 1;
    reg_edges_since_reg_reset = reg_rst_n ? reg_edges_since_reg_reset + 1 : 0;
  end

  always @(negedge reg_clk) begin
    if (judging && reg_ack) begin
      if (reg_edges_in_core_reset >= 3) fail("reg_ack high during core reset");
      if (rst_n && cycle <= core_rise + 3) fail("reg_ack high as the core leaves reset");
      if (reg_edges_in_reg_reset >= 3) fail("reg_ack high during register port reset");
      if (!reg_busy && reg_rst_n && reg_edges_since_reg_reset > 3) fail("reg_ack high with no access in progress");
    end
  end

  // COMMAND SOURCE

  // Ready latency 1: a word goes out only in a cycle after one with
  // cmd_ready high. Lines qualified by cmd_valid carry noise otherwise.
  always @(negedge clk) begin
    logic ready_now;
    ready_now = cmd_ready === 1'b1;
    cmd_valid = 1'b0;
    cmd_data = $urandom;
    cmd_sop = quiet_lines ? 1'b0 : 1'($urandom);
    cmd_eop = quiet_lines ? 1'b0 : 1'($urandom);
    cmd_sync = quiet_lines ? 1'b0 : 1'($urandom);
    cmd_bsn = quiet_lines ? 16'h0 : 16'($urandom);
    if (ready_now && !cmd_ready_previous) ready_rose = cycle;
    while (cmd_packets.size() != 0) expand_packet(cmd_packets.pop_front());
    if (cmd_queue.size() != 0 && cmd_ready_previous) begin
      if (cmd_gap_count < int'(cmd_queue[0].gap)) begin
        cmd_gap_count++;
      end else begin
        cmd_word_t w;
        w = cmd_queue.pop_front();
        cmd_gap_count = 0;
        cmd_valid = 1'b1;
        cmd_data = w.data;
        cmd_sop = w.sop;
        cmd_eop = w.eop;
        cmd_sync = w.sync;
        cmd_bsn = w.bsn;
        last_cmd_edge = cycle + 1;
        word_edges.push_back(cycle + 1);
        if (w.trigger_after >= 0) plan_pulse(1'b1, 1'b0, cycle + 1 + w.trigger_after);
        if (w.commit) begin
          if (open_event(EV_CMD_COMMIT, cycle + commit_first, cycle + commit_last, w.index, w.sync, w.profile, 32'h0) < 0)
            fail("bench: no free event slot");
          last_eop_edge = cycle + 1;
          if (bsn_started && w.bsn != bsn_next) begin
            if (bsn_known) bsn_error_model = 1'b1;
          end
          if (bsn_started && !bsn_known) bsn_error_unknown = 1'b1;
          bsn_started = 1'b1;
          bsn_known = 1'b1;
          bsn_next = w.bsn + 16'd1;
        end
        // Whether a dropped packet's cmd_bsn moves the sequence is left
        // open, so BSN_ERROR is not judged until a good packet restarts it.
        if (w.malformed) begin
          frame_error_model = 1'b1;
          if (!bsn_known) bsn_error_unknown = 1'b1;
          bsn_known = 1'b0;
        end
      end
    end
    cmd_ready_previous = ready_now;

    trig_in = 1'b0;
    sync_in = 1'b0;
    if (pulse_plan.exists(cycle + 1)) begin
      {trig_in, sync_in} = pulse_plan[cycle + 1];
      pulse_plan.delete(cycle + 1);
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_edge(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // PROFILES AND PACKETS

  function automatic profile_t make_profile(logic [47:0] start_freq, logic [47:0] rate, int len, int dwell,
                                            logic [15:0] amplitude, logic [31:0] phase_offset, logic [7:0] mode);
    profile_t p;
    p.start_freq = start_freq;
    p.rate = rate;
    p.ramp_len = 24'(len);
    p.dwell = 24'(dwell);
    p.amplitude = amplitude;
    p.phase_offset = phase_offset;
    p.mode = mode;
    return p;
  endfunction

  function automatic logic [7:0] next_is(int index);
    return 8'(index << 1);
  endfunction

  function automatic logic [31:0] stage_word(profile_t p, int i);
    case (i)
      0: return p.start_freq[31:0];
      1: return {p.rate[15:0], p.start_freq[47:32]};
      2: return p.rate[47:16];
      3: return {p.dwell[7:0], p.ramp_len};
      4: return {p.amplitude, p.dwell[23:8]};
      5: return p.phase_offset;
      default: return {24'h0, p.mode};
    endcase
  endfunction

  function automatic profile_t staged_profile();
    profile_t p;
    p.start_freq = {stage_model[1][15:0], stage_model[0]};
    p.rate = {stage_model[2], stage_model[1][31:16]};
    p.ramp_len = stage_model[3][23:0];
    p.dwell = {stage_model[4][15:0], stage_model[3][31:24]};
    p.amplitude = stage_model[4][31:16];
    p.phase_offset = stage_model[5];
    p.mode = stage_model[6][7:0];
    return p;
  endfunction

  function automatic profile_t random_profile(logic [7:0] mode, int len, int dwell);
    logic [47:0] freq;
    logic [47:0] rate;
    freq = {$urandom, $urandom} >> 16;
    rate = 48'(longint'($signed(32'($urandom))) <<< ($urandom % 4));
    return make_profile(freq, rate, len, dwell, 16'h4000 + 16'($urandom % 16'h3fff),
                        $urandom, mode);
  endfunction

  function automatic void queue_packet(int index, profile_t p, logic sync, logic [15:0] bsn,
                                       packet_kind_t kind = PACKET_GOOD, int gap = 0);
    cmd_packets.push_back({3'(index), p, sync, bsn, 3'(kind), 8'(gap), 4'hf, 4'h0});
  endfunction

  // A trigger sampled the given number of edges after one word of the packet.
  function automatic void queue_packet_with_trigger(int index, profile_t p, logic sync, logic [15:0] bsn,
                                                    int word, int after);
    cmd_packets.push_back({3'(index), p, sync, bsn, 3'(PACKET_GOOD), 8'h0, 4'(word), 4'(after)});
  endfunction

  function automatic void expand_packet(packet_t packet);
    cmd_word_t    w;
    int           words;
    int           index;
    profile_t     p;
    logic         sync;
    logic [15:0]  bsn;
    packet_kind_t kind;
    int           gap;
    index = int'(packet.index);
    p = packet.profile;
    sync = packet.sync;
    bsn = packet.bsn;
    kind = packet_kind_t'(packet.kind);
    gap = int'(packet.gap);
    words = 8;
    if (kind == PACKET_EARLY_EOP) words = 4;
    if (kind == PACKET_LATE_EOP) words = 9;
    if (kind == PACKET_CUT_BY_SOP) words = 4;
    if (kind == PACKET_STRAY_WORD) words = 1;
    for (int i = 0; i < words; i++) begin
      w = '0;
      w.trigger_after = (packet.trigger_word == 4'(i)) ? int'(packet.trigger_after) : -1;
      w.gap = 8'(gap);
      w.index = 3'(index);
      w.profile = p;
      w.bsn = bsn;
      w.sync = sync;
      if (kind == PACKET_STRAY_WORD) begin
        w.data = stage_word(p, 0);
        w.malformed = 1'b1;
      end else if (i == 0) begin
        w.data = {(kind == PACKET_BAD_OPCODE) ? 8'h02 : 8'h01, 21'h0, 3'(index)};
        w.sop = 1'b1;
      end else begin
        w.data = stage_word(p, (i - 1) % 7);
      end
      if (i == words - 1) begin
        w.eop = kind != PACKET_CUT_BY_SOP;
        w.commit = kind == PACKET_GOOD;
        w.malformed = kind != PACKET_GOOD;
      end
      cmd_queue.push_back(w);
    end
  endfunction

  task automatic wait_commands_sent();
    int guard;
    guard = 0;
    while (cmd_queue.size() != 0 || cmd_packets.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 5000) fail("command words not taken");
    end
  endtask


  // REGISTER PORT

  // Opens the scoreboard effect of a write, returns its event slot.
  function automatic int register_effect(logic [7:0] addr, logic [31:0] data, longint lo);
    logic [7:0] word_addr;
    word_addr = {addr[7:2], 2'b00};
    if (!rst_n && cycle >= core_fall + 25) lo = 64'sh7fff_ffff_ffff_ffff;
    case (word_addr)
      ADDR_CTRL: begin
        logic closed;
        closed = data[1] || !data[0];
        if (closed != (ctrl_model[1] || !ctrl_model[0])) begin
          gate_window_t g;
          g.lo = lo + 11;
          g.hi = 64'sh7fff_ffff_ffff_ffff;
          g.closed = closed;
          gate_windows.push_back(g);
        end
        return open_event(EV_REG_CTRL, lo, 64'sh7fff_ffff_ffff_ffff, 3'h0, 1'b0, '0, data);
      end
      ADDR_ARM:
        return open_event(EV_REG_ARM, lo, 64'sh7fff_ffff_ffff_ffff, 3'h0, 1'b0, '0, data);
      ADDR_COMMIT:
        return open_event(EV_REG_COMMIT, lo, 64'sh7fff_ffff_ffff_ffff, data[2:0], data[8],
                          staged_profile(), data);
      default: return -1;
    endcase
  endfunction

  task automatic check_read(input logic [7:0] addr, input logic [31:0] data, input longint lo, input longint hi);
    logic [7:0] word_addr;
    logic       quiet;
    word_addr = {addr[7:2], 2'b00};
    quiet = lo > last_cmd_edge + 12;
    case (word_addr)
      ADDR_ID:
        if (data != ID_VALUE) fail($sformatf("ID reads %h", data));
      ADDR_CTRL:
        if (data[2:0] != ctrl_model) fail($sformatf("CTRL reads %h, expected %h", data, ctrl_model));
      ADDR_STATUS: begin
        logic [7:0] status;
        logic [7:0] mask;
        status = {data[0], data[6:4], data[8], data[14:12]};
        mask = {1'b1, data[0] ? 3'b111 : 3'b000, 1'b1, data[8] ? 3'b111 : 3'b000};
        if (!status_possible(lo, hi, status, mask))
          fail($sformatf("STATUS reads %h, running and arming never so in edges %0d to %0d", data, lo, hi));
        if (quiet && data[17] != frame_error_model)
          fail($sformatf("STATUS.FRAME_ERROR reads %b, expected %b", data[17], frame_error_model));
        if (quiet && !bsn_error_unknown && data[16] != bsn_error_model)
          fail($sformatf("STATUS.BSN_ERROR reads %b, expected %b", data[16], bsn_error_model));
        if (lo > ctrl_changed + 60 && data[18] != ctrl_model[0])
          fail($sformatf("STATUS.TILES_ON reads %b with CTRL.ENABLE %b", data[18], ctrl_model[0]));
      end
      ADDR_ARM: begin
        logic [7:0] mask;
        mask = {4'b0000, 1'b1, data[8] ? 3'b111 : 3'b000};
        if (!status_possible(lo, hi, {4'b0000, data[8], data[2:0]}, mask))
          fail($sformatf("ARM reads %h, never so in edges %0d to %0d", data, lo, hi));
      end
      ADDR_COMMIT:
        if (data != 0) fail($sformatf("COMMIT reads %h", data));
      ADDR_BSN:
        if (quiet && bsn_known && data[15:0] != bsn_next)
          fail($sformatf("BSN reads %h, expected %h", data[15:0], bsn_next));
      8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34:
        if (data != stage_model[(word_addr - 8'h20) >> 2])
          fail($sformatf("STAGE%0d reads %h, expected %h", (word_addr - 8'h20) >> 2, data,
                         stage_model[(word_addr - 8'h20) >> 2]));
      8'h38:
        if (data != {24'h0, stage_model[6][7:0]})
          fail($sformatf("STAGE6 reads %h, expected %h", data, {24'h0, stage_model[6][7:0]}));
      default:
        if (data != 0) fail($sformatf("unmapped address %h reads %h", addr, data));
    endcase
  endtask

  // Four-phase access. Returns done = 0 when the register port reset
  // cancelled it.
  task automatic reg_handshake(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output logic done);
    int     slot;
    longint lo;
    longint hi;
    int     guard;
    logic [7:0] word_addr;
    word_addr = {addr[7:2], 2'b00};
    done = 1'b0;
    rdata = '0;
    if (!reg_rst_n) return;
    reg_busy = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    lo = cycle + 1;
    slot = write ? register_effect(addr, wdata, lo) : -1;

    guard = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        if (slot >= 0) begin
          events[slot].optional = 1'b1;
          events[slot].hi = cycle + 60;
        end
        if (word_addr == ADDR_CTRL) fail("CTRL write cancelled by the register port reset");
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack) break;
      guard++;
      if (guard > 800) fail($sformatf("no reg_ack for address %h", addr));
    end
    hi = cycle;
    rdata = reg_rdata;
    for (int i = 0; i < reg_hold_cycles; i++) begin
      @(negedge reg_clk);
      if (!reg_ack) fail("reg_ack fell while reg_req was still high");
      if (rdata != reg_rdata) fail("reg_rdata changed while reg_ack was high");
    end
    reg_req = 1'b0;
    if (verbose) $display("register %s %h: request after edge %0d, acknowledge seen after edge %0d",
                          write ? "write" : "read", addr, lo - 1, hi);

    if (slot >= 0) begin
      events[slot].hi = hi;
      close_event(slot);
    end
    if (write) begin
      if (word_addr == ADDR_CTRL) begin
        foreach (gate_windows[i]) begin
          if (gate_windows[i].hi > hi + 16) gate_windows[i].hi = hi + 16;
        end
        ctrl_model = wdata[2:0];
        ctrl_changed = hi;
      end
      if (word_addr >= ADDR_STAGE0 && word_addr <= 8'h38) stage_model[(word_addr - ADDR_STAGE0) >> 2] = wdata;
      if (word_addr == ADDR_STATUS) begin
        if (wdata[16]) begin
          bsn_error_model = 1'b0;
          bsn_error_unknown = 1'b0;
        end
        if (wdata[17]) frame_error_model = 1'b0;
      end
    end else begin
      check_read(addr, rdata, lo, hi);
    end

    guard = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_ack) break;
      guard++;
      if (guard > 800) fail("reg_ack stays high after reg_req fell");
    end
    done = 1'b1;
    reg_busy = 1'b0;
  endtask

  // Accesses run in one agent process. The simulator inlines a task at each
  // call, and with the handshake inlined a hundred times the bench no longer
  // compiles in reasonable time.
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests[$];
  int           reg_issued = 0;
  int           reg_finished = 0;
  event         reg_finish;
  logic [31:0]  reg_result_data = '0;
  logic         reg_result_done = 1'b0;

  initial begin
    forever begin
      @(negedge reg_clk);
      if (reg_requests.size() != 0) begin
        reg_request_t request;
        logic [31:0]  rdata;
        logic         done;
        request = reg_requests.pop_front();
        reg_handshake(request.write, request.addr, request.data, rdata, done);
        reg_result_data = rdata;
        reg_result_done = done;
        reg_finished++;
        ->reg_finish;
      end
    end
  end

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic done);
    int ticket;
    ticket = reg_issued;
    reg_issued++;
    reg_requests.push_back({write, addr, wdata});
    // A wait on an expression with the ticket in it costs a trigger at
    // every call site, and over a hundred of them slow every edge.
    while (reg_finished <= ticket) @(reg_finish);
    rdata = reg_result_data;
    done = reg_result_done;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    logic done;
    reg_access(1'b0, addr, 32'h0, data, done);
  endtask

  task automatic reg_check(input logic [7:0] addr);
    logic [31:0] data;
    reg_read_word(addr, data);
  endtask

  task automatic stage_profile(input profile_t p);
    for (int i = 0; i < 7; i++) reg_write_word(8'(ADDR_STAGE0 + 4 * i), stage_word(p, i));
  endtask

  task automatic reg_commit(input int index, input logic arm);
    reg_write_word(ADDR_COMMIT, {23'h0, arm, 5'h0, 3'(index)});
  endtask

  task automatic reg_arm(input int index);
    reg_write_word(ADDR_ARM, {23'h0, 1'b1, 5'h0, 3'(index)});
  endtask

  // TRIGGER AND SYNC

  function automatic void plan_pulse(logic trig, logic sync, longint target);
    logic [1:0] value;
    value = pulse_plan.exists(target) ? pulse_plan[target] : 2'b00;
    pulse_plan[target] = value | {trig, sync};
  endfunction

  task automatic pulse_at(input logic trig, input logic sync, input longint target);
    if (target < cycle + 2) fail($sformatf("bench: pulse for edge %0d planned too late", target));
    plan_pulse(trig, sync, target);
    wait_until_edge(target);
  endtask

  task automatic pulse(input logic trig, input logic sync, output longint sampled);
    sampled = cycle + 2;
    pulse_at(trig, sync, sampled);
  endtask

  task automatic trigger(output longint sampled);
    pulse(1'b1, 1'b0, sampled);
  endtask

  task automatic trigger_and_wait(input int edges);
    longint sampled;
    trigger(sampled);
    wait_edges(edges);
  endtask

  // Sends a profile with cmd_sync and triggers it once armed.
  task automatic play(input int index, input profile_t p, input int edges);
    queue_packet(index, p, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    trigger_and_wait(edges);
  endtask

  function automatic logic all_running(int index);
    foreach (candidates[i]) begin
      if (!candidates[i].running || candidates[i].profile != 3'(index)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic expect_running(input int index, input string where);
    if (!all_running(index)) fail($sformatf("%s: profile %0d is not running in every scoreboard state", where, index));
  endtask

  task automatic expect_idle(input string where);
    foreach (candidates[i]) begin
      if (candidates[i].running) fail($sformatf("%s: a profile runs", where));
    end
  endtask

  // Edges from the trigger's sampling edge to the first edge whose word is
  // the first cycle of the given RESTART profile.
  task automatic measure_latency(input longint sampled, input profile_t p, output int latency);
    word_t         first;
    logic [1023:0] expected;
    first = '0;
    first.phase = {p.phase_offset, 16'h0};
    first.freq = p.start_freq;
    first.rate = p.ramp_len != 0 ? p.rate : 48'h0;
    first.amp = p.amplitude;
    expected = word_samples(first);
    latency = -1;
    while (cycle < sampled + 40) begin
      @(negedge clk);
      if (sample == expected) begin
        latency = int'(cycle - sampled);
        break;
      end
    end
    if (latency < 0) fail("first word of the triggered profile never appeared");
    if (latency > worst_latency) worst_latency = latency;
  endtask

  // RESETS

  task automatic core_reset(input int length);
    gate_window_t g;
    @(negedge clk);
    rst_n = 1'b0;
    core_fall = cycle;
    core_clear_at = cycle + 25;
    g.lo = cycle + 1;
    g.hi = cycle + 38;
    g.closed = 1'b1;
    gate_windows.push_back(g);
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_rise = cycle;
    cmd_queue.delete();
    cmd_packets.delete();
    cmd_gap_count = 0;
    // held accesses may be carried out from now on
    for (int slot = 0; slot < EVENT_SLOTS; slot++) begin
      if (events[slot].active && events[slot].lo > cycle) events[slot].lo = cycle + 1;
    end
    g.lo = cycle;
    g.hi = cycle;
    g.closed = 1'b0;
    gate_windows.push_back(g);
  endtask

  task automatic register_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    foreach (stage_model[i]) stage_model[i] = '0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!cmd_ready_previous || cmd_ready !== 1'b1) begin
      @(negedge clk);
      guard++;
      if (guard > 200) fail("cmd_ready does not rise after reset");
    end
  endtask

  // Both resets at their minimum length from whatever state the simulator
  // starts in. Outputs are judged once the reset has flushed the tiles.
  // The releases are forked off with join_none, because with line coverage
  // the simulator splits a fork and join here into functions that lose
  // their join counter, and the bench does not compile.
  task automatic power_on_reset();
    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
        core_rise = cycle;
      end
      begin
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join_none
    wait_until_edge(38);
    judging = 1'b1;
    while (!rst_n || !reg_rst_n) @(negedge clk);
    wait_ready();
  endtask

  // PROFILE SET

  function automatic profile_t chirp(int len, int dwell, logic [7:0] mode);
    return make_profile(48'h1000_0000_0000, 48'h0002_0000_0000, len, dwell, 16'h7fff, 32'h1234_5678, mode);
  endfunction

  // TEST: WORKLOAD

  task automatic test_workload();
    profile_t up;
    profile_t down;
    profile_t saw;
    profile_t wide;
    profile_t full_scale;
    profile_t quiet;
    profile_t hold;
    profile_t triangle;
    longint   start;

    triangle = make_profile(48'h1000_0000_0000, 48'h0002_0000_0000, 48, 4, 16'h7fff, 32'h1234_5678, TRI | RESTART);
    up = make_profile(48'h0800_0000_0000, 48'h0004_0000_0000, 20, 3, 16'h6000, 32'h0, next_is(2));
    down = make_profile(48'h3000_0000_0000, -48'h0004_0000_0000, 24, 0, 16'h5a00, 32'h8000_0000, next_is(3) | RESTART);
    wide = make_profile(48'h2000_0000_0000, -48'h0001_0000_3039, 17, 1, 16'h7000, 32'h0, TRI);
    saw = make_profile(48'h1000_0000_0001, 48'h0003_0000_0007, 30, 2, 16'h4000, 32'h0, next_is(4));
    hold = make_profile(48'h1400_0000_0000, 48'h0000_8000_0000, 10, 0, 16'ha000, 32'h0, HOLD);
    full_scale = make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h8000, 32'h0, TRI | RESTART);
    quiet = make_profile(48'h0123_4567_89ab, 48'h0000_0000_1234, 40, 40, 16'h0003, 32'h0, TRI);

    queue_packet(1, up, 1'b0, 16'h0100);
    queue_packet(2, down, 1'b0, 16'h0101);
    queue_packet(3, wide, 1'b0, 16'h0102);
    queue_packet(4, saw, 1'b0, 16'h0103);
    queue_packet(5, hold, 1'b0, 16'h0104);
    queue_packet(6, full_scale, 1'b0, 16'h0105);
    queue_packet(7, quiet, 1'b0, 16'h0106);
    queue_packet(0, triangle, 1'b1, 16'h0107);
    wait_commands_sent();
    wait_edges(8);

    trigger_and_wait(OUTPUT_DELAY + 3);
    start = cycle;
    counting = 1'b1;
    wait_edges(500);

    queue_packet(1, up, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    trigger_and_wait(400);

    reg_arm(4);
    trigger_and_wait(300);
    reg_arm(6);
    trigger_and_wait(150);
    reg_arm(7);
    trigger_and_wait(200);
    reg_arm(5);
    trigger_and_wait(200);
    queue_packet(0, triangle, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    trigger_and_wait(600);
    counting = 1'b0;

    if (window_cycles == 0) fail("no workload cycles counted");
    if (live_cycles * 64 % window_cycles == 0)
      $display("FIGURE samples_per_cycle %0d", live_cycles * 64 / window_cycles);
    else
      $display("FIGURE samples_per_cycle %0.3f", real'(live_cycles) * 64.0 / real'(window_cycles));
    $display("workload: %0d cycles from edge %0d, %0d with 64 live samples", window_cycles, start, live_cycles);
  endtask

  // TEST: SWITCHING AND REVERSAL

  task automatic test_switching();
    longint first;
    profile_t p;

    // triangles with dwell 0, 2 and long
    play(0, make_profile(48'h1000_0000_0000, 48'h0008_0000_0000, 3, 0, 16'h7fff, 32'h0, TRI | RESTART), 40);
    play(1, make_profile(48'h0800_0000_0000, 48'h0006_0000_0000, 4, 2, 16'h7000, 32'h4000_0000, TRI | RESTART), 40);
    play(2, make_profile(48'h2000_0000_0000, -48'h0005_0000_0000, 5, 120, 16'h6000, 32'h0, TRI), 270);

    // the R = 1, L = 1, D = 1 triangle and other short segments
    play(3, make_profile(48'h0, 48'h1, 1, 1, 16'h7fff, 32'h0, TRI | RESTART), 24);
    play(4, make_profile(48'h0100_0000_0000, 48'h0100_0000_0000, 1, 2, 16'h7fff, 32'h0, TRI), 24);
    play(5, make_profile(48'h0200_0000_0000, 48'h0080_0000_0000, 2, 1, 16'h7fff, 32'h0, TRI), 24);
    play(6, make_profile(48'h0300_0000_0000, 48'h0040_0000_0000, 2, 2, 16'h7fff, 32'h0, TRI), 24);
    play(7, make_profile(48'h0400_0000_0000, 48'h0020_0000_0000, 1, 0, 16'h7fff, 32'h0, TRI), 24);

    // one-shot chain 1 to 5, ending in HOLD
    queue_packet(1, make_profile(48'h0100_0000_0000, 48'h0010_0000_0000, 1, 1, 16'h7fff, 32'h1000_0000, next_is(2) | RESTART), 1'b0, bsn_next);
    queue_packet(2, make_profile(48'h0200_0000_0000, 48'h0020_0000_0000, 2, 0, 16'h6fff, 32'h0, next_is(3)), 1'b0, bsn_next + 16'd1);
    queue_packet(3, make_profile(48'h0300_0000_0000, 48'h0030_0000_0000, 0, 1, 16'h5fff, 32'h0, next_is(4)), 1'b0, bsn_next + 16'd2);
    queue_packet(4, make_profile(48'h0400_0000_0000, 48'h0040_0000_0000, 0, 0, 16'h4fff, 32'h2000_0000, next_is(5) | RESTART), 1'b0, bsn_next + 16'd3);
    queue_packet(5, make_profile(48'h0500_0000_0000, -48'h0050_0000_0000, 1, 2, 16'h3fff, 32'h0, HOLD), 1'b1, bsn_next + 16'd4);
    wait_commands_sent();
    wait_edges(8);
    trigger_and_wait(30);
    expect_running(5, "one-shot chain");
    wait_edges(20);

    // flat triangle, one-cycle one-shot repeating itself, sawtooth
    play(6, make_profile(48'h0155_0000_0000, 48'h0008_0000_0000, 0, 0, 16'h7fff, 32'h0, TRI), 20);
    play(7, make_profile(48'h0155_5555_5555, 48'h0008_0000_0000, 0, 0, 16'h7fff, 32'h0abc_0000, next_is(7) | RESTART), 20);
    play(0, make_profile(48'h0255_0000_0000, 48'h0009_0000_0000, 2, 2, 16'h7fff, 32'h0, next_is(0)), 30);
    play(1, make_profile(48'h0255_0000_0000, 48'h0009_0000_0000, 0, 3, 16'h7fff, 32'h0, next_is(1) | RESTART), 20);

    // trigger on the cycle of an automatic switch, and one either side
    for (int offset = -1; offset <= 1; offset++) begin
      queue_packet(2, make_profile(48'h0400_0000_0000, 48'h0010_0000_0000, 3, 2, 16'h7fff, 32'h0, next_is(3) | RESTART), 1'b1, bsn_next);
      queue_packet(3, make_profile(48'h0600_0000_0000, -48'h0010_0000_0000, 4, 4, 16'h6000, 32'h0, next_is(2) | RESTART), 1'b0, bsn_next + 16'd1);
      wait_commands_sent();
      wait_edges(8);
      trigger(first);
      queue_packet(4, make_profile(48'h0700_0000_0000, 48'h0002_0000_0000, 6, 0, 16'h5000, 32'h3000_0000, TRI | RESTART), 1'b1, bsn_next);
      wait_commands_sent();
      wait_edges(8);
      pulse_at(1'b1, 1'b0, first + 26 + offset);
      wait_edges(30);
      expect_running(4, "trigger against automatic switch");
    end

    // trigger on the cycle of a reversal, and one either side
    for (int offset = -1; offset <= 1; offset++) begin
      queue_packet(5, make_profile(48'h0100_0000_0000, 48'h0020_0000_0000, 4, 0, 16'h7fff, 32'h0, TRI | RESTART), 1'b1, bsn_next);
      wait_commands_sent();
      wait_edges(8);
      trigger(first);
      queue_packet(6, make_profile(48'h0300_0000_0000, 48'h0010_0000_0000, 0, 2, 16'h7000, 32'h0, next_is(6)), 1'b1, bsn_next);
      wait_commands_sent();
      wait_edges(8);
      pulse_at(1'b1, 1'b0, first + 24 + offset);
      wait_edges(30);
      expect_running(6, "trigger against reversal");
    end

    // trigger with nothing armed, then a held trigger
    p = make_profile(48'h0080_0000_0000, 48'h0001_0000_0000, 7, 3, 16'h7fff, 32'h0, TRI);
    play(7, p, 30);
    trigger_and_wait(30);
    expect_running(7, "trigger with nothing armed");
    queue_packet(0, chirp(5, 1, TRI), 1'b1, bsn_next);
    queue_packet(1, chirp(6, 0, TRI), 1'b0, bsn_next + 16'd1);
    wait_commands_sent();
    wait_edges(8);
    for (int i = 0; i < 6; i++) plan_pulse(1'b1, 1'b0, cycle + 2 + i);
    wait_edges(38);
    expect_running(0, "held trigger");
  endtask

  // TEST: TRIGGER LATENCY

  task automatic test_latency();
    profile_t a;
    profile_t b;
    profile_t c;
    longint   sampled;
    int       latency;

    a = make_profile(48'h0a00_0000_0000, 48'h0003_0000_0000, 30, 2, 16'h7fff, 32'h2468_ace0, TRI | RESTART);
    b = make_profile(48'h0500_0000_0000, -48'h0002_0000_0000, 25, 5, 16'h6543, 32'h1357_9bdf, RESTART | HOLD);
    c = make_profile(48'h0c00_0000_0000, 48'h0001_0000_0000, 10, 10, 16'h7abc, 32'h0f0f_0f0f, TRI | RESTART);

    // the armed packet completes just before the trigger, behind another
    // packet in the same burst
    for (int round = 0; round < 3; round++) begin
      queue_packet(1, chirp(9, 1, TRI), 1'b0, bsn_next);
      queue_packet_with_trigger(2, round == 1 ? b : a, 1'b1, bsn_next + 16'd1, 7, 5);
      wait_commands_sent();
      sampled = last_eop_edge + 5;
      measure_latency(sampled, round == 1 ? b : a, latency);
      $display("trigger latency %0d cycles, packet end at edge %0d, trigger sampled at edge %0d",
               latency, last_eop_edge, sampled);
      wait_edges(40);
    end

    // triggers inside the commit window
    for (int early = 0; early < 5; early++) begin
      queue_packet_with_trigger(3, c, 1'b1, bsn_next, 7, early);
      wait_commands_sent();
      wait_edges(30);
      trigger_and_wait(30);
      expect_running(3, "trigger inside the commit window");
    end

    // A trigger at the fourth word of a cmd_sync packet plays the profile
    // armed before it. The next trigger plays the packet's profile.
    queue_packet(4, a, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(10);
    word_edges.delete();
    queue_packet_with_trigger(5, b, 1'b1, bsn_next, 3, 0);
    wait_commands_sent();
    sampled = word_edges[3];
    wait_edges(25);
    expect_running(4, "trigger at the fourth word");
    trigger(sampled);
    measure_latency(sampled, b, latency);
    wait_edges(10);
    expect_running(5, "trigger after the packet");

    // the same with nothing armed before the packet
    word_edges.delete();
    queue_packet_with_trigger(6, c, 1'b1, bsn_next, 3, 0);
    wait_commands_sent();
    wait_edges(25);
    expect_running(5, "trigger at the fourth word, nothing armed");
    trigger(sampled);
    measure_latency(sampled, c, latency);
    wait_edges(10);
    expect_running(6, "trigger after the packet");

    $display("FIGURE trigger_latency_cycles %0d", worst_latency);
    if (worst_latency > 20) fail("trigger latency over 20 cycles");
  endtask

  // TEST: LANE ALIGNMENT AND PHASE RESET

  task automatic alignment_report(input string what, input longint at);
    $display("ALIGN %s: 64 lanes on the new state at edge %0d", what, at);
  endtask

  task automatic test_alignment();
    profile_t tone;
    profile_t ramp;
    profile_t restarted;
    longint   sampled;
    logic [1023:0] word;
    word_t    reference;

    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_SYNC_EN);

    // phase reset at a tone
    tone = make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h7fff, 32'h1234_0000, TRI | RESTART);
    play(0, tone, 40);
    pulse(1'b0, 1'b1, sampled);
    wait_until_edge(sampled + 17);
    word = sample;
    if (lane(word, 16) != 16'sd32767 || lane(word, 0) != 16'sd0 || lane(word, 48) != -16'sd32767)
      fail($sformatf("phase reset at a tone: samples 0, 16, 48 are %0d %0d %0d",
                     lane(word, 0), lane(word, 16), lane(word, 48)));
    reference = '0;
    reference.freq = 48'h0400_0000_0000;
    reference.amp = 16'h7fff;
    if (word != word_samples(reference)) fail("phase reset at a tone: samples are not A*sin(2*pi*k/64)");
    alignment_report("phase reset at a tone", sampled + 17);
    wait_edges(20);

    // phase reset in mid-ramp, up and down
    ramp = make_profile(48'h0123_4567_89ab, 48'h0001_2345_6789, 20, 0, 16'h7fff, 32'h0, TRI);
    play(1, ramp, 12);
    pulse(1'b0, 1'b1, sampled);
    wait_edges(30);
    pulse(1'b0, 1'b1, sampled);
    wait_edges(30);

    // trigger and sync together, with and without RESTART
    restarted = make_profile(48'h0300_0000_0000, 48'h0000_1000_0000, 30, 0, 16'h7fff, 32'h4000_0000, TRI | RESTART);
    queue_packet(2, restarted, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    pulse(1'b1, 1'b1, sampled);
    wait_until_edge(sampled + 17);
    if (lane(sample, 0) != 16'sd32767) fail($sformatf("trigger with sync and RESTART: sample 0 is %0d", lane(sample, 0)));
    alignment_report("switch with sync, RESTART", sampled + 17);
    wait_edges(20);
    queue_packet(3, make_profile(48'h0300_0000_0000, 48'h0000_1000_0000, 30, 0, 16'h7fff, 32'h4000_0000, TRI), 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    pulse(1'b1, 1'b1, sampled);
    wait_until_edge(sampled + 17);
    if (lane(sample, 0) != 16'sd0) fail($sformatf("trigger with sync, no RESTART: sample 0 is %0d", lane(sample, 0)));
    alignment_report("switch with sync, no RESTART", sampled + 17);
    wait_edges(20);

    // profile switch alignment
    queue_packet(4, make_profile(48'h0777_0000_0000, -48'h0000_2000_0000, 40, 0, 16'h5555, 32'h1111_0000, TRI | RESTART), 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    trigger(sampled);
    wait_until_edge(sampled + 17);
    alignment_report("profile switch", sampled + 17);
    wait_edges(10);

    // sync ignored with SYNC_EN clear
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    pulse(1'b0, 1'b1, sampled);
    wait_edges(25);

    // mute and unmute
    sampled = cycle;
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE);
    wait_edges(30);
    if (last_gate_switch <= sampled) fail("mute never reached the samples");
    alignment_report("mute", last_gate_switch);
    sampled = cycle;
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_SYNC_EN);
    wait_edges(30);
    if (last_gate_switch <= sampled) fail("unmute never reached the samples");
    alignment_report("unmute", last_gate_switch);

    // phase reset while muted, seen after unmute
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE | CTRL_SYNC_EN);
    pulse(1'b0, 1'b1, sampled);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_SYNC_EN);
    wait_edges(40);

    test_lane_carries();
  endtask

  // LANE PHASE CARRIES

  // Only phase bits 47:28 reach the sine, so a wrong low bit in a lane's
  // base or offset shows only where it moves the carry into bit 28. Each
  // profile here puts chosen lanes exactly on a 2^28 step, one unit below
  // it or at it, with top bits and amplitude where one step changes the
  // rounded sample. Below a step, every 0 bit of base and offset is
  // tested, at a step every 1 bit.

  function automatic logic [47:0] inverse_48(logic [47:0] value);
    logic [47:0] result;
    result = value;
    repeat (5) result = result * (48'd2 - value * result);
    return result;
  endfunction

  // T(k-1), the rate multiple in the phase of sample k
  function automatic logic [47:0] rate_multiple(int k);
    return 48'(k * (k - 1) / 2);
  endfunction

  function automatic logic [47:0] serial_phase(logic [47:0] phase, logic [47:0] freq, logic [47:0] rate, int k);
    for (int i = 0; i < k; i++) begin
      phase = phase + freq;
      freq = freq + rate;
    end
    return phase;
  endfunction

  function automatic logic step_changes_sample(logic [47:0] phase, logic [15:0] amplitude, logic down);
    logic [47:0] moved;
    moved = down ? phase - 48'h1000_0000 : phase + 48'h1000_0000;
    return sine_sample(phase, amplitude) != sine_sample(moved, amplitude);
  endfunction

  function automatic logic [47:0] sensitive_phase(logic [15:0] amplitude, logic at_step, logic [27:0] low);
    logic [47:0] phase;
    for (int attempt = 0; attempt < 400; attempt++) begin
      phase = {20'($urandom), low};
      if (step_changes_sample(phase, amplitude, at_step)) return phase;
    end
    return phase;
  endfunction

  function automatic logic [15:0] carry_amplitude();
    logic [15:0] amplitude;
    amplitude = 16'($urandom_range(16'h1000, 16'h7fff));
    return ($urandom % 2) ? -amplitude : amplitude;
  endfunction

  // Lanes first and second, one odd and the other 2 mod 4 or both odd and
  // 2 apart mod 4, so that the two phase equations solve for F and R. One
  // lane sits below its step and the other at it. With both at a step, F
  // and R would have 16 low zero bits like the start phase, and so would
  // base and offset.
  task automatic carry_pair(input int first, input int second, input logic first_at_step, output profile_t p);
    logic [15:0] amplitude;
    logic [47:0] start;
    logic [47:0] target_1;
    logic [47:0] target_2;
    logic [47:0] determinant;
    logic [47:0] inverse;
    logic [47:0] freq;
    logic [47:0] rate;
    amplitude = carry_amplitude();
    start = {32'($urandom), 16'h0};
    target_1 = sensitive_phase(amplitude, first_at_step, first_at_step ? 28'h0 : 28'hfff_ffff);
    target_2 = sensitive_phase(amplitude, !first_at_step, first_at_step ? 28'hfff_ffff : 28'h0);
    determinant = 48'(first) * rate_multiple(second) - 48'(second) * rate_multiple(first);
    if (!determinant[0]) fail($sformatf("bench: lanes %0d and %0d give no carry profile", first, second));
    inverse = inverse_48(determinant);
    freq = (rate_multiple(second) * (target_1 - start) - rate_multiple(first) * (target_2 - start)) * inverse;
    rate = (48'(first) * (target_2 - start) - 48'(second) * (target_1 - start)) * inverse;
    if (serial_phase(start, freq, rate, first) != target_1 || serial_phase(start, freq, rate, second) != target_2 ||
        !step_changes_sample(target_1, amplitude, first_at_step) || !step_changes_sample(target_2, amplitude, !first_at_step))
      fail($sformatf("bench: carry profile for lanes %0d and %0d misses its targets", first, second));
    p = make_profile(freq, rate, 1, 0, amplitude, start[47:16], 8'h0);
  endtask

  // Lane 0 of a tile has no offset and an even phase, so it goes as close
  // below a step as the parity of 4t*F + T(4t-1)*R allows.
  task automatic carry_lane_0(input int tile, output profile_t p);
    logic [15:0] amplitude;
    logic [47:0] start;
    logic [47:0] target;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [47:0] rest;
    int          k;
    int          shift;
    amplitude = carry_amplitude();
    k = 4 * tile;
    rate = {16'($urandom), 32'($urandom)} | 48'h1;
    if (tile == 0) begin
      start = sensitive_phase(amplitude, 1'b0, 28'hfff_0000);
      target = start;
      freq = {16'($urandom), 32'($urandom)};
    end else begin
      start = {32'($urandom), 16'h0};
      target = sensitive_phase(amplitude, 1'b0, 28'(29'h1000_0000 - 29'(2 * (tile & -tile))));
      shift = 0;
      while (((k >> shift) & 1) == 0) shift++;
      rest = target - start - rate_multiple(k) * rate;
      if ((rest & ((48'h1 << shift) - 48'h1)) != 0) fail($sformatf("bench: no carry profile for lane 0 of tile %0d", tile));
      freq = (rest >> shift) * inverse_48(48'(k >> shift));
    end
    if (serial_phase(start, freq, rate, k) != target || !step_changes_sample(target, amplitude, 1'b0))
      fail($sformatf("bench: carry profile for lane 0 of tile %0d misses its target", tile));
    p = make_profile(freq, rate, 1, 0, amplitude, start[47:16], 8'h0);
  endtask

  // The profile repeats itself every cycle, and each packet replaces it, so
  // every carry profile plays for about eight cycles.
  task automatic test_lane_carries();
    localparam int ENTRY = 7;
    profile_t profiles[$];
    profile_t p;
    int       shift;
    for (int round = 0; round < 8; round++) begin
      shift = 5 * round + 3;
      for (int at_step = 0; at_step < 2; at_step++) begin
        for (int t = 0; t < 8; t++) begin
          carry_pair(4 * t + 2, 4 * ((t + shift) % 16) + 1, 1'(at_step), p);
          profiles.push_back(p);
          carry_pair(4 * (t + 8) + 2, 4 * ((t + 8 + shift) % 16) + 3, 1'(at_step), p);
          profiles.push_back(p);
          carry_pair(4 * ((t + 8 + shift) % 16) + 1, 4 * ((t + shift) % 16) + 3, 1'(at_step), p);
          profiles.push_back(p);
        end
      end
      for (int t = 0; t < 16 && round % 2 == 0; t++) begin
        carry_lane_0(t, p);
        profiles.push_back(p);
      end
    end
    foreach (profiles[i]) begin
      profiles[i].mode = next_is(ENTRY) | RESTART;
      if (verbose) $display("CARRY P %h F %h R %h A %h", {profiles[i].phase_offset, 16'h0}, profiles[i].start_freq,
                            profiles[i].rate, profiles[i].amplitude);
    end

    play(ENTRY, profiles[0], 10);
    expect_running(ENTRY, "carry profiles");

    // The commit window is narrowed to the specified bank write and the
    // edge after it, so the scoreboard forks in two at each packet, not six.
    commit_first = 5;
    commit_last = 6;
    for (int i = 1; i < profiles.size(); i++) queue_packet(ENTRY, profiles[i], 1'b0, bsn_next + 16'(i - 1));
    wait_commands_sent();
    wait_edges(30);
    commit_first = 1;
    commit_last = 6;
    $display("lane carries: %0d profiles with lanes on a 2^28 step", profiles.size());
  endtask

  // TEST: COMMITS RACING SWITCHES

  task automatic test_race();
    profile_t version_a;
    profile_t version_b;
    profile_t other;

    version_a = make_profile(48'h0800_0000_0000, 48'h0004_0000_0000, 3, 2, 16'h7000, 32'h0100_0000, next_is(2) | RESTART);
    version_b = make_profile(48'hf000_0000_0000, -48'h0123_4567_0000, 2, 1, 16'h5000, 32'h8000_0000, next_is(2) | RESTART);
    other = make_profile(48'h0400_0000_0000, 48'h0001_0000_0000, 1, 1, 16'h6000, 32'h0, next_is(2));

    play(2, version_a, 20);

    // register commits to the running entry
    for (int round = 0; round < 8; round++) begin
      stage_profile(round % 2 == 0 ? version_b : version_a);
      reg_commit(2, 1'b0);
      wait_edges($urandom_range(0, 7));
    end

    // command commits to the running entry
    for (int round = 0; round < 16; round++) begin
      queue_packet(2, round % 2 == 0 ? version_b : version_a, 1'b0, bsn_next, PACKET_GOOD, $urandom_range(0, 3));
      wait_commands_sent();
      wait_edges($urandom_range(0, 9));
    end

    // a chain through another entry that is being rewritten
    queue_packet(3, other, 1'b0, bsn_next);
    queue_packet(2, make_profile(48'h0800_0000_0000, 48'h0004_0000_0000, 2, 1, 16'h7000, 32'h0100_0000, next_is(3) | RESTART), 1'b0, bsn_next + 16'd1);
    wait_commands_sent();
    for (int round = 0; round < 6; round++) begin
      stage_profile(make_profile(48'h0400_0000_0000 + 48'(round) * 48'h0010_0000_0000, 48'h0001_0000_0000, 1 + round % 2, round % 3,
                                 16'h6000 - 16'(round) * 16'h0800, 32'(round) << 28, next_is(2) | (round % 2 == 1 ? RESTART : 8'h0)));
      reg_commit(3, 1'b0);
    end
    wait_edges(40);
  endtask

  // TEST: BOTH PORTS

  task automatic test_ports();
    profile_t    from_command;
    profile_t    from_register;
    profile_t    p;
    longint      req_edge;

    // register map
    reg_check(ADDR_ID);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ARM);
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_BSN);
    reg_check(8'h05);
    foreach (stage_model[i]) reg_check(8'(ADDR_STAGE0 + 4 * i));
    for (int i = 0; i < 7; i++) reg_write_word(8'(ADDR_STAGE0 + 4 * i), 32'ha5a5_0000 + 32'(i) * 32'h1111_1111);
    for (int i = 0; i < 7; i++) reg_check(8'(ADDR_STAGE0 + 4 * i + i % 4));
    reg_write_word(8'h18, 32'hffff_ffff);
    reg_write_word(8'h3c, 32'hffff_ffff);
    reg_write_word(8'hfc, 32'hffff_ffff);
    reg_check(8'h18);
    reg_check(8'h1c);
    reg_check(8'h3c);
    reg_check(8'h80);
    reg_check(8'hfc);
    reg_check(ADDR_CTRL);
    reg_write_word(ADDR_COMMIT + 8'h2, 32'h0000_0000);
    reg_check(ADDR_COMMIT);

    // arming through ARM
    reg_write_word(ADDR_ARM, 32'h0000_0103);
    reg_check(ADDR_ARM);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_ARM, 32'h0000_0003);
    reg_check(ADDR_ARM);
    reg_check(ADDR_STATUS);

    // bsn sequence, gap and wrap
    queue_packet(1, chirp(4, 1, TRI), 1'b0, 16'h1234, PACKET_GOOD, 2);
    queue_packet(2, chirp(5, 1, TRI), 1'b0, 16'h1235, PACKET_GOOD, 1);
    wait_commands_sent();
    wait_edges(14);
    reg_check(ADDR_BSN);
    reg_check(ADDR_STATUS);
    p = make_profile(48'h0321_0000_0000, 48'h0001_0000_0000, 6, 2, 16'h7777, 32'h2000_0000, TRI | RESTART);
    queue_packet(3, p, 1'b1, 16'h1237);
    wait_commands_sent();
    wait_edges(14);
    reg_check(ADDR_BSN);
    reg_check(ADDR_STATUS);
    if (!bsn_error_model) fail("bench: BSN_ERROR not expected after a gap");
    trigger_and_wait(30);
    expect_running(3, "packet with a bsn gap");
    reg_write_word(ADDR_STATUS, 32'h0001_0000);
    reg_check(ADDR_STATUS);
    queue_packet(4, chirp(3, 3, TRI), 1'b0, 16'hfffe);
    queue_packet(4, chirp(3, 2, TRI), 1'b0, 16'hffff);
    queue_packet(4, chirp(3, 1, TRI), 1'b0, 16'h0000);
    wait_commands_sent();
    wait_edges(14);
    reg_check(ADDR_BSN);
    reg_write_word(ADDR_STATUS, 32'h0001_0000);
    reg_check(ADDR_STATUS);

    // malformed packets
    p = make_profile(48'h0bad_0000_0000, 48'h0bad_0000_0000, 1, 1, 16'h7fff, 32'h0, TRI);
    queue_packet(5, chirp(8, 8, TRI), 1'b0, bsn_next);
    wait_commands_sent();
    for (int kind = int'(PACKET_BAD_OPCODE); kind <= int'(PACKET_STRAY_WORD); kind++) begin
      queue_packet(5, p, 1'b1, bsn_next, packet_kind_t'(kind));
      if (packet_kind_t'(kind) == PACKET_CUT_BY_SOP) queue_packet(6, chirp(2, 2, TRI), 1'b0, bsn_next);
      wait_commands_sent();
      wait_edges(14);
      reg_check(ADDR_STATUS);
      if (!frame_error_model) fail("bench: FRAME_ERROR not expected");
      reg_write_word(ADDR_STATUS, 32'h0003_0000);
      reg_check(ADDR_STATUS);
    end
    reg_arm(5);
    trigger_and_wait(40);
    expect_running(5, "entry after dropped packets");
    queue_packet(7, chirp(3, 0, TRI), 1'b1, 16'h4000);
    wait_commands_sent();
    wait_edges(14);
    reg_check(ADDR_BSN);
    reg_write_word(ADDR_STATUS, 32'h0003_0000);
    reg_check(ADDR_STATUS);

    // back-to-back and sparse words
    for (int round = 0; round < 12; round++) begin
      queue_packet(round % 8, random_profile(TRI, 1 + round % 5, round % 3), 1'b0, bsn_next + 16'(round), PACKET_GOOD,
                   round < 6 ? 0 : $urandom_range(0, 4));
    end
    wait_commands_sent();
    wait_edges(14);
    reg_check(ADDR_BSN);
    reg_check(ADDR_STATUS);
    reg_arm(3);
    trigger_and_wait(40);

    // command and register commits to one entry, close together
    from_register = make_profile(48'h0666_0000_0000, 48'h0002_0000_0000, 5, 1, 16'h7eee, 32'h6666_0000, TRI | RESTART);
    from_command = make_profile(48'h0999_0000_0000, -48'h0003_0000_0000, 4, 2, 16'h5ccc, 32'h9999_0000, TRI | RESTART);
    stage_profile(from_register);
    for (int offset = 0; offset < 40; offset += 3) begin
      fork
        reg_commit(4, 1'b0);
        begin
          @(posedge reg_req);
          req_edge = cycle;
          wait_until_edge(req_edge + offset);
          queue_packet(4, from_command, 1'b0, bsn_next);
        end
      join
      wait_commands_sent();
      wait_edges(8);
      reg_arm(4);
      trigger_and_wait(25);
      expect_running(4, "commit collision");
    end

    // command arm and register arm, close together
    for (int offset = 0; offset < 40; offset += 4) begin
      fork
        reg_arm(1);
        begin
          @(posedge reg_req);
          req_edge = cycle;
          wait_until_edge(req_edge + offset);
          queue_packet(6, chirp(2, 3, TRI), 1'b1, bsn_next);
        end
      join
      wait_commands_sent();
      wait_edges(8);
      reg_check(ADDR_ARM);
      trigger_and_wait(25);
    end

    // The requester may keep reg_req high for a while after it sees reg_ack.
    // The access must still be carried out once, so a core access that is
    // started again shows as an acknowledge with no request.
    for (int round = 0; round < 32; round++) begin
      reg_hold_cycles = 1 + round % 3;
      case (round % 8)
        0: reg_check(ADDR_STATUS);
        1: reg_write_word(ADDR_ARM, {23'h0, 1'(round % 4 == 1), 5'h0, 3'(round)});
        2: reg_check(ADDR_ARM);
        3: reg_write_word(8'(ADDR_STAGE0 + 4 * (round % 7)), $urandom);
        4: reg_check(8'(ADDR_STAGE0 + 4 * (round % 7)));
        5: reg_check(ADDR_BSN);
        6: reg_check(ADDR_ID);
        default: reg_write_word(ADDR_CTRL, CTRL_ENABLE);
      endcase
    end
    reg_hold_cycles = 0;
    reg_check(ADDR_CTRL);

    // register COMMIT with ARM
    stage_profile(make_profile(48'h0111_0000_0000, 48'h0000_4000_0000, 3, 3, 16'h7123, 32'h0, TRI));
    reg_commit(0, 1'b1);
    reg_check(ADDR_ARM);
    trigger_and_wait(25);
    expect_running(0, "COMMIT with ARM");
    reg_check(ADDR_STATUS);
  endtask

  // TEST: CORE RESET

  task automatic test_reset_core();
    longint sampled;

    // core reset in mid-traffic
    play(1, chirp(20, 3, TRI), 50);
    stage_profile(make_profile(48'h0222_0000_0000, 48'h0001_0000_0000, 6, 1, 16'h7222, 32'h2222_0000, TRI | RESTART));
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) queue_packet(i, random_profile(TRI, 3, 1), 1'b0, bsn_next + 16'(i));
      wait_edges(5 + 7 * round);
      fork
        core_reset(40 + 10 * round);
        begin
          wait_edges(3);
          reg_commit(2, 1'b1);
        end
        begin
          // first cycle after cmd_ready rises
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          word_edges.delete();
          queue_packet(3, chirp(7, 0, TRI), 1'b0, 16'h7000);
          wait_commands_sent();
          if (word_edges[0] != ready_rose + 2) fail("bench: first command word after reset not sent at once");
        end
      join
      wait_edges(14);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_ARM);
      trigger_and_wait(30);
      expect_running(2, "held COMMIT after core reset");
      reg_check(ADDR_CTRL);
      reg_check(ADDR_BSN);
      foreach (stage_model[i]) reg_check(8'(ADDR_STAGE0 + 4 * i));
    end

    // a register access in the first reg_clk cycle after rst_n rises
    play(4, chirp(9, 2, TRI | RESTART), 40);
    fork
      core_reset(40);
      begin
        wait(rst_n === 1'b0);
        wait(rst_n === 1'b1);
        reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_SYNC_EN);
      end
    join
    reg_check(ADDR_CTRL);
    wait_ready();
    queue_packet(0, make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h7fff, 32'h0, TRI), 1'b1, 16'h0042);
    wait_commands_sent();
    wait_edges(8);
    pulse(1'b1, 1'b1, sampled);
    wait_edges(30);
    expect_running(0, "after reset");

    // tiles stopped when the core reset comes
    play(5, chirp(11, 0, TRI), 20);
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_edges(60);
    reg_check(ADDR_STATUS);
    core_reset(40);
    wait_ready();
    play(6, chirp(6, 6, TRI | RESTART), 40);
    reg_check(ADDR_STATUS);
  endtask

  // TEST: CORE RESET ACROSS A REGISTER TRANSFER

  task automatic test_reset_sweep();
    longint      req_edge;
    longint      ack_edge;
    int          span;

    // one undisturbed COMMIT gives the handshake's length in core edges
    stage_profile(make_profile(48'h0100_0000_0000, 48'h0000_8000_0000, 4, 1, 16'h4000, 32'h0, TRI | RESTART));
    fork
      reg_commit(1, 1'b0);
      begin
        @(posedge reg_req);
        req_edge = cycle;
        @(negedge reg_req);
        ack_edge = cycle;
      end
    join
    span = int'(ack_edge - req_edge) + 12;
    $display("COMMIT handshake: %0d core edges from request to acknowledge", ack_edge - req_edge);

    // COMMIT with ARM, and the core reset asserted one edge later each
    // round. Acknowledged before the reset, the entry is lost with the bank.
    // Held through it, the entry is written and armed after the reset.
    for (int offset = 0; offset <= span; offset++) begin
      reg_write_word(8'h30, {16'h4000 + 16'(offset) * 16'h0100, 16'h0000});
      reg_write_word(8'h34, 32'(offset) << 24);
      fork
        reg_commit(3, 1'b1);
        begin
          @(posedge reg_req);
          req_edge = cycle;
          @(negedge reg_req);
          ack_edge = cycle;
        end
        begin
          @(posedge reg_req);
          wait_edges(offset);
          core_reset(40);
        end
      join
      wait_ready();
      wait_edges(2);
      trigger_and_wait(30);
      if (ack_edge < core_rise) begin
        expect_idle("COMMIT acknowledged before the core reset");
      end else begin
        expect_running(3, "COMMIT held through the core reset");
      end
      if (verbose) $display("offset %0d: request %0d, reset %0d to %0d, acknowledge %0d",
                            offset, req_edge, core_fall, core_rise, ack_edge);
    end
  endtask

  // TEST: REGISTER PORT RESET

  task automatic test_reset_reg();
    logic        done;

    play(1, chirp(25, 2, TRI), 40);

    // register port reset in mid-traffic
    stage_profile(chirp(3, 3, TRI));
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          logic [31:0] unused;
          reg_access(1'b1, offset % 2 == 0 ? ADDR_COMMIT : 8'h28, 32'h0000_0002, unused, done);
        end
        begin
          wait_edges(offset * 3);
          register_reset(8);
        end
      join
      // First reg_clk cycle after the reset. The core's read data still
      // holds CTRL from the round before, so a STATUS read that is answered
      // before the core has performed it shows.
      reg_check(ADDR_STATUS);
      for (int i = 0; i < 7; i++) reg_check(8'(ADDR_STAGE0 + 4 * i));
      reg_check(ADDR_CTRL);
      stage_profile(chirp(3 + offset, 1, TRI));
    end

    // a commit that may or may not have reached the bank is whole
    reg_arm(2);
    trigger_and_wait(30);

    // both resets together at their minimum length
    play(3, chirp(8, 0, TRI), 30);
    fork
      core_reset(40);
      register_reset(8);
    join
    reg_check(ADDR_ID);
    reg_check(ADDR_CTRL);
    for (int i = 0; i < 7; i++) reg_check(8'(ADDR_STAGE0 + 4 * i));
    wait_ready();

    // Both resets again, the core pin released up to 6 ns before or after
    // reg_rst_n in 1 ns steps, so that in some round the register port
    // runs while the core still sits in its delayed reset. A core register
    // read presented in the first reg_clk cycle after reg_rst_n must wait
    // for the core.
    for (int lag = 0; lag < 7; lag++) begin
      fork
        begin
          wait_edges(lag);
          core_reset(40);
        end
        begin
          register_reset(8);
          reg_check(ADDR_CTRL);
        end
      join
      wait_ready();
    end
    play(4, chirp(4, 4, TRI | RESTART), 30);

    // overlapping, register port first
    fork
      begin
        register_reset(8);
      end
      begin
        wait_edges(17);
        core_reset(40);
      end
    join
    stage_profile(chirp(2, 5, TRI));
    reg_commit(5, 1'b1);
    wait_ready();
    trigger_and_wait(30);
    expect_running(5, "after both resets");

    // core reset alone at minimum length, register access presented at
    // its end
    fork
      core_reset(40);
      begin
        wait(rst_n === 1'b0);
        wait(rst_n === 1'b1);
        reg_commit(5, 1'b1);
      end
    join
    wait_ready();
    trigger_and_wait(30);
    expect_running(5, "after core reset");
  endtask

  // TEST: ENABLE AND DISABLE

  task automatic test_enable();
    profile_t p;

    p = make_profile(48'h0600_0000_0000, 48'h0001_8000_0000, 40, 5, 16'h7fff, 32'h0, TRI);
    play(0, p, 40);

    // stop and restart
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_edges(80);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    wait_edges(80);
    reg_check(ADDR_STATUS);

    // mute alone keeps the tiles on
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE);
    wait_edges(80);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_edges(70);
    reg_write_word(ADDR_CTRL, CTRL_MUTE);
    wait_edges(20);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    wait_edges(40);

    // a switch while stopped is seen on restart
    reg_write_word(ADDR_CTRL, 32'h0);
    queue_packet(1, make_profile(48'h0300_0000_0000, -48'h0002_0000_0000, 12, 1, 16'h6000, 32'h4000_0000, TRI | RESTART), 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(30);
    trigger_and_wait(40);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    wait_edges(60);
    expect_running(1, "switch while stopped");

    // quick toggles, idle and running
    for (int round = 0; round < 4; round++) begin
      reg_write_word(ADDR_CTRL, 32'h0);
      wait_edges($urandom_range(0, 20));
      reg_write_word(ADDR_CTRL, CTRL_ENABLE);
      wait_edges($urandom_range(0, 20));
    end
    wait_edges(40);
    reg_check(ADDR_STATUS);

    // ramps longer than 2^17 cycles
    test_long_segments();
  endtask

  function automatic logic all_in_segment(logic [2:0] segment, int left);
    foreach (candidates[i]) begin
      if (candidates[i].segment != segment || candidates[i].count > 24'(left)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Runs until the given segment has the given number of cycles left. The
  // bench sleeps through long stretches, because a wait of one edge at a
  // time costs more simulation time than the design.
  task automatic wait_segment(input logic [2:0] segment, input int left);
    int guard;
    guard = 0;
    while (!all_in_segment(segment, left)) begin
      if (candidates[0].segment == segment && candidates[0].count > 24'(left + 100)) begin
        #(real'(int'(candidates[0].count) - left - 50) * clk_period);
      end
      @(negedge clk);
      guard++;
      if (guard > 1000) fail($sformatf("segment %0d never reaches its end", segment));
    end
  endtask

  // Triangles with 131,075-cycle ramps, bit 17 set in the length. The up
  // ramp takes its length from the bank entry and the down ramp from the
  // working copy, through the dwell branch in the first profile and straight
  // after the up ramp in the second. The tiles are stopped through most of
  // the up ramp and run across its end, so the reversal is checked at its
  // cycle in all 64 lanes.
  task automatic test_long_segments();
    for (int dwell = 2; dwell >= 0; dwell -= 2) begin
      play(2, make_profile(48'h0100_0000_0000, 48'h0000_0040_0000, 24'h02_0003, dwell, 16'h7fff, 32'h0, TRI | RESTART), 40);
      reg_write_word(ADDR_CTRL, 32'h0);
      wait_segment(SEG_UP, 200);
      reg_write_word(ADDR_CTRL, CTRL_ENABLE);
      wait_edges(300);
      if (!all_in_segment(SEG_DOWN, 24'h02_0003)) fail($sformatf("long up ramp, dwell %0d, not followed by the down ramp", dwell));
    end
    reg_check(ADDR_STATUS);
  endtask

  // TEST: RANDOM TRAFFIC

  function automatic profile_t wild_profile();
    profile_t p;
    logic [15:0] amplitudes [6];
    amplitudes = '{16'h7fff, 16'h8000, 16'h0000, 16'h0001, 16'hffff, 16'h4000};
    p.start_freq = {$urandom, $urandom} >> 16;
    p.rate = ($urandom % 2) ? 48'({$urandom, $urandom} >> 16) : 48'(longint'($signed(16'($urandom))) <<< ($urandom % 24));
    p.ramp_len = ($urandom % 4 == 0) ? 24'($urandom % 40) : 24'($urandom % 4);
    p.dwell = ($urandom % 4 == 0) ? 24'($urandom % 40) : 24'($urandom % 4);
    p.amplitude = ($urandom % 3 == 0) ? amplitudes[$urandom % 6] : 16'($urandom);
    p.phase_offset = $urandom;
    p.mode = 8'($urandom);
    return p;
  endfunction

  task automatic test_random();
    longint      sampled;
    for (int round = 0; round < 160; round++) begin
      case ($urandom % 12)
        0, 1, 2:
          queue_packet($urandom % 8, wild_profile(), 1'($urandom), ($urandom % 8 == 0) ? 16'($urandom) : bsn_next,
                       PACKET_GOOD, $urandom % 3);
        3: begin
          stage_profile(wild_profile());
          reg_commit($urandom % 8, 1'($urandom));
        end
        4, 5:
          trigger(sampled);
        6:
          pulse(1'($urandom), 1'b1, sampled);
        7:
          reg_write_word(ADDR_CTRL, ($urandom % 5 == 0) ? 32'($urandom % 8) : CTRL_ENABLE | (32'($urandom) & CTRL_SYNC_EN));
        8:
          reg_check(($urandom % 2) ? ADDR_STATUS : ADDR_ARM);
        9:
          reg_write_word(ADDR_ARM, {23'h0, 1'($urandom), 5'h0, 3'($urandom)});
        10:
          for (int i = 0; i < 4; i++) queue_packet($urandom % 8, wild_profile(), 1'($urandom), bsn_next + 16'(i));
        default:
          queue_packet($urandom % 8, wild_profile(), 1'($urandom), bsn_next, packet_kind_t'(1 + $urandom % 5));
      endcase
      wait_edges($urandom % 40);
    end
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    wait_commands_sent();
    wait_edges(40);
  endtask

  // RUN

  initial begin
    int seed;
    longint watchdog_ns;
    lane_count = 64;
    foreach (stage_model[i]) stage_model[i] = '0;
    foreach (events[i]) events[i] = '0;
    for (int i = 0; i < 4; i++) cache_valid[i] = 1'b0;
    for (int i = 0; i < 256; i++) status_count[i] = 0;
    candidates.delete();
    candidates.push_back(reset_state('0));
    for (int i = 0; i <= OUTPUT_DELAY; i++) candidates[0] = reset_state(candidates[0]);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    quiet_lines = $test$plusargs("quiet_lines");

    $readmemh("model/sine_table.hex", sine_table);
    for (int a = 0; a < (1 << DEPTH_LOG2); a++) begin
      logic [VALUE_W+SLOPE_W-1:0] entry;
      longint top;
      entry = sine_table[a];
      top = longint'(entry >> SLOPE_W) + ((longint'(entry & ((1 << SLOPE_W) - 1)) * ((1 << FRAC_W) - 1)
            + (longint'(1) << (FRAC_W - 1))) >> FRAC_W);
      if ($isunknown(entry) || top > (1 << 17)) fail($sformatf("sine table entry %0d unreadable or above full scale", a));
      if (a > 0 && (entry >> SLOPE_W) < (sine_table[a-1] >> SLOPE_W)) fail("sine table values not increasing");
    end

    watchdog_ns = test_name == "enable" ? 400000 : 200000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail("watchdog");
      end
    join_none

    power_on_reset();
    $display("test %s from edge %0d", test_name, cycle);
    case (test_name)
      "workload":    test_workload();
      "switching":   test_switching();
      "latency":     test_latency();
      "alignment":   test_alignment();
      "race":        test_race();
      "ports":       test_ports();
      "reset_core":  test_reset_core();
      "reset_sweep": test_reset_sweep();
      "reset_reg":   test_reset_reg();
      "enable":      test_enable();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(OUTPUT_DELAY + 10);
    $display("%s: %0d core edges, %0d words checked, %0d of them live, at most %0d scoreboard states at once",
             test_name, cycle, judged_cycles, judged_live, most_candidates);
    $display("BENCH PASS");
    $finish;
  end

endmodule

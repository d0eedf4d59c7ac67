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
  localparam int COMMIT_DELAY = 4;      // eop transfer edge to bank write edge
  localparam int COMMIT_TO_SAMPLE = 16; // bank write edge to the first sample that reads it
  localparam int TRIGGER_DELAY = 17;    // trigger sampling edge to the first sample of the new profile
  localparam int FLAG_DELAY = 3;        // transfer edge of the breaking word to its error flag
  localparam int MUTE_DELAY = 16;       // edge that starts or ends a mute to the first sample it changes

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
    profile_t               switch_entry;       // bank entry as the switch decision read it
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
  localparam logic [7:0] ADDR_REVISION = 8'h18;
  localparam logic [7:0] ADDR_UNMAPPED = 8'h1C;
  localparam logic [7:0] ADDR_STAGE0 = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5944_4453;
  localparam logic [31:0] CTRL_ENABLE  = 32'h1;
  localparam logic [31:0] CTRL_MUTE    = 32'h2;
  localparam logic [31:0] CTRL_SYNC_EN = 32'h4;
  localparam logic [31:0] CTRL_MUTE_ON_ERROR = 32'h100;
  localparam logic [31:0] STATUS_BSN_ERROR   = 32'h0001_0000;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h0002_0000;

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
  logic [31:0] expected_revision = '0;  // from +revision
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
  real    core_fall_time = 0.0;
  longint core_clear_at = -1;           // edge where the scoreboard takes the core reset
  logic   core_hold = 1'b1;             // core in reset, inputs give no event
  logic   judging = 1'b0;
  int     reg_edges_in_core_reset = 0;
  int     reg_edges_in_reg_reset = 0;
  int     reg_edges_since_reg_reset = 0;
  logic   ack_previous = 1'b0;          // reg_ack at the last falling edge of reg_clk

  // output gate for mute, enable and reset
  gate_window_t gate_windows[$];
  logic   gate_closed = 1'b0;
  logic   gate_switched = 1'b0;
  longint last_gate_switch = -1;

  // register side model
  logic [31:0] stage_model [7];
  logic [2:0]  ctrl_model = 3'b001;
  logic        mute_on_error_model = 1'b0;   // CTRL bit 8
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

  // scoreboard status per edge, {running, profile, armed, arm_profile}
  logic [7:0] status_ring [0:255][0:7];
  int         status_count [0:255];

  // Through long stretches of one segment with the tiles stopped, the
  // scoreboard counts edges and then moves every state on in one step.
  logic   leaping = 1'b0;
  longint leap_edges = 0;

  // planned trig_in and sync_in per edge
  logic [1:0] pulse_plan [longint];

  // figures
  longint live_cycles = 0;
  longint judged_cycles = 0;
  longint judged_live = 0;
  longint window_cycles = 0;
  logic   counting = 1'b0;
  int     worst_latency = -1;

  // A test that reads the samples itself can hold back a mismatch until
  // it has printed its own findings.
  logic  holding = 1'b0;
  string held_error = "";

  // A case of the one-bit tests is named from the first sample of its
  // change, so that a mismatch says which bit it caught.
  string  case_labels [int];            // by the cmd_bsn of the packet that starts the case
  longint label_edges[$];
  string  label_names[$];
  string  case_label = "";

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

  function automatic void start_profile(inout state_t s, input logic [2:0] index, input profile_t p, inout word_t w);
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

  function automatic logic switch_due(state_t s);
    state_t probe;
    probe = s;
    if (!s.running || s.segment == SEG_FLAT || s.count > 1) return 1'b0;
    return next_segment(probe);
  endfunction

  // One core edge. The trigger event was sampled two edges ago and the
  // sync event three edges ago. A switch is decided one edge before the
  // accumulators take it, and reads its entry as the bank stands before
  // that decision, so a commit at the deciding edge is not seen.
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
      start_profile(n, c.switch_profile, c.switch_entry, next);
      loaded = 1'b1;
    end else if (c.running && c.segment != SEG_FLAT) begin
      if (c.count > 1) begin
        n.count = c.count - 1;
      end else if (next_segment(n)) begin
        start_profile(n, c.work_mode[3:1], c.switch_entry, next);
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
    n.switch_entry = '0;
    if (n.switch_wait) begin
      n.armed = 1'b0;
      n.switch_entry = c.bank[c.arm_profile];
    end else if (switch_due(n)) begin
      n.switch_entry = c.bank[n.work_mode[3:1]];
    end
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
        if (e.value[8]) s.arm_profile = e.value[2:0];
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
    mute_on_error_model = 1'b0;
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

    if (leaping) begin
      leap_edges++;
    end else begin
      scoreboard_step();
      record_status();
    end
    if (cycle == core_clear_at) take_core_reset();
    if (core_hold && rst_n && cycle >= core_rise + 20) core_hold = 1'b0;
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
    while (label_edges.size() != 0 && label_edges[0] <= cycle) begin
      case_label = label_names.pop_front();
      void'(label_edges.pop_front());
    end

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
      if (!holding || held_error == "") report_mismatch(got, old_closed);
      if (!holding && case_label != "") fail({case_label, ": sample word matches no expected state"});
      if (!holding) fail("sample word matches no expected state");
      if (held_error == "") held_error = $sformatf("sample word at edge %0d matches no expected state", cycle);
      kept = candidates;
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

  function automatic string differing_tiles(logic [1023:0] got, logic [1023:0] expected);
    string text;
    text = "";
    for (int t = 0; t < lane_count / 4; t++) begin
      if (got[64*t +: 64] != expected[64*t +: 64]) text = $sformatf("%s %0d", text, t);
    end
    return text;
  endfunction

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
    $display("  tiles that differ:%s", differing_tiles(got, expected));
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

  // A reg_clk edge in the same time step as the fall of rst_n is not
  // counted, because the synchronizer may or may not have taken the new level.
  always @(posedge reg_clk) begin
    if (rst_n) reg_edges_in_core_reset = 0;
    else if ($realtime > core_fall_time) reg_edges_in_core_reset++;
    reg_edges_in_reg_reset = reg_rst_n ? 0 : reg_edges_in_reg_reset + 1;
    reg_edges_since_reg_reset = reg_rst_n ? reg_edges_since_reg_reset + 1 : 0;
  end

  // An access that the core performed before its logic took the reset can
  // still be acknowledged on the first three reg_clk edges after rst_n
  // falls, and that acknowledge then stays high until reg_req falls. Only a
  // rise later in the reset fails.
  always @(negedge reg_clk) begin
    if (judging && reg_ack) begin
      if (!ack_previous && reg_edges_in_core_reset > 3)
        fail($sformatf("reg_ack rose on reg_clk edge %0d after rst_n fell", reg_edges_in_core_reset));
      if (rst_n && cycle <= core_rise + 3) fail("reg_ack high as the core leaves reset");
      if (reg_edges_in_reg_reset >= 3) fail("reg_ack high during register port reset");
      if (!reg_busy && reg_rst_n && reg_edges_since_reg_reset > 3) fail("reg_ack high with no access in progress");
    end
    ack_previous = reg_ack;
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
          if (open_event(EV_CMD_COMMIT, cycle + 1 + COMMIT_DELAY, cycle + 1 + COMMIT_DELAY, w.index, w.sync,
                         w.profile, 32'h0) < 0)
            fail("bench: no free event slot");
          last_eop_edge = cycle + 1;
          if (case_labels.exists(int'(w.bsn))) begin
            label_edges.push_back(cycle + 1 + COMMIT_DELAY + COMMIT_TO_SAMPLE);
            label_names.push_back(case_labels[int'(w.bsn)]);
            case_labels.delete(int'(w.bsn));
          end
          if (bsn_started && w.bsn != bsn_next) begin
            if (bsn_known) bsn_error_model = 1'b1;
          end
          if (!bsn_known) bsn_error_unknown = 1'b1;
          bsn_started = 1'b1;
          bsn_known = 1'b1;
          bsn_next = w.bsn + 16'd1;
        end
        // Whether a dropped packet's cmd_bsn starts or moves the sequence is
        // left open, so BSN_ERROR is not judged until a good packet restarts it.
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

  task automatic release_held();
    holding = 1'b0;
    if (held_error != "") fail(held_error);
  endtask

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
        logic error_flag;
        error_flag = bsn_error_model || frame_error_model;
        closed = data[1] || !data[0] || (data[8] && error_flag);
        if (closed != (ctrl_model[1] || !ctrl_model[0] || (mute_on_error_model && error_flag))) begin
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
      ADDR_CTRL: begin
        logic [31:0] expected;
        expected = {23'h000000, mute_on_error_model, 5'b00000, ctrl_model};
        if (data != expected) fail($sformatf("CTRL reads %h, expected %h", data, expected));
      end
      ADDR_STATUS: begin
        logic [7:0] status;
        logic [7:0] mask;
        status = {data[0], data[6:4], data[8], data[14:12]};
        mask = {1'b1, data[0] ? 3'b111 : 3'b000, 4'b1111};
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
        mask = {4'b0000, 4'b1111};
        if (!status_possible(lo, hi, {4'b0000, data[8], data[2:0]}, mask))
          fail($sformatf("ARM reads %h, never so in edges %0d to %0d", data, lo, hi));
      end
      ADDR_COMMIT:
        if (data != 0) fail($sformatf("COMMIT reads %h", data));
      ADDR_BSN:
        if (quiet && bsn_known && data[15:0] != bsn_next)
          fail($sformatf("BSN reads %h, expected %h", data[15:0], bsn_next));
      ADDR_REVISION:
        if (data != expected_revision) fail($sformatf("REVISION reads %h, expected %h", data, expected_revision));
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
        mute_on_error_model = wdata[8];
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

  // REVISION and both neighbours, read after every reset
  task automatic check_revision();
    reg_check(ADDR_BSN);
    reg_check(ADDR_REVISION);
    reg_check(ADDR_UNMAPPED);
  endtask

  // REGISTER REQUEST TIMING

  // With the port idle, the first reg_clk edge that sees reg_req takes the
  // request. request_edge is the count of clk edges before that reg_clk
  // edge, exact as long as the two clocks never share an edge.
  longint request_edge = -1;
  real    request_time = 0.0;
  int     request_count = 0;
  logic   request_previous = 1'b0;
  int     register_delay = -1;          // request_edge to the first sample of a core register write
  real    register_phase = 0.0;         // clk phase of the reg_clk rise that took the measured request

  always @(posedge reg_clk) begin
    if (reg_req && !request_previous) begin
      request_edge = cycle;
      request_time = $realtime;
      request_count++;
    end
    request_previous = reg_req;
  end

  // clk phase of a time, 0 at a clk rise
  function automatic real clk_phase(real at);
    real position;
    position = at / clk_period - 0.5;
    return position - $floor(position);
  endfunction

  function automatic logic clear_of_clk(real at);
    return clk_phase(at) >= 0.02 && clk_phase(at) <= 0.98;
  endfunction

  // The agent raises reg_req at the first reg_clk fall after a request is
  // queued, and the rise after that fall takes it.
  function automatic real taking_rise(real queued);
    real fall;
    fall = reg_phase + reg_period * ($floor((queued - reg_phase) / reg_period + 1.0e-6) + 1.0);
    return fall + reg_period / 2.0;
  endfunction

  // At 0.8 ns and most of the runs' reg_clk phases, every fourth reg_clk
  // rise meets a clk rise, and a request taken there has no exact edge
  // count. A timed request waits until the rise that takes it is clear.
  task automatic wait_clear_request_edge();
    forever begin
      @(negedge clk);
      if (clear_of_clk(taking_rise($realtime))) break;
    end
  endtask

  task automatic wait_request_taken(input int requests_seen);
    int guard;
    guard = 0;
    while (request_count == requests_seen) begin
      @(negedge clk);
      guard++;
      if (guard > 100) fail("bench: register request never taken");
    end
  endtask

  // WATCHED WORDS

  // A one-cycle profile that names itself as NEXT restarts in every cycle,
  // so each sample word shows the entry as that cycle's automatic switch
  // read it.
  function automatic profile_t restarting_tone(int entry, logic [47:0] freq, logic [15:0] amplitude,
                                               logic [31:0] phase_offset);
    return make_profile(freq, 48'h0, 0, 0, amplitude, phase_offset, next_is(entry) | RESTART);
  endfunction

  function automatic logic [1023:0] tone_samples(profile_t p);
    word_t w;
    w = '0;
    w.phase = {p.phase_offset, 16'h0};
    w.freq = p.start_freq;
    w.amp = p.amplitude;
    return word_samples(w);
  endfunction

  logic [1023:0] watched [3];
  longint        watch_first [3];       // first edge with the word on sample, -1 for none
  int            watch_last = -1;       // word on sample at the last edge, -1 for none
  logic          watching = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      watch_last = -1;
      for (int i = 0; i < 3; i++) begin
        if (sample == watched[i]) begin
          watch_last = i;
          if (watch_first[i] < 0) watch_first[i] = cycle;
        end
      end
    end
  end

  function automatic void watch(profile_t first, profile_t second, profile_t third);
    watched[0] = tone_samples(first);
    watched[1] = tone_samples(second);
    watched[2] = tone_samples(third);
    foreach (watch_first[i]) watch_first[i] = -1;
    watch_last = -1;
    watching = 1'b1;
  endfunction

  // Edges from the taking of a COMMIT request to the first sample that
  // plays the committed entry. A CTRL write takes the same path into the
  // controller, so the figure also times mute and unmute. Leaves the entry
  // restarting itself with the staged profile.
  task automatic measure_register_delay(input int entry, input profile_t base, input profile_t staged);
    int requests_seen;
    play(entry, base, 20);
    stage_profile(staged);
    watch(base, staged, staged);
    wait_clear_request_edge();
    requests_seen = request_count;
    reg_commit(entry, 1'b0);
    wait_edges(COMMIT_TO_SAMPLE + 6);
    watching = 1'b0;
    if (request_count != requests_seen + 1) fail("bench: COMMIT request not seen");
    if (!clear_of_clk(request_time)) fail("bench: reg_clk and clk edges coincide, so register timing is not exact");
    if (watch_first[1] < 0) fail("register COMMIT never reached the samples");
    register_delay = int'(watch_first[1] - request_edge);
    register_phase = clk_phase(request_time);
    $display("register delay: COMMIT taken after edge %0d, entry %0d on sample from edge %0d, %0d edges",
             request_edge, entry, watch_first[1], register_delay);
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

  // rst_n must also stay low for 8 reg_clk cycles, which at 0.8 ns is the
  // longer part.
  task automatic wait_reg_cycles_since(input real fall_time);
    while ($realtime - fall_time < 8.0 * reg_period - 0.001) @(negedge clk);
  endtask

  task automatic core_reset(input int length);
    gate_window_t g;
    @(negedge clk);
    rst_n = 1'b0;
    core_fall = cycle;
    core_fall_time = $realtime;
    core_clear_at = cycle + 25;
    g.lo = cycle + 1;
    g.hi = cycle + 38;
    g.closed = 1'b1;
    gate_windows.push_back(g);
    repeat (length) @(negedge clk);
    wait_reg_cycles_since(core_fall_time);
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
        wait_reg_cycles_since(0.0);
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

    // a reversal after 2^18 + 3 cycles
    long_triangle(24'h04_0003, 0);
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

  // For each event, every lane's first sample that differs from the old
  // state carried on is printed beside the same for the model. A sample is
  // numbered 64 * edge + lane, where edge counts the rising edges of clk
  // from time 0 up to the one that put the word on sample.
  typedef enum {
    ALIGN_WORDS,
    ALIGN_MUTE_ON,
    ALIGN_MUTE_OFF
  } align_kind_t;

  localparam int ALIGN_BEFORE = 3;
  localparam int ALIGN_LENGTH = 8;

  longint aligned_edge;                 // earliest first new sample of the last event
  int     aligned_events = 0;           // events of the test with every lane on the model's sample

  // the next cycle of the same segment
  function automatic word_t carry_on(word_t w);
    word_t n;
    n = w;
    n.phase = (w.phase_reset ? 48'h0 : w.phase) + {w.freq[41:0], 6'h0} + 48'd2016 * w.rate;
    n.freq = w.freq + {w.rate[41:0], 6'h0};
    n.phase_reset = 1'b0;
    return n;
  endfunction

  task automatic model_word(output word_t w);
    w = candidates[0].history[OUTPUT_DELAY];
    foreach (candidates[i]) begin
      if (candidates[i].history[OUTPUT_DELAY] != w) fail("bench: the model's word on sample is not settled");
    end
  endtask

  // The model changes every lane in the cycle of the event, except that
  // the first unchanged lanes may not depend on it in that cycle (lanes 0
  // and 1 of a reversal have phases P and P + F in either ramp).
  task automatic align_lanes(input string name, input longint at, input align_kind_t kind, input int unchanged,
                             output logic [1023:0] word_at);
    logic [1023:0] seen [ALIGN_LENGTH];
    logic [1023:0] model [ALIGN_LENGTH];
    logic [1023:0] old [ALIGN_LENGTH];
    word_t         w;
    word_t         carried;
    longint        start;
    int            failures;
    logic          model_aligned;

    start = at - ALIGN_BEFORE;
    if (cycle >= start) fail($sformatf("bench: alignment window for %s starts too late", name));
    wait_until_edge(start);
    holding = 1'b1;
    for (int i = 0; i < ALIGN_LENGTH; i++) begin
      if (i > 0) @(negedge clk);
      model_word(w);
      carried = i == 0 ? w : carry_on(carried);
      seen[i] = sample;
      case (kind)
        ALIGN_MUTE_ON: begin
          old[i] = expected_samples(w);
          model[i] = cycle >= at ? '0 : old[i];
        end
        ALIGN_MUTE_OFF: begin
          old[i] = '0;
          model[i] = cycle >= at ? expected_samples(w) : '0;
        end
        default: begin
          old[i] = word_samples(carried);
          model[i] = expected_samples(w);
        end
      endcase
    end
    word_at = seen[ALIGN_BEFORE];

    failures = 0;
    model_aligned = 1'b1;
    aligned_edge = -1;
    for (int k = 0; k < lane_count; k++) begin
      longint first;
      longint expected;
      logic   agrees;
      first = -1;
      expected = -1;
      agrees = 1'b1;
      for (int i = 0; i < ALIGN_LENGTH; i++) begin
        if (first < 0 && seen[i][16*k +: 16] != old[i][16*k +: 16]) first = start + i;
        if (expected < 0 && model[i][16*k +: 16] != old[i][16*k +: 16]) expected = start + i;
        if (seen[i][16*k +: 16] != model[i][16*k +: 16]) agrees = 1'b0;
      end
      if (expected != at + (k < unchanged ? 1 : 0)) model_aligned = 1'b0;
      if (first >= 0 && (aligned_edge < 0 || first < aligned_edge)) aligned_edge = first;
      if (!agrees || first < 0 || first != expected) failures++;
      $display("ALIGN event=%s lane=%0d first=%0d model=%0d %s", name, k, first < 0 ? first : 64 * first + k,
               expected < 0 ? expected : 64 * expected + k, (agrees && first >= 0 && first == expected) ? "PASS" : "FAIL");
    end
    $display("alignment %s: event at edge %0d, %0d of %0d lanes on the model's sample", name, at, lane_count - failures,
             lane_count);
    if (failures != 0) fail($sformatf("%s: %0d lanes do not change on the model's sample", name, failures));
    release_held();
    if (!model_aligned) fail($sformatf("bench: the model's samples for %s do not all change at edge %0d", name, at));
    aligned_events++;
  endtask

  // Events are checked in one agent process, as register accesses are,
  // because the simulator inlines the lane check at every call.
  typedef struct {
    string       name;
    longint      at;
    align_kind_t kind;
    int          unchanged;
  } align_request_t;

  align_request_t align_requests[$];
  int             align_issued = 0;
  int             align_finished = 0;
  event           align_finish;
  logic [1023:0]  align_result = '0;

  initial begin
    forever begin
      @(negedge clk);
      if (align_requests.size() != 0) begin
        align_request_t request;
        request = align_requests.pop_front();
        align_lanes(request.name, request.at, request.kind, request.unchanged, align_result);
        align_finished++;
        ->align_finish;
      end
    end
  end

  task automatic align_event(input string name, input longint at, input align_kind_t kind, input int unchanged,
                             output logic [1023:0] word_at);
    align_request_t request;
    int             ticket;
    request.name = name;
    request.at = at;
    request.kind = kind;
    request.unchanged = unchanged;
    ticket = align_issued;
    align_issued++;
    align_requests.push_back(request);
    while (align_finished <= ticket) @(align_finish);
    word_at = align_result;
  endtask

  task automatic test_alignment();
    profile_t      tone;
    profile_t      ramp;
    profile_t      reversing;
    profile_t      plain;
    profile_t      restarted;
    longint        sampled;
    int            requests_seen;
    logic [1023:0] word;
    word_t         reference;

    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_SYNC_EN);
    measure_register_delay(7, restarting_tone(7, 48'h0400_0000_0000, 16'h7fff, 32'h0200_0000),
                           restarting_tone(7, 48'h0c00_0000_0000, 16'h5000, 32'ha000_0000));

    // phase reset at a tone
    tone = make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h7fff, 32'h1234_0000, TRI | RESTART);
    play(0, tone, 40);
    pulse(1'b0, 1'b1, sampled);
    align_event("phase_reset", sampled + 17, ALIGN_WORDS, 0, word);
    if (lane(word, 16) != 16'sd32767 || lane(word, 0) != 16'sd0 || lane(word, 48) != -16'sd32767)
      fail($sformatf("phase reset at a tone: samples 0, 16, 48 are %0d %0d %0d",
                     lane(word, 0), lane(word, 16), lane(word, 48)));
    reference = '0;
    reference.freq = 48'h0400_0000_0000;
    reference.amp = 16'h7fff;
    if (word != word_samples(reference)) fail("phase reset at a tone: samples are not A*sin(2*pi*k/64)");
    wait_edges(20);

    // profile switch from the tone
    ramp = make_profile(48'h0777_0000_0000, -48'h0000_2000_0000, 40, 0, 16'h5555, 32'h1111_0000, TRI | RESTART);
    queue_packet(4, ramp, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    trigger(sampled);
    align_event("switch", sampled + 17, ALIGN_WORDS, 0, word);
    $display("FIGURE trigger_latency_cycles %0d", aligned_edge - sampled);

    // sync alone in mid-ramp, up and then down
    pulse(1'b0, 1'b1, sampled);
    align_event("sync_only", sampled + 17, ALIGN_WORDS, 0, word);
    wait_edges(30);
    pulse(1'b0, 1'b1, sampled);
    wait_edges(30);

    // reversal at the end of a six-cycle up ramp
    reversing = make_profile(48'h0234_5678_9abc, 48'h0012_3456_789b, 6, 0, 16'h7fff, 32'h0abc_0000, TRI | RESTART);
    queue_packet(2, reversing, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    trigger(sampled);
    align_event("reversal", sampled + 17 + 6, ALIGN_WORDS, 2, word);
    wait_edges(20);

    // trigger and sync together from a tone: without RESTART the new
    // profile starts at phase 0, with RESTART at its start phase
    play(5, make_profile(48'h0500_0000_0000, 48'h0, 0, 0, 16'h6000, 32'h3000_0000, TRI | RESTART), 30);
    plain = make_profile(48'h0300_0000_0000, 48'h0000_1000_0000, 30, 0, 16'h7fff, 32'h4000_0000, TRI);
    queue_packet(3, plain, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    pulse(1'b1, 1'b1, sampled);
    align_event("sync_trigger", sampled + 17, ALIGN_WORDS, 0, word);
    if (lane(word, 0) != 16'sd0) fail($sformatf("trigger with sync, no RESTART: sample 0 is %0d", lane(word, 0)));
    wait_edges(20);
    restarted = make_profile(48'h0300_0000_0000, 48'h0000_1000_0000, 30, 0, 16'h7fff, 32'h4000_0000, TRI | RESTART);
    queue_packet(2, restarted, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    pulse(1'b1, 1'b1, sampled);
    wait_until_edge(sampled + 17);
    if (lane(sample, 0) != 16'sd32767) fail($sformatf("trigger with sync and RESTART: sample 0 is %0d", lane(sample, 0)));
    wait_edges(20);

    // sync ignored with SYNC_EN clear
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    pulse(1'b0, 1'b1, sampled);
    wait_edges(25);

    // Mute and unmute on a tone with no zero sample. The register delay
    // measured above gives the edge at which the core takes each write.
    play(6, make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h7fff, 32'h0200_0000, TRI | RESTART), 30);
    wait_clear_request_edge();
    requests_seen = request_count;
    fork
      reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE | CTRL_SYNC_EN);
      begin
        wait_request_taken(requests_seen);
        align_event("mute_on", request_edge + register_delay, ALIGN_MUTE_ON, 0, word);
      end
    join
    wait_edges(10);
    wait_clear_request_edge();
    requests_seen = request_count;
    fork
      reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_SYNC_EN);
      begin
        wait_request_taken(requests_seen);
        align_event("mute_off", request_edge + register_delay, ALIGN_MUTE_OFF, 0, word);
      end
    join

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

    for (int i = 1; i < profiles.size(); i++) queue_packet(ENTRY, profiles[i], 1'b0, bsn_next + 16'(i - 1));
    wait_commands_sent();
    wait_edges(30);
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

    test_commit_collision();
  endtask

  // COMMAND AND REGISTER COMMITS IN ONE CYCLE

  // Both ports commit to an entry that restarts itself every cycle, so the
  // samples show the edge at which each commit reached the bank. Every
  // round starts on the same reg_clk phase, so the register commit lands
  // at the same edge of the round, and the command packet moves one edge
  // later each round. The timing model is checked on every round where the
  // two commits are apart, and must put both on one edge in some round.
  //
  // The steps after a collision move the reg_clk phase. At 0.8 ns a round
  // could then take its COMMIT on a reg_clk rise that meets a clk rise,
  // where the bench's edge count depends on the order in which the
  // simulator runs the two clocks' processes, so each round waits for a
  // rise from which the request is taken at the measured request's phase.
  task automatic test_commit_collision();
    localparam int ENTRY = 6;
    localparam int REQUEST_LEAD = 5;    // edges from the start of a round to the COMMIT request
    profile_t base;
    profile_t from_command;
    profile_t from_register;
    profile_t other;
    longint   command_edge;
    longint   register_edge;
    longint   offset;
    int       requests_seen;
    int       collisions;
    int       expected_last;
    int       rises;
    real      phase_gap;

    base = restarting_tone(ENTRY, 48'h0400_0000_0000, 16'h7fff, 32'h0200_0000);
    from_command = restarting_tone(ENTRY, 48'h0800_0000_0000, 16'h6000, 32'h5000_0000);
    from_register = restarting_tone(ENTRY, 48'h0c00_0000_0000, 16'h5000, 32'ha000_0000);
    other = make_profile(48'h0100_0000_0000, 48'h0, 0, 0, 16'h7fff, 32'h0, HOLD);
    measure_register_delay(ENTRY, base, from_register);

    collisions = 0;
    for (int lead = 0; lead < 8; lead++) begin
      queue_packet(ENTRY, base, 1'b0, bsn_next);
      wait_commands_sent();
      wait_edges(COMMIT_TO_SAMPLE + 8);
      rises = 0;
      do begin
        @(posedge reg_clk);
        @(negedge clk);
        rises++;
        if (rises > 8) fail("bench: no reg_clk rise takes the COMMIT at the measured phase");
        phase_gap = clk_phase(taking_rise($realtime + REQUEST_LEAD * clk_period)) - register_phase;
      end while (phase_gap < -0.02 || phase_gap > 0.02);
      word_edges.delete();
      requests_seen = request_count;
      watch(base, from_command, from_register);
      holding = 1'b1;
      fork
        begin
          wait_edges(lead);
          queue_packet(ENTRY, from_command, 1'b0, bsn_next);
          wait_commands_sent();
        end
        begin
          wait_edges(REQUEST_LEAD);
          reg_commit(ENTRY, 1'b0);
        end
      join
      wait_edges(COMMIT_TO_SAMPLE + 6);
      watching = 1'b0;
      if (request_count != requests_seen + 1) fail("bench: COMMIT request not seen");
      if (!clear_of_clk(request_time)) fail("bench: reg_clk and clk edges coincide, so register timing is not exact");

      command_edge = word_edges[7] + COMMIT_DELAY;
      register_edge = request_edge + register_delay - COMMIT_TO_SAMPLE;
      offset = command_edge - register_edge;
      $display("commit race %0d: command bank edge %0d, register bank edge %0d (model), offset %0d, %s",
               lead, command_edge, register_edge, offset,
               $sformatf("command on sample from %0d, register from %0d", watch_first[1], watch_first[2]));
      if (offset == 0) begin
        collisions++;
        if (watch_first[1] >= 0 || watch_last != 2)
          fail($sformatf("command and register commits to entry %0d both at edge %0d: %s %0d, the register's must stay",
                         ENTRY, command_edge, "the command's profile played from edge", watch_first[1]));
      end else if (watch_first[1] != command_edge + COMMIT_TO_SAMPLE) begin
        fail($sformatf("command commit on sample from edge %0d, expected %0d from its eop word at edge %0d",
                       watch_first[1], command_edge + COMMIT_TO_SAMPLE, word_edges[7]));
      end
      if (watch_first[2] != register_edge + COMMIT_TO_SAMPLE)
        fail($sformatf("register commit on sample from edge %0d, the timing model gives %0d",
                       watch_first[2], register_edge + COMMIT_TO_SAMPLE));
      expected_last = offset > 0 ? 1 : 2;
      if (watch_last != expected_last)
        fail($sformatf("commits %0d edges apart: the %s profile must stay", offset, offset > 0 ? "command's" : "register's"));
      release_held();

      // The entry is then left and triggered. The register's profile must play.
      if (offset == 0) begin
        $display("COLLISION entry %0d edge %0d: register profile from edge %0d, command profile never on sample",
                 ENTRY, command_edge, watch_first[2]);
        play(0, other, OUTPUT_DELAY + 6);
        expect_running(0, "leaving the collided entry");
        reg_arm(ENTRY);
        trigger_and_wait(OUTPUT_DELAY + 6);
        expect_running(ENTRY, "collided entry");
        if (sample != tone_samples(from_register)) fail("triggered entry after the collision does not play the register's profile");
      end
    end
    if (collisions == 0) fail("no round put the command and register commits on one edge");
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
    reg_write_word(ADDR_REVISION, 32'hffff_ffff);
    reg_write_word(8'h3c, 32'hffff_ffff);
    reg_write_word(8'hfc, 32'hffff_ffff);
    reg_check(ADDR_REVISION);
    reg_check(ADDR_UNMAPPED);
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
    reg_write_word(ADDR_ARM, 32'h0000_0106);
    reg_write_word(ADDR_ARM, 32'h0000_0002);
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
      check_revision();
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
    check_revision();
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
    check_revision();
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
      check_revision();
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
      check_revision();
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
    check_revision();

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
      check_revision();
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
    check_revision();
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
    check_revision();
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

    // Upper length and dwell bits, then a ramp of 2^i + 3 cycles for each
    // length bit i from 6 to 17. The switching run has the one for bit 18.
    test_upper_bits();
    for (int bit_index = 6; bit_index < 18; bit_index++) long_triangle((24'h1 << bit_index) + 24'd3, bit_index % 3);
    reg_check(ADDR_STATUS);
  endtask

  function automatic logic all_in_segment(logic [2:0] segment, int left);
    foreach (candidates[i]) begin
      if (candidates[i].segment != segment || candidates[i].count > 24'(left)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The state after the given number of edges in its segment, with no
  // event, trigger or sync in between. Phase and frequency follow the
  // serial recurrence in closed form over 64 samples an edge.
  function automatic state_t leap(state_t c, longint edges);
    state_t n;
    word_t  w;
    longint steps;
    n = c;
    w = c.history[0];
    for (int j = 0; j <= OUTPUT_DELAY; j++) begin
      steps = 64 * (edges - j);
      n.history[j] = w;
      if (steps > 0) begin
        n.history[j].phase = (w.phase_reset ? 48'h0 : w.phase) + 48'(steps) * w.freq +
                             48'(steps * (steps - 1) / 2) * w.rate;
        n.history[j].freq = w.freq + 48'(steps) * w.rate;
        n.history[j].phase_reset = 1'b0;
      end
    end
    n.count = c.count - 24'(edges);
    return n;
  endfunction

  function automatic logic leap_allowed(logic [2:0] segment, int left);
    if (!gate_closed || gate_windows.size() != 0 || pulse_plan.num() != 0 || trig_events != 0 || sync_events != 0)
      return 1'b0;
    foreach (events[i]) begin
      if (events[i].active) return 1'b0;
    end
    foreach (candidates[i]) begin
      if (!candidates[i].running || candidates[i].switch_wait || candidates[i].segment != segment ||
          candidates[i].count <= 24'(left + 100)) return 1'b0;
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
      if (leap_allowed(segment, left)) begin
        leap_edges = 0;
        leaping = 1'b1;
        #(real'(int'(candidates[0].count) - left - 50) * clk_period);
        @(negedge clk);
        leaping = 1'b0;
        foreach (candidates[i]) candidates[i] = leap(candidates[i], leap_edges);
      end else begin
        @(negedge clk);
      end
      guard++;
      if (guard > 1000) fail($sformatf("segment %0d never reaches its end", segment));
    end
  endtask

  // A triangle whose up ramp of 2^i + 3 cycles ends on time only if the
  // counter borrows into bit i correctly. The up ramp takes its length from
  // the bank entry and the down ramp from the working copy, which without
  // bit i would end the down ramp after three cycles. Through most of a
  // long up ramp the tiles are stopped, and they run across its end, so
  // the reversal is checked at its cycle in all 64 lanes.
  task automatic long_triangle(input logic [23:0] length, input int dwell);
    play(2, make_profile(48'h0100_0000_0000, 48'h0000_0040_0000, length, dwell, 16'h7fff, 32'h0, TRI | RESTART), 40);
    if (length > 24'd1000) begin
      reg_write_word(ADDR_CTRL, 32'h0);
      wait_segment(SEG_UP, 200);
      reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    end
    wait_segment(SEG_DOWN, int'(length) - 20);
    wait_edges(OUTPUT_DELAY + 20);
    if (!all_in_segment(SEG_DOWN, int'(length) - 20))
      fail($sformatf("up ramp of %0d cycles, dwell %0d, not followed by the down ramp", length, dwell));
    $display("long triangle: up ramp of %0d cycles and dwell %0d, down ramp on time", length, dwell);
  endtask

  // Segments of 2^19 cycles and more do not fit a run, so bits 18 to 23 of
  // lengths and dwells are also set one at a time in segments that the
  // next trigger cuts short. A lost or stuck bit, or a compare or zero test
  // that ignores one, changes the first cycles of one of these segments.
  task automatic test_upper_bits();
    profile_t p;
    logic [23:0] single;
    logic [47:0] freq;
    logic [47:0] rate;
    for (int bit_index = 18; bit_index < 24; bit_index++) begin
      single = 24'h1 << bit_index;
      for (int kind = 0; kind < 6; kind++) begin
        freq = 48'h0100_0000_0000 + 48'(kind) * 48'h0210_0000_0000 + 48'(bit_index) * 48'h0001_2345_0000;
        rate = 48'h0003_0000_0000 + 48'(kind) * 48'h0000_1111_0000;
        case (kind)
          0: p = make_profile(freq, rate, single, 2, 16'h7fff, 32'h0, TRI | RESTART);       // ramp of bit i alone
          1: p = make_profile(freq, rate, single + 1, 2, 16'h7000, 32'h0, TRI | RESTART);   // not a one-cycle ramp
          2: p = make_profile(freq, rate, single + 3, 2, 16'h6000, 32'h0, TRI | RESTART);   // 2^i + 2 left, not 2
          3: p = make_profile(freq, rate, 2, single, 16'h5000, 32'h0, TRI | RESTART);       // dwell of bit i alone
          4: p = make_profile(freq, rate, 1, single + 1, 16'h7fff, 32'h0, TRI | RESTART);   // not a one-cycle dwell
          default: p = make_profile(freq, rate, 0, single, 16'h7000, 32'h0, next_is(0) | RESTART);  // one-shot, dwell first
        endcase
        if (kind % 2 == 0) begin
          play(kind, p, 40);
        end else begin
          stage_profile(p);
          reg_commit(kind, 1'b1);
          trigger_and_wait(40);
        end
        expect_running(kind, "upper length and dwell bits");
      end
    end
    $display("upper bits: lengths and dwells with bits 18 to 23 set one at a time, through both ports");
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

  // TEST: MUTE ON COMMAND ERROR

  localparam int SPARE_ENTRY = 5;       // bank entry that error packets write

  typedef enum {
    MUTE_STAYS,
    MUTE_STARTS,
    MUTE_ENDS
  } mute_change_t;

  // A window that closes the edge before it opens switches the gate at
  // exactly that edge, with no choice left to the samples. None may be
  // pending when a CTRL write ends, because that cuts every window short.
  function automatic void gate_switch_at(longint first, logic closed);
    gate_window_t g;
    g.lo = first;
    g.hi = first - 1;
    g.closed = closed;
    gate_windows.push_back(g);
  endfunction

  // A tone with no zero sample, so that a mute shows in every lane
  function automatic profile_t steady_tone();
    return make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h7fff, 32'h0200_0000, TRI | RESTART);
  endfunction

  // Queues a packet that raises BSN_ERROR (cmd_bsn 0x100 off the sequence)
  // or FRAME_ERROR (a stray word, or a packet whose cmd_eop comes at its
  // fourth word) and returns the word that raises the flag. bsn is the next
  // number of the sequence when the packet goes out. A good packet follows
  // each malformed one, so that the bench knows the sequence again, and
  // the header of the short packet counts in it.
  function automatic int queue_error(packet_kind_t kind, logic [15:0] bsn);
    profile_t p;
    p = chirp(3, 1, TRI);
    case (kind)
      PACKET_GOOD: begin
        queue_packet(SPARE_ENTRY, p, 1'b0, bsn + 16'h0100);
        return 0;
      end
      PACKET_EARLY_EOP: begin
        queue_packet(SPARE_ENTRY, p, 1'b0, bsn, PACKET_EARLY_EOP);
        queue_packet(SPARE_ENTRY, p, 1'b0, bsn + 16'd1);
        return 3;
      end
      default: begin
        queue_packet(SPARE_ENTRY, p, 1'b0, bsn, PACKET_STRAY_WORD);
        queue_packet(SPARE_ENTRY, p, 1'b0, bsn);
        return 0;
      end
    endcase
  endfunction

  // The error mute starts on the sample from FLAG_DELAY + MUTE_DELAY edges
  // after the transfer of the word that raises the flag. A named mute is
  // also checked lane by lane.
  task automatic error_mute(input packet_kind_t kind, input string name);
    longint        first;
    int            word;
    logic [1023:0] samples;
    word_edges.delete();
    word = queue_error(kind, bsn_next);
    wait_commands_sent();
    first = word_edges[word] + FLAG_DELAY + MUTE_DELAY;
    gate_switch_at(first, 1'b1);
    if (name != "") align_event(name, first, ALIGN_MUTE_ON, 0, samples);
    wait_edges(10);
  endtask

  // An error that changes no sample: MUTE_ON_ERROR is 0, or the block is
  // muted already.
  task automatic raise_error(input packet_kind_t kind);
    void'(queue_error(kind, bsn_next));
    wait_commands_sent();
    wait_edges(FLAG_DELAY + MUTE_DELAY + 4);
  endtask

  // A register write taken on a reg_clk edge clear of clk edges, so that
  // its first sample is known from the measured register delay. The gate
  // of a STATUS write is switched here, because register_effect does not
  // model the clear of a flag. A CTRL write gets its gate from
  // register_effect and is only checked lane by lane here.
  task automatic timed_write(input logic [7:0] addr, input logic [31:0] data, input mute_change_t change,
                             input string name);
    int            requests_seen;
    logic [1023:0] samples;
    if (register_delay < 0) fail("bench: register delay not measured");
    wait_clear_request_edge();
    requests_seen = request_count;
    fork
      reg_write_word(addr, data);
      begin
        longint first;
        wait_request_taken(requests_seen);
        first = request_edge + register_delay;
        if (addr == ADDR_STATUS && change != MUTE_STAYS) gate_switch_at(first, change == MUTE_STARTS);
        if (change != MUTE_STAYS && name != "")
          align_event(name, first, change == MUTE_STARTS ? ALIGN_MUTE_ON : ALIGN_MUTE_OFF, 0, samples);
      end
    join
    wait_edges(10);
  endtask

  // CTRL in full: bits 31:9 and 7:3 read 0
  task automatic check_ctrl();
    logic [31:0] data;
    logic [31:0] expected;
    reg_read_word(ADDR_CTRL, data);
    expected = {23'h000000, mute_on_error_model, 5'b00000, ctrl_model};
    if (data != expected) fail($sformatf("CTRL reads %h, expected %h", data, expected));
  endtask

  // The bench's own flag model leaves BSN_ERROR open after a dropped
  // packet, so each test states the flags that it expects.
  task automatic check_flags(input logic bsn_error, input logic frame_error);
    logic [31:0] data;
    reg_read_word(ADDR_STATUS, data);
    if (data[17:16] != {frame_error, bsn_error})
      fail($sformatf("STATUS reads %h, expected FRAME_ERROR %b and BSN_ERROR %b", data, frame_error, bsn_error));
  endtask

  task automatic error_mute_setup();
    measure_register_delay(7, restarting_tone(7, 48'h0400_0000_0000, 16'h7fff, 32'h0200_0000),
                           restarting_tone(7, 48'h0c00_0000_0000, 16'h5000, 32'ha000_0000));
    play(6, steady_tone(), 30);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR);
    wait_edges(20);
  endtask

  // EACH FLAG, BIT SET AND CLEAR

  task automatic test_error_mute();
    error_mute_setup();

    // each flag alone, cleared by its own STATUS bit
    error_mute(PACKET_GOOD, "bsn_error_mute");
    check_ctrl();
    check_flags(1'b1, 1'b0);
    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "bsn_error_unmute");
    check_flags(1'b0, 1'b0);
    error_mute(PACKET_STRAY_WORD, "stray_word_mute");
    check_flags(1'b0, 1'b1);
    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_ENDS, "stray_word_unmute");
    error_mute(PACKET_EARLY_EOP, "early_eop_mute");
    check_flags(1'b0, 1'b1);
    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_ENDS, "early_eop_unmute");
    check_flags(1'b0, 1'b0);

    // both flags, BSN_ERROR cleared first and then FRAME_ERROR first
    error_mute(PACKET_GOOD, "two_flags_mute");
    raise_error(PACKET_STRAY_WORD);
    check_flags(1'b1, 1'b1);
    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_STAYS, "");
    wait_edges(30);
    check_flags(1'b0, 1'b1);
    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_ENDS, "frame_error_last_unmute");
    error_mute(PACKET_STRAY_WORD, "two_flags_again_mute");
    raise_error(PACKET_GOOD);
    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_STAYS, "");
    wait_edges(30);
    check_flags(1'b1, 1'b0);
    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "bsn_error_last_unmute");

    // each flag with the bit clear: no mute
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    check_ctrl();
    raise_error(PACKET_GOOD);
    wait_edges(20);
    raise_error(PACKET_STRAY_WORD);
    wait_edges(20);
    check_flags(1'b1, 1'b1);

    // the bit set and cleared while the flags stand
    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR, MUTE_STARTS, "bit_set_mute");
    check_ctrl();
    wait_edges(20);
    timed_write(ADDR_CTRL, CTRL_ENABLE, MUTE_ENDS, "bit_clear_unmute");
    check_ctrl();
    reg_write_word(ADDR_STATUS, STATUS_BSN_ERROR | STATUS_FRAME_ERROR);
    check_flags(1'b0, 1'b0);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR);
    check_ctrl();
    wait_edges(20);

    // every bit written, then all but MUTE_ON_ERROR and MUTE
    reg_write_word(ADDR_CTRL, 32'hffff_ffff);
    check_ctrl();
    wait_edges(20);
    reg_write_word(ADDR_CTRL, 32'hffff_fefd);
    check_ctrl();
    wait_edges(40);
  endtask

  // CLEAR AND NEW ERROR IN ONE CYCLE

  // The flag's clear is taken at a known edge, and the word that raises the
  // same flag again is sent lead edges into the round. The flag stays set
  // where both land on one edge, is cleared where the error comes first,
  // and rises again after a gap of that many samples where it comes later.
  // The outcome is judged on the measured edges of every round. Each round
  // starts on a rise of reg_clk, so that the same lead gives nearly the
  // same offset.
  task automatic clear_against_error(input packet_kind_t kind, input int lead, output int offset);
    int     requests_seen;
    longint clear_edge;
    longint error_edge;
    string  flag_name;
    string  outcome;
    flag_name = "FRAME_ERROR";
    if (kind == PACKET_GOOD) flag_name = "BSN_ERROR";
    @(posedge reg_clk);
    wait_clear_request_edge();
    requests_seen = request_count;
    word_edges.delete();
    fork
      reg_write_word(ADDR_STATUS, kind == PACKET_GOOD ? STATUS_BSN_ERROR : STATUS_FRAME_ERROR);
      begin
        wait_edges(lead);
        void'(queue_error(kind, bsn_next));
        wait_commands_sent();
      end
      begin
        // the error word is word 0 for both kinds used here
        wait_request_taken(requests_seen);
        while (word_edges.size() == 0) @(negedge clk);
        clear_edge = request_edge + register_delay - MUTE_DELAY;
        error_edge = word_edges[0] + FLAG_DELAY;
        offset = int'(error_edge - clear_edge);
        if (cycle + 2 >= clear_edge + MUTE_DELAY) fail("bench: clear and error edges known too late");
        if (offset != 0) gate_switch_at(clear_edge + MUTE_DELAY, 1'b0);
        if (offset > 0) gate_switch_at(error_edge + MUTE_DELAY, 1'b1);
      end
    join
    if (kind == PACKET_GOOD) bsn_error_model = offset >= 0;
    else frame_error_model = offset >= 0;
    outcome = "is clear";
    if (offset >= 0) outcome = "stays set";
    $display("clear against error: %s cleared at edge %0d and raised at edge %0d, offset %0d, the flag %s",
             flag_name, clear_edge, error_edge, offset, outcome);
    wait_edges(MUTE_DELAY + 20);
  endtask

  task automatic test_error_mute_race();
    packet_kind_t kinds [2];
    int           lead;
    int           offset;
    int           attempts;
    logic         flag;

    error_mute_setup();
    error_mute(PACKET_STRAY_WORD, "frame_error_mute");
    kinds = '{PACKET_STRAY_WORD, PACKET_GOOD};
    flag = 1'b1;
    foreach (kinds[k]) begin
      lead = 4;
      for (int target = -2; target <= 2; target++) begin
        attempts = 0;
        forever begin
          if (!flag) error_mute(kinds[k], "");
          clear_against_error(kinds[k], lead, offset);
          flag = offset >= 0;
          if (kinds[k] == PACKET_GOOD) check_flags(flag, 1'b0);
          else check_flags(1'b0, flag);
          if (offset == target) break;
          attempts++;
          if (attempts > 6) fail($sformatf("bench: no round put the error %0d edges after the clear", target));
          lead = lead + target - offset;
          if (lead < 0) lead = 0;
        end
        lead++;
      end

      // leave the other flag to the next kind
      if (flag) timed_write(ADDR_STATUS, STATUS_BSN_ERROR | STATUS_FRAME_ERROR, MUTE_ENDS, "");
      flag = 1'b0;
    end
  endtask

  // SWITCH AND REVERSAL UNDER THE MUTE

  function automatic string place_name(int offset);
    if (offset < 0) return "before";
    if (offset == 0) return "at";
    return "after";
  endfunction

  // The first muted sample falls one edge before, on and one edge after the
  // first sample of a new profile, and then of a reversal. The profile goes
  // on under the mute and is checked again from the unmute. At the switch,
  // a packet with a wrong cmd_bsn carries the trigger on its first word.
  // At the reversal, a good packet carries it and a stray word follows.
  task automatic test_error_mute_switch();
    profile_t      ramp;
    profile_t      reversing;
    longint        first;
    longint        event_edge;
    int            after;
    int            word;
    string         place;
    logic [1023:0] samples;

    ramp = make_profile(48'h0777_0000_0000, -48'h0000_2000_0000, 200, 0, 16'h5555, 32'h1111_0000, TRI | RESTART);
    reversing = make_profile(48'h0234_5678_9abc, 48'h0012_3456_789b, 6, 0, 16'h7fff, 32'h0abc_0000, TRI | RESTART);
    error_mute_setup();

    for (int offset = -1; offset <= 1; offset++) begin
      place = place_name(offset);
      play(6, steady_tone(), 30);
      queue_packet(1, ramp, 1'b1, bsn_next);
      wait_commands_sent();
      wait_edges(8);
      word_edges.delete();
      after = FLAG_DELAY + MUTE_DELAY - TRIGGER_DELAY - offset;
      queue_packet_with_trigger(SPARE_ENTRY, chirp(3, 1, TRI), 1'b0, bsn_next + 16'h0100, 0, after);
      wait_commands_sent();
      first = word_edges[0] + FLAG_DELAY + MUTE_DELAY;
      event_edge = word_edges[0] + after + TRIGGER_DELAY;
      if (first - event_edge != offset) fail("bench: error mute not placed against the switch");
      gate_switch_at(first, 1'b1);
      align_event({"mute_", place, "_switch"}, first, ALIGN_MUTE_ON, 0, samples);
      wait_edges(30);
      expect_running(1, "switch under the error mute");
      timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, {"unmute_", place, "_switch"});
      wait_edges(30);
    end

    for (int offset = -1; offset <= 1; offset++) begin
      place = place_name(offset);
      play(6, steady_tone(), 30);
      queue_packet(2, reversing, 1'b1, bsn_next);
      wait_commands_sent();
      wait_edges(8);
      word_edges.delete();
      after = 8 + FLAG_DELAY + MUTE_DELAY - TRIGGER_DELAY - int'(reversing.ramp_len) - offset;
      queue_packet_with_trigger(SPARE_ENTRY, chirp(3, 1, TRI), 1'b0, bsn_next, 0, after);
      word = 8 + queue_error(PACKET_STRAY_WORD, bsn_next + 16'd1);
      wait_commands_sent();
      first = word_edges[word] + FLAG_DELAY + MUTE_DELAY;
      event_edge = word_edges[0] + after + TRIGGER_DELAY + longint'(reversing.ramp_len);
      if (first - event_edge != offset) fail("bench: error mute not placed against the reversal");
      gate_switch_at(first, 1'b1);
      align_event({"mute_", place, "_reversal"}, first, ALIGN_MUTE_ON, 0, samples);
      wait_edges(30);
      expect_running(2, "reversal under the error mute");
      timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_ENDS, {"unmute_", place, "_reversal"});
      wait_edges(30);
    end
  endtask

  // CTRL.MUTE AND ENABLE WITH THE ERROR MUTE

  task automatic test_error_mute_ctrl();
    error_mute_setup();

    // CTRL.MUTE set under the error mute, the flag cleared first
    error_mute(PACKET_STRAY_WORD, "frame_error_mute");
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE | CTRL_MUTE_ON_ERROR);
    check_ctrl();
    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_STAYS, "");
    wait_edges(30);
    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR, MUTE_ENDS, "ctrl_mute_last_unmute");

    // CTRL.MUTE first, then the error, CTRL.MUTE cleared first
    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE | CTRL_MUTE_ON_ERROR, MUTE_STARTS, "ctrl_mute_first_mute");
    raise_error(PACKET_GOOD);
    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR, MUTE_STAYS, "");
    wait_edges(30);
    check_ctrl();
    check_flags(1'b1, 1'b0);
    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "bsn_error_last_unmute");

    // ENABLE cleared and set again under the error mute
    error_mute(PACKET_GOOD, "bsn_error_mute");
    reg_write_word(ADDR_CTRL, CTRL_MUTE_ON_ERROR);
    wait_edges(80);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR);
    wait_edges(80);
    reg_check(ADDR_STATUS);
    check_flags(1'b1, 1'b0);
    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "enable_again_unmute");
    wait_edges(30);
  endtask

  // EACH RESET ALONE

  task automatic test_error_mute_reset();
    error_mute_setup();

    // reg_rst_n in mid-traffic keeps the bit, the flag and the mute
    error_mute(PACKET_GOOD, "bsn_error_mute");
    for (int i = 0; i < 3; i++) queue_packet(i, chirp(4, 2, TRI), 1'b0, bsn_next + 16'(i));
    register_reset(8);
    check_ctrl();
    check_flags(1'b1, 1'b0);
    wait_commands_sent();
    wait_edges(30);
    check_revision();
    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "register_reset_unmute");

    // rst_n in mid-traffic clears the bit and the flags
    error_mute(PACKET_STRAY_WORD, "frame_error_mute");
    for (int i = 0; i < 3; i++) queue_packet(i, chirp(4, 2, TRI), 1'b0, bsn_next + 16'(i));
    fork
      core_reset(40);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        check_ctrl();
      end
    join
    check_flags(1'b0, 1'b0);
    wait_ready();
    check_revision();

    // after the core reset, errors do not mute until the bit is set again
    play(6, steady_tone(), 30);
    raise_error(PACKET_GOOD);
    raise_error(PACKET_STRAY_WORD);
    wait_edges(20);
    check_flags(1'b1, 1'b1);
    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR, MUTE_STARTS, "bit_set_after_reset_mute");
    check_ctrl();
    timed_write(ADDR_STATUS, STATUS_BSN_ERROR | STATUS_FRAME_ERROR, MUTE_ENDS, "bit_set_after_reset_unmute");
    wait_edges(30);
  endtask

  // TEST: ONE-BIT CHANGES OF RATE AND AMPLITUDE

  // Each case changes one bit of rate or amplitude between two profiles
  // that are otherwise equal, on an entry that restarts itself every cycle,
  // so the broadcast word is that of the last commit. A register that kept
  // the old value of the bit would compute the new profile's lanes with it.
  // The profiles after the change keep the new rate and amplitude and move
  // only start phase and frequency, so such a bit would stay stale, and the
  // case goes on until the model has moved a sample in every tile with it.
  //
  // A stale low rate bit moves a lane's phase by T(k-1) * 2^b at most,
  // below one step of the fold for b up to 17. Each profile therefore puts
  // lane 3 of one tile (k odd, T(k-1) odd) on a phase where the stale value
  // moves its sample, by solving for the start frequency.
  localparam int BIT_ENTRY = 7;
  localparam int BIT_CANDIDATES = 4;    // profiles tried for each one sent after the change

  function automatic word_t restart_word(profile_t p);
    word_t w;
    w = '0;
    w.phase = {p.phase_offset, 16'h0};
    w.freq = p.start_freq;
    w.rate = p.rate;
    w.amp = p.amplitude;
    return w;
  endfunction

  function automatic profile_t with_field(profile_t p, logic amplitude_field, profile_t source);
    profile_t result;
    result = p;
    if (amplitude_field) result.amplitude = source.amplitude;
    else result.rate = source.rate;
    return result;
  endfunction

  function automatic profile_t flip_bit(profile_t p, logic amplitude_field, int index);
    profile_t result;
    result = p;
    if (amplitude_field) result.amplitude[index] = !p.amplitude[index];
    else result.rate[index] = !p.rate[index];
    return result;
  endfunction

  // Tiles in which the old profile's rate or amplitude moves a sample of p
  function automatic logic [15:0] moved_tiles(profile_t p, profile_t old, logic amplitude_field, inout int lanes);
    logic [1023:0] good;
    logic [1023:0] stale;
    logic [15:0]   tiles;
    good = word_samples(restart_word(p));
    stale = word_samples(restart_word(with_field(p, amplitude_field, old)));
    tiles = '0;
    for (int k = 0; k < lane_count; k++) begin
      if (good[16*k +: 16] != stale[16*k +: 16]) begin
        tiles[k / 4] = 1'b1;
        lanes++;
      end
    end
    return tiles;
  endfunction

  // A profile with the field of template and a random start phase, whose
  // lane 3 of the tile sits where the old field moves its sample. A small
  // phase move needs the lane just below a step of the fold, or at it.
  function automatic logic place_lane(int tile, profile_t template, profile_t old, logic amplitude_field,
                                      output profile_t p);
    int          k;
    logic [47:0] delta;
    logic [47:0] target;
    logic [47:0] start;
    logic [27:0] low;
    logic [15:0] stale_amplitude;
    logic        found;
    k = 4 * tile + 3;
    delta = amplitude_field ? 48'h0 : rate_multiple(k) * (old.rate - template.rate);
    stale_amplitude = amplitude_field ? old.amplitude : template.amplitude;
    found = 1'b0;
    target = '0;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin
      low = 28'($urandom);
      if (delta != 0 && delta < 48'h1000_0000) low = 28'hfff_ffff - 28'($urandom % 32'(delta));
      if (delta != 0 && -delta < 48'h1000_0000) low = 28'($urandom % 32'(-delta));
      target = {20'($urandom), low};
      found = sine_sample(target, template.amplitude) != sine_sample(target + delta, stale_amplitude);
    end
    start = {32'($urandom), 16'h0};
    p = template;
    p.phase_offset = start[47:16];
    p.start_freq = (target - start - rate_multiple(k) * template.rate) * inverse_48(48'(k));
    return found;
  endfunction

  // The profile before a change of the given bit, with the field of source,
  // placed so that the change moves a sample in the tile
  task automatic place_before_change(input profile_t source, input int index, input logic amplitude_field,
                                     input int tile, output profile_t p);
    profile_t changed;
    if (!place_lane(tile, flip_bit(source, amplitude_field, index), source, amplitude_field, changed))
      fail($sformatf("bench: no phase of tile %0d moves with bit %0d", tile, index));
    p = with_field(changed, amplitude_field, source);
  endtask

  task automatic send_bit_profile(input profile_t p, inout logic [15:0] packet_bsn, input string label);
    if (label != "") case_labels[int'(packet_bsn)] = label;
    queue_packet(BIT_ENTRY, p, 1'b0, packet_bsn);
    packet_bsn++;
    while (cmd_packets.size() + cmd_queue.size() > 24) @(negedge clk);
  endtask

  function automatic int pick_uncovered(logic [15:0] covered);
    int tiles[$];
    for (int t = 0; t < 16; t++) begin
      if (!covered[t]) tiles.push_back(t);
    end
    return tiles[$urandom % tiles.size()];
  endfunction

  task automatic one_bit_cases(input logic amplitude_field, input profile_t first);
    int          width;
    string       field_name;
    string       label;
    profile_t    current;               // on sample before the change
    profile_t    changed;
    profile_t    leading;               // the next case's profile before its change, sent last
    profile_t    candidate;
    profile_t    best;
    logic [15:0] covered;
    logic [15:0] gain;
    logic [15:0] best_gain;
    logic [15:0] packet_bsn;
    logic        last_case;
    int          tile;
    int          candidate_lanes;
    int          best_lanes;
    int          profiles;
    int          lanes;
    longint      first_edge;
    width = amplitude_field ? 16 : 48;
    field_name = amplitude_field ? "amplitude" : "rate";
    first_edge = cycle;
    profiles = 1;
    lanes = 0;

    place_before_change(first, 0, amplitude_field, 0, current);
    play(BIT_ENTRY, current, 10);
    expect_running(BIT_ENTRY, {field_name, " bits"});
    packet_bsn = bsn_next;

    for (int index = 0; index < 2 * width; index++) begin
      changed = flip_bit(current, amplitude_field, index / 2);
      label = $sformatf("%s bit %0d %s", field_name, index / 2,
                        (amplitude_field ? changed.amplitude[index / 2] : changed.rate[index / 2]) ? "set" : "cleared");
      last_case = index + 1 == 2 * width;
      leading = changed;
      if (!last_case) place_before_change(changed, (index + 1) / 2, amplitude_field, (index + 1) % 16, leading);

      // The change itself, then the next case's first profile, then
      // profiles placed in tiles not yet covered, each the best of a few
      covered = '0;
      for (int step = 0; covered != 16'hffff || step < 2; step++) begin
        if (step == 1 && last_case) continue;
        best = changed;
        best_gain = '0;
        best_lanes = 0;
        for (int attempt = 0; attempt < (step < 2 ? 1 : BIT_CANDIDATES); attempt++) begin
          tile = -1;
          candidate = step == 0 ? changed : leading;
          if (step >= 2) begin
            tile = pick_uncovered(covered);
            if (!place_lane(tile, changed, current, amplitude_field, candidate))
              fail($sformatf("bench: %s, no phase of tile %0d moves", label, tile));
          end
          candidate_lanes = 0;
          gain = moved_tiles(candidate, current, amplitude_field, candidate_lanes) & ~covered;
          if (tile >= 0 && !gain[tile]) fail($sformatf("bench: %s, the lane placed in tile %0d does not move", label, tile));
          if (attempt == 0 || $countones(gain) > $countones(best_gain)) begin
            best = candidate;
            best_gain = gain;
            best_lanes = candidate_lanes;
          end
        end
        if (step == 0 && best_gain == 0) fail($sformatf("bench: %s moves no sample at the change", label));
        covered |= best_gain;
        lanes += best_lanes;
        if (step != 1) begin
          send_bit_profile(best, packet_bsn, step == 0 ? label : "");
          profiles++;
        end
      end

      if (!last_case) begin
        send_bit_profile(leading, packet_bsn, "");
        profiles++;
      end
      current = leading;
    end

    wait_commands_sent();
    wait_edges(OUTPUT_DELAY + 10);
    case_label = "";
    $display("%s bits: %0d cases, %0d profiles, a moved sample in all 16 tiles in every case, %0d moved lanes, %0d core edges",
             field_name, 2 * width, profiles, lanes, cycle - first_edge);
  endtask

  function automatic logic [15:0] large_amplitude();
    logic [15:0] amplitude;
    amplitude = 16'($urandom_range(16'h4000, 16'h7fff));
    return ($urandom % 2) ? -amplitude : amplitude;
  endfunction

  task automatic test_gate_rate();
    one_bit_cases(1'b0, make_profile(48'h0, {16'($urandom), 32'($urandom)}, 1, 0, large_amplitude(), 32'h0,
                                     next_is(BIT_ENTRY) | RESTART));
  endtask

  task automatic test_gate_amplitude();
    one_bit_cases(1'b1, make_profile(48'h0, {16'($urandom), 32'($urandom)}, 1, 0, 16'($urandom), 32'h0,
                                     next_is(BIT_ENTRY) | RESTART));
  endtask

  // TEST: RATE AND AMPLITUDE AT EVENTS

  function automatic logic live_word(word_t w);
    logic [1023:0] samples;
    samples = word_samples(w);
    for (int k = 0; k < lane_count; k++) begin
      if (samples[16*k +: 16] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A profile's first words, a triangle's stepped through its segments, must
  // have no zero sample, so that a mute or unmute in any of them shows in
  // all 64 lanes.
  function automatic logic live_profile(profile_t p, int words);
    word_t w;
    int    length;
    int    dwell;
    int    position;
    w = restart_word(p);
    length = int'(p.ramp_len);
    dwell = int'(p.dwell);
    for (int i = 0; i < words; i++) begin
      position = (length + dwell == 0) ? 0 : i % (2 * (length + dwell));
      w.rate = 48'h0;
      if (position < length) w.rate = p.rate;
      else if (position >= length + dwell && position < 2 * length + dwell) w.rate = -p.rate;
      if (!live_word(w)) return 1'b0;
      w = carry_on(w);
    end
    return 1'b1;
  endfunction

  task automatic expect_live_words(input profile_t p, input int words, input string name);
    if (!live_profile(p, words)) fail($sformatf("bench: %s has a zero sample in its first %0d words", name, words));
  endtask

  // Edge of the first sample that a CTRL write changes if it is queued now.
  // Exact while the reg_clk rise that takes it is clear of clk edges.
  function automatic longint predicted_write_edge();
    return longint'($floor(taking_rise($realtime) / clk_period + 0.5)) + longint'(register_delay);
  endfunction

  // A CTRL write whose first changed sample is reference + n * spacing
  // edges, checked lane by lane there. Requests are held back by whole
  // reg_clk cycles until one lands on such an edge.
  task automatic ctrl_at(input logic [31:0] value, input align_kind_t kind, input string name,
                         input longint reference, input int spacing);
    int            requests_seen;
    int            tries;
    longint        at;
    logic [1023:0] samples;
    if (register_delay < 0) fail("bench: register delay not measured");
    tries = 0;
    forever begin
      wait_clear_request_edge();
      at = predicted_write_edge();
      if (at > reference && (at - reference) % spacing == 0) break;
      tries++;
      if (tries > 40) fail($sformatf("bench: no CTRL write lands on an event for %s", name));
      @(posedge reg_clk);
    end
    requests_seen = request_count;
    fork
      reg_write_word(ADDR_CTRL, value);
      begin
        wait_request_taken(requests_seen);
        if (request_edge + register_delay != at)
          fail($sformatf("bench: %s taken for edge %0d, predicted %0d", name, request_edge + register_delay, at));
        align_event(name, at, kind, 0, samples);
      end
    join
    wait_edges(10);
  endtask

  // Sends a profile armed and triggers it. Returns the trigger's sampling
  // edge, so the new profile's first sample is on sample from sampled + 17.
  task automatic arm_and_trigger(input int index, input profile_t p, output longint sampled);
    queue_packet(index, p, 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    trigger(sampled);
  endtask

  task automatic test_gate_events();
    profile_t      first;
    profile_t      second;
    profile_t      chain [6];
    profile_t      changed;
    longint        sampled;
    logic [1023:0] samples;
    longint        first_edge;
    first_edge = cycle;

    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_SYNC_EN);
    measure_register_delay(7, restarting_tone(7, 48'h0400_0000_0000, 16'h7fff, 32'h0200_0000),
                           restarting_tone(7, 48'h0c00_0000_0000, 16'h5000, 32'ha000_0000));

    // switches that change the amplitude alone, then the rate alone; phase
    // and frequency carry on
    play(6, steady_tone(), 30);
    arm_and_trigger(0, make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h5000, 32'h0, TRI), sampled);
    align_event("switch_amplitude", sampled + TRIGGER_DELAY, ALIGN_WORDS, 0, samples);
    wait_edges(10);
    arm_and_trigger(1, make_profile(48'h0400_0000_0000, 48'h0010_0000_0000, 12, 0, 16'h5000, 32'h0, TRI), sampled);
    align_event("switch_rate", sampled + TRIGGER_DELAY, ALIGN_WORDS, 2, samples);
    wait_edges(20);

    // Mute edges where rate and amplitude change in every cycle: two
    // one-cycle profiles that name each other, then triangles of one-cycle
    // segments. The rates are multiples of 2^36, so each triangle repeats
    // its words every two or four cycles.
    first = make_profile(48'h0400_0000_0000, 48'h0000_4000_0000, 1, 0, 16'h7fff, 32'h0200_0000, next_is(3) | RESTART);
    second = make_profile(48'h0400_0000_0000, -48'h0000_4000_0000, 1, 0, 16'h5a00, 32'h0300_0000, next_is(2) | RESTART);
    expect_live_words(first, 1, "first switching profile");
    expect_live_words(second, 1, "second switching profile");
    queue_packet(3, second, 1'b0, bsn_next);
    wait_commands_sent();
    play(2, first, 30);
    ctrl_at(CTRL_ENABLE | CTRL_MUTE | CTRL_SYNC_EN, ALIGN_MUTE_ON, "mute_on_switch", cycle, 1);
    ctrl_at(CTRL_ENABLE | CTRL_SYNC_EN, ALIGN_MUTE_OFF, "mute_off_switch", cycle, 1);

    first = make_profile(48'h0400_0000_0000, 48'h0030_0000_0000, 1, 0, 16'h7fff, 32'h0200_0000, TRI | RESTART);
    expect_live_words(first, 4, "reversing triangle");
    play(4, first, 30);
    ctrl_at(CTRL_ENABLE | CTRL_MUTE | CTRL_SYNC_EN, ALIGN_MUTE_ON, "mute_on_reversal", cycle, 1);
    ctrl_at(CTRL_ENABLE | CTRL_SYNC_EN, ALIGN_MUTE_OFF, "mute_off_reversal", cycle, 1);

    // UP, DWELL, DOWN, DWELL of one cycle each: a dwell ends every other cycle
    first = make_profile(48'h0400_0000_0000, 48'h0030_0000_0000, 1, 1, 16'h6000, 32'h0200_0000, TRI | RESTART);
    expect_live_words(first, 8, "dwelling triangle");
    arm_and_trigger(5, first, sampled);
    ctrl_at(CTRL_ENABLE | CTRL_MUTE | CTRL_SYNC_EN, ALIGN_MUTE_ON, "mute_on_dwell_end", sampled + TRIGGER_DELAY, 2);
    ctrl_at(CTRL_ENABLE | CTRL_SYNC_EN, ALIGN_MUTE_OFF, "mute_off_dwell_end", sampled + TRIGGER_DELAY, 2);

    // phase reset by sync at a reversal, at a dwell's end and at a switch
    // of the amplitude alone
    arm_and_trigger(1, make_profile(48'h0234_5678_9abc, 48'h0012_3456_789b, 6, 0, 16'h7fff, 32'h0abc_0000, TRI | RESTART),
                    sampled);
    plan_pulse(1'b0, 1'b1, sampled + 6);
    align_event("sync_reversal", sampled + TRIGGER_DELAY + 6, ALIGN_WORDS, 0, samples);
    wait_edges(10);
    arm_and_trigger(2, make_profile(48'h0321_0000_0000, -48'h0004_5678_0000, 4, 3, 16'h6abc, 32'h4321_0000, TRI | RESTART),
                    sampled);
    plan_pulse(1'b0, 1'b1, sampled + 7);
    align_event("sync_dwell_end", sampled + TRIGGER_DELAY + 7, ALIGN_WORDS, 0, samples);
    wait_edges(10);
    play(6, steady_tone(), 30);
    queue_packet(3, make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h4c00, 32'h0, TRI), 1'b1, bsn_next);
    wait_commands_sent();
    wait_edges(8);
    pulse(1'b1, 1'b1, sampled);
    align_event("sync_switch_amplitude", sampled + TRIGGER_DELAY, ALIGN_WORDS, 0, samples);
    wait_edges(10);

    // reversal and dwell's end alone, lanes 0 and 1 unchanged
    arm_and_trigger(4, make_profile(48'h0123_0000_0000, -48'h0007_6543_2100, 5, 0, 16'h6fff, 32'h2222_0000, TRI | RESTART),
                    sampled);
    align_event("reversal_rate", sampled + TRIGGER_DELAY + 5, ALIGN_WORDS, 2, samples);
    wait_edges(10);
    arm_and_trigger(5, make_profile(48'h0321_0000_0000, 48'h0005_0000_1234, 3, 4, 16'h7abc, 32'h3333_0000, TRI | RESTART),
                    sampled);
    align_event("dwell_end_rate", sampled + TRIGGER_DELAY + 7, ALIGN_WORDS, 2, samples);
    wait_edges(10);

    // a one-shot profile's dwell ends in an automatic switch
    queue_packet(1, make_profile(48'h0777_0000_0000, -48'h0002_3456_0000, 9, 0, 16'h4400, 32'h0, TRI), 1'b0, bsn_next);
    wait_commands_sent();
    arm_and_trigger(0, make_profile(48'h0155_0000_0000, 48'h0006_0000_4321, 2, 3, 16'h7fff, 32'h1357_0000,
                                    next_is(1) | RESTART), sampled);
    align_event("dwell_end_switch", sampled + TRIGGER_DELAY + 5, ALIGN_WORDS, 0, samples);
    wait_edges(10);

    // reversal where R = 2^47, so the broadcast rate stays as it is
    play(2, make_profile(48'h0100_0000_0000, 48'h8000_0000_0000, 2, 0, 16'h7fff, 32'h0, TRI | RESTART), 20);
    play(6, steady_tone(), 20);

    // Switches back to back at the minimum segment length, round a loop of
    // six one-cycle profiles: rate and amplitude, amplitude alone with rate
    // 0, rate alone, one rate bit, one amplitude bit with a restart.
    chain[0] = make_profile(48'h0500_0000_0000, 48'h0003_2100_0000, 1, 0, 16'h7fff, 32'h1000_0000, next_is(1) | RESTART);
    chain[1] = make_profile(48'h0520_0000_0000, 48'h0003_2100_0000, 0, 1, 16'h6000, 32'h0, next_is(2));
    chain[2] = make_profile(48'h0480_0000_0000, 48'h0003_2100_0000, 0, 0, 16'h5000, 32'h0, next_is(3));
    chain[3] = make_profile(48'h0480_0000_0000, 48'h0004_4000_0000, 1, 0, 16'h5000, 32'h0, next_is(4));
    chain[4] = make_profile(48'h0480_0000_0000, 48'h0004_4010_0000, 1, 0, 16'h5000, 32'h0, next_is(5));
    chain[5] = make_profile(48'h0480_0000_0000, 48'h0004_4010_0000, 1, 0, 16'h5001, 32'h0700_0000, next_is(0) | RESTART);
    for (int i = 1; i < 6; i++) queue_packet(i, chain[i], 1'b0, bsn_next + 16'(i - 1));
    wait_commands_sent();
    arm_and_trigger(0, chain[0], sampled);
    align_event("chain_start", sampled + TRIGGER_DELAY, ALIGN_WORDS, 0, samples);
    wait_edges(36);
    arm_and_trigger(6, steady_tone(), sampled);
    wait_edges(30);

    // Changes while the block is disabled and the tiles stopped: a switch
    // of rate and amplitude, then one rate bit and one amplitude bit on a
    // profile that restarts itself. Each shows from the first sample after
    // ENABLE.
    first = make_profile(48'h0400_0000_0000, 48'h0000_4000_0000, 1, 0, 16'h7fff, 32'h0200_0000, next_is(1) | RESTART);
    second = make_profile(48'h0380_0000_0000, -48'h0000_6000_0000, 1, 0, 16'h6543, 32'h0280_0000, next_is(2) | RESTART);
    expect_live_words(second, 1, "profile switched to while stopped");
    play(1, first, 30);
    reg_write_word(ADDR_CTRL, CTRL_SYNC_EN);
    wait_edges(60);
    arm_and_trigger(2, second, sampled);
    wait_edges(30);
    ctrl_at(CTRL_ENABLE | CTRL_SYNC_EN, ALIGN_MUTE_OFF, "enable_switch", cycle, 1);

    for (int field = 0; field < 2; field++) begin
      for (int attempt = 0; attempt == 0 || !live_word(restart_word(changed)); attempt++) begin
        if (attempt == 20) fail("bench: no live profile for a change while stopped");
        first = make_profile(48'h0, {16'($urandom), 32'($urandom)}, 1, 0, large_amplitude(), 32'h0, next_is(1) | RESTART);
        place_before_change(first, field == 0 ? 29 : 2, 1'(field), 9, first);
        changed = flip_bit(first, 1'(field), field == 0 ? 29 : 2);
      end
      play(1, first, 30);
      reg_write_word(ADDR_CTRL, CTRL_SYNC_EN);
      wait_edges(60);
      queue_packet(1, changed, 1'b0, bsn_next);
      wait_commands_sent();
      wait_edges(30);
      ctrl_at(CTRL_ENABLE | CTRL_SYNC_EN, ALIGN_MUTE_OFF, field == 0 ? "enable_rate_bit" : "enable_amplitude_bit",
              cycle, 1);
    end

    $display("gate events: %0d events with all 64 lanes on the model's sample, %0d core edges", aligned_events,
             cycle - first_edge);
  endtask

  // TEST: FIRST PROFILES AFTER RESETS

  // The first profile after each reset keeps the rate and amplitude of the
  // one before it. Then a core reset comes in mid-profile, and the profile's
  // NEXT entry is written and switched to, once by a trigger and once by
  // the automatic switch of another profile.
  task automatic test_gate_resets();
    profile_t      running;
    profile_t      first;
    profile_t      long_ramp;
    profile_t      next_entry;
    longint        sampled;
    logic [1023:0] samples;
    longint        first_edge;
    first_edge = cycle;

    running = make_profile(48'h0400_0000_0000, 48'h0000_4000_0000, 2000, 0, 16'h7fff, 32'h0200_0000, TRI | RESTART);
    play(5, running, 30);
    core_reset(40);
    wait_ready();
    first = make_profile(48'h0380_0000_0000, 48'h0000_4000_0000, 2000, 0, 16'h7fff, 32'h0280_0000, TRI | RESTART);
    expect_live_words(first, 1, "first profile after the core reset");
    queue_packet(5, first, 1'b1, 16'h0300);
    wait_commands_sent();
    wait_edges(8);
    trigger(sampled);
    align_event("core_reset_first", sampled + TRIGGER_DELAY, ALIGN_MUTE_OFF, 0, samples);
    wait_edges(10);

    register_reset(8);
    first = make_profile(48'h0440_0000_0000, 48'h0000_4000_0000, 2000, 0, 16'h7fff, 32'h0240_0000, TRI | RESTART);
    stage_profile(first);
    reg_commit(6, 1'b1);
    trigger(sampled);
    align_event("register_reset_first", sampled + TRIGGER_DELAY, ALIGN_WORDS, 0, samples);
    wait_edges(10);

    fork
      core_reset(40);
      register_reset(8);
    join
    wait_ready();
    first = make_profile(48'h0300_0000_0000, 48'h0000_4000_0000, 2000, 0, 16'h7fff, 32'h0180_0000, TRI | RESTART);
    expect_live_words(first, 1, "first profile after both resets");
    stage_profile(first);
    reg_commit(1, 1'b1);
    trigger(sampled);
    align_event("both_resets_first", sampled + TRIGGER_DELAY, ALIGN_MUTE_OFF, 0, samples);
    wait_edges(10);

    // core reset in mid-ramp, then the ramp's NEXT entry armed and triggered
    long_ramp = make_profile(48'h0200_0000_0000, 48'h0001_2345_0000, 300, 0, 16'h7000, 32'h1000_0000, next_is(4) | RESTART);
    next_entry = make_profile(48'h0600_0000_0000, -48'h0002_0000_0000, 6, 2, 16'h6200, 32'h5000_0000, TRI | RESTART);
    expect_live_words(next_entry, 1, "NEXT entry after the core reset");
    play(3, long_ramp, 100);
    core_reset(40);
    wait_ready();
    queue_packet(4, next_entry, 1'b1, 16'h0400);
    wait_commands_sent();
    wait_edges(8);
    trigger(sampled);
    align_event("reset_next_trigger", sampled + TRIGGER_DELAY, ALIGN_MUTE_OFF, 0, samples);
    wait_edges(30);
    expect_running(4, "NEXT entry after the core reset");

    // the same, the NEXT entry written by the register port and reached
    // by a short profile's automatic switch
    play(3, long_ramp, 100);
    core_reset(40);
    wait_ready();
    stage_profile(next_entry);
    reg_commit(4, 1'b0);
    arm_and_trigger(3, make_profile(48'h0300_0000_0000, 48'h0003_0000_0000, 1, 3, 16'h7100, 32'h0800_0000,
                                    next_is(4) | RESTART), sampled);
    align_event("reset_next_switch", sampled + TRIGGER_DELAY + 4, ALIGN_WORDS, 0, samples);
    wait_edges(30);
    expect_running(4, "automatic switch to the NEXT entry after the core reset");

    $display("gate resets: %0d events with all 64 lanes on the model's sample, %0d core edges", aligned_events,
             cycle - first_edge);
  endtask

  // RUN

  // A run can name several tests, each with its own seed, as in
  // +test=race,error_mute_race +seed=5,14. Each test after the first starts
  // from both resets together at their minimum length. The register clock
  // keeps the run's one phase, so the tests of a run share their reg_phase_ns.
  function automatic void split_list(input string text, ref string items[$]);
    int start;
    items.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic real watchdog_ns(input string name);
    if (name == "enable" || name == "switching") return 400000.0;
    return 200000.0;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":          test_workload();
      "switching":         test_switching();
      "latency":           test_latency();
      "alignment":         test_alignment();
      "race":              test_race();
      "ports":             test_ports();
      "reset_core":        test_reset_core();
      "reset_sweep":       test_reset_sweep();
      "reset_reg":         test_reset_reg();
      "enable":            test_enable();
      "random":            test_random();
      "error_mute":        test_error_mute();
      "error_mute_race":   test_error_mute_race();
      "error_mute_switch": test_error_mute_switch();
      "error_mute_ctrl":   test_error_mute_ctrl();
      "error_mute_reset":  test_error_mute_reset();
      "gate_rate":         test_gate_rate();
      "gate_amplitude":    test_gate_amplitude();
      "gate_events":       test_gate_events();
      "gate_resets":       test_gate_resets();
      default:             fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic reset_between_tests();
    fork
      core_reset(40);
      register_reset(8);
    join
    wait_ready();
  endtask

  // figures and measurements of the test before
  function automatic void clear_test_state();
    register_delay = -1;
    worst_latency = -1;
    window_cycles = 0;
    live_cycles = 0;
    judged_cycles = 0;
    judged_live = 0;
    aligned_events = 0;
    case_label = "";
    case_labels.delete();
    label_edges.delete();
    label_names.delete();
    most_candidates = candidates.size();
  endfunction

  function automatic logic hex_word(input string text, output logic [31:0] value);
    value = '0;
    if (text.len() != 8) return 1'b0;
    for (int i = 0; i < 8; i++) begin
      byte c;
      c = text.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) return 1'b0;
    end
    value = 32'(text.atohex());
    return 1'b1;
  endfunction

  real watchdog_end = 0.0;

  initial begin
    string  tests[$];
    string  seeds[$];
    string  text;
    longint first_edge;
    lane_count = 64;
    foreach (stage_model[i]) stage_model[i] = '0;
    foreach (events[i]) events[i] = '0;
    for (int i = 0; i < 4; i++) cache_valid[i] = 1'b0;
    for (int i = 0; i < 256; i++) status_count[i] = 0;
    candidates.delete();
    candidates.push_back(reset_state('0));
    for (int i = 0; i <= OUTPUT_DELAY; i++) candidates[0] = reset_state(candidates[0]);

    if (!$value$plusargs("test=%s", text)) text = "workload";
    split_list(text, tests);
    test_name = tests[0];
    if ($value$plusargs("seed=%s", text)) begin
      split_list(text, seeds);
      if (seeds.size() != tests.size())
        fail($sformatf("bench: %0d tests and %0d seeds", tests.size(), seeds.size()));
      void'($urandom(seeds[0].atoi()));
    end
    verbose = $test$plusargs("verbose");
    quiet_lines = $test$plusargs("quiet_lines");

    // Every run names the REVISION that its release must read.
    if (!$value$plusargs("revision=%s", text)) fail("bench: no +revision plusarg with the expected REVISION");
    if (!hex_word(text, expected_revision)) fail($sformatf("bench: +revision=%s is not 8 hex digits", text));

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

    // Each test moves the deadline on from its own start.
    watchdog_end = watchdog_ns(test_name);
    fork
      begin
        while ($realtime < watchdog_end) #(watchdog_end - $realtime);
        fail("watchdog");
      end
    join_none

    foreach (tests[index]) begin
      test_name = tests[index];
      if (index == 0) begin
        power_on_reset();
      end else begin
        if (seeds.size() != 0) void'($urandom(seeds[index].atoi()));
        watchdog_end = $realtime + watchdog_ns(test_name);
        reset_between_tests();
      end
      clear_test_state();
      check_revision();
      first_edge = cycle;
      $display("test %s from edge %0d", test_name, first_edge);
      run_test(test_name);
      wait_edges(OUTPUT_DELAY + 10);
      $display("%s: %0d core edges from edge %0d, %0d words checked, %0d of them live, at most %0d scoreboard states at once",
               test_name, cycle - first_edge, first_edge, judged_cycles, judged_live, most_candidates);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

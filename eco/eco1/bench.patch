diff -ru a/tb/dds_top_tb.sv b/tb/dds_top_tb.sv
--- a/tb/dds_top_tb.sv
+++ b/tb/dds_top_tb.sv
@@ -1,5 +1,5 @@
 module dds_top_tb #(
-  parameter logic [7:0] METAL_REVISION = 8'h00      // METAL field that REVISION must read
+  parameter logic [7:0] METAL_REVISION = 8'h01      // METAL field that REVISION must read
 );
 
   import sine_pkg::*;
@@ -30,6 +30,9 @@
   localparam int OUTPUT_DELAY = 14;     // accumulator edge to sample edge
   localparam int COMMIT_DELAY = 4;      // eop transfer edge to bank write edge
   localparam int COMMIT_TO_SAMPLE = 16; // bank write edge to the first sample that reads it
+  localparam int TRIGGER_DELAY = 17;    // trigger sampling edge to the first sample of the new profile
+  localparam int FLAG_DELAY = 3;        // transfer edge of the breaking word to its error flag
+  localparam int MUTE_DELAY = 16;       // edge that starts or ends a mute to the first sample it changes
 
   // One possible state of the core. Register and command effects whose
   // exact cycle is open fork the scoreboard into several of these.
@@ -148,6 +151,9 @@
   localparam logic [31:0] CTRL_ENABLE  = 32'h1;
   localparam logic [31:0] CTRL_MUTE    = 32'h2;
   localparam logic [31:0] CTRL_SYNC_EN = 32'h4;
+  localparam logic [31:0] CTRL_MUTE_ON_ERROR = 32'h100;
+  localparam logic [31:0] STATUS_BSN_ERROR   = 32'h0001_0000;
+  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h0002_0000;
 
   // CLOCKS
 
@@ -262,6 +268,7 @@
   // register side model
   logic [31:0] stage_model [7];
   logic [2:0]  ctrl_model = 3'b001;
+  logic        mute_on_error_model = 1'b0;   // CTRL bit 8
   longint      ctrl_changed = 0;
   logic        reg_busy = 1'b0;
   int          reg_hold_cycles = 0;     // reg_clk cycles that reg_req stays high after reg_ack is seen
@@ -696,6 +703,7 @@
     end
     core_hold = 1'b1;
     ctrl_model = 3'b001;
+    mute_on_error_model = 1'b0;
     ctrl_changed = cycle;
     bsn_started = 1'b0;
     bsn_known = 1'b1;
@@ -1114,8 +1122,10 @@
     case (word_addr)
       ADDR_CTRL: begin
         logic closed;
-        closed = data[1] || !data[0];
-        if (closed != (ctrl_model[1] || !ctrl_model[0])) begin
+        logic error_flag;
+        error_flag = bsn_error_model || frame_error_model;
+        closed = data[1] || !data[0] || (data[8] && error_flag);
+        if (closed != (ctrl_model[1] || !ctrl_model[0] || (mute_on_error_model && error_flag))) begin
           gate_window_t g;
           g.lo = lo + 11;
           g.hi = 64'sh7fff_ffff_ffff_ffff;
@@ -1241,6 +1251,7 @@
           if (gate_windows[i].hi > hi + 16) gate_windows[i].hi = hi + 16;
         end
         ctrl_model = wdata[2:0];
+        mute_on_error_model = wdata[8];
         ctrl_changed = hi;
       end
       if (word_addr >= ADDR_STAGE0 && word_addr <= 8'h38) stage_model[(word_addr - ADDR_STAGE0) >> 2] = wdata;
@@ -2949,6 +2960,433 @@
     wait_edges(40);
   endtask
 
+  // TEST: MUTE ON COMMAND ERROR
+
+  localparam int SPARE_ENTRY = 5;       // bank entry that error packets write
+
+  typedef enum {
+    MUTE_STAYS,
+    MUTE_STARTS,
+    MUTE_ENDS
+  } mute_change_t;
+
+  // A window that closes the edge before it opens switches the gate at
+  // exactly that edge, with no choice left to the samples. None may be
+  // pending when a CTRL write ends, because that cuts every window short.
+  function automatic void gate_switch_at(longint first, logic closed);
+    gate_window_t g;
+    g.lo = first;
+    g.hi = first - 1;
+    g.closed = closed;
+    gate_windows.push_back(g);
+  endfunction
+
+  // A tone with no zero sample, so that a mute shows in every lane
+  function automatic profile_t steady_tone();
+    return make_profile(48'h0400_0000_0000, 48'h0, 0, 0, 16'h7fff, 32'h0200_0000, TRI | RESTART);
+  endfunction
+
+  // Queues a packet that raises BSN_ERROR (cmd_bsn 0x100 off the sequence)
+  // or FRAME_ERROR (a stray word, or a packet whose cmd_eop comes at its
+  // fourth word) and returns the word that raises the flag. bsn is the next
+  // number of the sequence when the packet goes out. A good packet follows
+  // each malformed one, so that the bench knows the sequence again, and
+  // the header of the short packet counts in it.
+  function automatic int queue_error(packet_kind_t kind, logic [15:0] bsn);
+    profile_t p;
+    p = chirp(3, 1, TRI);
+    case (kind)
+      PACKET_GOOD: begin
+        queue_packet(SPARE_ENTRY, p, 1'b0, bsn + 16'h0100);
+        return 0;
+      end
+      PACKET_EARLY_EOP: begin
+        queue_packet(SPARE_ENTRY, p, 1'b0, bsn, PACKET_EARLY_EOP);
+        queue_packet(SPARE_ENTRY, p, 1'b0, bsn + 16'd1);
+        return 3;
+      end
+      default: begin
+        queue_packet(SPARE_ENTRY, p, 1'b0, bsn, PACKET_STRAY_WORD);
+        queue_packet(SPARE_ENTRY, p, 1'b0, bsn);
+        return 0;
+      end
+    endcase
+  endfunction
+
+  // The error mute starts on the sample from FLAG_DELAY + MUTE_DELAY edges
+  // after the transfer of the word that raises the flag. A named mute is
+  // also checked lane by lane.
+  task automatic error_mute(input packet_kind_t kind, input string name);
+    longint        first;
+    int            word;
+    logic [1023:0] samples;
+    word_edges.delete();
+    word = queue_error(kind, bsn_next);
+    wait_commands_sent();
+    first = word_edges[word] + FLAG_DELAY + MUTE_DELAY;
+    gate_switch_at(first, 1'b1);
+    if (name != "") align_event(name, first, ALIGN_MUTE_ON, 0, samples);
+    wait_edges(10);
+  endtask
+
+  // An error that changes no sample: MUTE_ON_ERROR is 0, or the block is
+  // muted already.
+  task automatic raise_error(input packet_kind_t kind);
+    void'(queue_error(kind, bsn_next));
+    wait_commands_sent();
+    wait_edges(FLAG_DELAY + MUTE_DELAY + 4);
+  endtask
+
+  // A register write taken on a reg_clk edge clear of clk edges, so that
+  // its first sample is known from the measured register delay. The gate
+  // of a STATUS write is switched here, because register_effect does not
+  // model the clear of a flag. A CTRL write gets its gate from
+  // register_effect and is only checked lane by lane here.
+  task automatic timed_write(input logic [7:0] addr, input logic [31:0] data, input mute_change_t change,
+                             input string name);
+    int            requests_seen;
+    logic [1023:0] samples;
+    if (register_delay < 0) fail("bench: register delay not measured");
+    wait_clear_request_edge();
+    requests_seen = request_count;
+    fork
+      reg_write_word(addr, data);
+      begin
+        longint first;
+        wait_request_taken(requests_seen);
+        first = request_edge + register_delay;
+        if (addr == ADDR_STATUS && change != MUTE_STAYS) gate_switch_at(first, change == MUTE_STARTS);
+        if (change != MUTE_STAYS && name != "")
+          align_event(name, first, change == MUTE_STARTS ? ALIGN_MUTE_ON : ALIGN_MUTE_OFF, 0, samples);
+      end
+    join
+    wait_edges(10);
+  endtask
+
+  // CTRL in full: bits 31:9 and 7:3 read 0
+  task automatic check_ctrl();
+    logic [31:0] data;
+    logic [31:0] expected;
+    reg_read_word(ADDR_CTRL, data);
+    expected = {23'h000000, mute_on_error_model, 5'b00000, ctrl_model};
+    if (data != expected) fail($sformatf("CTRL reads %h, expected %h", data, expected));
+  endtask
+
+  // The bench's own flag model leaves BSN_ERROR open after a dropped
+  // packet, so each test states the flags that it expects.
+  task automatic check_flags(input logic bsn_error, input logic frame_error);
+    logic [31:0] data;
+    reg_read_word(ADDR_STATUS, data);
+    if (data[17:16] != {frame_error, bsn_error})
+      fail($sformatf("STATUS reads %h, expected FRAME_ERROR %b and BSN_ERROR %b", data, frame_error, bsn_error));
+  endtask
+
+  task automatic error_mute_setup();
+    measure_register_delay(7, restarting_tone(7, 48'h0400_0000_0000, 16'h7fff, 32'h0200_0000),
+                           restarting_tone(7, 48'h0c00_0000_0000, 16'h5000, 32'ha000_0000));
+    play(6, steady_tone(), 30);
+    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR);
+    wait_edges(20);
+  endtask
+
+  // EACH FLAG, BIT SET AND CLEAR
+
+  task automatic test_error_mute();
+    error_mute_setup();
+
+    // each flag alone, cleared by its own STATUS bit
+    error_mute(PACKET_GOOD, "bsn_error_mute");
+    check_ctrl();
+    check_flags(1'b1, 1'b0);
+    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "bsn_error_unmute");
+    check_flags(1'b0, 1'b0);
+    error_mute(PACKET_STRAY_WORD, "stray_word_mute");
+    check_flags(1'b0, 1'b1);
+    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_ENDS, "stray_word_unmute");
+    error_mute(PACKET_EARLY_EOP, "early_eop_mute");
+    check_flags(1'b0, 1'b1);
+    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_ENDS, "early_eop_unmute");
+    check_flags(1'b0, 1'b0);
+
+    // both flags, BSN_ERROR cleared first and then FRAME_ERROR first
+    error_mute(PACKET_GOOD, "two_flags_mute");
+    raise_error(PACKET_STRAY_WORD);
+    check_flags(1'b1, 1'b1);
+    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_STAYS, "");
+    wait_edges(30);
+    check_flags(1'b0, 1'b1);
+    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_ENDS, "frame_error_last_unmute");
+    error_mute(PACKET_STRAY_WORD, "two_flags_again_mute");
+    raise_error(PACKET_GOOD);
+    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_STAYS, "");
+    wait_edges(30);
+    check_flags(1'b1, 1'b0);
+    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "bsn_error_last_unmute");
+
+    // each flag with the bit clear: no mute
+    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
+    check_ctrl();
+    raise_error(PACKET_GOOD);
+    wait_edges(20);
+    raise_error(PACKET_STRAY_WORD);
+    wait_edges(20);
+    check_flags(1'b1, 1'b1);
+
+    // the bit set and cleared while the flags stand
+    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR, MUTE_STARTS, "bit_set_mute");
+    check_ctrl();
+    wait_edges(20);
+    timed_write(ADDR_CTRL, CTRL_ENABLE, MUTE_ENDS, "bit_clear_unmute");
+    check_ctrl();
+    reg_write_word(ADDR_STATUS, STATUS_BSN_ERROR | STATUS_FRAME_ERROR);
+    check_flags(1'b0, 1'b0);
+    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR);
+    check_ctrl();
+    wait_edges(20);
+
+    // every bit written, then all but MUTE_ON_ERROR and MUTE
+    reg_write_word(ADDR_CTRL, 32'hffff_ffff);
+    check_ctrl();
+    wait_edges(20);
+    reg_write_word(ADDR_CTRL, 32'hffff_fefd);
+    check_ctrl();
+    wait_edges(40);
+  endtask
+
+  // CLEAR AND NEW ERROR IN ONE CYCLE
+
+  // The flag's clear is taken at a known edge, and the word that raises the
+  // same flag again is sent lead edges into the round. The flag stays set
+  // where both land on one edge, is cleared where the error comes first,
+  // and rises again after a gap of that many samples where it comes later.
+  // The outcome is judged on the measured edges of every round. Each round
+  // starts on a rise of reg_clk, so that the same lead gives nearly the
+  // same offset.
+  task automatic clear_against_error(input packet_kind_t kind, input int lead, output int offset);
+    int     requests_seen;
+    longint clear_edge;
+    longint error_edge;
+    string  flag_name;
+    string  outcome;
+    flag_name = "FRAME_ERROR";
+    if (kind == PACKET_GOOD) flag_name = "BSN_ERROR";
+    @(posedge reg_clk);
+    wait_clear_request_edge();
+    requests_seen = request_count;
+    word_edges.delete();
+    fork
+      reg_write_word(ADDR_STATUS, kind == PACKET_GOOD ? STATUS_BSN_ERROR : STATUS_FRAME_ERROR);
+      begin
+        wait_edges(lead);
+        void'(queue_error(kind, bsn_next));
+        wait_commands_sent();
+      end
+      begin
+        // the error word is word 0 for both kinds used here
+        wait_request_taken(requests_seen);
+        while (word_edges.size() == 0) @(negedge clk);
+        clear_edge = request_edge + register_delay - MUTE_DELAY;
+        error_edge = word_edges[0] + FLAG_DELAY;
+        offset = int'(error_edge - clear_edge);
+        if (cycle + 2 >= clear_edge + MUTE_DELAY) fail("bench: clear and error edges known too late");
+        if (offset != 0) gate_switch_at(clear_edge + MUTE_DELAY, 1'b0);
+        if (offset > 0) gate_switch_at(error_edge + MUTE_DELAY, 1'b1);
+      end
+    join
+    if (kind == PACKET_GOOD) bsn_error_model = offset >= 0;
+    else frame_error_model = offset >= 0;
+    outcome = "is clear";
+    if (offset >= 0) outcome = "stays set";
+    $display("clear against error: %s cleared at edge %0d and raised at edge %0d, offset %0d, the flag %s",
+             flag_name, clear_edge, error_edge, offset, outcome);
+    wait_edges(MUTE_DELAY + 20);
+  endtask
+
+  task automatic test_error_mute_race();
+    packet_kind_t kinds [2];
+    int           lead;
+    int           offset;
+    int           attempts;
+    logic         flag;
+
+    error_mute_setup();
+    error_mute(PACKET_STRAY_WORD, "frame_error_mute");
+    kinds = '{PACKET_STRAY_WORD, PACKET_GOOD};
+    flag = 1'b1;
+    foreach (kinds[k]) begin
+      lead = 4;
+      for (int target = -2; target <= 2; target++) begin
+        attempts = 0;
+        forever begin
+          if (!flag) error_mute(kinds[k], "");
+          clear_against_error(kinds[k], lead, offset);
+          flag = offset >= 0;
+          if (kinds[k] == PACKET_GOOD) check_flags(flag, 1'b0);
+          else check_flags(1'b0, flag);
+          if (offset == target) break;
+          attempts++;
+          if (attempts > 6) fail($sformatf("bench: no round put the error %0d edges after the clear", target));
+          lead = lead + target - offset;
+          if (lead < 0) lead = 0;
+        end
+        lead++;
+      end
+
+      // leave the other flag to the next kind
+      if (flag) timed_write(ADDR_STATUS, STATUS_BSN_ERROR | STATUS_FRAME_ERROR, MUTE_ENDS, "");
+      flag = 1'b0;
+    end
+  endtask
+
+  // SWITCH AND REVERSAL UNDER THE MUTE
+
+  function automatic string place_name(int offset);
+    if (offset < 0) return "before";
+    if (offset == 0) return "at";
+    return "after";
+  endfunction
+
+  // The first muted sample falls one edge before, on and one edge after the
+  // first sample of a new profile, and then of a reversal. The profile goes
+  // on under the mute and is checked again from the unmute. At the switch,
+  // a packet with a wrong cmd_bsn carries the trigger on its first word.
+  // At the reversal, a good packet carries it and a stray word follows.
+  task automatic test_error_mute_switch();
+    profile_t      ramp;
+    profile_t      reversing;
+    longint        first;
+    longint        event_edge;
+    int            after;
+    int            word;
+    string         place;
+    logic [1023:0] samples;
+
+    ramp = make_profile(48'h0777_0000_0000, -48'h0000_2000_0000, 200, 0, 16'h5555, 32'h1111_0000, TRI | RESTART);
+    reversing = make_profile(48'h0234_5678_9abc, 48'h0012_3456_789b, 6, 0, 16'h7fff, 32'h0abc_0000, TRI | RESTART);
+    error_mute_setup();
+
+    for (int offset = -1; offset <= 1; offset++) begin
+      place = place_name(offset);
+      play(6, steady_tone(), 30);
+      queue_packet(1, ramp, 1'b1, bsn_next);
+      wait_commands_sent();
+      wait_edges(8);
+      word_edges.delete();
+      after = FLAG_DELAY + MUTE_DELAY - TRIGGER_DELAY - offset;
+      queue_packet_with_trigger(SPARE_ENTRY, chirp(3, 1, TRI), 1'b0, bsn_next + 16'h0100, 0, after);
+      wait_commands_sent();
+      first = word_edges[0] + FLAG_DELAY + MUTE_DELAY;
+      event_edge = word_edges[0] + after + TRIGGER_DELAY;
+      if (first - event_edge != offset) fail("bench: error mute not placed against the switch");
+      gate_switch_at(first, 1'b1);
+      align_event({"mute_", place, "_switch"}, first, ALIGN_MUTE_ON, 0, samples);
+      wait_edges(30);
+      expect_running(1, "switch under the error mute");
+      timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, {"unmute_", place, "_switch"});
+      wait_edges(30);
+    end
+
+    for (int offset = -1; offset <= 1; offset++) begin
+      place = place_name(offset);
+      play(6, steady_tone(), 30);
+      queue_packet(2, reversing, 1'b1, bsn_next);
+      wait_commands_sent();
+      wait_edges(8);
+      word_edges.delete();
+      after = 8 + FLAG_DELAY + MUTE_DELAY - TRIGGER_DELAY - int'(reversing.ramp_len) - offset;
+      queue_packet_with_trigger(SPARE_ENTRY, chirp(3, 1, TRI), 1'b0, bsn_next, 0, after);
+      word = 8 + queue_error(PACKET_STRAY_WORD, bsn_next + 16'd1);
+      wait_commands_sent();
+      first = word_edges[word] + FLAG_DELAY + MUTE_DELAY;
+      event_edge = word_edges[0] + after + TRIGGER_DELAY + longint'(reversing.ramp_len);
+      if (first - event_edge != offset) fail("bench: error mute not placed against the reversal");
+      gate_switch_at(first, 1'b1);
+      align_event({"mute_", place, "_reversal"}, first, ALIGN_MUTE_ON, 0, samples);
+      wait_edges(30);
+      expect_running(2, "reversal under the error mute");
+      timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_ENDS, {"unmute_", place, "_reversal"});
+      wait_edges(30);
+    end
+  endtask
+
+  // CTRL.MUTE AND ENABLE WITH THE ERROR MUTE
+
+  task automatic test_error_mute_ctrl();
+    error_mute_setup();
+
+    // CTRL.MUTE set under the error mute, the flag cleared first
+    error_mute(PACKET_STRAY_WORD, "frame_error_mute");
+    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE | CTRL_MUTE_ON_ERROR);
+    check_ctrl();
+    timed_write(ADDR_STATUS, STATUS_FRAME_ERROR, MUTE_STAYS, "");
+    wait_edges(30);
+    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR, MUTE_ENDS, "ctrl_mute_last_unmute");
+
+    // CTRL.MUTE first, then the error, CTRL.MUTE cleared first
+    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE | CTRL_MUTE_ON_ERROR, MUTE_STARTS, "ctrl_mute_first_mute");
+    raise_error(PACKET_GOOD);
+    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR, MUTE_STAYS, "");
+    wait_edges(30);
+    check_ctrl();
+    check_flags(1'b1, 1'b0);
+    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "bsn_error_last_unmute");
+
+    // ENABLE cleared and set again under the error mute
+    error_mute(PACKET_GOOD, "bsn_error_mute");
+    reg_write_word(ADDR_CTRL, CTRL_MUTE_ON_ERROR);
+    wait_edges(80);
+    reg_check(ADDR_STATUS);
+    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR);
+    wait_edges(80);
+    reg_check(ADDR_STATUS);
+    check_flags(1'b1, 1'b0);
+    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "enable_again_unmute");
+    wait_edges(30);
+  endtask
+
+  // EACH RESET ALONE
+
+  task automatic test_error_mute_reset();
+    error_mute_setup();
+
+    // reg_rst_n in mid-traffic keeps the bit, the flag and the mute
+    error_mute(PACKET_GOOD, "bsn_error_mute");
+    for (int i = 0; i < 3; i++) queue_packet(i, chirp(4, 2, TRI), 1'b0, bsn_next + 16'(i));
+    register_reset(8);
+    check_ctrl();
+    check_flags(1'b1, 1'b0);
+    wait_commands_sent();
+    wait_edges(30);
+    check_revision();
+    timed_write(ADDR_STATUS, STATUS_BSN_ERROR, MUTE_ENDS, "register_reset_unmute");
+
+    // rst_n in mid-traffic clears the bit and the flags
+    error_mute(PACKET_STRAY_WORD, "frame_error_mute");
+    for (int i = 0; i < 3; i++) queue_packet(i, chirp(4, 2, TRI), 1'b0, bsn_next + 16'(i));
+    fork
+      core_reset(40);
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        check_ctrl();
+      end
+    join
+    check_flags(1'b0, 1'b0);
+    wait_ready();
+    check_revision();
+
+    // after the core reset, errors do not mute until the bit is set again
+    play(6, steady_tone(), 30);
+    raise_error(PACKET_GOOD);
+    raise_error(PACKET_STRAY_WORD);
+    wait_edges(20);
+    check_flags(1'b1, 1'b1);
+    timed_write(ADDR_CTRL, CTRL_ENABLE | CTRL_MUTE_ON_ERROR, MUTE_STARTS, "bit_set_after_reset_mute");
+    check_ctrl();
+    timed_write(ADDR_STATUS, STATUS_BSN_ERROR | STATUS_FRAME_ERROR, MUTE_ENDS, "bit_set_after_reset_unmute");
+    wait_edges(30);
+  endtask
+
   // RUN
 
   initial begin
@@ -3003,6 +3441,11 @@
       "reset_reg":   test_reset_reg();
       "enable":      test_enable();
       "random":      test_random();
+      "error_mute":        test_error_mute();
+      "error_mute_race":   test_error_mute_race();
+      "error_mute_switch": test_error_mute_switch();
+      "error_mute_ctrl":   test_error_mute_ctrl();
+      "error_mute_reset":  test_error_mute_reset();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     wait_edges(OUTPUT_DELAY + 10);

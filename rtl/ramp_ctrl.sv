// Ramp controller: triggers, segments and switches, one cycle ahead of the accumulators.
module ramp_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  trig_in,
  input  logic                  sync_in,
  input  logic                  ctrl_enable,
  input  logic                  ctrl_mute,
  input  logic                  ctrl_sync_en,
  input  logic                  armed,
  input  logic [2:0]            armed_profile,
  output logic                  trigger_take,     // clears the arming
  output logic [2:0]            read_profile,
  input  profile_pkg::profile_t read_data,
  output logic                  load_freq,
  output logic [47:0]           start_freq,
  output logic                  load_phase,
  output logic [31:0]           start_phase,
  output logic                  phase_reset_next,
  output logic [47:0]           rate_next,
  output logic [15:0]           amp_next,
  output logic                  mute_next,
  output logic                  enable_next,
  output logic                  running,
  output logic [2:0]            running_profile
);

  typedef enum logic [1:0] {
    SEG_UP,
    SEG_DWELL_TOP,
    SEG_DOWN,
    SEG_DWELL_BOTTOM
  } segment_t;

  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  // INPUT FLOPS AND EVENTS

  // Reset loads 1 as the previous sample, so an input held high through
  // reset gives no event.
  logic trig_sample;
  logic trig_previous;
  logic trig_event;
  logic sync_sample;
  logic sync_previous;
  logic sync_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_sample   <= 1'b1;
      trig_previous <= 1'b1;
      trig_event    <= 1'b0;
      sync_sample   <= 1'b1;
      sync_previous <= 1'b1;
      sync_event    <= 1'b0;
    end else begin
      trig_sample   <= trig_in;
      trig_previous <= trig_sample;
      trig_event    <= trig_sample & ~trig_previous;
      sync_sample   <= sync_in;
      sync_previous <= sync_sample;
      sync_event    <= sync_sample & ~sync_previous;
    end
  end

  // WORKING COPY AND SEGMENT STATE

  // All of this describes the accumulator cycle after the next edge.
  logic [47:0] work_rate;
  logic [23:0] work_ramp_len;
  logic [23:0] work_dwell;
  logic        work_triangular;
  logic        work_hold;
  logic [2:0]  work_next;
  logic [15:0] work_amp;

  segment_t    segment;
  logic [23:0] remaining;        // cycles left in the segment, this one included
  logic        still;            // no further boundary, R stays 0
  logic        segment_last;
  logic        final_segment;    // a one-shot profile ends with this segment

  // SWITCH DECISION

  logic auto_switch;
  logic switch_now;

  assign trigger_take = trig_event & armed;
  assign auto_switch  = segment_last & final_segment;
  assign switch_now   = trigger_take | auto_switch;
  assign read_profile = trigger_take ? armed_profile : work_next;

  // FIRST SEGMENT OF THE NEW PROFILE

  // Decided from the entry being loaded, so a first segment of one cycle
  // ends on time.
  logic        new_ramp_nonzero;
  logic        new_dwell_nonzero;
  segment_t    first_segment;
  logic [23:0] first_length;
  logic [47:0] first_rate;
  logic        first_still;
  logic        first_final;

  assign new_ramp_nonzero  = |read_data.ramp_len;
  assign new_dwell_nonzero = |read_data.dwell;

  always_comb begin
    first_segment = SEG_UP;
    first_length  = read_data.ramp_len;
    first_rate    = read_data.rate;
    first_still   = 1'b0;
    first_final   = ~read_data.triangular & ~read_data.hold & ~new_dwell_nonzero;
    if (!new_ramp_nonzero) begin
      first_rate = '0;
      if (read_data.triangular || read_data.hold) begin
        first_still = 1'b1;
        first_final = 1'b0;
      end else begin
        first_segment = SEG_DWELL_TOP;
        first_length  = new_dwell_nonzero ? read_data.dwell : 24'd1;
        first_final   = 1'b1;
      end
    end
  end

  // NEXT SEGMENT AT A BOUNDARY

  logic        dwell_nonzero;
  logic [47:0] rate_negative;
  segment_t    boundary_segment;
  logic [23:0] boundary_length;
  logic [47:0] boundary_rate;
  logic        boundary_still;
  logic        boundary_final;

  assign dwell_nonzero = |work_dwell;

  // Ripple forms of these two miss the clock, so both are prefix adders.
  logic [23:0] remaining_less;

  prefix_adder #(
    .WIDTH (48)
  ) u_rate_negate (
    .a   (~work_rate),
    .b   (48'd1),
    .sum (rate_negative)
  );

  prefix_adder #(
    .WIDTH (24)
  ) u_remaining_decrement (
    .a   (remaining),
    .b   ({24{1'b1}}),
    .sum (remaining_less)
  );

  // A one-shot profile leaves its last segment by an automatic switch, so
  // only the triangular order and HOLD are decided here.
  always_comb begin
    boundary_segment = SEG_UP;
    boundary_length  = work_ramp_len;
    boundary_rate    = work_rate;
    boundary_still   = 1'b0;
    case (segment)
      SEG_UP: begin
        if (work_hold && !work_triangular) begin
          boundary_still = 1'b1;
          boundary_rate  = '0;
        end else if (dwell_nonzero) begin
          boundary_segment = SEG_DWELL_TOP;
          boundary_length  = work_dwell;
          boundary_rate    = '0;
        end else begin
          boundary_segment = SEG_DOWN;
          boundary_rate    = rate_negative;
        end
      end
      SEG_DWELL_TOP: begin
        boundary_segment = SEG_DOWN;
        boundary_rate    = rate_negative;
      end
      SEG_DOWN: begin
        if (dwell_nonzero) begin
          boundary_segment = SEG_DWELL_BOTTOM;
          boundary_length  = work_dwell;
          boundary_rate    = '0;
        end
      end
      SEG_DWELL_BOTTOM: begin
        boundary_segment = SEG_UP;
      end
    endcase
  end

  assign boundary_final = ~work_triangular & ~boundary_still & (boundary_segment == SEG_DWELL_TOP);

  // SEGMENT REGISTERS

  always_ff @(posedge clk) begin
    if (switch_now) begin
      work_rate       <= read_data.rate;
      work_ramp_len   <= read_data.ramp_len;
      work_dwell      <= read_data.dwell;
      work_triangular <= read_data.triangular;
      work_hold       <= read_data.hold;
      work_next       <= read_data.next_profile;
      segment         <= first_segment;
      remaining       <= first_length;
    end else if (running && !still) begin
      if (segment_last) begin
        segment       <= boundary_segment;
        remaining     <= boundary_length;
      end else begin
        remaining     <= remaining_less;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running         <= 1'b0;
      running_profile <= '0;
      work_amp        <= '0;
      still           <= 1'b0;
      segment_last    <= 1'b0;
      final_segment   <= 1'b0;
      rate_next       <= '0;
    end else if (switch_now) begin
      running         <= 1'b1;
      running_profile <= read_profile;
      work_amp        <= read_data.amplitude;
      still           <= first_still;
      segment_last    <= ~first_still & (first_length == 24'd1);
      final_segment   <= first_final;
      rate_next       <= first_rate;
    end else if (running && !still) begin
      if (segment_last) begin
        still         <= boundary_still;
        segment_last  <= ~boundary_still & (boundary_length == 24'd1);
        final_segment <= boundary_final;
        rate_next     <= boundary_rate;
      end else begin
        segment_last  <= remaining == 24'd2;
      end
    end
  end

  // ACCUMULATOR SELECTS

  always_ff @(posedge clk) begin
    start_freq  <= read_data.start_freq;
    start_phase <= read_data.phase_offset;
  end

  // A profile that starts with RESTART takes its start phase, and a phase
  // reset in the same cycle has no effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_freq        <= 1'b0;
      load_phase       <= 1'b0;
      phase_reset_next <= 1'b0;
    end else begin
      load_freq        <= switch_now;
      load_phase       <= switch_now & read_data.restart;
      phase_reset_next <= sync_event & ctrl_sync_en & ~(switch_now & read_data.restart);
    end
  end

  assign amp_next = work_amp;

  // MUTE AND TILE ENABLE

  // Clearing ENABLE mutes at once and keeps the tiles clocked for 16 more
  // words, which drains their 12 stages before bc_enable falls.
  logic [4:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mute_next   <= 1'b1;
      enable_next <= 1'b1;
      drain_count <= '0;
    end else begin
      mute_next <= ~(running | switch_now) | ctrl_mute | ~ctrl_enable;
      if (ctrl_enable) begin
        enable_next <= 1'b1;
        drain_count <= '0;
      end else if (drain_count != DRAIN_CYCLES) begin
        drain_count <= drain_count + 5'd1;
      end else begin
        enable_next <= 1'b0;
      end
    end
  end

endmodule

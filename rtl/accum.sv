// Phase and frequency accumulators, the state word of each cycle.
module accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_freq,
  input  logic [47:0] start_freq,
  input  logic        load_phase,
  input  logic [31:0] start_phase,      // phase bits 47:16
  input  logic        phase_reset_next,
  input  logic [47:0] rate_next,
  input  logic [15:0] amp_next,
  input  logic        mute_next,
  input  logic        enable_next,
  output logic [47:0] phase,
  output logic [47:0] freq,
  output logic [47:0] rate,
  output logic [15:0] amp,
  output logic        mute,
  output logic        phase_reset,
  output logic        enable
);

  // FREQUENCY: F + 64R

  logic [41:0] freq_high;
  logic [47:0] freq_advance;

  prefix_adder #(
    .WIDTH (42)
  ) u_freq_adder (
    .a   (freq[47:6]),
    .b   (rate[41:0]),
    .sum (freq_high)
  );

  assign freq_advance = {freq_high, freq[5:0]};

  // PHASE: P' + 64F + 2048R - 32R

  // Only P' has bits below bit 5, so the sum is formed on bits 47:5. There
  // -32R is ~R + 1, and the + 1 enters as the compressor's carry in.
  logic [47:0] phase_operand;
  logic [42:0] row_freq;
  logic [42:0] row_rate_high;
  logic [42:0] row_rate_low;
  logic [42:0] row_phase;

  assign phase_operand = phase & {48{~phase_reset}};
  assign row_freq      = {freq[41:0], 1'b0};
  assign row_rate_high = {rate[36:0], 6'b000000};
  assign row_rate_low  = ~rate[42:0];
  assign row_phase     = phase_operand[47:5];

  // 4:2 compressor, P' on the late input of the second row
  logic [42:0] first_sum;
  logic [41:0] first_carry;
  logic [42:0] second_in;
  logic [42:0] second_sum;
  logic [41:0] second_carry;

  assign first_sum    = row_freq ^ row_rate_high ^ row_rate_low;
  assign first_carry  = (row_freq[41:0] & row_rate_high[41:0]) | (row_freq[41:0] & row_rate_low[41:0]) | (row_rate_high[41:0] & row_rate_low[41:0]);
  assign second_in    = {first_carry, 1'b1};
  assign second_sum   = first_sum ^ row_phase ^ second_in;
  assign second_carry = (first_sum[41:0] & row_phase[41:0]) | (first_sum[41:0] & second_in[41:0]) | (row_phase[41:0] & second_in[41:0]);

  logic [42:0] phase_high;
  logic [47:0] phase_advance;

  prefix_adder #(
    .WIDTH (43)
  ) u_phase_adder (
    .a   (second_sum),
    .b   ({second_carry, 1'b0}),
    .sum (phase_high)
  );

  assign phase_advance = {phase_high, phase_operand[4:0]};

  // STATE REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= '0;
      freq        <= '0;
      rate        <= '0;
      amp         <= '0;
      mute        <= 1'b1;
      phase_reset <= 1'b0;
      enable      <= 1'b1;
    end else begin
      phase       <= load_phase ? {start_phase, 16'h0000} : phase_advance;
      freq        <= load_freq ? start_freq : freq_advance;
      rate        <= rate_next;
      amp         <= amp_next;
      mute        <= mute_next;
      phase_reset <= phase_reset_next;
      enable      <= enable_next;
    end
  end

endmodule

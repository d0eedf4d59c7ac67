// Phase, quarter-wave sine, amplitude scaling and rounding of one lane.
module tile_lane
  import sine_pkg::*;
(
  input  logic        clk,
  input  logic [47:0] phase_base,       // stage 4
  input  logic [47:0] phase_offset,     // stage 4
  input  logic [15:0] amplitude,        // stage 8, zero when muted
  output logic [15:0] sample            // stage 11
);

  // STAGE 5: LANE PHASE AND FOLD

  // Only phase[47:28] reaches the sine, but the sum keeps all 48 bits for
  // the carry into bit 28.
  logic [19:0] phase_top;
  logic        sign_5;
  logic [17:0] folded;

  assign phase_top = 20'((phase_base + phase_offset) >> 28);

  always_ff @(posedge clk) begin
    sign_5 <= phase_top[19];
    folded <= phase_top[18] ? ~phase_top[17:0] : phase_top[17:0];
  end

  // STAGE 6: TABLE READ

  logic [VALUE_W-1:0] table_value;
  logic [SLOPE_W-1:0] table_slope;
  logic               sign_6;
  logic [VALUE_W-1:0] value_6;
  logic [SLOPE_W-1:0] slope_6;
  logic [FRAC_W-1:0]  fraction;

  sine_rom u_rom (
    .addr  (folded[17:FRAC_W]),
    .value (table_value),
    .slope (table_slope)
  );

  always_ff @(posedge clk) begin
    sign_6   <= sign_5;
    value_6  <= table_value;
    slope_6  <= table_slope;
    fraction <= folded[FRAC_W-1:0];
  end

  // STAGE 7: CORRECTION MULTIPLY

  localparam int PRODUCT_W = SLOPE_W + FRAC_W;

  // slope * fraction + 2^(FRAC_W-1) stays below 2^PRODUCT_W, so the rounded
  // correction fits in SLOPE_W bits.
  logic [PRODUCT_W-1:0] slope_wide;
  logic [PRODUCT_W-1:0] fraction_wide;
  logic [PRODUCT_W-1:0] correction_sum;
  logic                 sign_7;
  logic [VALUE_W-1:0]   value_7;
  logic [SLOPE_W-1:0]   correction;

  assign slope_wide     = PRODUCT_W'(slope_6);
  assign fraction_wide  = PRODUCT_W'(fraction);
  assign correction_sum = slope_wide * fraction_wide + PRODUCT_W'(1 << (FRAC_W - 1));

  always_ff @(posedge clk) begin
    sign_7     <= sign_6;
    value_7    <= value_6;
    correction <= SLOPE_W'(correction_sum >> FRAC_W);
  end

  // STAGE 8: CORRECTION ADD AND SIGN

  // The table keeps value + correction at or below 2^17, so the 18-bit sum
  // never wraps.
  logic [VALUE_W-1:0]      magnitude;
  logic signed [VALUE_W:0] sine;

  assign magnitude = value_7 + VALUE_W'(correction);

  always_ff @(posedge clk) begin
    sine <= sign_7 ? -{1'b0, magnitude} : {1'b0, magnitude};
  end

  // STAGE 9: AMPLITUDE MULTIPLY, PARTIAL PRODUCTS

  // A*s is taken as A[15:8]*s*256 + A[7:0]*s, and both products stay within
  // 2^25 in magnitude. The high product is 0 below bit 8, so bits 7:0 of the
  // low product never carry into the rounded result and are dropped.
  logic signed [25:0] amplitude_high;
  logic signed [25:0] amplitude_low;
  logic signed [25:0] sine_wide;
  logic signed [25:0] product_low;
  logic signed [25:0] partial_high;
  logic signed [17:0] partial_low;

  assign amplitude_high = 26'(signed'(amplitude[15:8]));
  assign amplitude_low  = {18'h0, amplitude[7:0]};
  assign sine_wide      = 26'(sine);
  assign product_low    = amplitude_low * sine_wide;

  always_ff @(posedge clk) begin
    partial_high <= amplitude_high * sine_wide;
    partial_low  <= 18'(product_low >>> 8);
  end

  // STAGE 10: AMPLITUDE MULTIPLY, SUM AND ROUND

  // (A*s + 2^16) >>> 17 equals (partial_high + partial_low + 2^8) >>> 9.
  // The result lies in -2^15 to 2^15, so 17 bits hold it.
  logic signed [25:0] partial_low_wide;
  logic signed [25:0] rounded_sum;
  logic signed [16:0] rounded;

  assign partial_low_wide = 26'(partial_low);
  assign rounded_sum      = partial_high + partial_low_wide + 26'sd256;

  always_ff @(posedge clk) begin
    rounded <= 17'(rounded_sum >>> 9);
  end

  // STAGE 11: SATURATE

  // Only +2^15 (A = -32768 at a full-scale negative sine) is out of range.
  always_ff @(posedge clk) begin
    if (rounded[16] != rounded[15]) begin
      sample <= {rounded[16], {15{~rounded[16]}}};
    end else begin
      sample <= rounded[15:0];
    end
  end

endmodule

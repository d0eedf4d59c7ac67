// Tile base phase and the phase offsets of lanes 1 to 3.
module tile_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  index,            // tile number t
  input  logic [47:0] phase,
  input  logic [47:0] freq,
  input  logic [47:0] rate,
  input  logic        phase_reset,
  output logic [47:0] base,             // P + 4t*F + T(4t-1)*R
  output logic [47:0] offset_1,         // Ft
  output logic [47:0] offset_2,         // 2Ft + R
  output logic [47:0] offset_3          // 3Ft + 3R
);

  // STAGE 2: BASE PARTIAL PRODUCTS

  logic [47:0] phase_start;
  logic [47:0] index_wide;
  logic [47:0] partial;                 // P' + 4t*F
  logic [46:0] index_rate;              // t*R, read only shifted left, so bit 47 is dropped
  logic [47:0] freq_2;
  logic [47:0] rate_2;
  logic [3:0]  index_2;

  assign phase_start = phase_reset ? 48'h0 : phase;
  assign index_wide  = {44'h0, index};

  always_ff @(posedge clk) begin
    partial <= phase_start + ((freq * index_wide) << 2);
    freq_2  <= freq;
  end

  // The copies of rate and t*R hold for a whole segment. Their gate compares
  // each register's own input with it, t*R included.
  logic [46:0] index_rate_next;
  logic        rate_2_clk;

  assign index_rate_next = 47'(rate * index_wide);

  clock_gate u_rate_2_gate (
    .clk         (clk),
    .enable      ((rate != rate_2) | (index != index_2) | (index_rate_next != index_rate) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_2_clk)
  );

  always_ff @(posedge rate_2_clk) begin
    index_rate <= index_rate_next;
    rate_2     <= rate;
    index_2    <= index;
  end

  // STAGE 3: BASE SUMS

  // T(4t-1) = 2t(4t-1), so T(4t-1)*R = 8t*(t*R) - 2*(t*R). This reuses t*R
  // and needs no table of T on the index.
  logic [47:0] index_rate_wide;
  logic [47:0] index_wide_2;
  logic [47:0] base_3;
  logic [47:0] tile_freq;               // Ft = F + 4t*R
  logic [47:0] rate_3;

  assign index_rate_wide = {1'b0, index_rate};
  assign index_wide_2    = {44'h0, index_2};

  always_ff @(posedge clk) begin
    base_3    <= partial + ((index_rate_wide * index_wide_2) << 3) - (index_rate_wide << 1);
    tile_freq <= freq_2 + (index_rate_wide << 2);
  end

  logic rate_3_clk;

  clock_gate u_rate_3_gate (
    .clk         (clk),
    .enable      ((rate_2 != rate_3) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_3_clk)
  );

  always_ff @(posedge rate_3_clk) begin
    rate_3 <= rate_2;
  end

  // STAGE 4: LANE OFFSETS

  always_ff @(posedge clk) begin
    base     <= base_3;
    offset_1 <= tile_freq;
    offset_2 <= (tile_freq << 1) + rate_3;
    offset_3 <= tile_freq + (tile_freq << 1) + rate_3 + (rate_3 << 1);
  end

endmodule

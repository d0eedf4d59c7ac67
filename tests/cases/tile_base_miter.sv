// Tile base beside a copy with one change in its stage 2 rate gate.
module tile_base_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [3:0]  index,
  input logic [47:0] phase,
  input logic [47:0] freq,
  input logic [47:0] rate,
  input logic        phase_reset
);

  // BOTH COPIES

  logic [47:0] base_design;
  logic [47:0] offset_1_design;
  logic [47:0] offset_2_design;
  logic [47:0] offset_3_design;
  logic [47:0] base_mutant;
  logic [47:0] offset_1_mutant;
  logic [47:0] offset_2_mutant;
  logic [47:0] offset_3_mutant;

  tile_base u_design (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .index       (index),
    .phase       (phase),
    .freq        (freq),
    .rate        (rate),
    .phase_reset (phase_reset),
    .base        (base_design),
    .offset_1    (offset_1_design),
    .offset_2    (offset_2_design),
    .offset_3    (offset_3_design)
  );

  mutant_tile_base u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .index       (index),
    .phase       (phase),
    .freq        (freq),
    .rate        (rate),
    .phase_reset (phase_reset),
    .base        (base_mutant),
    .offset_1    (offset_1_mutant),
    .offset_2    (offset_2_mutant),
    .offset_3    (offset_3_mutant)
  );

  // FACTS

  logic congruent;
  logic stale_index;
  logic compare;

  index_term_facts u_facts (
    .index_rate_a (u_design.index_rate),
    .index_rate_b (u_mutant.index_rate),
    .rate_a       (u_design.rate_2),
    .rate_b       (u_mutant.rate_2),
    .index_a      (u_design.index_2),
    .index_b      (u_mutant.index_2),
    .rate_in      (rate),
    .index_in     (index),
    .congruent    (congruent),
    .stale_index  (stale_index),
    .compare      (compare)
  );

  // REGISTER PAIRS

`define SAME(name) (u_design.name == u_mutant.name)
`define PRODUCT(side) (side.index_rate == 47'(side.rate_2 * {44'h0, side.index_2}))

  // A mutant of the index compare can leave index_2 stale, so it is claimed
  // only for the other mutant.
  logic registers_same;

  assign registers_same = `SAME(partial) && `SAME(freq_2) && `SAME(index_rate) && `SAME(rate_2) &&
`ifndef STALE_INDEX
    `SAME(index_2) &&
`endif
    `SAME(base_3) && `SAME(tile_freq) && `SAME(rate_3) && `SAME(base) && `SAME(offset_1) &&
    `SAME(offset_2) && `SAME(offset_3);

  // START

  // Both copies start in one state, any state, and the first edge is a
  // reset edge.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // CLAIMS

  // The facts hold for all values and the products from the first edge on,
  // each by a proof of its own.
  always_comb begin
    if (!started) begin
      start: assume (!rst_n && registers_same && `SAME(index_2));
    end
    facts: assume (congruent && stale_index && compare);
    if (started) begin
      design_product: assume (`PRODUCT(u_design));
`ifdef STALE_INDEX
      mutant_product: assume (`PRODUCT(u_mutant));
`endif
    end
    outputs_equal: assert (base_design == base_mutant && offset_1_design == offset_1_mutant &&
      offset_2_design == offset_2_mutant && offset_3_design == offset_3_mutant);
`ifndef OUTPUTS_ONLY
    if (started) begin
      registers_equal: assert (registers_same);
    end
`endif
  end

endmodule

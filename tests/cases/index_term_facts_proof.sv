// Each fact of the stage 3 term, claimed for all values.
module index_term_facts_proof (
  input logic [46:0] index_rate_a,
  input logic [46:0] index_rate_b,
  input logic [47:0] rate_a,
  input logic [47:0] rate_b,
  input logic [3:0]  index_a,
  input logic [3:0]  index_b,
  input logic [47:0] rate_in,
  input logic [3:0]  index_in
);

  logic congruent;
  logic stale_index;
  logic compare;

  index_term_facts u_facts (
    .index_rate_a (index_rate_a),
    .index_rate_b (index_rate_b),
    .rate_a       (rate_a),
    .rate_b       (rate_b),
    .index_a      (index_a),
    .index_b      (index_b),
    .rate_in      (rate_in),
    .index_in     (index_in),
    .congruent    (congruent),
    .stale_index  (stale_index),
    .compare      (compare)
  );

  always_comb begin
`ifdef CONGRUENT
    congruent_holds: assert (congruent);
`endif
`ifdef STALE_INDEX
    stale_index_holds: assert (stale_index);
`endif
`ifdef COMPARE
    compare_holds: assert (compare);
`endif
  end

endmodule

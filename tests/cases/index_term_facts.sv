// Facts on the stage 3 term of the tile base that hold for all values.
module index_term_facts (
  input  logic [46:0] index_rate_a,
  input  logic [46:0] index_rate_b,
  input  logic [47:0] rate_a,
  input  logic [47:0] rate_b,
  input  logic [3:0]  index_a,
  input  logic [3:0]  index_b,
  input  logic [47:0] rate_in,
  input  logic [3:0]  index_in,
  output logic        congruent,
  output logic        stale_index,
  output logic        compare
);

  // TERMS AND PRODUCTS

  logic [47:0] term_a;                  // 8 * t*R * t, as stage 3 forms it
  logic [47:0] term_b;
  logic        product_a;
  logic        product_b;

  assign term_a    = 48'(({1'b0, index_rate_a} * {44'h0, index_a}) << 3);
  assign term_b    = 48'(({1'b0, index_rate_b} * {44'h0, index_b}) << 3);
  assign product_a = index_rate_a == 47'(rate_a * {44'h0, index_a});
  assign product_b = index_rate_b == 47'(rate_b * {44'h0, index_b});

  // FACTS

  // Equal factors give equal terms.
  assign congruent = !(index_rate_a == index_rate_b && index_a == index_b) || term_a == term_b;

  // Two indices whose products with one rate agree give one term.
  assign stale_index = !(product_a && product_b && index_rate_a == index_rate_b && rate_a == rate_b) ||
    term_a == term_b;

  // Inputs equal to the held rate and index give the held product.
  assign compare = !(product_a && rate_in == rate_a && index_in == index_a) ||
    47'(rate_in * {44'h0, index_in}) == index_rate_a;

endmodule

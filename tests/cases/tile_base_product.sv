// Tile base alone, for the invariant that t*R is the held rate times the held index.
module tile_base_product (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [3:0]  index,
  input logic [47:0] phase,
  input logic [47:0] freq,
  input logic [47:0] rate,
  input logic        phase_reset
);

  logic [47:0] base;
  logic [47:0] offset_1;
  logic [47:0] offset_2;
  logic [47:0] offset_3;

  `BASE u_base (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .index       (index),
    .phase       (phase),
    .freq        (freq),
    .rate        (rate),
    .phase_reset (phase_reset),
    .base        (base),
    .offset_1    (offset_1),
    .offset_2    (offset_2),
    .offset_3    (offset_3)
  );

  // The start state is any state, and the first edge is a reset edge.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      start: assume (!rst_n);
    end
    if (started) begin
      product: assert (u_base.index_rate == 47'(u_base.rate_2 * {44'h0, u_base.index_2}));
    end
  end

endmodule

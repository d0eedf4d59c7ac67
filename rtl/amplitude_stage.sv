// One stage of the tile's amplitude delay line, clocked only on a change.
module amplitude_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] amplitude,
  output logic [15:0] delayed
);

  logic stage_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((amplitude != delayed) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    delayed <= amplitude;
  end

endmodule

// Kogge-Stone adder, no carry in, carry out dropped.
module prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The tree computes group signals that the sum never reads (the top
  // generate bit, low propagate bits), and synthesis removes them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] group_generate  [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  /* verilator lint_on UNUSEDSIGNAL */

  // BIT GENERATE AND PROPAGATE

  assign group_generate[0]  = a & b;
  assign group_propagate[0] = a ^ b;

  // PREFIX TREE

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position < SPAN) begin : g_pass
        assign group_generate[level+1][position]  = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end else begin : g_merge
        assign group_generate[level+1][position]  = group_generate[level][position]
                                                  | (group_propagate[level][position] & group_generate[level][position-SPAN]);
        assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-SPAN];
      end
    end
  end

  // SUM

  assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule

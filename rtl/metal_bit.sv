// One bit of the metal revision, driven by one of two tie cells.
module metal_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // Both tie cells stay in the layout, so a metal-only change can move the
  // bit's net from one to the other.
  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule

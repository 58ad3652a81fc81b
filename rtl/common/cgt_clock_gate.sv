// Clock gate of a register bank, the kit's latch-based gate with scan_en on its test input
module cgt_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  // The gate stays open while the bank's reset is asserted, so that a bank whose reset rose before
  // its first gated edge still takes that reset, also in a two-state simulation from a random start.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~reset_n),
    .SCE  (test_enable),
    .GCLK (clk_gated)
  );

endmodule

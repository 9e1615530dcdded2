// Scan lockup latch
module vrc_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while the clock is low, so the next chain segment sees the data half a cycle later.
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule

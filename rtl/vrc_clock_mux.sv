// Test clock mux
module vrc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // Build the mux from fixed cells so that the constraints can name its pins.
  INVx2_ASAP7_75t_R u_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_ao22 (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule

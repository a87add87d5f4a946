module sgs_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // The kit has no multiplexer cell, so an AND-OR cell and an inverter are
  // instantiated. This keeps the clock path fixed through synthesis.
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule

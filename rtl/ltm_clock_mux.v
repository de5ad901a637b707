module ltm_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  // One kit cell carries the clock, so that the root keeps its name through
  // synthesis and the clock tree, the constraints and the integration notes
  // can name it. The kit has no two-input multiplexer, so an AND-OR with an
  // inverted select serves.
  wire functional;

  INVx2_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk),
    .A2 (functional),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule

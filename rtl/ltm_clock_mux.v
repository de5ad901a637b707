module ltm_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  assign clk_out = scan_mode ? scan_clk : clk;

endmodule

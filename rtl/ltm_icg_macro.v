// Clock gate of one memory clock pin. The cell is sized to drive the pin
// itself, with a delay close to that of the clock buffer it takes the place
// of, so that the pin stays at its domain's mean arrival.
module ltm_icg_macro (
  input  wire clk,
  input  wire en,
  input  wire scan_en,
  output wire gclk
);

  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule

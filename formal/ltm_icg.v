// the unit clock gates play no part in the macro gate enables
module ltm_icg (
  input  wire clk,
  input  wire en,
  input  wire scan_en,
  output wire gclk
);

  assign gclk = clk;

endmodule

module ltm_sync2 (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output reg  q
);

  reg meta;

  always @(posedge clk) begin
    if (rst) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule

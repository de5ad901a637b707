module ltm_mem_hist (
    input  wire        clk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (wen),
        .ren_in    (ren),
        .waddr_in  (waddr),
        .raddr_in  (raddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .rdata_out (rdata)
    );

endmodule

// stands in for the grid macro wrapper: from the cycle after the first reset
// edge, the clock gate enable equals the macro's chip enable
module ltm_mem_grid (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        clk_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (started) assert (clk_en == ce);

    assign rdata = 64'd0;

endmodule

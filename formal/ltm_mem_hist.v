// stands in for the histogram macro wrapper: from the cycle after the first
// reset edge, each clock gate enable equals the macro's own enable
module ltm_mem_hist (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rclk_en,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wclk_en,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (started) begin
            assert (rclk_en == ren);
            assert (wclk_en == wen);
        end
    end

    assign rdata = 64'd0;

endmodule

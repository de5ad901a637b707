module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        rclk,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire [6:0]  waddr_in,
    input  wire [6:0]  raddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    // no initial content, so unwritten words read as x
    reg [63:0] mem [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // a read of the word written on the same edge returns x, which assumes
    // that both clock pins are on one net
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                rdata_out <= {64{1'bx}};
            else
                rdata_out <= mem[raddr_in];
        end
    end

endmodule

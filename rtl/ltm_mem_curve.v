module ltm_mem_curve (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [203:0] wdata,
    output wire [203:0] rdata
);

    wire [255:0] rd_word;

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   ({52'd0, wdata}),
        .rd_out  (rd_word)
    );

    assign rdata = rd_word[203:0];

endmodule

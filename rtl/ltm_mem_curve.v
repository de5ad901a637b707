module ltm_mem_curve (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [203:0] wdata,
    output wire [203:0] rdata
);

    // The macro is clocked only in the cycles that select it.
    wire        macro_clk;
    wire [255:0] rd_word;

    ltm_icg_macro u_gate (
        .clk     (clk),
        .en      (ce),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram7_64x256 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   ({52'd0, wdata}),
        .rd_out  (rd_word)
    );

    assign rdata = rd_word[203:0];

endmodule

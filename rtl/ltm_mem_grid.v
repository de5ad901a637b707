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

    // clk_en is a register that equals ce in every cycle; the macro is
    // clocked only in the cycles that select it.
    wire macro_clk;

    ltm_icg_macro u_gate (
        .clk     (clk),
        .en      (clk_en),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule

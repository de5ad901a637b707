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

    // rclk_en and wclk_en are registers that equal ren and wen in every
    // cycle; each clock pin is clocked only in the cycles that read or
    // write through it.
    wire read_clk;
    wire write_clk;

    ltm_icg_macro u_gate_read (
        .clk     (clk),
        .en      (rclk_en),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    ltm_icg_macro u_gate_write (
        .clk     (clk),
        .en      (wclk_en),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .wen_in    (wen),
        .ren_in    (ren),
        .waddr_in  (waddr),
        .raddr_in  (raddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .rdata_out (rdata)
    );

endmodule

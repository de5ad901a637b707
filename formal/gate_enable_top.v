// the histogram and zone statistics units with free inputs, from a reset
module gate_enable_top (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        pr_valid0,
    input  wire        pr_valid1,
    input  wire [11:0] pr_max0,
    input  wire [11:0] pr_max1,
    input  wire [4:0]  pr_col0,
    input  wire [4:0]  pr_col1,
    input  wire [3:0]  pr_row0,
    input  wire [3:0]  pr_row1,
    input  wire        pr_row_end0,
    input  wire        pr_row_end1,
    input  wire        pr_frame_start,
    input  wire        pr_frame_end,
    input  wire [11:0] act_bright_thr,
    input  wire        zone_idle_in,
    input  wire        hist_rd_t,
    input  wire [6:0]  hist_rd_addr,
    input  wire        zone_rd_t,
    input  wire [3:0]  zone_rd_row,
    input  wire [4:0]  zone_rd_col
);

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started) assume (rst);

    ltm_hist u_hist (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .pr_valid0       (pr_valid0),
        .pr_valid1       (pr_valid1),
        .pr_max0         (pr_max0),
        .pr_max1         (pr_max1),
        .pr_frame_end    (pr_frame_end),
        .zone_idle       (zone_idle_in),
        .stats_done_t    (),
        .hist_clear_busy (),
        .hist_rd_t       (hist_rd_t),
        .hist_rd_addr    (hist_rd_addr),
        .hist_rd_even    (),
        .hist_rd_odd     ()
    );

    ltm_zone_stats #(.ZONE_COLS(`ZONE_COLS)) u_zone (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .pr_valid0      (pr_valid0),
        .pr_valid1      (pr_valid1),
        .pr_max0        (pr_max0),
        .pr_max1        (pr_max1),
        .pr_col0        (pr_col0),
        .pr_col1        (pr_col1),
        .pr_row0        (pr_row0),
        .pr_row1        (pr_row1),
        .pr_row_end0    (pr_row_end0),
        .pr_row_end1    (pr_row_end1),
        .pr_frame_start (pr_frame_start),
        .act_bright_thr (act_bright_thr),
        .zone_idle      (),
        .zone_rd_t      (zone_rd_t),
        .zone_rd_row    (zone_rd_row),
        .zone_rd_col    (zone_rd_col),
        .zone_rd_data   ()
    );

endmodule

module ltm_hist (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        pr_valid0,
    input  wire        pr_valid1,
    input  wire [11:0] pr_max0,
    input  wire [11:0] pr_max1,
    input  wire        pr_frame_end,

    input  wire        zone_idle,
    output reg         stats_done_t,
    output reg         hist_clear_busy,

    input  wire        hist_rd_t,
    input  wire [6:0]  hist_rd_addr,
    output reg  [63:0] hist_rd_even,
    output reg  [63:0] hist_rd_odd
);

    // pair capture
    reg       even_valid_a;
    reg [6:0] even_word_a;
    reg       even_upper_a;
    reg       odd_valid_a;
    reg [6:0] odd_word_a;
    reg       odd_upper_a;

    always @(posedge clk) begin
        if (rst) begin
            even_valid_a <= 1'b0;
            odd_valid_a  <= 1'b0;
        end else begin
            even_valid_a <= pr_valid0;
            odd_valid_a  <= pr_valid1;
        end
        even_word_a  <= pr_max0[11:5];
        even_upper_a <= pr_max0[4];
        odd_word_a   <= pr_max1[11:5];
        odd_upper_a  <= pr_max1[4];
    end

    // solver read and clear
    reg       read_toggle;
    reg       read_seen;
    reg [6:0] read_addr;
    reg       read_clear;
    wire      read_request = read_toggle ^ read_seen;

    always @(posedge clk) begin
        if (rst) begin
            read_toggle <= 1'b0;
            read_seen   <= 1'b0;
            read_clear  <= 1'b0;
        end else begin
            read_toggle <= hist_rd_t;
            read_seen   <= read_toggle;
            read_clear  <= read_request;
        end
        read_addr <= hist_rd_addr;
    end

    // clear after reset
    reg [6:0] clear_addr;

    always @(posedge clk) begin
        if (rst) begin
            clear_addr      <= 7'd0;
            hist_clear_busy <= 1'b1;
        end else if (hist_clear_busy) begin
            clear_addr <= clear_addr + 7'd1;
            if (clear_addr == 7'd127)
                hist_clear_busy <= 1'b0;
        end
    end

    // macro clock gate enables
    // Each gate enable is a register that loads, in every cycle, the value
    // that the macro's read or write enable takes in the next cycle: the
    // enables below are the ren and wen of the macros formed from the next
    // values of the registers they read. In reset those registers take their
    // reset values, so the write enables load 1 (hist_clear_busy) and word 0
    // is cleared at the first edge after release.
    wire       read_request_next = hist_rd_t ^ read_toggle;
    wire       clear_busy_next   = hist_clear_busy & (clear_addr != 7'd127);
    wire [6:0] even_word_next    = pr_max0[11:5];
    wire [6:0] odd_word_next     = pr_max1[11:5];
    reg        even_read_gate;
    reg        even_write_gate;
    reg        odd_read_gate;
    reg        odd_write_gate;

    always @(posedge clk) begin
        if (rst) begin
            even_read_gate  <= 1'b0;
            even_write_gate <= 1'b1;
            odd_read_gate   <= 1'b0;
            odd_write_gate  <= 1'b1;
        end else begin
            even_read_gate  <= read_request_next
                             | (pr_valid0 & ~(even_valid_a & (even_word_next == even_word_a)));
            even_write_gate <= clear_busy_next | read_request | even_valid_a;
            odd_read_gate   <= read_request_next
                             | (pr_valid1 & ~(odd_valid_a & (odd_word_next == odd_word_a)));
            odd_write_gate  <= clear_busy_next | read_request | odd_valid_a;
        end
    end

    wire       zero_write = hist_clear_busy | read_clear;
    wire [6:0] zero_addr  = hist_clear_busy ? clear_addr : read_addr;

    // even slot read-modify-write
    // a pixel whose word is written on the edge of its own read skips the
    // read and takes the word from even_last, because the macro must not
    // read and write one word on one edge
    wire [63:0] even_rdata;
    reg         even_valid_b;
    reg  [6:0]  even_word_b;
    reg         even_upper_b;
    reg         even_forward_b;
    reg  [63:0] even_last;
    wire        even_hit = even_valid_b & (even_word_a == even_word_b);

    always @(posedge clk) begin
        if (rst)
            even_valid_b <= 1'b0;
        else
            even_valid_b <= even_valid_a;
        even_word_b    <= even_word_a;
        even_upper_b   <= even_upper_a;
        even_forward_b <= even_valid_a & even_hit;
    end

    wire [63:0] even_old   = even_forward_b ? even_last : even_rdata;
    wire [31:0] even_count = (even_upper_b ? even_old[63:32] : even_old[31:0]) + 32'd1;
    wire [63:0] even_new   = even_upper_b ? {even_count, even_old[31:0]} : {even_old[63:32], even_count};

    always @(posedge clk)
        even_last <= even_new;

    ltm_mem_hist u_mem_even (
        .clk     (clk),
        .scan_en (scan_en),
        .rclk_en (even_read_gate),
        .wclk_en (even_write_gate),
        .ren   (read_request | (even_valid_a & ~even_hit)),
        .raddr (read_request ? read_addr : even_word_a),
        .rdata (even_rdata),
        .wen   (zero_write | even_valid_b),
        .waddr (zero_write ? zero_addr : even_word_b),
        .wdata (zero_write ? 64'd0 : even_new),
        .wmask ({64{1'b1}})
    );

    // odd slot read-modify-write
    wire [63:0] odd_rdata;
    reg         odd_valid_b;
    reg  [6:0]  odd_word_b;
    reg         odd_upper_b;
    reg         odd_forward_b;
    reg  [63:0] odd_last;
    wire        odd_hit = odd_valid_b & (odd_word_a == odd_word_b);

    always @(posedge clk) begin
        if (rst)
            odd_valid_b <= 1'b0;
        else
            odd_valid_b <= odd_valid_a;
        odd_word_b    <= odd_word_a;
        odd_upper_b   <= odd_upper_a;
        odd_forward_b <= odd_valid_a & odd_hit;
    end

    wire [63:0] odd_old   = odd_forward_b ? odd_last : odd_rdata;
    wire [31:0] odd_count = (odd_upper_b ? odd_old[63:32] : odd_old[31:0]) + 32'd1;
    wire [63:0] odd_new   = odd_upper_b ? {odd_count, odd_old[31:0]} : {odd_old[63:32], odd_count};

    always @(posedge clk)
        odd_last <= odd_new;

    ltm_mem_hist u_mem_odd (
        .clk     (clk),
        .scan_en (scan_en),
        .rclk_en (odd_read_gate),
        .wclk_en (odd_write_gate),
        .ren   (read_request | (odd_valid_a & ~odd_hit)),
        .raddr (read_request ? read_addr : odd_word_a),
        .rdata (odd_rdata),
        .wen   (zero_write | odd_valid_b),
        .waddr (zero_write ? zero_addr : odd_word_b),
        .wdata (zero_write ? 64'd0 : odd_new),
        .wmask ({64{1'b1}})
    );

    // read data for the solver
    wire read_clk;

    ltm_icg u_icg_read (
        .clk     (clk),
        .en      (read_clear),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk) begin
        hist_rd_even <= even_rdata;
        hist_rd_odd  <= odd_rdata;
    end

    // statistics done
    // the last pixels are written two edges after their pair is taken, and
    // zone_idle is low from the edge after the last row end
    reg frame_end_a;
    reg frame_end_b;
    reg done_wait;

    always @(posedge clk) begin
        if (rst) begin
            frame_end_a  <= 1'b0;
            frame_end_b  <= 1'b0;
            done_wait    <= 1'b0;
            stats_done_t <= 1'b0;
        end else begin
            frame_end_a <= pr_frame_end;
            frame_end_b <= frame_end_a;
            if (frame_end_b)
                done_wait <= 1'b1;
            else if (done_wait & zone_idle) begin
                done_wait    <= 1'b0;
                stats_done_t <= ~stats_done_t;
            end
        end
    end

endmodule

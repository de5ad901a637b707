module ltm_zone_stats #(
    parameter ZONE_COLS = 32,
    parameter SUM_BITS = 27,
    parameter BRIGHT_BITS = 15
) (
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

    input  wire [11:0] act_bright_thr,

    output reg         zone_idle,

    input  wire        zone_rd_t,
    input  wire [3:0]  zone_rd_row,
    input  wire [4:0]  zone_rd_col,
    output reg  [SUM_BITS+BRIGHT_BITS+11:0] zone_rd_data
);

    localparam integer WORD_BITS = SUM_BITS + 12 + BRIGHT_BITS;
    localparam integer LAST_STEP = (ZONE_COLS + 1) / 2 - 1;

    integer i;

    // pair capture
    reg        valid0_a;
    reg        valid1_a;
    reg        row_end0_a;
    reg        row_end1_a;
    reg        frame_start_a;
    reg [11:0] max0_a;
    reg [11:0] max1_a;
    reg [4:0]  col0_a;
    reg [4:0]  col1_a;
    reg [3:0]  row0_a;
    reg [3:0]  row1_a;
    reg [11:0] threshold_a;

    always @(posedge clk) begin
        if (rst) begin
            valid0_a      <= 1'b0;
            valid1_a      <= 1'b0;
            row_end0_a    <= 1'b0;
            row_end1_a    <= 1'b0;
            frame_start_a <= 1'b0;
        end else begin
            valid0_a      <= pr_valid0;
            valid1_a      <= pr_valid1;
            row_end0_a    <= pr_row_end0;
            row_end1_a    <= pr_row_end1;
            frame_start_a <= pr_frame_start;
        end
        max0_a      <= pr_max0;
        max1_a      <= pr_max1;
        col0_a      <= pr_col0;
        col1_a      <= pr_col1;
        row0_a      <= pr_row0;
        row1_a      <= pr_row1;
        threshold_a <= act_bright_thr;
    end

    // head tracking
    // the head accumulates the run of pixels of one zone set, keyed by
    // {bank, column}, and is written back when the key changes. a pair can
    // open one new key only, so a slot 0 pixel that matches neither the head
    // nor slot 1 is dropped. that takes a one-pixel run, which no complete
    // frame has.
    reg       bank;
    reg       head_valid;
    reg [5:0] head_key;
    reg       flush;

    wire [5:0]  key0       = {bank, col0_a};
    wire [5:0]  key1       = {bank ^ row_end0_a, col1_a};
    wire        any_pixel  = valid0_a | valid1_a;
    wire [5:0]  next_key   = valid1_a ? key1 : key0;
    wire        head_live  = head_valid & ~frame_start_a;
    wire        key_change = flush | (any_pixel & (~head_live | (next_key != head_key)));
    wire        add0_old   = valid0_a & head_live & (key0 == head_key);
    wire        add0_new   = valid0_a & (key0 == next_key);
    wire        bright0    = max0_a >= threshold_a;
    wire        bright1    = max1_a >= threshold_a;
    wire [11:0] max0_new   = add0_new ? max0_a : 12'd0;
    wire [11:0] max1_new   = valid1_a ? max1_a : 12'd0;

    always @(posedge clk) begin
        if (rst) begin
            bank       <= 1'b0;
            head_valid <= 1'b0;
            flush      <= 1'b0;
        end else begin
            bank       <= bank ^ row_end0_a ^ row_end1_a;
            head_valid <= key_change ? any_pixel : head_live;
            flush      <= row_end1_a | (row_end0_a & ~valid1_a);
        end
        if (key_change)
            head_key <= next_key;
    end

    // head update terms
    reg                  write_b;
    reg                  load_b;
    reg                  frame_start_b;
    reg                  start_bank_b;
    reg  [5:0]           write_key_b;
    reg                  load_bank_b;
    reg                  load_parity_b;
    reg  [ZONE_COLS-1:0] load_select_b;
    wire [ZONE_COLS-1:0] load_decode;
    reg  [12:0]          new_sum_b;
    reg  [11:0]          new_peak_b;
    reg  [1:0]           new_bright_b;
    reg  [11:0]          old_max_b;
    reg                  old_bright_b;

    always @(posedge clk) begin
        if (rst) begin
            write_b       <= 1'b0;
            load_b        <= 1'b0;
            frame_start_b <= 1'b0;
        end else begin
            write_b       <= key_change & head_live;
            load_b        <= key_change & any_pixel;
            frame_start_b <= frame_start_a;
        end
        start_bank_b  <= bank;
        write_key_b   <= head_key;
        load_bank_b   <= next_key[5];
        load_parity_b <= next_key[0];
        load_select_b <= load_decode;
        new_sum_b     <= max0_new + max1_new;
        new_peak_b    <= max0_new > max1_new ? max0_new : max1_new;
        new_bright_b  <= {1'b0, add0_new & bright0} + {1'b0, valid1_a & bright1};
        old_max_b     <= add0_old ? max0_a : 12'd0;
        old_bright_b  <= add0_old & bright0;
    end

    // zone sets
    // a stale set reads as zero, so a bank is cleared without loading its
    // registers
    reg  [SUM_BITS-1:0]    head_sum;
    reg  [11:0]            head_peak;
    reg  [BRIGHT_BITS-1:0] head_bright;

    wire [SUM_BITS-1:0]    write_sum    = head_sum + {{(SUM_BITS - 12){1'b0}}, old_max_b};
    wire [11:0]            write_peak   = head_peak > old_max_b ? head_peak : old_max_b;
    wire [BRIGHT_BITS-1:0] write_bright = head_bright + {{(BRIGHT_BITS - 1){1'b0}}, old_bright_b};
    wire [WORD_BITS-1:0]   write_word   = {write_bright, write_peak, write_sum};

    wire [WORD_BITS*ZONE_COLS-1:0] sets0;
    wire [WORD_BITS*ZONE_COLS-1:0] sets1;

    reg                     store_busy;
    reg                     store_bank;
    reg  [3:0]              store_row;
    reg  [3:0]              store_step;
    wire [15:0]             store_select = 16'd1 << store_step;

    genvar c;
    generate
        for (c = 0; c < ZONE_COLS; c = c + 1) begin : g_col
            wire       write0 = write_b & (write_key_b == {1'b0, c[4:0]});
            wire       write1 = write_b & (write_key_b == {1'b1, c[4:0]});
            wire       stored = store_busy & store_select[c / 2];
            wire       clk0;
            wire       clk1;
            reg [WORD_BITS-1:0] set0;
            reg [WORD_BITS-1:0] set1;
            reg        stale0;
            reg        stale1;

            assign load_decode[c] = next_key[4:0] == c;

            ltm_icg u_icg0 (
                .clk     (clk),
                .en      (write0),
                .scan_en (scan_en),
                .gclk    (clk0)
            );

            ltm_icg u_icg1 (
                .clk     (clk),
                .en      (write1),
                .scan_en (scan_en),
                .gclk    (clk1)
            );

            always @(posedge clk0)
                set0 <= write_word;

            always @(posedge clk1)
                set1 <= write_word;

            always @(posedge clk) begin
                if (rst) begin
                    stale0 <= 1'b1;
                    stale1 <= 1'b1;
                end else begin
                    if (write0)
                        stale0 <= 1'b0;
                    else if ((frame_start_b & ~start_bank_b) | (stored & ~store_bank))
                        stale0 <= 1'b1;
                    if (write1)
                        stale1 <= 1'b0;
                    else if ((frame_start_b & start_bank_b) | (stored & store_bank))
                        stale1 <= 1'b1;
                end
            end

            assign sets0[WORD_BITS*c +: WORD_BITS] = stale0 ? {WORD_BITS{1'b0}} : set0;
            assign sets1[WORD_BITS*c +: WORD_BITS] = stale1 ? {WORD_BITS{1'b0}} : set1;
        end
    endgenerate

    // bank read ports
    // each bank has one read port per column parity, shared by the head load
    // and the row store. a store reads the finished bank and loads go to the
    // active one, so the two never meet on one bank in a complete frame.
    wire store0 = store_busy & ~store_bank;
    wire store1 = store_busy & store_bank;
    reg  [WORD_BITS-1:0] bank0_even;
    reg  [WORD_BITS-1:0] bank0_odd;
    reg  [WORD_BITS-1:0] bank1_even;
    reg  [WORD_BITS-1:0] bank1_odd;

    always @(*) begin
        bank0_even = {WORD_BITS{1'b0}};
        bank0_odd  = {WORD_BITS{1'b0}};
        bank1_even = {WORD_BITS{1'b0}};
        bank1_odd  = {WORD_BITS{1'b0}};
        for (i = 0; i < ZONE_COLS; i = i + 1) begin
            if (store0 ? store_select[i / 2] : load_select_b[i]) begin
                if (i % 2 == 0)
                    bank0_even = bank0_even | sets0[WORD_BITS*i +: WORD_BITS];
                else
                    bank0_odd = bank0_odd | sets0[WORD_BITS*i +: WORD_BITS];
            end
            if (store1 ? store_select[i / 2] : load_select_b[i]) begin
                if (i % 2 == 0)
                    bank1_even = bank1_even | sets1[WORD_BITS*i +: WORD_BITS];
                else
                    bank1_odd = bank1_odd | sets1[WORD_BITS*i +: WORD_BITS];
            end
        end
    end

    // head load
    wire [WORD_BITS-1:0]   load_even = load_bank_b ? bank1_even : bank0_even;
    wire [WORD_BITS-1:0]   load_odd  = load_bank_b ? bank1_odd : bank0_odd;
    wire [WORD_BITS-1:0]   load_word = load_parity_b ? load_odd : load_even;

    wire [WORD_BITS-1:0]   base_word   = load_b ? (frame_start_b ? {WORD_BITS{1'b0}} : load_word) : {head_bright, head_peak, head_sum};
    wire [SUM_BITS-1:0]    base_sum    = base_word[SUM_BITS-1:0];
    wire [11:0]            base_peak   = base_word[SUM_BITS+11:SUM_BITS];
    wire [BRIGHT_BITS-1:0] base_bright = base_word[WORD_BITS-1:SUM_BITS+12];

    always @(posedge clk) begin
        head_sum    <= base_sum + {{(SUM_BITS - 13){1'b0}}, new_sum_b};
        head_peak   <= base_peak > new_peak_b ? base_peak : new_peak_b;
        head_bright <= base_bright + {{(BRIGHT_BITS - 2){1'b0}}, new_bright_b};
    end

    // row store
    // the first store edge is the fourth after the pair with the row end is
    // taken, the first at which the last write-back of that bank is seen
    reg row_end_b;
    reg row_end_c;

    always @(posedge clk) begin
        if (rst) begin
            row_end_b  <= 1'b0;
            row_end_c  <= 1'b0;
            store_busy <= 1'b0;
            store_step <= 4'd0;
            zone_idle  <= 1'b1;
        end else begin
            row_end_b <= row_end0_a | row_end1_a;
            row_end_c <= row_end_b;
            if (row_end_c) begin
                store_busy <= 1'b1;
                store_step <= 4'd0;
            end else if (store_busy) begin
                store_step <= store_step + 4'd1;
                if (store_step == LAST_STEP[3:0]) begin
                    store_busy <= 1'b0;
                    zone_idle  <= 1'b1;
                end
            end
            if (row_end0_a | row_end1_a)
                zone_idle <= 1'b0;
        end
        if (row_end0_a | row_end1_a) begin
            store_bank <= bank;
            store_row  <= row_end0_a ? row0_a : row1_a;
        end
    end

    wire [WORD_BITS-1:0] store_even = store_bank ? bank1_even : bank0_even;
    wire [WORD_BITS-1:0] store_odd  = store_bank ? bank1_odd : bank0_odd;

    // solver reads
    reg       zone_toggle;
    reg       zone_seen;
    reg       zone_capture;
    reg [7:0] zone_addr;
    reg       zone_odd;
    wire      zone_request = zone_toggle ^ zone_seen;

    always @(posedge clk) begin
        if (rst) begin
            zone_toggle  <= 1'b0;
            zone_seen    <= 1'b0;
            zone_capture <= 1'b0;
        end else begin
            zone_toggle  <= zone_rd_t;
            zone_seen    <= zone_toggle;
            zone_capture <= zone_request;
        end
        zone_addr <= {zone_rd_row, zone_rd_col[4:1]};
        zone_odd  <= zone_rd_col[0];
    end

    // macro clock gate enables
    // Each gate enable is a register that loads, in every cycle, the value
    // that the macro's ce takes in the next cycle, formed from the next
    // values of the registers it reads. In reset those are store_busy = 0
    // and zone_request = 0, so the enables load 0.
    wire       zone_request_next = zone_rd_t ^ zone_toggle;
    wire       store_busy_next   = row_end_c | (store_busy & (store_step != LAST_STEP[3:0]));
    wire [3:0] store_step_next   = row_end_c ? 4'd0 : store_busy ? store_step + 4'd1 : store_step;
    reg        even_gate;
    reg        odd_gate;

    always @(posedge clk) begin
        if (rst) begin
            even_gate <= 1'b0;
            odd_gate  <= 1'b0;
        end else begin
            even_gate <= store_busy_next | (zone_request_next & ~zone_rd_col[0]);
            odd_gate  <= (store_busy_next & (2 * store_step_next + 1 < ZONE_COLS))
                       | (zone_request_next & zone_rd_col[0]);
        end
    end

    // grid macros
    wire [7:0]  grid_addr = store_busy ? {store_row, store_step} : zone_addr;
    wire        odd_store = store_busy & (2 * store_step + 1 < ZONE_COLS);
    wire [63:0] even_rdata;
    wire [63:0] odd_rdata;

    ltm_mem_grid u_mem_even (
        .clk    (clk),
        .scan_en(scan_en),
        .clk_en (even_gate),
        .ce    (store_busy | (zone_request & ~zone_odd)),
        .we    (store_busy),
        .addr  (grid_addr),
        .wdata ({{(64 - WORD_BITS){1'b0}}, store_even}),
        .rdata (even_rdata)
    );

    ltm_mem_grid u_mem_odd (
        .clk    (clk),
        .scan_en(scan_en),
        .clk_en (odd_gate),
        .ce    (odd_store | (zone_request & zone_odd)),
        .we    (store_busy),
        .addr  (grid_addr),
        .wdata ({{(64 - WORD_BITS){1'b0}}, store_odd}),
        .rdata (odd_rdata)
    );

    // read data for the solver
    wire read_clk;

    ltm_icg u_icg_read (
        .clk     (clk),
        .en      (zone_capture),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk)
        zone_rd_data <= zone_odd ? odd_rdata[WORD_BITS-1:0] : even_rdata[WORD_BITS-1:0];

endmodule

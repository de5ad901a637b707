module ltm_solver #(
    parameter ZONE_COLS = 32,
    parameter SUM_BITS = 27,
    parameter BRIGHT_BITS = 15
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         stats_done_t,
    output reg          solve_done_t,

    output reg          hist_rd_t,
    output reg  [6:0]   hist_rd_addr,
    input  wire [63:0]  hist_rd_even,
    input  wire [63:0]  hist_rd_odd,

    output reg          zone_rd_t,
    output reg  [3:0]   zone_rd_row,
    output reg  [4:0]   zone_rd_col,
    input  wire [SUM_BITS+BRIGHT_BITS+11:0] zone_rd_data,

    input  wire         fe_ok,
    input  wire [11:0]  fe_peak_r,
    input  wire [11:0]  fe_peak_g,
    input  wire [11:0]  fe_peak_b,

    input  wire         act_solve_en,
    input  wire [23:0]  act_clip_count,
    input  wire [11:0]  act_min_level,
    input  wire [2:0]   act_slew_shift,
    input  wire [13:0]  act_gain_max,
    input  wire [19:0]  act_avg_recip,
    input  wire [11:0]  act_dark_level,
    input  wire [7:0]   act_lift_gain,
    input  wire [7:0]   act_bright_weight,

    output reg          cw_t,
    output reg  [1:0]   cw_bank,
    output reg  [6:0]   cw_addr,
    output reg  [203:0] cw_data,
    input  wire         cw_busy,
    output reg          curves_new_t,

    output reg          ls_strobe,
    output reg  [11:0]  ls_code_r,
    output reg  [11:0]  ls_code_g,
    output reg  [11:0]  ls_code_b,

    output reg  [13:0]  st_gain,
    output reg  [11:0]  st_white,
    output reg  [15:0]  st_frame_count,
    output reg          st_busy
);

    localparam integer LAST_COL = ZONE_COLS - 1;
    localparam FIFO_DEPTH = 4;

    localparam [3:0] S_IDLE = 4'd0;
    localparam [3:0] S_HIST = 4'd1;
    localparam [3:0] S_WHITE = 4'd2;
    localparam [3:0] S_TARGET = 4'd3;
    localparam [3:0] S_SLEW = 4'd4;
    localparam [3:0] S_MAX = 4'd5;
    localparam [3:0] S_DIVIDE = 4'd6;
    localparam [3:0] S_ZONES = 4'd7;
    localparam [3:0] S_COMMIT = 4'd8;
    localparam [3:0] S_RELEASE = 4'd9;

    function automatic [11:0] knot_limit;
        input [4:0] index;
        begin
            case (index)
                5'd5: knot_limit = 12'd3276;
                5'd6: knot_limit = 12'd2730;
                5'd7: knot_limit = 12'd2340;
                5'd8: knot_limit = 12'd2047;
                5'd9: knot_limit = 12'd1820;
                5'd10: knot_limit = 12'd1638;
                5'd11: knot_limit = 12'd1489;
                5'd12: knot_limit = 12'd1365;
                5'd13: knot_limit = 12'd1260;
                5'd14: knot_limit = 12'd1170;
                5'd15: knot_limit = 12'd1092;
                5'd16: knot_limit = 12'd1023;
                default: knot_limit = 12'd4095;
            endcase
        end
    endfunction

    function automatic [203:0] curve_knots;
        input [11:0] zone_gain;
        integer k;
        begin
            for (k = 0; k < 17; k = k + 1)
                curve_knots[12*k +: 12] = (zone_gain > knot_limit(k[4:0])) ? knot_limit(k[4:0]) : zone_gain;
        end
    endfunction

    function automatic [11:0] slew;
        input [11:0] code;
        input [11:0] target;
        input [2:0]  shift;
        reg signed [12:0] step;
        begin
            step = $signed({1'b0, target}) - $signed({1'b0, code});
            step = step >>> shift;
            // a rise that the shift leaves at 0 still steps by one code
            if (step == 13'sd0 && target > code)
                step = 13'sd1;
            slew = code + step[11:0];
        end
    endfunction

    // inputs from other domains, registered before any logic
    reg         stats_done_q;
    reg         cw_busy_q;
    reg [63:0]  hist_even_q;
    reg [63:0]  hist_odd_q;
    reg [SUM_BITS+BRIGHT_BITS+11:0] zone_q;
    reg         fe_ok_q;
    reg [11:0]  fe_peak_r_q;
    reg [11:0]  fe_peak_g_q;
    reg [11:0]  fe_peak_b_q;
    reg         act_solve_en_q;
    reg [23:0]  act_clip_count_q;
    reg [11:0]  act_min_level_q;
    reg [2:0]   act_slew_shift_q;
    reg [13:0]  act_gain_max_q;
    reg [19:0]  act_avg_recip_q;
    reg [11:0]  act_dark_level_q;
    reg [7:0]   act_lift_gain_q;
    reg [7:0]   act_bright_weight_q;

    always @(posedge clk) begin
        if (rst) begin
            stats_done_q <= 1'b0;
            cw_busy_q <= 1'b0;
        end else begin
            stats_done_q <= stats_done_t;
            cw_busy_q <= cw_busy;
        end
    end

    // the frame results and the active configuration hold still while the
    // statistics are reserved, so they are copied on every edge
    always @(posedge clk) begin
        hist_even_q <= hist_rd_even;
        hist_odd_q <= hist_rd_odd;
        zone_q <= zone_rd_data;
        fe_ok_q <= fe_ok;
        fe_peak_r_q <= fe_peak_r;
        fe_peak_g_q <= fe_peak_g;
        fe_peak_b_q <= fe_peak_b;
        act_solve_en_q <= act_solve_en;
        act_clip_count_q <= act_clip_count;
        act_min_level_q <= act_min_level;
        act_slew_shift_q <= act_slew_shift;
        act_gain_max_q <= act_gain_max;
        act_avg_recip_q <= act_avg_recip;
        act_dark_level_q <= act_dark_level;
        act_lift_gain_q <= act_lift_gain;
        act_bright_weight_q <= act_bright_weight;
    end

    reg [3:0]   state;
    reg         stats_done_seen;
    reg         full_solve;

    reg [7:0]   hist_left;
    reg         hist_req_valid;
    reg         hist_wait_valid;
    reg         hist_cap_valid;
    reg         hist_count_valid;
    reg [24:0]  hist_count_hi;
    reg [24:0]  hist_count_lo;
    reg [6:0]   hist_word;
    reg [24:0]  hist_acc;
    reg         white_found;
    reg [7:0]   white_bin;

    reg [11:0]  white;
    reg [11:0]  level_r;
    reg [11:0]  level_g;
    reg [11:0]  level_b;
    reg [13:0]  gain;

    reg         zone_issue_done;
    reg [3:0]   zone_next_row;
    reg [4:0]   zone_next_col;
    reg [2:0]   zone_outstanding;
    reg         zone_req_valid;
    reg         zone_wait_valid;
    reg         zone_cap_valid;
    reg         zone_s1_valid;
    reg         zone_s2_valid;
    reg         zone_s3_valid;

    reg [SUM_BITS-1:0]    avg_part_lo;
    reg [SUM_BITS+9:0]    avg_part_hi;
    reg [BRIGHT_BITS-1:0] dim_s1;
    reg [11:0]  peak_limit_s1;
    reg [11:0]  avg;
    reg [BRIGHT_BITS-1:0] dim_s2;
    reg [11:0]  peak_limit_s2;
    reg [11:0]  lift;
    reg [BRIGHT_BITS-1:0] dim_s3;
    reg [11:0]  peak_limit_s3;

    reg [11:0]  gain_fifo [0:FIFO_DEPTH-1];
    reg [1:0]   fifo_wr_ptr;
    reg [1:0]   fifo_rd_ptr;
    reg [2:0]   fifo_count;

    reg         cw_sent;
    reg         write_done;
    reg [3:0]   write_row;
    reg [4:0]   write_col;

    reg [1:0]   init_count;

    // histogram sweep, two bins per word
    wire        hist_issue = (state == S_HIST) && (hist_left != 8'd0);
    wire        hist_idle = !hist_req_valid && !hist_wait_valid && !hist_cap_valid && !hist_count_valid;

    wire [32:0] hist_pair_hi = {1'b0, hist_even_q[63:32]} + {1'b0, hist_odd_q[63:32]};
    wire [32:0] hist_pair_lo = {1'b0, hist_even_q[31:0]} + {1'b0, hist_odd_q[31:0]};

    wire [25:0] hist_sum_hi = {1'b0, hist_acc} + {1'b0, hist_count_hi};
    wire [25:0] hist_sum_all = hist_sum_hi + {1'b0, hist_count_lo};

    // currents and global gain
    wire [11:0] white_from_bin = (white_bin == 8'd255) ? 12'd4095 : {white_bin[7:0] + 8'd1, 4'd0};

    wire [11:0] max_rg = (level_r > level_g) ? level_r : level_g;
    wire [11:0] max_rgb = (max_rg > level_b) ? max_rg : level_b;
    wire [11:0] divisor = (max_rgb == 12'd0) ? 12'd1 : max_rgb;

    wire        divide_done;
    wire [23:0] quotient;

    ltm_divider #(
        .DIVIDEND_BITS (24),
        .DIVISOR_BITS  (12),
        .COUNT_BITS    (5)
    ) u_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (state == S_MAX),
        .dividend (24'd16773120),
        .divisor  (divisor),
        .done     (divide_done),
        .quotient (quotient)
    );

    // zone pipeline
    wire        zone_issue = (state == S_ZONES) && !zone_issue_done && (zone_outstanding != FIFO_DEPTH);

    wire [SUM_BITS-1:0]    zone_sum = zone_q[SUM_BITS-1:0];
    wire [11:0]            zone_peak = zone_q[SUM_BITS+11:SUM_BITS];
    wire [BRIGHT_BITS-1:0] zone_bright = zone_q[SUM_BITS+BRIGHT_BITS+11:SUM_BITS+12];
    wire [4:0]  peak_index = {1'b0, zone_peak[11:8]} + {4'd0, zone_peak[7:0] != 8'd0};

    // the product is split at bit 10 of avg_recip, and the low part loses
    // its low 10 bits early because nothing is added to them
    wire [SUM_BITS+9:0] avg_product_lo = zone_sum * act_avg_recip_q[9:0];
    wire [SUM_BITS+9:0] avg_scaled = avg_part_hi + {10'd0, avg_part_lo};

    wire [BRIGHT_BITS+7:0] dim_product = zone_bright * act_bright_weight_q;

    wire [11:0] dark_diff = act_dark_level_q - avg;
    wire [19:0] lift_product = dark_diff * act_lift_gain_q;

    wire signed [BRIGHT_BITS+1:0] gain_sum = $signed({{(BRIGHT_BITS - 10){1'b0}}, gain[13:2]}) + $signed({{(BRIGHT_BITS - 10){1'b0}}, lift})
                                           - $signed({2'd0, dim_s3});
    wire [11:0] gain_clamped = gain_sum[BRIGHT_BITS+1] ? 12'd0 : (gain_sum[BRIGHT_BITS:12] != 0) ? 12'd4095 : gain_sum[11:0];
    wire [11:0] zone_gain = (gain_clamped > peak_limit_s3) ? peak_limit_s3 : gain_clamped;

    // curve writes, one every other edge at most, because the busy flag
    // is seen through a register one edge late
    wire        cw_fire = (fifo_count != 3'd0) && !cw_sent && !cw_busy_q;
    wire        writes_settled = write_done && !cw_sent && !cw_busy_q;

    // sequencing
    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            stats_done_seen <= 1'b0;
            full_solve <= 1'b0;
            st_busy <= 1'b0;
            solve_done_t <= 1'b0;
            curves_new_t <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (stats_done_q != stats_done_seen) begin
                        stats_done_seen <= stats_done_q;
                        full_solve <= fe_ok_q && act_solve_en_q;
                        st_busy <= 1'b1;
                        state <= S_HIST;
                    end
                end
                S_HIST: begin
                    if (hist_left == 8'd0 && hist_idle) begin
                        if (full_solve)
                            state <= S_WHITE;
                        else
                            state <= S_RELEASE;
                    end
                end
                S_WHITE: begin
                    state <= S_TARGET;
                end
                S_TARGET: begin
                    state <= S_SLEW;
                end
                S_SLEW: begin
                    state <= S_MAX;
                end
                S_MAX: begin
                    state <= S_DIVIDE;
                end
                S_DIVIDE: begin
                    if (divide_done)
                        state <= S_ZONES;
                end
                S_ZONES: begin
                    if (writes_settled)
                        state <= S_COMMIT;
                end
                S_COMMIT: begin
                    curves_new_t <= !curves_new_t;
                    state <= S_RELEASE;
                end
                S_RELEASE: begin
                    solve_done_t <= !solve_done_t;
                    st_busy <= 1'b0;
                    state <= S_IDLE;
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // histogram requests
    always @(posedge clk) begin
        if (rst) begin
            hist_rd_t <= 1'b0;
            hist_rd_addr <= 7'd0;
            hist_left <= 8'd0;
            hist_req_valid <= 1'b0;
            hist_wait_valid <= 1'b0;
            hist_cap_valid <= 1'b0;
            hist_count_valid <= 1'b0;
        end else begin
            if (state == S_IDLE)
                hist_left <= 8'd128;
            else if (hist_issue)
                hist_left <= hist_left - 8'd1;

            if (hist_issue) begin
                hist_rd_t <= !hist_rd_t;
                hist_rd_addr <= hist_left[6:0] - 7'd1;
            end

            hist_req_valid <= hist_issue;
            hist_wait_valid <= hist_req_valid;
            hist_cap_valid <= hist_wait_valid;
            hist_count_valid <= hist_cap_valid;
        end
    end

    // bin counts of both macros
    // clip_count is below 2^24, so counts and sums are saturated there
    // without changing any comparison
    always @(posedge clk) begin
        if (hist_pair_hi[32:24] != 9'd0)
            hist_count_hi <= 25'h1000000;
        else
            hist_count_hi <= hist_pair_hi[24:0];

        if (hist_pair_lo[32:24] != 9'd0)
            hist_count_lo <= 25'h1000000;
        else
            hist_count_lo <= hist_pair_lo[24:0];
    end

    // white level search from bin 255 down
    always @(posedge clk) begin
        if (state == S_IDLE) begin
            hist_word <= 7'd127;
            hist_acc <= 25'd0;
            white_found <= 1'b0;
            white_bin <= 8'd0;
        end else if (hist_count_valid) begin
            hist_word <= hist_word - 7'd1;

            if (hist_sum_all[25:24] != 2'd0)
                hist_acc <= 25'h1000000;
            else
                hist_acc <= hist_sum_all[24:0];

            if (!white_found) begin
                if (hist_sum_hi >= {2'd0, act_clip_count_q}) begin
                    white_found <= 1'b1;
                    white_bin <= {hist_word, 1'b1};
                end else if (hist_sum_all >= {2'd0, act_clip_count_q}) begin
                    white_found <= 1'b1;
                    white_bin <= {hist_word, 1'b0};
                end
            end
        end
    end

    // white level, targets, slew, gain
    always @(posedge clk) begin
        case (state)
            S_WHITE: begin
                white <= white_from_bin;
            end
            S_TARGET: begin
                level_r <= (fe_peak_r_q < white) ? fe_peak_r_q : white;
                level_g <= (fe_peak_g_q < white) ? fe_peak_g_q : white;
                level_b <= (fe_peak_b_q < white) ? fe_peak_b_q : white;
            end
            S_SLEW: begin
                level_r <= slew(ls_code_r, (level_r > act_min_level_q) ? level_r : act_min_level_q, act_slew_shift_q);
                level_g <= slew(ls_code_g, (level_g > act_min_level_q) ? level_g : act_min_level_q, act_slew_shift_q);
                level_b <= slew(ls_code_b, (level_b > act_min_level_q) ? level_b : act_min_level_q, act_slew_shift_q);
            end
            S_DIVIDE: begin
                if (quotient > {10'd0, act_gain_max_q})
                    gain <= act_gain_max_q;
                else
                    gain <= quotient[13:0];
            end
            default: begin
            end
        endcase
    end

    // zone requests, limited by free fifo entries
    always @(posedge clk) begin
        if (rst) begin
            zone_rd_t <= 1'b0;
            zone_rd_row <= 4'd0;
            zone_rd_col <= 5'd0;
            zone_issue_done <= 1'b0;
            zone_next_row <= 4'd0;
            zone_next_col <= 5'd0;
            zone_outstanding <= 3'd0;
            zone_req_valid <= 1'b0;
            zone_wait_valid <= 1'b0;
            zone_cap_valid <= 1'b0;
            zone_s1_valid <= 1'b0;
            zone_s2_valid <= 1'b0;
            zone_s3_valid <= 1'b0;
        end else begin
            if (state == S_IDLE) begin
                zone_issue_done <= 1'b0;
                zone_next_row <= 4'd0;
                zone_next_col <= 5'd0;
            end else if (zone_issue) begin
                zone_rd_t <= !zone_rd_t;
                zone_rd_row <= zone_next_row;
                zone_rd_col <= zone_next_col;
                if (zone_next_col == LAST_COL[4:0]) begin
                    zone_next_col <= 5'd0;
                    zone_next_row <= zone_next_row + 4'd1;
                    if (zone_next_row == 4'd15)
                        zone_issue_done <= 1'b1;
                end else begin
                    zone_next_col <= zone_next_col + 5'd1;
                end
            end

            if (zone_issue && !cw_fire)
                zone_outstanding <= zone_outstanding + 3'd1;
            else if (!zone_issue && cw_fire)
                zone_outstanding <= zone_outstanding - 3'd1;

            zone_req_valid <= zone_issue;
            zone_wait_valid <= zone_req_valid;
            zone_cap_valid <= zone_wait_valid;
            zone_s1_valid <= zone_cap_valid;
            zone_s2_valid <= zone_s1_valid;
            zone_s3_valid <= zone_s2_valid;
        end
    end

    // zone arithmetic
    always @(posedge clk) begin
        avg_part_lo <= avg_product_lo[SUM_BITS+9:10];
        avg_part_hi <= zone_sum * act_avg_recip_q[19:10];
        dim_s1 <= dim_product[BRIGHT_BITS+7:8];
        peak_limit_s1 <= knot_limit(peak_index);

        if (avg_scaled[SUM_BITS+9:26] != 0)
            avg <= 12'd4095;
        else
            avg <= avg_scaled[25:14];
        dim_s2 <= dim_s1;
        peak_limit_s2 <= peak_limit_s1;

        if (avg < act_dark_level_q)
            lift <= lift_product[19:8];
        else
            lift <= 12'd0;
        dim_s3 <= dim_s2;
        peak_limit_s3 <= peak_limit_s2;
    end

    // zone gain fifo
    always @(posedge clk) begin
        if (zone_s3_valid)
            gain_fifo[fifo_wr_ptr] <= zone_gain;
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_wr_ptr <= 2'd0;
            fifo_rd_ptr <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (zone_s3_valid)
                fifo_wr_ptr <= fifo_wr_ptr + 2'd1;
            if (cw_fire)
                fifo_rd_ptr <= fifo_rd_ptr + 2'd1;
            if (zone_s3_valid && !cw_fire)
                fifo_count <= fifo_count + 3'd1;
            else if (!zone_s3_valid && cw_fire)
                fifo_count <= fifo_count - 3'd1;
        end
    end

    // curve writes
    always @(posedge clk) begin
        if (rst) begin
            cw_t <= 1'b0;
            cw_bank <= 2'd0;
            cw_addr <= 7'd0;
            cw_sent <= 1'b0;
            write_done <= 1'b0;
            write_row <= 4'd0;
            write_col <= 5'd0;
        end else begin
            cw_sent <= cw_fire;
            if (state == S_IDLE) begin
                write_done <= 1'b0;
                write_row <= 4'd0;
                write_col <= 5'd0;
            end else if (cw_fire) begin
                cw_t <= !cw_t;
                cw_bank <= {write_row[0], write_col[0]};
                cw_addr <= {write_row[3:1], write_col[4:1]};
                if (write_col == LAST_COL[4:0]) begin
                    write_col <= 5'd0;
                    write_row <= write_row + 4'd1;
                    if (write_row == 4'd15)
                        write_done <= 1'b1;
                end else begin
                    write_col <= write_col + 5'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (cw_fire)
            cw_data <= curve_knots(gain_fifo[fifo_rd_ptr]);
    end

    // light-source codes and status
    always @(posedge clk) begin
        if (rst) begin
            init_count <= 2'd0;
            ls_strobe <= 1'b0;
            ls_code_r <= 12'd4095;
            ls_code_g <= 12'd4095;
            ls_code_b <= 12'd4095;
            st_gain <= 14'd4096;
            st_white <= 12'd4095;
            st_frame_count <= 16'd0;
        end else begin
            if (init_count != 2'd3)
                init_count <= init_count + 2'd1;

            // the reset codes are strobed once, two edges after reset, so that
            // ls_clk is already running when the driver samples the strobe
            ls_strobe <= (init_count == 2'd2) || (state == S_COMMIT);

            if (state == S_COMMIT) begin
                ls_code_r <= level_r;
                ls_code_g <= level_g;
                ls_code_b <= level_b;
                st_gain <= gain;
                st_white <= white;
                st_frame_count <= st_frame_count + 16'd1;
            end
        end
    end

endmodule

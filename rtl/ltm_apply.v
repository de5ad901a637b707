module ltm_apply #(
    parameter ZONE_COLS = 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         ap_valid,
    input  wire         ap_sof,
    input  wire         ap_eol,
    input  wire [11:0]  ap_r,
    input  wire [11:0]  ap_g,
    input  wire [11:0]  ap_b,
    input  wire [11:0]  ap_max,
    input  wire [4:0]   ap_col,
    input  wire [3:0]   ap_row,
    input  wire [8:0]   ap_xz,
    input  wire [7:0]   ap_yz,
    input  wire         ap_cfg_load,

    input  wire         act_apply_en,
    input  wire [15:0]  act_recip_x,
    input  wire [15:0]  act_recip_y,

    output reg          rd_valid,
    output reg  [6:0]   rd_addr0,
    output reg  [6:0]   rd_addr1,
    output reg  [6:0]   rd_addr2,
    output reg  [6:0]   rd_addr3,
    input  wire [203:0] rd_data0,
    input  wire [203:0] rd_data1,
    input  wire [203:0] rd_data2,
    input  wire [203:0] rd_data3,
    input  wire         curves_valid,

    output reg          pix_out_valid,
    output reg          pix_out_sof,
    output reg          pix_out_eol,
    output reg  [11:0]  pix_out_r,
    output reg  [11:0]  pix_out_g,
    output reg  [11:0]  pix_out_b
);

    // Registers named *_sN are loaded N core edges after the pixel was
    // sampled at the block's input, so ap_* are stage 1 and the output ports
    // stage 16.

    // (a x (256 - w) + b x w + 128) >> 8 is added up as one row per weight
    // bit, b where the bit is set and a where it is clear, plus a and 128.
    // This needs no multiplier, and the rows are split over two stages.
    function [16:0] blend_low;
        input [11:0] a;
        input [11:0] b;
        input [3:0]  w;
        begin
            blend_low = {5'd0, a} + 17'd128
                      + {5'd0, w[0] ? b : a}
                      + {4'd0, w[1] ? b : a, 1'b0}
                      + {3'd0, w[2] ? b : a, 2'b0}
                      + {2'd0, w[3] ? b : a, 3'b0};
        end
    endfunction

    function [15:0] blend_high;
        input [11:0] a;
        input [11:0] b;
        input [7:4]  w;
        begin
            blend_high = {4'd0, w[4] ? b : a}
                       + {3'd0, w[5] ? b : a, 1'b0}
                       + {2'd0, w[6] ? b : a, 2'b0}
                       + {1'd0, w[7] ? b : a, 3'b0};
        end
    endfunction

    function [11:0] blend_sum;
        input [16:0] low;
        input [15:0] high;
        reg   [19:0] sum;
        begin
            sum = {3'd0, low} + {high, 4'd0};
            blend_sum = sum[19:8];
        end
    endfunction

    function [23:0] knot_pair;
        input [203:0] curve;
        input [15:0]  select;
        integer k;
        begin
            knot_pair = 24'd0;
            for (k = 0; k < 16; k = k + 1)
                if (select[k])
                    knot_pair = knot_pair | curve[12 * k +: 24];
        end
    endfunction

    // pixel valid chain
    reg valid_s2;
    reg valid_s3;
    reg valid_s4;
    reg valid_s5;
    reg valid_s6;
    reg valid_s7;
    reg valid_s8;
    reg valid_s9;
    reg valid_s10;
    reg valid_s11;
    reg valid_s12;
    reg valid_s13;
    reg valid_s14;
    reg valid_s15;

    always @(posedge clk) begin
        if (rst) begin
            valid_s2  <= 1'b0;
            valid_s3  <= 1'b0;
            valid_s4  <= 1'b0;
            valid_s5  <= 1'b0;
            valid_s6  <= 1'b0;
            valid_s7  <= 1'b0;
            valid_s8  <= 1'b0;
            valid_s9  <= 1'b0;
            valid_s10 <= 1'b0;
            valid_s11 <= 1'b0;
            valid_s12 <= 1'b0;
            valid_s13 <= 1'b0;
            valid_s14 <= 1'b0;
            valid_s15 <= 1'b0;
        end else begin
            valid_s2  <= ap_valid;
            valid_s3  <= valid_s2;
            valid_s4  <= valid_s3;
            valid_s5  <= valid_s4;
            valid_s6  <= valid_s5;
            valid_s7  <= valid_s6;
            valid_s8  <= valid_s7;
            valid_s9  <= valid_s8;
            valid_s10 <= valid_s9;
            valid_s11 <= valid_s10;
            valid_s12 <= valid_s11;
            valid_s13 <= valid_s12;
            valid_s14 <= valid_s13;
            valid_s15 <= valid_s14;
        end
    end

    // flags and colour components
    reg [1:0]  flags_s2;
    reg [1:0]  flags_s3;
    reg [1:0]  flags_s4;
    reg [1:0]  flags_s5;
    reg [1:0]  flags_s6;
    reg [1:0]  flags_s7;
    reg [1:0]  flags_s8;
    reg [1:0]  flags_s9;
    reg [1:0]  flags_s10;
    reg [1:0]  flags_s11;
    reg [1:0]  flags_s12;
    reg [1:0]  flags_s13;
    reg [1:0]  flags_s14;
    reg [1:0]  flags_s15;
    reg [35:0] colour_s2;
    reg [35:0] colour_s3;
    reg [35:0] colour_s4;
    reg [35:0] colour_s5;
    reg [35:0] colour_s6;
    reg [35:0] colour_s7;
    reg [35:0] colour_s8;
    reg [35:0] colour_s9;
    reg [35:0] colour_s10;
    reg [35:0] colour_s11;
    reg [35:0] colour_s12;

    always @(posedge clk) begin
        flags_s2   <= {ap_sof, ap_eol};
        flags_s3   <= flags_s2;
        flags_s4   <= flags_s3;
        flags_s5   <= flags_s4;
        flags_s6   <= flags_s5;
        flags_s7   <= flags_s6;
        flags_s8   <= flags_s7;
        flags_s9   <= flags_s8;
        flags_s10  <= flags_s9;
        flags_s11  <= flags_s10;
        flags_s12  <= flags_s11;
        flags_s13  <= flags_s12;
        flags_s14  <= flags_s13;
        flags_s15  <= flags_s14;
        colour_s2  <= {ap_r, ap_g, ap_b};
        colour_s3  <= colour_s2;
        colour_s4  <= colour_s3;
        colour_s5  <= colour_s4;
        colour_s6  <= colour_s5;
        colour_s7  <= colour_s6;
        colour_s8  <= colour_s7;
        colour_s9  <= colour_s8;
        colour_s10 <= colour_s9;
        colour_s11 <= colour_s10;
        colour_s12 <= colour_s11;
    end

    // configuration copy
    // It has no reset because the first pixel after reset always starts a
    // counted frame and loads it.
    wire copy_load = ap_valid & ap_cfg_load;
    wire copy_clk;

    ltm_icg u_icg_copy (
        .clk     (clk),
        .en      (copy_load),
        .scan_en (scan_en),
        .gclk    (copy_clk)
    );

    reg        apply_en;
    reg [15:0] recip_x;
    reg [15:0] recip_y;

    always @(posedge copy_clk) begin
        apply_en <= act_apply_en;
        recip_x  <= act_recip_x;
        recip_y  <= act_recip_y;
    end

    // neighbour zones and bank addresses
    // Each bank is addressed by the zone pair index of whichever of c, c'
    // (and r, r') has its parity, so only a carry or a borrow differs.
    localparam integer LAST_COL = ZONE_COLS - 1;

    wire       last_col = ap_col == LAST_COL[4:0];
    wire       last_row = ap_row == 4'd15;
    wire [3:0] col_even = ap_col[4:1] + {3'd0, ap_col[0] & ~last_col};
    wire [3:0] col_odd  = ap_col[4:1] - {3'd0, ~ap_col[0] & last_col};
    wire [2:0] row_even = ap_row[3:1] + {2'd0, ap_row[0] & ~last_row};
    wire [2:0] row_odd  = ap_row[3:1];

    always @(posedge clk) begin
        if (rst)
            rd_valid <= 1'b0;
        else
            rd_valid <= ap_valid;
    end

    always @(posedge clk) begin
        rd_addr0 <= {row_even, col_even};
        rd_addr1 <= {row_even, col_odd};
        rd_addr2 <= {row_odd, col_even};
        rd_addr3 <= {row_odd, col_odd};
    end

    // zone position and max
    reg [11:0] max_s2;
    reg [8:0]  xz_s2;
    reg [7:0]  yz_s2;
    reg        last_col_s2;
    reg        last_row_s2;
    reg [1:0]  parity_s2;

    always @(posedge clk) begin
        max_s2      <= ap_max;
        xz_s2       <= ap_xz;
        yz_s2       <= ap_yz;
        last_col_s2 <= last_col;
        last_row_s2 <= last_row;
        parity_s2   <= {ap_row[0], ap_col[0]};
    end

    // weight products in two halves
    reg [16:0] wx_low_s3;
    reg [16:0] wx_high_s3;
    reg [15:0] wy_low_s3;
    reg [15:0] wy_high_s3;
    reg        apply_en_s3;
    reg [11:0] max_s3;
    reg        last_col_s3;
    reg        last_row_s3;
    reg [1:0]  parity_s3;

    always @(posedge clk) begin
        wx_low_s3   <= xz_s2 * recip_x[7:0];
        wx_high_s3  <= xz_s2 * recip_x[15:8];
        wy_low_s3   <= yz_s2 * recip_y[7:0];
        wy_high_s3  <= yz_s2 * recip_y[15:8];
        apply_en_s3 <= apply_en;
        max_s3      <= max_s2;
        last_col_s3 <= last_col_s2;
        last_row_s3 <= last_row_s2;
        parity_s3   <= parity_s2;
    end

    // weights, knot select and unity gain
    wire [17:0] wx_full = {1'b0, wx_high_s3} + {9'd0, wx_low_s3[16:8]};
    wire [16:0] wy_full = {1'b0, wy_high_s3} + {9'd0, wy_low_s3[15:8]};

    reg [7:0]  wx_s4;
    reg [7:0]  wy_s4;
    reg [15:0] knot_select_s4;
    reg [7:0]  fraction_s4;
    reg        unity_s4;
    reg [1:0]  parity_s4;

    always @(posedge clk) begin
        if (last_col_s3)
            wx_s4 <= 8'd0;
        else if (wx_full[17:8] != 10'd0)
            wx_s4 <= 8'd255;
        else
            wx_s4 <= wx_full[7:0];

        if (last_row_s3)
            wy_s4 <= 8'd0;
        else if (wy_full[16:8] != 9'd0)
            wy_s4 <= 8'd255;
        else
            wy_s4 <= wy_full[7:0];

        knot_select_s4 <= 16'd1 << max_s3[11:8];
        fraction_s4    <= max_s3[7:0];
        unity_s4       <= ~apply_en_s3 | ~curves_valid;
        parity_s4      <= parity_s3;
    end

    // knots i and i + 1 of every bank
    reg [23:0] knots0_s5;
    reg [23:0] knots1_s5;
    reg [23:0] knots2_s5;
    reg [23:0] knots3_s5;
    reg [7:0]  fraction_s5;
    reg [7:0]  wx_s5;
    reg [7:0]  wy_s5;
    reg        unity_s5;
    reg [1:0]  parity_s5;

    always @(posedge clk) begin
        knots0_s5   <= knot_pair(rd_data0, knot_select_s4);
        knots1_s5   <= knot_pair(rd_data1, knot_select_s4);
        knots2_s5   <= knot_pair(rd_data2, knot_select_s4);
        knots3_s5   <= knot_pair(rd_data3, knot_select_s4);
        fraction_s5 <= fraction_s4;
        wx_s5       <= wx_s4;
        wy_s5       <= wy_s4;
        unity_s5    <= unity_s4;
        parity_s5   <= parity_s4;
    end

    // curve interpolation per bank
    reg [16:0] curve_low0_s6;
    reg [16:0] curve_low1_s6;
    reg [16:0] curve_low2_s6;
    reg [16:0] curve_low3_s6;
    reg [15:0] curve_high0_s6;
    reg [15:0] curve_high1_s6;
    reg [15:0] curve_high2_s6;
    reg [15:0] curve_high3_s6;
    reg [7:0]  wx_s6;
    reg [7:0]  wy_s6;
    reg        unity_s6;
    reg [1:0]  parity_s6;

    always @(posedge clk) begin
        curve_low0_s6  <= blend_low(knots0_s5[11:0], knots0_s5[23:12], fraction_s5[3:0]);
        curve_low1_s6  <= blend_low(knots1_s5[11:0], knots1_s5[23:12], fraction_s5[3:0]);
        curve_low2_s6  <= blend_low(knots2_s5[11:0], knots2_s5[23:12], fraction_s5[3:0]);
        curve_low3_s6  <= blend_low(knots3_s5[11:0], knots3_s5[23:12], fraction_s5[3:0]);
        curve_high0_s6 <= blend_high(knots0_s5[11:0], knots0_s5[23:12], fraction_s5[7:4]);
        curve_high1_s6 <= blend_high(knots1_s5[11:0], knots1_s5[23:12], fraction_s5[7:4]);
        curve_high2_s6 <= blend_high(knots2_s5[11:0], knots2_s5[23:12], fraction_s5[7:4]);
        curve_high3_s6 <= blend_high(knots3_s5[11:0], knots3_s5[23:12], fraction_s5[7:4]);
        wx_s6          <= wx_s5;
        wy_s6          <= wy_s5;
        unity_s6       <= unity_s5;
        parity_s6      <= parity_s5;
    end

    reg [11:0] curve0_s7;
    reg [11:0] curve1_s7;
    reg [11:0] curve2_s7;
    reg [11:0] curve3_s7;
    reg [7:0]  wx_s7;
    reg [7:0]  wy_s7;
    reg        unity_s7;
    reg [1:0]  parity_s7;

    always @(posedge clk) begin
        curve0_s7 <= blend_sum(curve_low0_s6, curve_high0_s6);
        curve1_s7 <= blend_sum(curve_low1_s6, curve_high1_s6);
        curve2_s7 <= blend_sum(curve_low2_s6, curve_high2_s6);
        curve3_s7 <= blend_sum(curve_low3_s6, curve_high3_s6);
        wx_s7     <= wx_s6;
        wy_s7     <= wy_s6;
        unity_s7  <= unity_s6;
        parity_s7 <= parity_s6;
    end

    // banks to zone corners
    // Every corner is forced to 1024 for unity gain, which the blend
    // passes through unchanged.
    reg [11:0] top_near;
    reg [11:0] top_next;
    reg [11:0] bottom_near;
    reg [11:0] bottom_next;

    always @(*) begin
        case (parity_s7)
            2'd0: begin
                top_near = curve0_s7;
                top_next = curve1_s7;
                bottom_near = curve2_s7;
                bottom_next = curve3_s7;
            end
            2'd1: begin
                top_near = curve1_s7;
                top_next = curve0_s7;
                bottom_near = curve3_s7;
                bottom_next = curve2_s7;
            end
            2'd2: begin
                top_near = curve2_s7;
                top_next = curve3_s7;
                bottom_near = curve0_s7;
                bottom_next = curve1_s7;
            end
            default: begin
                top_near = curve3_s7;
                top_next = curve2_s7;
                bottom_near = curve1_s7;
                bottom_next = curve0_s7;
            end
        endcase
    end

    reg [11:0] top_near_s8;
    reg [11:0] top_next_s8;
    reg [11:0] bottom_near_s8;
    reg [11:0] bottom_next_s8;
    reg [7:0]  wx_s8;
    reg [7:0]  wy_s8;

    always @(posedge clk) begin
        if (unity_s7) begin
            top_near_s8 <= 12'd1024;
            top_next_s8 <= 12'd1024;
            bottom_near_s8 <= 12'd1024;
            bottom_next_s8 <= 12'd1024;
        end else begin
            top_near_s8 <= top_near;
            top_next_s8 <= top_next;
            bottom_near_s8 <= bottom_near;
            bottom_next_s8 <= bottom_next;
        end
        wx_s8 <= wx_s7;
        wy_s8 <= wy_s7;
    end

    // horizontal blend
    reg [16:0] top_low_s9;
    reg [15:0] top_high_s9;
    reg [16:0] bottom_low_s9;
    reg [15:0] bottom_high_s9;
    reg [7:0]  wy_s9;

    always @(posedge clk) begin
        top_low_s9     <= blend_low(top_near_s8, top_next_s8, wx_s8[3:0]);
        top_high_s9    <= blend_high(top_near_s8, top_next_s8, wx_s8[7:4]);
        bottom_low_s9  <= blend_low(bottom_near_s8, bottom_next_s8, wx_s8[3:0]);
        bottom_high_s9 <= blend_high(bottom_near_s8, bottom_next_s8, wx_s8[7:4]);
        wy_s9          <= wy_s8;
    end

    reg [11:0] top_s10;
    reg [11:0] bottom_s10;
    reg [7:0]  wy_s10;

    always @(posedge clk) begin
        top_s10    <= blend_sum(top_low_s9, top_high_s9);
        bottom_s10 <= blend_sum(bottom_low_s9, bottom_high_s9);
        wy_s10     <= wy_s9;
    end

    // vertical blend
    reg [16:0] gain_low_s11;
    reg [15:0] gain_high_s11;

    always @(posedge clk) begin
        gain_low_s11  <= blend_low(top_s10, bottom_s10, wy_s10[3:0]);
        gain_high_s11 <= blend_high(top_s10, bottom_s10, wy_s10[7:4]);
    end

    reg [11:0] gain_s12;

    always @(posedge clk) begin
        gain_s12 <= blend_sum(gain_low_s11, gain_high_s11);
    end

    // colour scale in two halves of the gain
    wire [11:0] red_s12   = colour_s12[35:24];
    wire [11:0] green_s12 = colour_s12[23:12];
    wire [11:0] blue_s12  = colour_s12[11:0];

    reg [17:0] red_low_s13;
    reg [17:0] red_high_s13;
    reg [17:0] green_low_s13;
    reg [17:0] green_high_s13;
    reg [17:0] blue_low_s13;
    reg [17:0] blue_high_s13;

    always @(posedge clk) begin
        red_low_s13    <= red_s12 * gain_s12[5:0];
        red_high_s13   <= red_s12 * gain_s12[11:6];
        green_low_s13  <= green_s12 * gain_s12[5:0];
        green_high_s13 <= green_s12 * gain_s12[11:6];
        blue_low_s13   <= blue_s12 * gain_s12[5:0];
        blue_high_s13  <= blue_s12 * gain_s12[11:6];
    end

    // round
    wire [23:0] red_sum   = {6'd0, red_low_s13} + {red_high_s13, 6'd0} + 24'd512;
    wire [23:0] green_sum = {6'd0, green_low_s13} + {green_high_s13, 6'd0} + 24'd512;
    wire [23:0] blue_sum  = {6'd0, blue_low_s13} + {blue_high_s13, 6'd0} + 24'd512;

    reg [13:0] red_s14;
    reg [13:0] green_s14;
    reg [13:0] blue_s14;

    always @(posedge clk) begin
        red_s14   <= red_sum[23:10];
        green_s14 <= green_sum[23:10];
        blue_s14  <= blue_sum[23:10];
    end

    // saturate
    reg [11:0] red_s15;
    reg [11:0] green_s15;
    reg [11:0] blue_s15;

    always @(posedge clk) begin
        red_s15   <= (red_s14[13:12] != 2'd0) ? 12'd4095 : red_s14[11:0];
        green_s15 <= (green_s14[13:12] != 2'd0) ? 12'd4095 : green_s14[11:0];
        blue_s15  <= (blue_s14[13:12] != 2'd0) ? 12'd4095 : blue_s14[11:0];
    end

    // output ports, zero without a pixel
    always @(posedge clk) begin
        if (rst || !valid_s15) begin
            pix_out_valid <= 1'b0;
            pix_out_sof   <= 1'b0;
            pix_out_eol   <= 1'b0;
            pix_out_r     <= 12'd0;
            pix_out_g     <= 12'd0;
            pix_out_b     <= 12'd0;
        end else begin
            pix_out_valid <= 1'b1;
            pix_out_sof   <= flags_s15[1];
            pix_out_eol   <= flags_s15[0];
            pix_out_r     <= red_s15;
            pix_out_g     <= green_s15;
            pix_out_b     <= blue_s15;
        end
    end

endmodule

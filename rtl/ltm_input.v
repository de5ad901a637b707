module ltm_input #(
  parameter ZONE_COLS = 32
) (
  input  wire        clk,
  input  wire        rst,
  input  wire [1:0]  core_phase,
  input  wire        scan_en,

  input  wire        pix_in_valid,
  input  wire        pix_in_sof,
  input  wire        pix_in_eol,
  input  wire [11:0] pix_in_r,
  input  wire [11:0] pix_in_g,
  input  wire [11:0] pix_in_b,

  input  wire        cfg_ready,
  input  wire        cfg_apply_en,
  input  wire        cfg_solve_en,
  input  wire [11:0] cfg_width,
  input  wire [11:0] cfg_height,
  input  wire [8:0]  cfg_zone_w,
  input  wire [7:0]  cfg_zone_h,
  input  wire [15:0] cfg_recip_x,
  input  wire [15:0] cfg_recip_y,
  input  wire [19:0] cfg_avg_recip,
  input  wire [11:0] cfg_bright_thr,
  input  wire [11:0] cfg_min_level,
  input  wire [23:0] cfg_clip_count,
  input  wire [11:0] cfg_dark_level,
  input  wire [7:0]  cfg_lift_gain,
  input  wire [7:0]  cfg_bright_weight,
  input  wire [13:0] cfg_gain_max,
  input  wire [2:0]  cfg_slew_shift,

  input  wire        hist_clear_busy,
  input  wire        solve_done_t,

  output reg         ap_valid,
  output reg         ap_sof,
  output reg         ap_eol,
  output reg  [11:0] ap_r,
  output reg  [11:0] ap_g,
  output reg  [11:0] ap_b,
  output reg  [11:0] ap_max,
  output reg  [4:0]  ap_col,
  output reg  [3:0]  ap_row,
  output reg  [8:0]  ap_xz,
  output reg  [7:0]  ap_yz,
  output reg         ap_cfg_load,

  output reg         pr_valid0,
  output reg         pr_valid1,
  output reg  [11:0] pr_max0,
  output reg  [11:0] pr_max1,
  output reg  [4:0]  pr_col0,
  output reg  [4:0]  pr_col1,
  output reg  [3:0]  pr_row0,
  output reg  [3:0]  pr_row1,
  output reg         pr_row_end0,
  output reg         pr_row_end1,
  output reg         pr_frame_start,
  output reg         pr_frame_end,

  output reg         fe_ok,
  output reg  [11:0] fe_peak_r,
  output reg  [11:0] fe_peak_g,
  output reg  [11:0] fe_peak_b,

  output reg         act_apply_en,
  output reg         act_solve_en,
  output reg  [11:0] act_width,
  output reg  [11:0] act_height,
  output reg  [8:0]  act_zone_w,
  output reg  [7:0]  act_zone_h,
  output reg  [15:0] act_recip_x,
  output reg  [15:0] act_recip_y,
  output reg  [19:0] act_avg_recip,
  output reg  [11:0] act_bright_thr,
  output reg  [11:0] act_min_level,
  output reg  [23:0] act_clip_count,
  output reg  [11:0] act_dark_level,
  output reg  [7:0]  act_lift_gain,
  output reg  [7:0]  act_bright_weight,
  output reg  [13:0] act_gain_max,
  output reg  [2:0]  act_slew_shift,

  output reg         ev_skip,
  output reg         ev_broken,
  output reg         input_open
);

  localparam [4:0] LAST_COL = ZONE_COLS[4:0] - 5'd1;

  // port registers
  reg        in_valid;
  reg        in_sof;
  reg        in_eol;
  reg [11:0] in_r;
  reg [11:0] in_g;
  reg [11:0] in_b;

  always @(posedge clk) begin
    in_valid <= pix_in_valid;
    in_sof <= pix_in_sof;
    in_eol <= pix_in_eol;
    in_r <= pix_in_r;
    in_g <= pix_in_g;
    in_b <= pix_in_b;
  end

  // frame state
  reg        hist_busy;
  reg        counting;
  reg        frame_ok;
  reg        reserved;
  reg        solve_seen;

  // position of the next pixel
  reg [11:0] x;
  reg [11:0] y;
  reg [8:0]  xz;
  reg [7:0]  yz;
  reg [4:0]  col;
  reg [3:0]  row;

  // acceptance and frame start
  wire opening = ~input_open & in_sof & cfg_ready & ~hist_busy;
  wire accept = in_valid & (input_open | opening);
  wire start = accept & in_sof;
  wire counted_start = start & ~counting & ~reserved;
  wire skip_start = start & (counting | reserved);
  wire in_frame = counted_start | (accept & counting & ~in_sof);

  // line and zone limits
  // compares and increments use the cursor registers directly, and a frame
  // start (position 0) is decoded apart to keep its mux off these paths
  wire [11:0] x_inc = x + 12'd1;
  wire [11:0] y_inc = y + 12'd1;
  wire [8:0]  xz_inc = xz + 9'd1;
  wire [7:0]  yz_inc = yz + 8'd1;

  wire run_within = x < act_width;
  wire run_last_x = x_inc == act_width;
  wire run_last_y = y_inc == act_height;
  wire run_zone_last_x = xz_inc == act_zone_w;
  wire run_zone_last_y = yz_inc == act_zone_h;

  // a counted frame start already uses the configuration it loads
  wire start_within = counted_start ? (cfg_width != 12'd0) : (act_width != 12'd0);
  wire start_last_x = counted_start ? (cfg_width == 12'd1) : (act_width == 12'd1);
  wire start_last_y = counted_start ? (cfg_height == 12'd1) : (act_height == 12'd1);
  wire start_zone_last_x = counted_start ? (cfg_zone_w == 9'd1) : (act_zone_w == 9'd1);
  wire start_zone_last_y = counted_start ? (cfg_zone_h == 8'd1) : (act_zone_h == 8'd1);

  wire within_width = in_sof ? start_within : run_within;
  wire line_last_x = in_sof ? start_last_x : run_last_x;
  wire frame_last_y = in_sof ? start_last_y : run_last_y;
  wire zone_last_x = in_sof ? start_zone_last_x : run_zone_last_x;
  wire zone_last_y = in_sof ? start_zone_last_y : run_zone_last_y;

  // position of this pixel and its successor
  wire [4:0]  pos_col = in_sof ? 5'd0 : col;
  wire [3:0]  pos_row = in_sof ? 4'd0 : row;
  wire [11:0] x_step = in_sof ? 12'd1 : ((x == 12'd4095) ? x : x_inc);
  wire [11:0] y_step = in_sof ? 12'd1 : ((y == 12'd4095) ? y : y_inc);
  wire [8:0]  xz_step = in_sof ? 9'd1 : xz_inc;
  wire [7:0]  yz_step = in_sof ? 8'd1 : yz_inc;
  wire [4:0]  col_step = (pos_col == LAST_COL) ? pos_col : pos_col + 5'd1;
  wire [3:0]  row_step = (pos_row == 4'd15) ? pos_row : pos_row + 4'd1;

  // frame rules
  wire counted = in_frame & within_width;
  wire line_ok = ~in_eol | line_last_x;
  wire frame_done = in_frame & in_eol & frame_last_y;
  wire end_by_sof = start & counting;
  wire frame_end = frame_done | end_by_sof;
  wire ok_so_far = counted_start | frame_ok;
  wire end_ok = frame_done & ok_so_far & line_ok;
  wire row_end = in_frame & in_eol & zone_last_y;

  wire solve_done = (core_phase == 2'd0) & (solve_done_t != solve_seen);

  always @(posedge clk) begin
    if (rst) begin
      hist_busy <= 1'b1;
      input_open <= 1'b0;
      counting <= 1'b0;
      frame_ok <= 1'b0;
      reserved <= 1'b0;
      solve_seen <= 1'b0;
    end else begin
      hist_busy <= hist_clear_busy;
      if (accept)
        input_open <= 1'b1;
      if (accept)
        counting <= (counted_start | (counting & ~in_sof)) & ~frame_done;
      if (in_frame)
        frame_ok <= ok_so_far & line_ok;
      reserved <= (reserved & ~solve_done) | frame_end;
      if (core_phase == 2'd0)
        solve_seen <= solve_done_t;
    end
  end

  // position update
  always @(posedge clk) begin
    if (accept) begin
      if (in_eol) begin
        x <= 12'd0;
        xz <= 9'd0;
        col <= 5'd0;
        y <= y_step;
        if (zone_last_y) begin
          yz <= 8'd0;
          row <= row_step;
        end else begin
          yz <= yz_step;
          row <= pos_row;
        end
      end else begin
        if (in_sof) begin
          y <= 12'd0;
          yz <= 8'd0;
        end
        row <= pos_row;
        x <= x_step;
        if (zone_last_x) begin
          xz <= 9'd0;
          col <= col_step;
        end else begin
          xz <= xz_step;
          col <= pos_col;
        end
      end
    end
  end

  // apply stream
  always @(posedge clk) begin
    if (rst) begin
      ap_valid <= 1'b0;
      ap_sof <= 1'b0;
      ap_eol <= 1'b0;
      ap_cfg_load <= 1'b0;
      ev_skip <= 1'b0;
      ev_broken <= 1'b0;
    end else begin
      ap_valid <= accept;
      ap_sof <= start;
      ap_eol <= accept & in_eol;
      ap_cfg_load <= counted_start;
      ev_skip <= skip_start;
      ev_broken <= frame_end & (~end_ok | ~act_solve_en);
    end
  end

  always @(posedge clk) begin
    ap_r <= in_r;
    ap_g <= in_g;
    ap_b <= in_b;
    if (in_r >= in_g && in_r >= in_b)
      ap_max <= in_r;
    else if (in_g >= in_b)
      ap_max <= in_g;
    else
      ap_max <= in_b;
    ap_col <= pos_col;
    ap_row <= pos_row;
    ap_xz <= in_sof ? 9'd0 : xz;
    ap_yz <= in_sof ? 8'd0 : yz;
  end

  // active configuration
  wire act_clk;

  ltm_icg u_gate_act (
    .clk     (clk),
    .en      (counted_start),
    .scan_en (scan_en),
    .gclk    (act_clk)
  );

  always @(posedge act_clk) begin
    act_apply_en <= cfg_apply_en;
    act_solve_en <= cfg_solve_en;
    act_width <= cfg_width;
    act_height <= cfg_height;
    act_zone_w <= cfg_zone_w;
    act_zone_h <= cfg_zone_h;
    act_recip_x <= cfg_recip_x;
    act_recip_y <= cfg_recip_y;
    act_avg_recip <= cfg_avg_recip;
    act_bright_thr <= cfg_bright_thr;
    act_min_level <= cfg_min_level;
    act_clip_count <= cfg_clip_count;
    act_dark_level <= cfg_dark_level;
    act_lift_gain <= cfg_lift_gain;
    act_bright_weight <= cfg_bright_weight;
    act_gain_max <= cfg_gain_max;
    act_slew_shift <= cfg_slew_shift;
  end

  // statistics stage, one edge behind the apply stream
  reg s_valid;
  reg s_row_end;
  reg s_start;
  reg s_end;
  reg s_ok;

  always @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_row_end <= 1'b0;
      s_start <= 1'b0;
      s_end <= 1'b0;
    end else begin
      s_valid <= counted;
      s_row_end <= row_end;
      s_start <= counted_start;
      s_end <= frame_end;
    end
  end

  always @(posedge clk) begin
    s_ok <= end_ok;
  end

  // frame peaks
  reg  [11:0] peak_r;
  reg  [11:0] peak_g;
  reg  [11:0] peak_b;
  wire [11:0] peak_r_next = s_start ? (s_valid ? ap_r : 12'd0) : ((s_valid && ap_r > peak_r) ? ap_r : peak_r);
  wire [11:0] peak_g_next = s_start ? (s_valid ? ap_g : 12'd0) : ((s_valid && ap_g > peak_g) ? ap_g : peak_g);
  wire [11:0] peak_b_next = s_start ? (s_valid ? ap_b : 12'd0) : ((s_valid && ap_b > peak_b) ? ap_b : peak_b);

  always @(posedge clk) begin
    peak_r <= peak_r_next;
    peak_g <= peak_g_next;
    peak_b <= peak_b_next;
    if (s_end) begin
      fe_ok <= s_ok;
      fe_peak_r <= peak_r_next;
      fe_peak_g <= peak_g_next;
      fe_peak_b <= peak_b_next;
    end
  end

  // pixel pairs
  // slot registers fill in alternate cycles and the pair changes only where
  // core_phase goes 0->1 or 2->3, one core period ahead of the half edge
  reg        slot0_valid;
  reg [11:0] slot0_max;
  reg [4:0]  slot0_col;
  reg [3:0]  slot0_row;
  reg        slot0_row_end;
  reg        slot0_start;
  reg        slot0_end;
  reg        slot1_valid;
  reg [11:0] slot1_max;
  reg [4:0]  slot1_col;
  reg [3:0]  slot1_row;
  reg        slot1_row_end;
  reg        slot1_start;
  reg        slot1_end;

  wire pack = ~core_phase[0];

  always @(posedge clk) begin
    if (rst) begin
      slot0_valid <= 1'b0;
      slot0_row_end <= 1'b0;
      slot0_start <= 1'b0;
      slot0_end <= 1'b0;
      slot1_valid <= 1'b0;
      slot1_row_end <= 1'b0;
      slot1_start <= 1'b0;
      slot1_end <= 1'b0;
      pr_valid0 <= 1'b0;
      pr_valid1 <= 1'b0;
      pr_row_end0 <= 1'b0;
      pr_row_end1 <= 1'b0;
      pr_frame_start <= 1'b0;
      pr_frame_end <= 1'b0;
    end else if (pack) begin
      slot0_valid <= s_valid;
      slot0_row_end <= s_row_end;
      slot0_start <= s_start;
      slot0_end <= s_end;
      pr_valid0 <= slot0_valid;
      pr_valid1 <= slot1_valid;
      pr_row_end0 <= slot0_row_end;
      pr_row_end1 <= slot1_row_end;
      pr_frame_start <= slot0_start | slot1_start;
      pr_frame_end <= slot0_end | slot1_end;
    end else begin
      slot1_valid <= s_valid;
      slot1_row_end <= s_row_end;
      slot1_start <= s_start;
      slot1_end <= s_end;
    end
  end

  always @(posedge clk) begin
    if (pack) begin
      slot0_max <= ap_max;
      slot0_col <= ap_col;
      slot0_row <= ap_row;
      pr_max0 <= slot0_max;
      pr_max1 <= slot1_max;
      pr_col0 <= slot0_col;
      pr_col1 <= slot1_col;
      pr_row0 <= slot0_row;
      pr_row1 <= slot1_row;
    end else begin
      slot1_max <= ap_max;
      slot1_col <= ap_col;
      slot1_row <= ap_row;
    end
  end

endmodule

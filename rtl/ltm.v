module ltm #(
  parameter ZONE_COLS = 32
) (
  input  wire        clk_core,
  input  wire        rst_n,

  input  wire        pix_in_valid,
  input  wire        pix_in_sof,
  input  wire        pix_in_eol,
  input  wire [11:0] pix_in_r,
  input  wire [11:0] pix_in_g,
  input  wire [11:0] pix_in_b,
  output wire        pix_out_valid,
  output wire        pix_out_sof,
  output wire        pix_out_eol,
  output wire [11:0] pix_out_r,
  output wire [11:0] pix_out_g,
  output wire [11:0] pix_out_b,

  output wire        ls_clk,
  output wire        ls_strobe,
  output wire [11:0] ls_code_r,
  output wire [11:0] ls_code_g,
  output wire [11:0] ls_code_b,

  input  wire        pclk,
  input  wire        presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  input  wire [2:0]  apb_pprot,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        scan_clk,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // zone counters hold the largest legal zone, (4095 / ZONE_COLS) x 255
  // pixels of m = 4095
  localparam integer ZONE_PIXELS_MAX = (4095 / ZONE_COLS) * 255;
  localparam integer SUM_BITS = $clog2(ZONE_PIXELS_MAX * 4095 + 1);
  localparam integer BRIGHT_BITS = $clog2(ZONE_PIXELS_MAX + 1);

  // clocks and resets
  wire        clk_core_root;
  wire        clk_half;
  wire        clk_quarter;
  wire        pclk_root;
  wire [1:0]  core_phase;
  wire        rst_core;
  wire        rst_half;
  wire        rst_quarter;
  wire        rst_pclk;
  wire        core_reset_pclk;
  wire        pclk_reset_core;

  // configuration
  wire        cfg_ready;
  wire        cfg_apply_en;
  wire        cfg_solve_en;
  wire [11:0] cfg_width;
  wire [11:0] cfg_height;
  wire [8:0]  cfg_zone_w;
  wire [7:0]  cfg_zone_h;
  wire [15:0] cfg_recip_x;
  wire [15:0] cfg_recip_y;
  wire [19:0] cfg_avg_recip;
  wire [11:0] cfg_bright_thr;
  wire [11:0] cfg_min_level;
  wire [23:0] cfg_clip_count;
  wire [11:0] cfg_dark_level;
  wire [7:0]  cfg_lift_gain;
  wire [7:0]  cfg_bright_weight;
  wire [13:0] cfg_gain_max;
  wire [2:0]  cfg_slew_shift;

  wire        act_apply_en;
  wire        act_solve_en;
  wire [11:0] act_width;
  wire [11:0] act_height;
  wire [8:0]  act_zone_w;
  wire [7:0]  act_zone_h;
  wire [15:0] act_recip_x;
  wire [15:0] act_recip_y;
  wire [19:0] act_avg_recip;
  wire [11:0] act_bright_thr;
  wire [11:0] act_min_level;
  wire [23:0] act_clip_count;
  wire [11:0] act_dark_level;
  wire [7:0]  act_lift_gain;
  wire [7:0]  act_bright_weight;
  wire [13:0] act_gain_max;
  wire [2:0]  act_slew_shift;

  // input stage to apply pipeline
  wire        ap_valid;
  wire        ap_sof;
  wire        ap_eol;
  wire [11:0] ap_r;
  wire [11:0] ap_g;
  wire [11:0] ap_b;
  wire [11:0] ap_max;
  wire [4:0]  ap_col;
  wire [3:0]  ap_row;
  wire [8:0]  ap_xz;
  wire [7:0]  ap_yz;
  wire        ap_cfg_load;

  // pixel pairs
  wire        pr_valid0;
  wire        pr_valid1;
  wire [11:0] pr_max0;
  wire [11:0] pr_max1;
  wire [4:0]  pr_col0;
  wire [4:0]  pr_col1;
  wire [3:0]  pr_row0;
  wire [3:0]  pr_row1;
  wire        pr_row_end0;
  wire        pr_row_end1;
  wire        pr_frame_start;
  wire        pr_frame_end;

  // frame results and status
  wire        fe_ok;
  wire [11:0] fe_peak_r;
  wire [11:0] fe_peak_g;
  wire [11:0] fe_peak_b;
  wire        ev_skip;
  wire        ev_broken;
  wire        ev_late;
  wire        input_open;

  // statistics and solver
  wire        zone_idle;
  wire        stats_done_t;
  wire        hist_clear_busy;
  wire        hist_rd_t;
  wire [6:0]  hist_rd_addr;
  wire [63:0] hist_rd_even;
  wire [63:0] hist_rd_odd;
  wire        zone_rd_t;
  wire [3:0]  zone_rd_row;
  wire [4:0]  zone_rd_col;
  wire [SUM_BITS+BRIGHT_BITS+11:0] zone_rd_data;
  wire        solve_done_t;
  wire        curves_new_t;
  wire [13:0] st_gain;
  wire [11:0] st_white;
  wire [15:0] st_frame_count;
  wire        st_busy;

  // curve writes and reads
  wire         cw_t;
  wire [1:0]   cw_bank;
  wire [6:0]   cw_addr;
  wire [203:0] cw_data;
  wire         cw_busy;
  wire         curves_valid;
  wire         rd_valid;
  wire [6:0]   rd_addr0;
  wire [6:0]   rd_addr1;
  wire [6:0]   rd_addr2;
  wire [6:0]   rd_addr3;
  wire [203:0] rd_data0;
  wire [203:0] rd_data1;
  wire [203:0] rd_data2;
  wire [203:0] rd_data3;

  // the chains are stitched after placement
  assign scan_out = 16'd0;

  ltm_clk_rst u_clk_rst (
    .clk_core        (clk_core),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .clk_core_root   (clk_core_root),
    .clk_half        (clk_half),
    .clk_quarter     (clk_quarter),
    .pclk_root       (pclk_root),
    .core_phase      (core_phase),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .rst_quarter     (rst_quarter),
    .rst_pclk        (rst_pclk),
    .core_reset_pclk (core_reset_pclk),
    .pclk_reset_core (pclk_reset_core),
    .ls_clk          (ls_clk)
  );

  ltm_input #(
    .ZONE_COLS (ZONE_COLS)
  ) u_input (
    .clk               (clk_core_root),
    .rst               (rst_core),
    .core_phase        (core_phase),
    .scan_en           (scan_en),
    .pix_in_valid      (pix_in_valid),
    .pix_in_sof        (pix_in_sof),
    .pix_in_eol        (pix_in_eol),
    .pix_in_r          (pix_in_r),
    .pix_in_g          (pix_in_g),
    .pix_in_b          (pix_in_b),
    .cfg_ready         (cfg_ready),
    .cfg_apply_en      (cfg_apply_en),
    .cfg_solve_en      (cfg_solve_en),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_zone_w        (cfg_zone_w),
    .cfg_zone_h        (cfg_zone_h),
    .cfg_recip_x       (cfg_recip_x),
    .cfg_recip_y       (cfg_recip_y),
    .cfg_avg_recip     (cfg_avg_recip),
    .cfg_bright_thr    (cfg_bright_thr),
    .cfg_min_level     (cfg_min_level),
    .cfg_clip_count    (cfg_clip_count),
    .cfg_dark_level    (cfg_dark_level),
    .cfg_lift_gain     (cfg_lift_gain),
    .cfg_bright_weight (cfg_bright_weight),
    .cfg_gain_max      (cfg_gain_max),
    .cfg_slew_shift    (cfg_slew_shift),
    .hist_clear_busy   (hist_clear_busy),
    .solve_done_t      (solve_done_t),
    .ap_valid          (ap_valid),
    .ap_sof            (ap_sof),
    .ap_eol            (ap_eol),
    .ap_r              (ap_r),
    .ap_g              (ap_g),
    .ap_b              (ap_b),
    .ap_max            (ap_max),
    .ap_col            (ap_col),
    .ap_row            (ap_row),
    .ap_xz             (ap_xz),
    .ap_yz             (ap_yz),
    .ap_cfg_load       (ap_cfg_load),
    .pr_valid0         (pr_valid0),
    .pr_valid1         (pr_valid1),
    .pr_max0           (pr_max0),
    .pr_max1           (pr_max1),
    .pr_col0           (pr_col0),
    .pr_col1           (pr_col1),
    .pr_row0           (pr_row0),
    .pr_row1           (pr_row1),
    .pr_row_end0       (pr_row_end0),
    .pr_row_end1       (pr_row_end1),
    .pr_frame_start    (pr_frame_start),
    .pr_frame_end      (pr_frame_end),
    .fe_ok             (fe_ok),
    .fe_peak_r         (fe_peak_r),
    .fe_peak_g         (fe_peak_g),
    .fe_peak_b         (fe_peak_b),
    .act_apply_en      (act_apply_en),
    .act_solve_en      (act_solve_en),
    .act_width         (act_width),
    .act_height        (act_height),
    .act_zone_w        (act_zone_w),
    .act_zone_h        (act_zone_h),
    .act_recip_x       (act_recip_x),
    .act_recip_y       (act_recip_y),
    .act_avg_recip     (act_avg_recip),
    .act_bright_thr    (act_bright_thr),
    .act_min_level     (act_min_level),
    .act_clip_count    (act_clip_count),
    .act_dark_level    (act_dark_level),
    .act_lift_gain     (act_lift_gain),
    .act_bright_weight (act_bright_weight),
    .act_gain_max      (act_gain_max),
    .act_slew_shift    (act_slew_shift),
    .ev_skip           (ev_skip),
    .ev_broken         (ev_broken),
    .input_open        (input_open)
  );

  ltm_apply #(
    .ZONE_COLS (ZONE_COLS)
  ) u_apply (
    .clk           (clk_core_root),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .ap_valid      (ap_valid),
    .ap_sof        (ap_sof),
    .ap_eol        (ap_eol),
    .ap_r          (ap_r),
    .ap_g          (ap_g),
    .ap_b          (ap_b),
    .ap_max        (ap_max),
    .ap_col        (ap_col),
    .ap_row        (ap_row),
    .ap_xz         (ap_xz),
    .ap_yz         (ap_yz),
    .ap_cfg_load   (ap_cfg_load),
    .act_apply_en  (act_apply_en),
    .act_recip_x   (act_recip_x),
    .act_recip_y   (act_recip_y),
    .rd_valid      (rd_valid),
    .rd_addr0      (rd_addr0),
    .rd_addr1      (rd_addr1),
    .rd_addr2      (rd_addr2),
    .rd_addr3      (rd_addr3),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .rd_data2      (rd_data2),
    .rd_data3      (rd_data3),
    .curves_valid  (curves_valid),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_r     (pix_out_r),
    .pix_out_g     (pix_out_g),
    .pix_out_b     (pix_out_b)
  );

  ltm_curve_mem u_curve (
    .clk          (clk_core_root),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .core_phase   (core_phase),
    .rd_valid     (rd_valid),
    .rd_addr0     (rd_addr0),
    .rd_addr1     (rd_addr1),
    .rd_addr2     (rd_addr2),
    .rd_addr3     (rd_addr3),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1),
    .rd_data2     (rd_data2),
    .rd_data3     (rd_data3),
    .cw_t         (cw_t),
    .cw_bank      (cw_bank),
    .cw_addr      (cw_addr),
    .cw_data      (cw_data),
    .cw_busy      (cw_busy),
    .curves_new_t (curves_new_t),
    .curves_valid (curves_valid),
    .ev_late      (ev_late)
  );

  ltm_hist u_hist (
    .clk             (clk_half),
    .rst             (rst_half),
    .scan_en         (scan_en),
    .pr_valid0       (pr_valid0),
    .pr_valid1       (pr_valid1),
    .pr_max0         (pr_max0),
    .pr_max1         (pr_max1),
    .pr_frame_end    (pr_frame_end),
    .zone_idle       (zone_idle),
    .stats_done_t    (stats_done_t),
    .hist_clear_busy (hist_clear_busy),
    .hist_rd_t       (hist_rd_t),
    .hist_rd_addr    (hist_rd_addr),
    .hist_rd_even    (hist_rd_even),
    .hist_rd_odd     (hist_rd_odd)
  );

  ltm_zone_stats #(
    .ZONE_COLS   (ZONE_COLS),
    .SUM_BITS    (SUM_BITS),
    .BRIGHT_BITS (BRIGHT_BITS)
  ) u_zone (
    .clk            (clk_half),
    .rst            (rst_half),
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
    .zone_idle      (zone_idle),
    .zone_rd_t      (zone_rd_t),
    .zone_rd_row    (zone_rd_row),
    .zone_rd_col    (zone_rd_col),
    .zone_rd_data   (zone_rd_data)
  );

  ltm_solver #(
    .ZONE_COLS   (ZONE_COLS),
    .SUM_BITS    (SUM_BITS),
    .BRIGHT_BITS (BRIGHT_BITS)
  ) u_solver (
    .clk               (clk_quarter),
    .rst               (rst_quarter),
    .stats_done_t      (stats_done_t),
    .solve_done_t      (solve_done_t),
    .hist_rd_t         (hist_rd_t),
    .hist_rd_addr      (hist_rd_addr),
    .hist_rd_even      (hist_rd_even),
    .hist_rd_odd       (hist_rd_odd),
    .zone_rd_t         (zone_rd_t),
    .zone_rd_row       (zone_rd_row),
    .zone_rd_col       (zone_rd_col),
    .zone_rd_data      (zone_rd_data),
    .fe_ok             (fe_ok),
    .fe_peak_r         (fe_peak_r),
    .fe_peak_g         (fe_peak_g),
    .fe_peak_b         (fe_peak_b),
    .act_solve_en      (act_solve_en),
    .act_clip_count    (act_clip_count),
    .act_min_level     (act_min_level),
    .act_slew_shift    (act_slew_shift),
    .act_gain_max      (act_gain_max),
    .act_avg_recip     (act_avg_recip),
    .act_dark_level    (act_dark_level),
    .act_lift_gain     (act_lift_gain),
    .act_bright_weight (act_bright_weight),
    .cw_t              (cw_t),
    .cw_bank           (cw_bank),
    .cw_addr           (cw_addr),
    .cw_data           (cw_data),
    .cw_busy           (cw_busy),
    .curves_new_t      (curves_new_t),
    .ls_strobe         (ls_strobe),
    .ls_code_r         (ls_code_r),
    .ls_code_g         (ls_code_g),
    .ls_code_b         (ls_code_b),
    .st_gain           (st_gain),
    .st_white          (st_white),
    .st_frame_count    (st_frame_count),
    .st_busy           (st_busy)
  );

  ltm_regs #(
    .ZONE_COLS (ZONE_COLS)
  ) u_regs (
    .pclk              (pclk_root),
    .rst_pclk          (rst_pclk),
    .core_reset_pclk   (core_reset_pclk),
    .clk_core          (clk_core_root),
    .rst_core          (rst_core),
    .pclk_reset_core   (pclk_reset_core),
    .core_phase        (core_phase),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_ready         (cfg_ready),
    .cfg_apply_en      (cfg_apply_en),
    .cfg_solve_en      (cfg_solve_en),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_zone_w        (cfg_zone_w),
    .cfg_zone_h        (cfg_zone_h),
    .cfg_recip_x       (cfg_recip_x),
    .cfg_recip_y       (cfg_recip_y),
    .cfg_avg_recip     (cfg_avg_recip),
    .cfg_bright_thr    (cfg_bright_thr),
    .cfg_min_level     (cfg_min_level),
    .cfg_clip_count    (cfg_clip_count),
    .cfg_dark_level    (cfg_dark_level),
    .cfg_lift_gain     (cfg_lift_gain),
    .cfg_bright_weight (cfg_bright_weight),
    .cfg_gain_max      (cfg_gain_max),
    .cfg_slew_shift    (cfg_slew_shift),
    .curves_valid      (curves_valid),
    .input_open        (input_open),
    .ev_skip           (ev_skip),
    .ev_late           (ev_late),
    .ev_broken         (ev_broken),
    .st_busy           (st_busy),
    .st_frame_count    (st_frame_count),
    .ls_code_r         (ls_code_r),
    .ls_code_g         (ls_code_g),
    .ls_code_b         (ls_code_b),
    .st_gain           (st_gain),
    .st_white          (st_white)
  );

endmodule

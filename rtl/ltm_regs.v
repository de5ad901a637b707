module ltm_regs #(
  parameter ZONE_COLS = 32
) (
  input  wire        pclk,
  input  wire        rst_pclk,
  input  wire        core_reset_pclk,
  input  wire        clk_core,
  input  wire        rst_core,
  input  wire        pclk_reset_core,
  input  wire [1:0]  core_phase,
  input  wire        scan_en,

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

  output reg         cfg_ready,
  output reg         cfg_apply_en,
  output reg         cfg_solve_en,
  output reg  [11:0] cfg_width,
  output reg  [11:0] cfg_height,
  output reg  [8:0]  cfg_zone_w,
  output reg  [7:0]  cfg_zone_h,
  output reg  [15:0] cfg_recip_x,
  output reg  [15:0] cfg_recip_y,
  output reg  [19:0] cfg_avg_recip,
  output reg  [11:0] cfg_bright_thr,
  output reg  [11:0] cfg_min_level,
  output reg  [23:0] cfg_clip_count,
  output reg  [11:0] cfg_dark_level,
  output reg  [7:0]  cfg_lift_gain,
  output reg  [7:0]  cfg_bright_weight,
  output reg  [13:0] cfg_gain_max,
  output reg  [2:0]  cfg_slew_shift,

  input  wire        curves_valid,
  input  wire        input_open,
  input  wire        ev_skip,
  input  wire        ev_late,
  input  wire        ev_broken,
  input  wire        st_busy,
  input  wire [15:0] st_frame_count,
  input  wire [11:0] ls_code_r,
  input  wire [11:0] ls_code_g,
  input  wire [11:0] ls_code_b,
  input  wire [13:0] st_gain,
  input  wire [11:0] st_white
);

  // reset values that follow from the zone grid
  localparam integer ZONE_W_RESET    = 3840 / ZONE_COLS;
  localparam integer ZONE_H_RESET    = 2160 / 16;
  localparam integer RECIP_X_RESET   = 65536 / ZONE_W_RESET;
  localparam integer RECIP_Y_RESET   = 65536 / ZONE_H_RESET;
  localparam integer AVG_RECIP_RESET = 16777216 / (ZONE_W_RESET * ZONE_H_RESET);

  localparam CFG_BITS = 188;

  // configuration registers
  reg        apply_en;
  reg        solve_en;
  reg [11:0] width;
  reg [11:0] height;
  reg [8:0]  zone_w;
  reg [7:0]  zone_h;
  reg [15:0] recip_x;
  reg [15:0] recip_y;
  reg [19:0] avg_recip;
  reg [11:0] bright_thr;
  reg [11:0] min_level;
  reg [23:0] clip_count;
  reg [11:0] dark_level;
  reg [7:0]  lift_gain;
  reg [7:0]  bright_weight;
  reg [13:0] gain_max;
  reg [2:0]  slew_shift;

  // status registers
  reg        status_curves_valid;
  reg        status_busy;
  reg        status_input_open;
  reg        status_skipped;
  reg        status_late;
  reg        status_broken;
  reg [15:0] status_frame_count;
  reg [11:0] status_code_r;
  reg [11:0] status_code_g;
  reg [11:0] status_code_b;
  reg [13:0] status_gain;
  reg [11:0] status_white;

  // transfer state, pclk side
  wire                pclk_hold;
  reg                 cfg_req;
  wire                cfg_ack_sync;
  reg                 cfg_dirty;
  wire                cfg_load;
  wire                hold_clk;
  reg  [CFG_BITS-1:0] cfg_hold;
  wire                status_req_sync;
  reg                 status_ack;
  wire                status_take;

  // transfer state, core side
  wire                core_hold;
  wire                cfg_req_sync;
  reg                 cfg_ack;
  wire                cfg_capture;
  reg                 cfg_take;
  wire                cfg_clk;
  reg                 status_req;
  wire                status_ack_sync;
  wire                snap_load;
  reg                 snap_take;
  wire                snap_clk;
  reg                 pend_skip;
  reg                 pend_late;
  reg                 pend_broken;
  reg                 snap_curves_valid;
  reg                 snap_busy;
  reg                 snap_input_open;
  reg                 snap_skip;
  reg                 snap_late;
  reg                 snap_broken;
  reg  [15:0]         snap_frame_count;
  reg  [11:0]         snap_code_r;
  reg  [11:0]         snap_code_g;
  reg  [11:0]         snap_code_b;
  reg  [13:0]         snap_gain;
  reg  [11:0]         snap_white;

  // register images
  wire [31:0] ctrl_image        = {30'd0, solve_en, apply_en};
  wire [31:0] frame_size_image  = {4'd0, height, 4'd0, width};
  wire [31:0] zone_size_image   = {8'd0, zone_h, 7'd0, zone_w};
  wire [31:0] zone_recip_image  = {recip_y, recip_x};
  wire [31:0] avg_recip_image   = {12'd0, avg_recip};
  wire [31:0] levels_image      = {4'd0, min_level, 4'd0, bright_thr};
  wire [31:0] clip_count_image  = {8'd0, clip_count};
  wire [31:0] tone_image        = {bright_weight, lift_gain, 4'd0, dark_level};
  wire [31:0] gain_image        = {13'd0, slew_shift, 2'd0, gain_max};
  wire [31:0] status_image      = {21'd0, status_broken, status_late, status_skipped,
                                   5'd0, status_input_open, status_busy, status_curves_valid};
  wire [31:0] frame_count_image = {16'd0, status_frame_count};
  wire [31:0] code_rg_image     = {4'd0, status_code_g, 4'd0, status_code_r};
  wire [31:0] code_b_image      = {2'd0, status_gain, 4'd0, status_code_b};
  wire [31:0] white_image       = {20'd0, status_white};

  // apb access
  wire       access = apb_psel & apb_penable;
  wire [9:0] word = apb_paddr[11:2];
  wire       write_done = access & apb_pready & apb_pwrite;
  reg        mapped;
  reg [31:0] read_value;

  always @* begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (word)
      10'h000: read_value = 32'h4C544D01;
      10'h001: read_value = ctrl_image;
      10'h002: read_value = frame_size_image;
      10'h003: read_value = zone_size_image;
      10'h004: read_value = zone_recip_image;
      10'h005: read_value = avg_recip_image;
      10'h006: read_value = levels_image;
      10'h007: read_value = clip_count_image;
      10'h008: read_value = tone_image;
      10'h009: read_value = gain_image;
      10'h010: read_value = status_image;
      10'h011: read_value = frame_count_image;
      10'h012: read_value = code_rg_image;
      10'h013: read_value = code_b_image;
      10'h014: read_value = white_image;
      default: mapped = 1'b0;
    endcase
  end

  reg        ready_q;
  reg        error_q;
  reg [31:0] rdata_q;

  always @(posedge pclk) begin
    if (rst_pclk) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= access & ~ready_q;
      error_q <= access & ~ready_q & ~mapped;
      if (access & ~ready_q & ~apb_pwrite)
        rdata_q <= read_value;
      else
        rdata_q <= 32'd0;
    end
  end

  // gating with the asynchronous rst_pclk drops pready in the cycle in which
  // presetn falls, and the transfer then waits for the end of the reset
  assign apb_pready = ready_q & ~rst_pclk;
  assign apb_pslverr = error_q & ~rst_pclk;
  assign apb_prdata = rdata_q & {32{~rst_pclk}};

  // configuration writes
  function [31:0] merge;
    input [31:0] old_value;
    input [31:0] new_value;
    input [3:0]  strobe;
    integer i;
    begin
      for (i = 0; i < 4; i = i + 1)
        merge[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  // the read mux gives the addressed register for the byte merge
  wire [31:0] write_value = merge(read_value, apb_pwdata, apb_pstrb);

  always @(posedge pclk) begin
    if (rst_pclk) begin
      apply_en <= 1'b1;
      solve_en <= 1'b1;
      width <= 12'd3840;
      height <= 12'd2160;
      zone_w <= ZONE_W_RESET[8:0];
      zone_h <= ZONE_H_RESET[7:0];
      recip_x <= RECIP_X_RESET[15:0];
      recip_y <= RECIP_Y_RESET[15:0];
      avg_recip <= AVG_RECIP_RESET[19:0];
      bright_thr <= 12'd3584;
      min_level <= 12'd256;
      clip_count <= 24'd8294;
      dark_level <= 12'd1024;
      lift_gain <= 8'd64;
      bright_weight <= 8'd2;
      gain_max <= 14'd8192;
      slew_shift <= 3'd2;
    end else if (write_done) begin
      case (word)
        10'h001: begin
          apply_en <= write_value[0];
          solve_en <= write_value[1];
        end
        10'h002: begin
          width <= write_value[11:0];
          height <= write_value[27:16];
        end
        10'h003: begin
          zone_w <= write_value[8:0];
          zone_h <= write_value[23:16];
        end
        10'h004: begin
          recip_x <= write_value[15:0];
          recip_y <= write_value[31:16];
        end
        10'h005: avg_recip <= write_value[19:0];
        10'h006: begin
          bright_thr <= write_value[11:0];
          min_level <= write_value[27:16];
        end
        10'h007: clip_count <= write_value[23:0];
        10'h008: begin
          dark_level <= write_value[11:0];
          lift_gain <= write_value[23:16];
          bright_weight <= write_value[31:24];
        end
        10'h009: begin
          gain_max <= write_value[13:0];
          slew_shift <= write_value[18:16];
        end
        default: ;
      endcase
    end
  end

  // configuration transfer, pclk side
  assign pclk_hold = rst_pclk | core_reset_pclk;
  assign cfg_load = cfg_dirty & (cfg_req == cfg_ack_sync) & ~pclk_hold;

  ltm_sync2 u_sync_cfg_ack (
    .clk (pclk),
    .rst (pclk_hold),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  always @(posedge pclk) begin
    if (pclk_hold) begin
      cfg_req <= 1'b0;
      cfg_dirty <= 1'b1;
    end else begin
      if (cfg_load)
        cfg_req <= ~cfg_req;
      cfg_dirty <= (cfg_dirty & ~cfg_load) | (write_done & (word >= 10'h001) & (word <= 10'h009));
    end
  end

  ltm_icg u_gate_hold (
    .clk     (pclk),
    .en      (cfg_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    cfg_hold <= {apply_en, solve_en, width, height, zone_w, zone_h, recip_x, recip_y,
                 avg_recip, bright_thr, min_level, clip_count, dark_level, lift_gain,
                 bright_weight, gain_max, slew_shift};
  end

  // configuration transfer, core side
  assign core_hold = rst_core | pclk_reset_core;
  assign cfg_capture = (cfg_req_sync != cfg_ack) & ~core_hold;

  ltm_sync2 u_sync_cfg_req (
    .clk (clk_core),
    .rst (core_hold),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  always @(posedge clk_core) begin
    if (core_hold)
      cfg_ack <= 1'b0;
    else if (cfg_capture)
      cfg_ack <= ~cfg_ack;
  end

  // gate enables are registers, one edge after the decision, because
  // core_hold asserts asynchronously with either reset
  always @(posedge clk_core) begin
    cfg_take <= cfg_capture;
    snap_take <= snap_load;
  end

  always @(posedge clk_core) begin
    if (rst_core)
      cfg_ready <= 1'b0;
    else if (cfg_take)
      cfg_ready <= 1'b1;
  end

  ltm_icg u_gate_cfg (
    .clk     (clk_core),
    .en      (cfg_take),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    {cfg_apply_en, cfg_solve_en, cfg_width, cfg_height, cfg_zone_w, cfg_zone_h, cfg_recip_x,
     cfg_recip_y, cfg_avg_recip, cfg_bright_thr, cfg_min_level, cfg_clip_count, cfg_dark_level,
     cfg_lift_gain, cfg_bright_weight, cfg_gain_max, cfg_slew_shift} <= cfg_hold;
  end

  // status transfer, core side
  // quarter-domain values are taken only where core_phase goes from 0 to 1
  assign snap_load = (status_ack_sync == status_req) & (core_phase == 2'd3) & ~core_hold;

  ltm_sync2 u_sync_status_ack (
    .clk (clk_core),
    .rst (core_hold),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  always @(posedge clk_core) begin
    if (core_hold) begin
      status_req <= 1'b0;
      pend_skip <= 1'b0;
      pend_late <= 1'b0;
      pend_broken <= 1'b0;
    end else begin
      if (snap_take)
        status_req <= ~status_req;
      pend_skip <= ~snap_take & (pend_skip | ev_skip);
      pend_late <= ~snap_take & (pend_late | ev_late);
      pend_broken <= ~snap_take & (pend_broken | ev_broken);
    end
  end

  ltm_icg u_gate_snap (
    .clk     (clk_core),
    .en      (snap_take),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always @(posedge snap_clk) begin
    snap_curves_valid <= curves_valid;
    snap_busy <= st_busy;
    snap_input_open <= input_open;
    snap_skip <= pend_skip | ev_skip;
    snap_late <= pend_late | ev_late;
    snap_broken <= pend_broken | ev_broken;
    snap_frame_count <= st_frame_count;
    snap_code_r <= ls_code_r;
    snap_code_g <= ls_code_g;
    snap_code_b <= ls_code_b;
    snap_gain <= st_gain;
    snap_white <= st_white;
  end

  // status transfer, pclk side
  assign status_take = (status_req_sync != status_ack) & ~pclk_hold;

  ltm_sync2 u_sync_status_req (
    .clk (pclk),
    .rst (pclk_hold),
    .d   (status_req),
    .q   (status_req_sync)
  );

  wire [2:0] sticky_clear = (write_done & (word == 10'h010) & apb_pstrb[1]) ? apb_pwdata[10:8] : 3'd0;

  always @(posedge pclk) begin
    if (pclk_hold) begin
      status_ack <= 1'b0;
      status_curves_valid <= 1'b0;
      status_busy <= 1'b0;
      status_input_open <= 1'b0;
      status_skipped <= 1'b0;
      status_late <= 1'b0;
      status_broken <= 1'b0;
      status_frame_count <= 16'd0;
      status_code_r <= 12'd4095;
      status_code_g <= 12'd4095;
      status_code_b <= 12'd4095;
      status_gain <= 14'd4096;
      status_white <= 12'd4095;
    end else begin
      status_skipped <= (status_skipped & ~sticky_clear[0]) | (status_take & snap_skip);
      status_late <= (status_late & ~sticky_clear[1]) | (status_take & snap_late);
      status_broken <= (status_broken & ~sticky_clear[2]) | (status_take & snap_broken);
      if (status_take) begin
        status_ack <= ~status_ack;
        status_curves_valid <= snap_curves_valid;
        status_busy <= snap_busy;
        status_input_open <= snap_input_open;
        status_frame_count <= snap_frame_count;
        status_code_r <= snap_code_r;
        status_code_g <= snap_code_g;
        status_code_b <= snap_code_b;
        status_gain <= snap_gain;
        status_white <= snap_white;
      end
    end
  end

endmodule

`timescale 1ns / 1ps

module zone_cols_24_tb;

  localparam int ZONE_COLS = 24;
  localparam int LATENCY = 16;
  localparam int FULL = 4095;

  // largest legal zone width at 24 columns, and a zone height that makes
  // every zone hold 32,810 pixels
  localparam int ZONE_W = 170;
  localparam int ZONE_H = 193;
  localparam int WIDTH = ZONE_COLS * ZONE_W;
  localparam int HEIGHT = 16 * ZONE_H;
  localparam int ZONE_PIXELS = ZONE_W * ZONE_H;
  localparam int RECIP_X = 65536 / ZONE_W;
  localparam int RECIP_Y = 65536 / ZONE_H;
  localparam int AVG_RECIP = (1 << 24) / ZONE_PIXELS;

  localparam int VBLANK_MIN = 24576;
  localparam int BLANK_CYCLES = VBLANK_MIN + 10;

  // reset values that both cases keep
  localparam int MIN_LEVEL = 256;
  localparam int CLIP_COUNT = 8294;
  localparam int SLEW_SHIFT = 2;
  localparam int RESET_CURRENT = 4095;

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SIZE  = 12'h008;
  localparam logic [11:0] ADDR_ZONE_SIZE   = 12'h00c;
  localparam logic [11:0] ADDR_ZONE_RECIP  = 12'h010;
  localparam logic [11:0] ADDR_AVG_RECIP   = 12'h014;
  localparam logic [11:0] ADDR_LEVELS      = 12'h018;
  localparam logic [11:0] ADDR_CLIP_COUNT  = 12'h01c;
  localparam logic [11:0] ADDR_TONE        = 12'h020;
  localparam logic [11:0] ADDR_GAIN        = 12'h024;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h044;
  localparam logic [11:0] ADDR_LS_CODE_RG  = 12'h048;
  localparam logic [11:0] ADDR_LS_CODE_B   = 12'h04c;
  localparam logic [11:0] ADDR_WHITE_LEVEL = 12'h050;

  // curves valid and input open, no sticky event
  localparam logic [31:0] STATUS_EXPECTED = 32'h0000_0005;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0705;

  // about 25.3 million core cycles of pixels and blanking, with margin
  localparam realtime TIME_LIMIT = 30.0e6;

  localparam int PRINT_LIMIT = 8;

  // clocks

  logic clk_core = 0;
  logic pclk = 0;
  logic scan_clk = 0;

  initial begin
    forever begin
      #0.445 clk_core = 1;
      #0.444 clk_core = 0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #5.0 pclk = 1;
      #5.0 pclk = 0;
    end
  end

  // design

  logic rst_n = 0;
  logic presetn = 0;
  logic pix_in_valid = 0;
  logic pix_in_sof = 0;
  logic pix_in_eol = 0;
  logic [11:0] pix_in_r = '0;
  logic [11:0] pix_in_g = '0;
  logic [11:0] pix_in_b = '0;
  logic pix_out_valid;
  logic pix_out_sof;
  logic pix_out_eol;
  logic [11:0] pix_out_r;
  logic [11:0] pix_out_g;
  logic [11:0] pix_out_b;
  logic ls_clk;
  logic ls_strobe;
  logic [11:0] ls_code_r;
  logic [11:0] ls_code_g;
  logic [11:0] ls_code_b;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  ltm #(
    .ZONE_COLS (ZONE_COLS)
  ) dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_r      (pix_in_r),
    .pix_in_g      (pix_in_g),
    .pix_in_b      (pix_in_b),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_r     (pix_out_r),
    .pix_out_g     (pix_out_g),
    .pix_out_b     (pix_out_b),
    .ls_clk        (ls_clk),
    .ls_strobe     (ls_strobe),
    .ls_code_r     (ls_code_r),
    .ls_code_g     (ls_code_g),
    .ls_code_b     (ls_code_b),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  apb_requester apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  int errors = 0;
  int pixel_errors = 0;
  int shown = 0;

  function automatic void fail(input string text);
    errors++;
    $error("%s", text);
  endfunction

  // functions of the interface specification, section Processing

  function automatic int min_of(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_of(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int limit_of(input int k);
    return k == 0 ? FULL : min_of(FULL, 16380 / k);
  endfunction

  // a frame whose pixels all have m = level puts every pixel in one bin
  function automatic int white_level_of(input int level, input longint pixels, input int clip_count);
    int b;
    b = pixels >= clip_count ? level >> 4 : 0;
    return min_of(FULL, 16 * (b + 1));
  endfunction

  function automatic int slew_of(input int current, input int target, input int shift);
    int d;
    int s;
    d = target - current;
    s = d >>> shift;
    if (s == 0 && d > 0)
      s = 1;
    return current + s;
  endfunction

  function automatic int global_gain_of(input int current, input int gain_max);
    return min_of(gain_max, 16773120 / max_of(current, 1));
  endfunction

  function automatic int avg_of(input longint zone_sum);
    longint avg;
    avg = (zone_sum * AVG_RECIP) >> 24;
    return avg > FULL ? FULL : int'(avg);
  endfunction

  function automatic int lift_of(input int avg, input int dark_level, input int lift_gain);
    return avg < dark_level ? ((dark_level - avg) * lift_gain) >> 8 : 0;
  endfunction

  function automatic int dim_of(input longint bright, input int bright_weight);
    return int'((bright * bright_weight) >> 8);
  endfunction

  function automatic int zone_gain_of(input int base, input int lift, input int dim, input int zone_peak);
    int g;
    g = min_of(FULL, max_of(0, base + lift - dim));
    return min_of(g, limit_of((zone_peak + 255) >> 8));
  endfunction

  function automatic int scale_of(input int value, input int gain);
    return min_of(FULL, (value * gain + 512) >> 10);
  endfunction

  // every zone has the same knots, so the blend of four curves is one curve
  function automatic int pixel_out_of(input int value, input int gain);
    int i;
    int f;
    int q;
    i = value >> 8;
    f = value & 255;
    q = (min_of(gain, limit_of(i)) * (256 - f) + min_of(gain, limit_of(i + 1)) * f + 128) >> 8;
    return scale_of(value, q);
  endfunction

  // cycles and output pixels

  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  typedef struct {
    longint cycle;
    logic [38:0] pixel;
  } expected_t;

  expected_t expected[$];
  longint pixels_out = 0;

  always @(negedge clk_core) begin
    logic [38:0] seen;
    seen = {pix_out_valid, pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b};
    if (expected.size() > 0 && expected[0].cycle == cycle) begin
      if (seen !== expected[0].pixel) begin
        pixel_errors++;
        if (shown++ < PRINT_LIMIT)
          $error("output at cycle %0d: valid %b sof %b eol %b rgb %0d %0d %0d, expected sof %b eol %b rgb %0d %0d %0d",
                 cycle, pix_out_valid, pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b,
                 expected[0].pixel[37], expected[0].pixel[36], expected[0].pixel[35:24],
                 expected[0].pixel[23:12], expected[0].pixel[11:0]);
      end
      void'(expected.pop_front());
      pixels_out++;
    end else if (rst_n && seen !== 39'd0) begin
      pixel_errors++;
      if (shown++ < PRINT_LIMIT)
        $error("output at cycle %0d where no pixel is due: valid %b rgb %0d %0d %0d",
               cycle, pix_out_valid, pix_out_r, pix_out_g, pix_out_b);
    end
  end

  // stimulus

  task automatic idle(input int count);
    pix_in_valid = 0;
    pix_in_sof = 0;
    pix_in_eol = 0;
    repeat (count) @(negedge clk_core);
  endtask

  task automatic drive_pixel(input bit sof, input bit eol, input int value, input int out_value);
    pix_in_valid = 1;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_r = 12'(value);
    pix_in_g = 12'(value);
    pix_in_b = 12'(value);
    expected.push_back('{cycle + 1 + LATENCY, {1'b1, sof, eol, 12'(out_value), 12'(out_value), 12'(out_value)}});
    @(negedge clk_core);
  endtask

  task automatic drive_lines(input int lines, input int value, input int out_value);
    for (int y = 0; y < lines; y++)
      for (int x = 0; x < WIDTH; x++)
        drive_pixel(x == 0 && y == 0, x == WIDTH - 1, value, out_value);
    idle(1);
  endtask

  task automatic reset_core();
    rst_n = 0;
    repeat (50) @(negedge clk_core);
    rst_n = 1;
    expected.delete();
  endtask

  task automatic configure(input int bright_thr, input int bright_weight, input int gain_max,
                           input int dark_level, input int lift_gain);
    apb.write(ADDR_CTRL, 32'h3);
    apb.write(ADDR_FRAME_SIZE, (HEIGHT << 16) | WIDTH);
    apb.write(ADDR_ZONE_SIZE, (ZONE_H << 16) | ZONE_W);
    apb.write(ADDR_ZONE_RECIP, (RECIP_Y << 16) | RECIP_X);
    apb.write(ADDR_AVG_RECIP, AVG_RECIP);
    apb.write(ADDR_LEVELS, (MIN_LEVEL << 16) | bright_thr);
    apb.write(ADDR_CLIP_COUNT, CLIP_COUNT);
    apb.write(ADDR_TONE, (bright_weight << 24) | (lift_gain << 16) | dark_level);
    apb.write(ADDR_GAIN, (SLEW_SHIFT << 16) | gain_max);
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected_value,
                                input logic [31:0] mask, input string name);
    logic [31:0] data;
    apb.read(addr, data);
    if ((data & mask) !== (expected_value & mask))
      fail($sformatf("%s: 0x%08x, expected 0x%08x", name, data & mask, expected_value & mask));
  endtask

  // a complete frame at first_level, shown at unity gain, then after the
  // shortest supported blanking one line at 7 with the curves of that frame
  task automatic run_case(input string name, input int first_level, input int bright_thr,
                          input int bright_weight, input int gain_max, input int dark_level,
                          input int lift_gain, input int expected_out);
    longint zone_sum;
    longint bright;
    int level;
    int current;
    int gain;
    int avg;
    int lift;
    int dim;
    int zone_gain;
    int out_value;
    int errors_before;

    errors_before = errors + pixel_errors;
    shown = 0;

    zone_sum = longint'(ZONE_PIXELS) * first_level;
    bright = first_level >= bright_thr ? ZONE_PIXELS : 0;
    level = white_level_of(first_level, longint'(WIDTH) * HEIGHT, CLIP_COUNT);
    current = slew_of(RESET_CURRENT, max_of(MIN_LEVEL, min_of(level, first_level)), SLEW_SHIFT);
    gain = global_gain_of(current, gain_max);
    avg = avg_of(zone_sum);
    lift = lift_of(avg, dark_level, lift_gain);
    dim = dim_of(bright, bright_weight);
    zone_gain = zone_gain_of(gain >> 2, lift, dim, first_level);
    out_value = pixel_out_of(7, zone_gain);
    $display("case %s: zone sum %0d, bright %0d, white level %0d, current %0d, global gain %0d",
             name, zone_sum, bright, level, current, gain);
    $display("case %s: avg %0d, lift %0d, dim %0d, zone gain %0d, so 7 leaves as %0d",
             name, avg, lift, dim, zone_gain, out_value);
    if (out_value != expected_out)
      fail($sformatf("case %s: the functions give %0d for pixel 7, the case states %0d", name, out_value, expected_out));

    reset_core();
    configure(bright_thr, bright_weight, gain_max, dark_level, lift_gain);
    idle(2048);

    drive_lines(HEIGHT, first_level, scale_of(first_level, 1024));
    idle(BLANK_CYCLES - 1);
    drive_lines(1, 7, out_value);
    idle(LATENCY + 8);

    if (expected.size() != 0)
      fail($sformatf("case %s: %0d output pixels missing", name, expected.size()));
    check_register(ADDR_STATUS, STATUS_EXPECTED, STATUS_MASK, {"case ", name, " STATUS"});
    check_register(ADDR_FRAME_COUNT, 32'd1, 32'hffff_ffff, {"case ", name, " FRAME_COUNT"});
    check_register(ADDR_LS_CODE_RG, (current << 16) | current, 32'hffff_ffff, {"case ", name, " LS_CODE_RG"});
    check_register(ADDR_LS_CODE_B, (gain << 16) | current, 32'hffff_ffff, {"case ", name, " LS_CODE_B"});
    check_register(ADDR_WHITE_LEVEL, level, 32'hffff_ffff, {"case ", name, " WHITE_LEVEL"});

    $display("case %s: %0d output pixels, %0d errors", name, pixels_out, errors + pixel_errors - errors_before);
    pixels_out = 0;
  endtask

  initial begin
    presetn = 0;
    repeat (8) @(negedge pclk);
    presetn = 1;

    // case a: 4094 in every pixel, a zone sum of 134,324,140 above 2^27,
    // global gain 2048, avg 4091, lift 1, zone gain 513, so 7 leaves as 4
    run_case("a", 4094, 4095, 2, 2048, 4095, 64, 4);

    // case b: 4000 in every pixel, all of them bright, a bright count of
    // 32,810 above 2^15, global gain 4096, avg 3997, lift 24, dim 1025,
    // zone gain 23, so 7 leaves as 0
    run_case("b", 4000, 0, 8, 4096, 4095, 64, 0);

    errors += apb.errors;
    if (errors + pixel_errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d errors, %0d pixel errors", errors, pixel_errors);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "BENCH FAIL timeout at %0t", $time);
  end

endmodule

`timescale 1ns / 1ps

module gate_share_4k_tb;

  localparam int WIDTH = 3840;
  localparam int HEIGHT = 2160;
  localparam int ZONE_W = 120;
  localparam int ZONE_H = HEIGHT / 16;

  // CTA 4K120 timing: 4400 x 2250 pixel clocks of 1188 MHz. Each line lasts
  // as long in core cycles as at the pixel clock, with its end rounded up to
  // a whole core cycle from the frame's start, so the lines at 1.125 GHz are
  // 4167, 4167 and 4166 cycles in turn and the frame is 9,375,000 cycles.
  localparam int LINES = 2250;
  localparam longint LINE_PIXELS = 4400;
  localparam longint PIXEL_KHZ = 1188000;

  int core_mhz = 1125;
  longint frame_cycles;

  function automatic longint line_end(input int line);
    return ((line + 1) * LINE_PIXELS * core_mhz * 1000 + PIXEL_KHZ - 1) / PIXEL_KHZ;
  endfunction

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SIZE  = 12'h008;
  localparam logic [11:0] ADDR_ZONE_SIZE   = 12'h00c;
  localparam logic [11:0] ADDR_ZONE_RECIP  = 12'h010;
  localparam logic [11:0] ADDR_AVG_RECIP   = 12'h014;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h044;

  localparam logic [31:0] CURVES_VALID = 32'h0000_0001;
  localparam logic [31:0] INPUT_OPEN = 32'h0000_0004;
  localparam logic [31:0] STICKY = 32'h0000_0700;

  // clocks

  logic clk_core = 0;
  logic pclk = 0;

  // the period in whole picoseconds, the low phase taking the odd one
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("core_mhz=%d", core_mhz));
    frame_cycles = line_end(LINES - 1);
    period_ps = (2000000 / core_mhz + 1) / 2;
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk_core = 1;
      #(high_ps / 1000.0) clk_core = 0;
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

  logic rst_n = 1;
  logic presetn = 1;
  logic pix_in_valid = 0;
  logic pix_in_sof = 0;
  logic pix_in_eol = 0;
  logic [11:0] pix_in_r = 0;
  logic [11:0] pix_in_g = 0;
  logic [11:0] pix_in_b = 0;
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

  ltm dut (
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
    .scan_clk      (1'b0),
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

  function automatic void fail(input string text);
    errors++;
    $error("%s", text);
  endfunction

  // counting window of the gate share monitor, one frame period
  bit measuring = 0;
  longint cycle = 0;
  longint window_start = 0;
  longint window_cycles = 0;
  event frame_end;

  longint window_outputs = 0;

  always @(posedge clk_core)
    cycle++;

  always @(negedge clk_core)
    if (measuring && pix_out_valid === 1'b1)
      window_outputs++;

  // picture: gradients, a bright disc and noise

  logic [31:0] noise_state;

  function automatic int clamp(input int value);
    return value < 0 ? 0 : (value > 4095 ? 4095 : value);
  endfunction

  function automatic int next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'(noise_state[5:0]) - 32;
  endfunction

  task automatic picture(input int x, input int y, output logic [11:0] r, output logic [11:0] g,
                         output logic [11:0] b);
    int gx;
    int gy;
    int dx;
    int dy;
    int disc;
    gx = x * 4095 / (WIDTH - 1);
    gy = y * 4095 / (HEIGHT - 1);
    dx = x - 2800;
    dy = y - 600;
    disc = dx * dx + dy * dy < 160000 ? (160000 - dx * dx - dy * dy) / 50 : 0;
    r = 12'(clamp(1100 + gx / 2 - gy / 4 + disc + next_noise()));
    g = 12'(clamp(800 + gx / 5 + gy / 3 + disc + next_noise()));
    b = 12'(clamp(2600 - gx / 3 - gy / 3 + disc / 2 + next_noise()));
  endtask

  task automatic drive_frame(input int frame);
    int line_cycles;
    logic [11:0] r;
    logic [11:0] g;
    logic [11:0] b;
    noise_state = 32'h2545_f491 ^ (32'(frame) * 32'h9e37_79b9);
    for (int y = 0; y < LINES; y++) begin
      line_cycles = int'(line_end(y) - (y == 0 ? 0 : line_end(y - 1)));
      for (int c = 0; c < line_cycles; c++) begin
        @(negedge clk_core);
        if (y == 0 && c == 0) begin
          if (frame == 1) begin
            measuring = 1;
            window_start = cycle;
          end else if (frame == 2) begin
            measuring = 0;
            window_cycles = cycle - window_start;
          end
        end
        if (y == HEIGHT && c == 0)
          -> frame_end;
        if (y < HEIGHT && c < WIDTH) begin
          picture(c, y, r, g, b);
          pix_in_valid = 1;
          pix_in_sof = y == 0 && c == 0;
          pix_in_eol = c == WIDTH - 1;
          pix_in_r = r;
          pix_in_g = g;
          pix_in_b = b;
        end else begin
          pix_in_valid = 0;
          pix_in_sof = 0;
          pix_in_eol = 0;
        end
        if (frame == 2)
          return;
      end
    end
  endtask

  task automatic expect_status(input string what, input logic [31:0] value, input logic [31:0] mask,
                               input logic [15:0] count);
    logic [31:0] status;
    logic [31:0] frames;
    apb.read(ADDR_STATUS, status);
    apb.read(ADDR_FRAME_COUNT, frames);
    $display("[%0t] %s: STATUS 0x%08x FRAME_COUNT %0d", $time, what, status, frames);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS 0x%08x, expected 0x%08x under mask 0x%08x", what, status, value, mask));
    if (frames[15:0] != count)
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, frames[15:0], count));
  endtask

  // status after each solve, in the vertical blanking
  task automatic check_solves();
    for (int frame = 0; frame < 2; frame++) begin
      @(frame_end);
      repeat (20000) @(negedge clk_core);
      expect_status($sformatf("after frame %0d", frame), INPUT_OPEN | CURVES_VALID,
                    STICKY | INPUT_OPEN | CURVES_VALID | 32'h2, 16'(frame + 1));
    end
  endtask

  // the reset synchronizers need a falling edge to assert
  initial begin
    #0.1;
    rst_n = 0;
    presetn = 0;
    repeat (45) @(negedge clk_core);
    rst_n = 1;
    presetn = 1;

    // geometry, then wait for the transfer into the core
    apb.write(ADDR_CTRL, 32'h0000_0003);
    apb.write(ADDR_FRAME_SIZE, (32'(HEIGHT) << 16) | 32'(WIDTH));
    apb.write(ADDR_ZONE_SIZE, (32'(ZONE_H) << 16) | 32'(ZONE_W));
    apb.write(ADDR_ZONE_RECIP, (32'(65536 / ZONE_H) << 16) | 32'(65536 / ZONE_W));
    apb.write(ADDR_AVG_RECIP, 32'((1 << 24) / (ZONE_W * ZONE_H)));
    repeat (40) @(posedge pclk);
    repeat (300) @(negedge clk_core);

    fork
      for (int frame = 0; frame < 3; frame++)
        drive_frame(frame);
      check_solves();
    join

    @(negedge clk_core);
    pix_in_valid = 0;
    pix_in_sof = 0;
    pix_in_eol = 0;
    if (window_cycles != frame_cycles)
      fail($sformatf("window of %0d core cycles, expected %0d", window_cycles, frame_cycles));
    if (window_outputs != WIDTH * HEIGHT)
      fail($sformatf("%0d output pixels in the window, expected %0d", window_outputs, WIDTH * HEIGHT));
    $display("GATE_SHARE_4K window %0d core cycles, frame %0d x %0d in %0d lines, zones %0d x %0d, core clock %0d MHz",
             window_cycles, WIDTH, HEIGHT, LINES, ZONE_W, ZONE_H, core_mhz);
    if (errors + apb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + apb.errors);
    $finish;
  end

endmodule

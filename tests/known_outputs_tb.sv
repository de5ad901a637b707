`timescale 1ns / 1ps

module known_outputs_tb;

  logic clk_core = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic rst_n;
  logic presetn;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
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
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  int errors = 0;
  int pixels_out = 0;
  bit watching = 0;
  bit expect_known_pixels = 0;

  always #0.4445 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  ltm dut (.*);

  // control outputs known after reset
  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown({pix_out_valid, ls_clk, ls_strobe, scan_out})) begin
        errors++;
        $error("control output unknown at %0t: valid %b ls_clk %b strobe %b", $time, pix_out_valid, ls_clk, ls_strobe);
      end
      if ($isunknown({ls_code_r, ls_code_g, ls_code_b})) begin
        errors++;
        $error("light-source code unknown at %0t", $time);
      end
      if (expect_known_pixels && pix_out_valid && $isunknown({pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b})) begin
        errors++;
        $error("pixel output unknown at %0t before any solve", $time);
      end
      if (pix_out_valid)
        pixels_out++;
    end
  end

  always @(negedge pclk) begin
    if (watching && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      errors++;
      $error("apb output unknown at %0t", $time);
    end
  end

  initial begin
    rst_n = 1'bx;
    presetn = 1'bx;
    #0.1;
    rst_n = 0;
    presetn = 0;
    #60;
    @(negedge clk_core);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;

    repeat (40) @(negedge clk_core);
    watching = 1;

    // wait for the input to open on the default configuration
    repeat (600) @(negedge clk_core);
    expect_known_pixels = 1;

    // part of a first frame, shown before any curve exists
    for (int x = 0; x < 300; x++) begin
      pix_in_valid = 1;
      pix_in_sof = (x == 0);
      pix_in_r = 12'(x * 13);
      pix_in_g = 12'(x * 7 + 100);
      pix_in_b = 12'(4095 - x);
      @(negedge clk_core);
    end
    pix_in_valid = 0;
    pix_in_sof = 0;
    repeat (40) @(negedge clk_core);

    if (pixels_out != 300) begin
      errors++;
      $error("expected 300 output pixels, saw %0d", pixels_out);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module divider_phase_tb;

  int half_period = 2;
  int quarter_period = 4;
  int errors = 0;

  logic clk_core = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  bit core_run = 1;
  bit scan_run = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_out;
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
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  initial begin
    forever begin
      #0.445;
      if (core_run)
        clk_core = 1;
      #0.444;
      clk_core = 0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #5.0 pclk = 1;
      #5.0 pclk = 0;
    end
  end

  initial begin
    forever begin
      #2.5;
      if (scan_run)
        scan_clk = 1;
      #2.5;
      scan_clk = 0;
    end
  end

  ltm dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_r      (12'd0),
    .pix_in_g      (12'd0),
    .pix_in_b      (12'd0),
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
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // the divided clocks inside the design
  wire core_root = dut.u_clk_rst.clk_core_root;
  wire clk_half = dut.u_clk_rst.clk_half;
  wire clk_quarter = dut.u_clk_rst.clk_quarter;

  function automatic void fail(input string text);
    errors++;
    $error("%s", text);
  endfunction

  // rises are stamped and judged at the next falling core edge, since a
  // gated clock rises in a later delta of the same time step
  longint edges = 0;
  realtime core_rise = 0;
  realtime half_rise = -1;
  realtime quarter_rise = -1;
  int half_rises_in_cycle = 0;
  int quarter_rises_in_cycle = 0;

  bit checking = 0;
  int reset_edges = 0;
  longint last_half = -1;
  longint last_quarter = -1;
  int halves_before_quarter = 0;
  int quarters_checked = 0;

  always @(posedge core_root) begin
    edges++;
    core_rise = $realtime;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge clk_half) begin
    half_rise = $realtime;
    half_rises_in_cycle++;
  end

  always @(posedge clk_quarter) begin
    quarter_rise = $realtime;
    quarter_rises_in_cycle++;
  end

  always @(negedge core_root) begin
    bit half_now;
    bit quarter_now;

    half_now = half_rises_in_cycle > 0;
    quarter_now = quarter_rises_in_cycle > 0;
    if (half_rises_in_cycle > 1 || quarter_rises_in_cycle > 1)
      fail("divided clock rose more than once in a core cycle");
    half_rises_in_cycle = 0;
    quarter_rises_in_cycle = 0;

    // the gates may pass the edge on which the reset is first seen
    if (!scan_mode && reset_edges > 1 && !rst_n && (half_now || quarter_now))
      fail($sformatf("divided clock edge at core edge %0d while rst_n is low", edges));

    if (checking) begin
      if (half_now && half_rise != core_rise)
        fail($sformatf("clk_half rose %0.3f ns away from the clk_core edge", half_rise - core_rise));
      if (quarter_now && quarter_rise != core_rise)
        fail($sformatf("clk_quarter rose %0.3f ns away from the clk_core edge", quarter_rise - core_rise));

      if (half_now) begin
        if (last_half >= 0 && edges - last_half != half_period)
          fail($sformatf("clk_half rose %0d core cycles after its last rise, expected %0d",
                         edges - last_half, half_period));
        last_half = edges;
        if (last_quarter < 0)
          halves_before_quarter++;
      end

      if (quarter_now) begin
        if (!half_now)
          fail($sformatf("clk_quarter rose at core edge %0d without clk_half", edges));
        if (last_quarter < 0 && halves_before_quarter > 2)
          fail($sformatf("clk_half rose %0d times before the first clk_quarter edge",
                         halves_before_quarter - 1));
        if (last_quarter >= 0 && edges - last_quarter != quarter_period)
          fail($sformatf("clk_quarter rose %0d core cycles after its last rise, expected %0d",
                         edges - last_quarter, quarter_period));
        last_quarter = edges;
        quarters_checked++;
      end
    end
  end

  task automatic start_checking();
    last_half = -1;
    last_quarter = -1;
    halves_before_quarter = 0;
    checking = 1;
  endtask

  task automatic run(input int cycles, input string what);
    int first_count;
    first_count = quarters_checked;
    repeat (cycles) @(negedge clk_core);
    if (quarters_checked - first_count < cycles / quarter_period - 8)
      fail($sformatf("%s: only %0d clk_quarter edges in %0d core cycles", what,
                     quarters_checked - first_count, cycles));
  endtask

  task automatic reset_pulse(input int offset);
    repeat (offset) @(negedge clk_core);
    checking = 0;
    rst_n = 0;
    repeat (45) @(negedge clk_core);
    rst_n = 1;
    start_checking();
  endtask

  initial begin
    void'($value$plusargs("half_period=%d", half_period));
    void'($value$plusargs("quarter_period=%d", quarter_period));
    #5000;
    fail("watchdog");
    $finish;
  end

  // the reset synchronizers need a falling edge to assert
  initial begin
    #0.1;
    rst_n = 0;
    presetn = 0;
    repeat (45) @(negedge clk_core);
    rst_n = 1;
    presetn = 1;
    start_checking();
    run(200, "after power-up");

    // reset at each offset within a quarter period
    for (int offset = 0; offset < 4; offset++) begin
      reset_pulse(offset);
      run(100, $sformatf("after rst_n at offset %0d", offset));
    end

    // scan shift with every functional clock stopped
    @(negedge clk_core);
    checking = 0;
    core_run = 0;
    #10;
    scan_mode = 1;
    scan_en = 1;
    scan_run = 1;
    #250;
    scan_run = 0;
    #10;
    scan_en = 0;
    scan_mode = 0;
    #10;
    start_checking();
    core_run = 1;
    run(100, "after scan shift");

    // the rst_n pulse that follows shift
    reset_pulse(1);
    run(100, "after scan shift and rst_n");

    if (errors == 0 && quarters_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module light_source_monitor (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_clk,
  input  logic        ls_clk,
  input  logic        ls_strobe,
  input  logic [11:0] ls_code_r,
  input  logic [11:0] ls_code_g,
  input  logic [11:0] ls_code_b
);

  localparam logic [11:0] FULL = 12'hfff;

  // release timing in core edges, edge 1 being the first after rst_n rises
  localparam int FIRST_RISE_EDGE = 14;
  localparam int RESET_STROBE_EDGE = 22;
  localparam int RESET_CAPTURE_RISE = 4;

  typedef struct {
    logic [11:0] r;
    logic [11:0] g;
    logic [11:0] b;
    bit          known;
    longint      frame_end;
    int          record;
  } strobe_t;

  int errors = 0;

  longint cycle = 0;
  bit in_reset = 1;

  strobe_t expected[$];
  int strobes_seen = 0;
  int solve_quarter_max = 0;
  int solve_quarter_count = 0;

  // frame end to the capture of its strobe, requirement 6 unless a run
  // sets a tighter bound
  int solve_quarter_limit = 60000;
  bit overdue_reported = 0;

  // reset strobe bookkeeping
  longint release_cycle = 0;
  bit reset_strobe_pending = 1;
  bit reset_strobe_launched = 0;
  longint reset_strobe_launch = 0;

  // codes and core edge of the last strobe launched
  logic [11:0] launch_r, launch_g, launch_b;
  int launches = 0;
  realtime launch_time = 0;
  realtime core_rise = 0;

  // after scan shift nothing is defined until the next rst_n
  bit after_shift = 0;

  int edges = 0;
  longint last_rise = 0;
  int run_length = 0;
  bit last_captured_strobe = 0;

  logic        prev_clk = 0;
  logic        prev_strobe = 0;
  logic [11:0] prev_r = 0, prev_g = 0, prev_b = 0;

  function automatic void fail(input string text);
    errors++;
    $error("light source: %s", text);
  endfunction

  task automatic expect_strobe(input logic [11:0] r, input logic [11:0] g, input logic [11:0] b,
                               input bit known, input longint frame_end, input int record);
    strobe_t s;
    s.r = r;
    s.g = g;
    s.b = b;
    s.known = known;
    s.frame_end = frame_end;
    s.record = record;
    expected.push_back(s);
  endtask

  function automatic int pending();
    return expected.size();
  endfunction

  // a reset drops the strobes of any solve that it cut short
  task automatic forget_expected();
    expected.delete();
    overdue_reported = 0;
  endtask

  always @(posedge clk_core) begin
    cycle++;
    core_rise = $realtime;
    in_reset <= !rst_n;
  end

  always @(posedge scan_mode)
    after_shift = 1;

  always @(negedge rst_n) begin
    after_shift = 0;
    reset_strobe_pending = 1;
    reset_strobe_launched = 0;
    edges = 0;
    run_length = 0;
    last_captured_strobe = 0;
  end

  always @(posedge rst_n)
    release_cycle = cycle;

  always @(posedge ls_clk) begin
    if (!rst_n)
      fail("ls_clk rose while rst_n is low");
    if (scan_mode)
      fail("ls_clk rose while scan_mode is high");
  end

  always @(posedge scan_clk or negedge scan_clk) begin
    if (scan_mode && ls_clk)
      fail("ls_clk high while scan_mode is high");
  end

  // sampled at the falling core edge, where every output has settled
  always @(negedge clk_core) begin
    if (scan_mode) begin
      if (ls_clk !== 1'b0)
        fail("ls_clk not low while scan_mode is high");
    end else if (in_reset || !rst_n || after_shift) begin
      if (in_reset && ls_clk !== 1'b0)
        fail("ls_clk not low during rst_n");
      edges = 0;
      run_length = 0;
      last_captured_strobe = 0;
    end else begin
      if (ls_clk !== 1'b0 && ls_clk !== 1'b1)
        fail("ls_clk unknown");
      if (!prev_strobe && ls_strobe) begin
        launch_r = ls_code_r;
        launch_g = ls_code_g;
        launch_b = ls_code_b;
        launch_time = core_rise;
        launches++;
        if (reset_strobe_pending && !reset_strobe_launched) begin
          reset_strobe_launched = 1;
          reset_strobe_launch = cycle;
          if (cycle - release_cycle != longint'(RESET_STROBE_EDGE))
            fail($sformatf("reset strobe launched at core edge %0d after rst_n rose, expected %0d",
                           cycle - release_cycle, RESET_STROBE_EDGE));
        end
      end

      if (!prev_clk && ls_clk) begin
        edges++;
        if (edges == 1) begin
          if ({prev_strobe, prev_r, prev_g, prev_b} !== {1'b0, FULL, FULL, FULL})
            fail($sformatf("first ls_clk edge after reset carries strobe %0d codes %0d %0d %0d",
                           prev_strobe, prev_r, prev_g, prev_b));
          if (cycle - release_cycle != longint'(FIRST_RISE_EDGE))
            fail($sformatf("first ls_clk rising edge at core edge %0d after rst_n rose, expected %0d",
                           cycle - release_cycle, FIRST_RISE_EDGE));
        end else if (cycle - last_rise != 4) begin
          fail($sformatf("ls_clk rising edges %0d core cycles apart", cycle - last_rise));
        end
        last_rise = cycle;

        if (prev_strobe) begin
          if (last_captured_strobe)
            fail("ls_strobe high for more than one ls_clk period");
          if (reset_strobe_pending && edges != RESET_CAPTURE_RISE)
            fail($sformatf("reset strobe captured by ls_clk rising edge %0d after reset, expected %0d",
                           edges, RESET_CAPTURE_RISE));
          captured_strobe(prev_r, prev_g, prev_b);
        end
        last_captured_strobe = prev_strobe;

        if (reset_strobe_pending && edges >= RESET_CAPTURE_RISE) begin
          fail($sformatf("no strobe with the reset codes by ls_clk rising edge %0d after reset", edges));
          reset_strobe_pending = 0;
        end
      end else if (edges > 0 && {ls_strobe, ls_code_r, ls_code_g, ls_code_b}
                                !== {prev_strobe, prev_r, prev_g, prev_b}) begin
        fail("light-source outputs changed away from an ls_clk rising edge");
      end

      if (expected.size() > 0 && !overdue_reported
          && cycle - expected[0].frame_end > 4 * longint'(solve_quarter_limit)) begin
        fail($sformatf("no strobe for record %0d within %0d quarter cycles of its frame end",
                       expected[0].record, solve_quarter_limit));
        overdue_reported = 1;
      end

      // 50% duty at the quarter rate once running
      if (edges > 0) begin
        if (ls_clk != prev_clk) begin
          if (!(ls_clk && edges == 1 && run_length == 0) && run_length != 2)
            fail($sformatf("ls_clk level held %0d core cycles", run_length));
          run_length = 1;
        end else begin
          run_length++;
          if (run_length > 2)
            fail($sformatf("ls_clk level held %0d core cycles", run_length));
        end
      end
    end

    prev_clk = ls_clk;
    prev_strobe = ls_strobe;
    prev_r = ls_code_r;
    prev_g = ls_code_g;
    prev_b = ls_code_b;
  end

  task automatic captured_strobe(input logic [11:0] r, input logic [11:0] g, input logic [11:0] b);
    strobe_t s;
    int quarters;

    if (reset_strobe_pending) begin
      reset_strobe_pending = 0;
      if ({r, g, b} !== {FULL, FULL, FULL})
        fail($sformatf("first strobe after reset carries codes %0d %0d %0d, expected 4095", r, g, b));
      return;
    end

    strobes_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected strobe with codes %0d %0d %0d", r, g, b));
      return;
    end
    s = expected.pop_front();
    if (s.known && {r, g, b} !== {s.r, s.g, s.b})
      fail($sformatf("strobe of record %0d carries codes %0d %0d %0d, expected %0d %0d %0d",
                     s.record, r, g, b, s.r, s.g, s.b));
    quarters = int'((cycle - s.frame_end + 3) / 4);
    if (quarters > solve_quarter_limit) begin
      if (overdue_reported)
        $display("light source: strobe of record %0d captured %0d quarter cycles after its frame end",
                 s.record, quarters);
      else
        fail($sformatf("strobe of record %0d captured %0d quarter cycles after its frame end, limit %0d",
                       s.record, quarters, solve_quarter_limit));
    end
    overdue_reported = 0;
    solve_quarter_count++;
    if (quarters > solve_quarter_max)
      solve_quarter_max = quarters;
  endtask

endmodule

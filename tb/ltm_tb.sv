`timescale 1ns / 1ps

module ltm_tb;

  localparam int LATENCY = 16;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_RECORDS = 64;
  localparam int RECORD_WORDS = 16;

  // 45 core cycles are 40.005 ns, the shortest legal pulse of either reset
  localparam int RESET_CYCLES = 45;

  // first core edge after rst_n rises, counting from 1, at which a sampled
  // pix_in_sof opens the input, once the histogram clear has ended
  localparam int OPEN_EDGE = 267;

  // shortest supported blanking, VBLANK_MIN, in quarter cycles, and the
  // streaming frame that outlasts it
  localparam int VBLANK_MIN_QUARTERS = 6144;
  localparam int STREAM_PIXELS = 26000;

  // settling time after a reset before registers are checked
  localparam int OPEN_CYCLES = 520;

  // age limit of the status registers, 12 pclk cycles
  localparam realtime STATUS_AGE = 120.0;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SIZE  = 12'h008;
  localparam logic [11:0] ADDR_ZONE_SIZE   = 12'h00c;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h044;
  localparam logic [11:0] ADDR_LS_CODE_RG  = 12'h048;
  localparam logic [11:0] ADDR_LS_CODE_B   = 12'h04c;
  localparam logic [11:0] ADDR_WHITE_LEVEL = 12'h050;

  localparam int RW_COUNT = 9;
  localparam logic [11:0] RW_ADDR [RW_COUNT] = '{
    12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024
  };
  localparam logic [31:0] RW_MASK [RW_COUNT] = '{
    32'h0000_0003, 32'h0fff_0fff, 32'h00ff_01ff, 32'hffff_ffff, 32'h000f_ffff,
    32'h0fff_0fff, 32'h00ff_ffff, 32'hffff_0fff, 32'h0007_3fff
  };

  localparam int RO_COUNT = 6;
  localparam logic [11:0] RO_ADDR [RO_COUNT] = '{
    12'h000, 12'h040, 12'h044, 12'h048, 12'h04c, 12'h050
  };

  localparam logic [31:0] ID_VALUE = 32'h4c54_4d01;
  localparam logic [31:0] STICKY = 32'h0000_0700;
  localparam logic [31:0] FRAME_SKIPPED = 32'h0000_0100;
  localparam logic [31:0] CURVE_LATE = 32'h0000_0200;
  localparam logic [31:0] FRAME_BROKEN = 32'h0000_0400;
  localparam logic [31:0] INPUT_OPEN = 32'h0000_0004;

  // probe geometry: a two-line frame of short lines ends, broken, only
  // when the core runs with this FRAME_SIZE
  localparam logic [31:0] PROBE_FRAME_SIZE = (32'd2 << 16) | 32'd16;

  // clocks

  real core_period = 0.889;
  bit core_run = 1;
  bit pclk_run = 1;
  bit scan_run = 0;
  logic clk_core = 0;
  logic pclk = 0;
  logic scan_clk = 0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    // verilator lint_off ZERODLY
    forever begin
      #((period_ps - high_ps) / 1000.0);
      if (core_run)
        clk_core = 1;
      #(high_ps / 1000.0);
      clk_core = 0;
    end
    // verilator lint_on ZERODLY
  end

  initial begin
    #1.7;
    forever begin
      #5.0;
      if (pclk_run)
        pclk = 1;
      #5.0;
      pclk = 0;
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

  // requester clock, pclk or scan_clk, switched only while both are low.
  // It is copied in a process and not assigned, because a net starts from a
  // random value in the gate-level runs and would give the requester a
  // falling edge at time 0.
  bit apb_on_scan = 0;
  logic apb_clk = 0;

  initial begin
    forever begin
      @(pclk or scan_clk or apb_on_scan);
      apb_clk = apb_on_scan ? scan_clk : pclk;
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
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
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
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  apb_requester apb (
    .pclk    (apb_clk),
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

  light_source_monitor ls (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_clk  (scan_clk),
    .ls_clk    (ls_clk),
    .ls_strobe (ls_strobe),
    .ls_code_r (ls_code_r),
    .ls_code_g (ls_code_g),
    .ls_code_b (ls_code_b)
  );

  // run state

  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  bit reset_at_edge = 1;

  int zone_cols = 0;
  logic [31:0] shadow [RW_COUNT];

  bit input_open = 0;
  longint open_allowed = 0;
  bit unity = 1;
  bit first_output_pending = 1;
  longint reset_fall = 0;

  function automatic void fail(input string text);
    errors++;
    $error("%s", text);
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    reset_at_edge <= !rst_n;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // expected output pixels

  typedef struct {
    longint      due;
    logic [39:0] word;
    bit          colors;
    int          record;
  } expected_t;

  expected_t expected_out[$];

  int outputs = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  longint record_first_out [MAX_RECORDS];
  longint record_last_out [MAX_RECORDS];
  int record_outputs [MAX_RECORDS];

  function automatic logic [39:0] unity_word(input bit sof, input bit eol, input logic [11:0] r,
                                             input logic [11:0] g, input logic [11:0] b);
    return {1'b1, 1'b1, sof, eol, r, g, b};
  endfunction

  task automatic expect_output(input logic [39:0] word, input bit colors, input int record);
    expected_t e;
    e.due = cycle + 1 + longint'(LATENCY);
    e.word = word;
    e.colors = colors;
    e.record = record;
    expected_out.push_back(e);
  endtask

  // sampled at the falling core edge, half a cycle after the outputs change
  always @(negedge clk_core) begin
    expected_t e;
    int latency;

    while (expected_out.size() > 0 && expected_out[0].due + 4 < cycle) begin
      e = expected_out.pop_front();
      fail($sformatf("output pixel due at cycle %0d (%010x) never appeared", e.due, e.word));
    end

    if (pix_out_valid === 1'b1) begin
      if (reset_at_edge)
        fail($sformatf("pix_out_valid high during rst_n, %0d core edges after it fell",
                       cycle - reset_fall));
      if (expected_out.size() == 0 || expected_out[0].due - longint'(LATENCY) >= cycle) begin
        fail($sformatf("unexpected output pixel sof %0d eol %0d rgb %0d %0d %0d",
                       pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b));
      end else begin
        e = expected_out.pop_front();
        latency = int'(cycle - e.due) + LATENCY;
        if (latency != LATENCY)
          fail($sformatf("output pixel after %0d core cycles, expected %0d", latency, LATENCY));
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (pix_out_sof !== e.word[37] || pix_out_eol !== e.word[36])
          fail($sformatf("output flags sof %0d eol %0d, expected %0d %0d (record %0d)",
                         pix_out_sof, pix_out_eol, e.word[37], e.word[36], e.record));
        if (e.colors && {pix_out_r, pix_out_g, pix_out_b} !== e.word[35:0])
          fail($sformatf("output rgb %0d %0d %0d, expected %0d %0d %0d (record %0d, cycle %0d)",
                         pix_out_r, pix_out_g, pix_out_b, e.word[35:24], e.word[23:12],
                         e.word[11:0], e.record, cycle));
        if (first_output_pending) begin
          first_output_pending = 0;
          if (!ls.reset_strobe_launched || ls.reset_strobe_launch > e.due - longint'(LATENCY))
            fail("pixel accepted before the strobe with the reset codes");
        end
        outputs++;
        if (e.record >= 0 && e.record < MAX_RECORDS) begin
          if (record_outputs[e.record] == 0)
            record_first_out[e.record] = cycle;
          record_last_out[e.record] = cycle;
          record_outputs[e.record]++;
        end
      end
    end else if (pix_out_valid !== 1'b0) begin
      fail("pix_out_valid unknown");
    end else if ({pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b} !== 38'd0) begin
      fail($sformatf("pixel outputs sof %0d eol %0d rgb %0d %0d %0d without pix_out_valid",
                     pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b));
    end
  end

  // pixel input

  task automatic drive_idle();
    @(negedge clk_core);
    pix_in_valid = 0;
    pix_in_sof = 1'($urandom);
    pix_in_eol = 1'($urandom);
    pix_in_r = 12'($urandom);
    pix_in_g = 12'($urandom);
    pix_in_b = 12'($urandom);
  endtask

  task automatic drive_pixel(input bit sof, input bit eol, input logic [11:0] r,
                             input logic [11:0] g, input logic [11:0] b);
    @(negedge clk_core);
    pix_in_valid = 1;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_r = r;
    pix_in_g = g;
    pix_in_b = b;
  endtask

  // whether a pixel driven now is accepted. Every reset of the bench releases
  // presetn no later than rst_n, so the configuration is in place before the
  // histogram clear ends and the opening edge is exact.
  function automatic bit accepted(input bit sof);
    longint sample;
    sample = cycle + 1;
    if (!rst_n)
      return 0;
    if (input_open)
      return 1;
    if (!sof || sample < open_allowed)
      return 0;
    input_open = 1;
    return 1;
  endfunction

  // colors of the bench's own pixels are known only before the first solve
  // after rst_n
  task automatic own_pixel(input bit sof, input bit eol, input logic [11:0] r,
                           input logic [11:0] g, input logic [11:0] b, input int record = -1);
    bit take;
    @(negedge clk_core);
    take = accepted(sof);
    pix_in_valid = 1;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_r = r;
    pix_in_g = g;
    pix_in_b = b;
    if (take)
      expect_output(unity_word(sof, eol, r, g, b), unity, record);
  endtask

  task automatic own_idle(input int count);
    repeat (count) drive_idle();
  endtask

  // pix_in_sof in every cycle up to the edge before the opening edge, so the
  // next pixel sent is sampled at the opening edge
  task automatic sof_while_closed();
    if (cycle + 2 > open_allowed)
      fail("sof_while_closed called after the opening edge");
    while (cycle + 2 < open_allowed)
      own_pixel(1, 1'($urandom), 12'($urandom), 12'($urandom), 12'($urandom));
  endtask

  // random pixels, flags and gaps, which never make a complete frame
  task automatic random_traffic(input int count, input int sof_per_mille = 2, input bit allow_sof = 1);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(3) == 0) begin
        drive_idle();
      end else begin
        own_pixel(allow_sof && $urandom_range(999) < sof_per_mille, $urandom_range(15) == 0,
                  12'($urandom), 12'($urandom), 12'($urandom));
      end
    end
    drive_idle();
  endtask

  // resets

  task automatic on_core_reset();
    reset_fall = cycle;
    while (expected_out.size() > 0 && expected_out[$].due > cycle)
      void'(expected_out.pop_back());
    input_open = 0;
    unity = 1;
    ls.forget_expected();
  endtask

  task automatic on_core_release();
    open_allowed = cycle + longint'(OPEN_EDGE);
    first_output_pending = 1;
  endtask

  task automatic reset_shadow();
    for (int k = 0; k < RW_COUNT; k++)
      shadow[k] = default_value(k);
  endtask

  // asserted and released at a falling core edge
  task automatic reset_pulse(input bit core, input bit regs, input int length = RESET_CYCLES,
                             input bit sof_after = 0);
    @(negedge clk_core);
    if (core) begin
      rst_n = 0;
      on_core_reset();
    end
    if (regs)
      presetn = 0;
    wait_cycles(length - 1);
    @(negedge clk_core);
    if (core) begin
      rst_n = 1;
      on_core_release();
    end
    if (regs) begin
      presetn = 1;
      reset_shadow();
    end
    if (sof_after) begin
      pix_in_valid = 1;
      pix_in_sof = 1;
      pix_in_eol = 0;
      pix_in_r = 12'($urandom);
      pix_in_g = 12'($urandom);
      pix_in_b = 12'($urandom);
      drive_idle();
    end
  endtask

  // presetn aligned to pclk, for the given number of pclk cycles
  task automatic preset_pulse(input int length = 4);
    @(posedge pclk);
    #1;
    presetn = 0;
    repeat (length) @(posedge pclk);
    #1;
    presetn = 1;
    reset_shadow();
    apb.mark_aligned();
  endtask

  // the reset synchronizers need a falling edge to assert
  task automatic power_up();
    #0.1;
    rst_n = 0;
    presetn = 0;
    on_core_reset();
    wait_cycles(RESET_CYCLES);
    @(negedge clk_core);
    rst_n = 1;
    presetn = 1;
    on_core_release();
    wait_cycles(OPEN_CYCLES);
    learn_zone_cols();
    reset_shadow();
  endtask

  // registers

  function automatic logic [31:0] default_value(input int k);
    int zone_w;
    int zone_h;
    zone_w = 3840 / zone_cols;
    zone_h = 135;
    case (k)
      0: return 32'h0000_0003;
      1: return 32'h0870_0f00;
      2: return (32'(zone_h) << 16) | 32'(zone_w);
      3: return (32'(65536 / zone_h) << 16) | 32'(65536 / zone_w);
      4: return 32'((1 << 24) / (zone_w * zone_h));
      5: return 32'h0100_0e00;
      6: return 32'h0000_2066;
      7: return 32'h0240_0400;
      default: return 32'h0002_2000;
    endcase
  endfunction

  // the reset value of ZONE_W gives the parameter
  task automatic learn_zone_cols();
    logic [31:0] data;
    int zone_w;
    apb.read(ADDR_ZONE_SIZE, data);
    zone_w = int'(data[8:0]);
    if (zone_w == 0 || 3840 % zone_w != 0 || !(3840 / zone_w inside {24, 30, 32}) || data[23:16] != 135) begin
      fail($sformatf("ZONE_SIZE reset value 0x%08x fits no ZONE_COLS of 24, 30 or 32", data));
      zone_cols = 32;
    end else begin
      zone_cols = 3840 / zone_w;
    end
  endtask

  task automatic write_register(input int k, input logic [31:0] value);
    apb.write(RW_ADDR[k], value);
    shadow[k] = value & RW_MASK[k];
  endtask

  task automatic check_registers(input string what);
    for (int k = 0; k < RW_COUNT; k++)
      apb.read_check(RW_ADDR[k], shadow[k], 32'hffff_ffff, what);
  endtask

  // status registers at their reset values, read once they are 12 pclk
  // cycles old at most
  task automatic check_status_reset(input string what, input logic [31:0] status = 0,
                                    input logic [31:0] mask = 32'hffff_ffff);
    apb.read_check(ADDR_STATUS, status, mask, what);
    check_results(what, 16'd0, 32'h0fff_0fff, 32'h1000_0fff, 32'h0000_0fff);
  endtask

  task automatic check_results(input string what, input logic [15:0] count, input logic [31:0] code_rg,
                               input logic [31:0] code_b, input logic [31:0] white);
    apb.read_check(ADDR_FRAME_COUNT, 32'(count), 32'hffff_ffff, what);
    apb.read_check(ADDR_LS_CODE_RG, code_rg, 32'hffff_ffff, what);
    apb.read_check(ADDR_LS_CODE_B, code_b, 32'hffff_ffff, what);
    apb.read_check(ADDR_WHITE_LEVEL, white, 32'hffff_ffff, what);
  endtask

  task automatic read_results(output logic [31:0] count, output logic [31:0] code_rg,
                              output logic [31:0] code_b, output logic [31:0] white);
    apb.read(ADDR_FRAME_COUNT, count);
    apb.read(ADDR_LS_CODE_RG, code_rg);
    apb.read(ADDR_LS_CODE_B, code_b);
    apb.read(ADDR_WHITE_LEVEL, white);
  endtask

  // test cases from the reference model

  string case_dir = "tests/cases";
  string case_name = "";
  logic [31:0] case_info [0:7];
  logic [53:0] case_stim [0:MAX_PIXELS-1];
  logic [39:0] case_expect [0:MAX_PIXELS-1];
  logic [31:0] case_frames [0:RECORD_WORDS*MAX_RECORDS-1];
  int case_records = 0;
  int record_first_line [MAX_RECORDS];
  longint record_end [MAX_RECORDS];
  int strobes_before [MAX_RECORDS];

  task automatic load_case(input string name);
    string folder;
    int line;
    int strobes;

    folder = {case_dir, "/", name};
    case_name = name;
    for (int i = 0; i < 8; i++)
      case_info[i] = 0;
    $readmemh({folder, "/info.hex"}, case_info);
    if (case_info[0] != 1) begin
      fail($sformatf("case %s: no readable info.hex of format 1", name));
      $finish;
    end
    if (case_info[1] != 32'(zone_cols))
      fail($sformatf("case %s was made for ZONE_COLS = %0d, the design has %0d",
                     name, case_info[1], zone_cols));
    if (case_info[2] > MAX_PIXELS || case_info[3] > MAX_RECORDS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      $finish;
    end
    $readmemh({folder, "/stim.hex"}, case_stim);
    $readmemh({folder, "/expect.hex"}, case_expect);
    $readmemh({folder, "/frames.hex"}, case_frames);
    case_records = int'(case_info[3]);

    line = 0;
    strobes = 0;
    for (int n = 0; n < case_records; n++) begin
      record_first_line[n] = line;
      line += int'(record_word(n, 9));
      if (case_frames[RECORD_WORDS * n + 10][4])
        strobes++;
      strobes_before[n] = strobes;
    end
    if (line != int'(case_info[2]))
      fail($sformatf("case %s: records hold %0d pixels, header says %0d", name, line, case_info[2]));
    if (strobes != int'(case_info[6]))
      fail($sformatf("case %s: records send %0d strobes, header says %0d", name, strobes, case_info[6]));
  endtask

  function automatic logic [31:0] record_word(input int n, input int word);
    return case_frames[RECORD_WORDS * n + word];
  endfunction

  typedef struct {
    int     record;
    longint due;
  } check_t;

  int config_jobs[$];
  check_t check_jobs[$];
  bit driver_done = 0;
  int case_strobe_base = 0;

  // replay options
  bit opt_write_first = 1;
  bit opt_checks = 1;
  int opt_gap_cap = 0;

  task automatic drive_case(input int last_record);
    int line;
    int gap;
    int lines_left;
    bit strobe_due;
    logic [53:0] word;
    logic [39:0] want;
    logic [31:0] flags;

    line = 0;
    for (int n = 0; n <= last_record; n++) begin
      flags = record_word(n, 10);
      config_jobs.push_back(n);
      strobe_due = flags[4];
      lines_left = int'(case_frames[RECORD_WORDS * n + 1][27:16]);
      for (int i = 0; i < int'(record_word(n, 9)); i++) begin
        word = case_stim[line];
        want = case_expect[line];
        gap = int'(word[53:38]);
        if (i == 0 && opt_gap_cap > 0 && gap > opt_gap_cap)
          gap = opt_gap_cap;
        repeat (gap) drive_idle();
        drive_pixel(word[37], word[36], word[35:24], word[23:12], word[11:0]);
        if (want[39]) begin
          expect_output(want, want[38], n);
          input_open = 1;
        end
        line++;

        // the solve of a complete frame starts at its last eol
        if (word[36])
          lines_left--;
        if (strobe_due && lines_left == 0) begin
          expect_record_strobe(n, cycle + 1);
          strobe_due = 0;
        end
      end
      record_end[n] = cycle + 1;
      if (flags[3:2] == 2'd0)
        unity = 0;
      if (strobe_due)
        expect_record_strobe(n, record_end[n]);
      if (flags[1] && opt_checks) begin
        check_t c;
        c.record = n;
        c.due = record_end[n] + longint'(case_info[5]);
        check_jobs.push_back(c);
      end
    end
    drive_idle();
    driver_done = 1;
  endtask

  task automatic configure_record(input int n);
    logic [31:0] value;
    if (case_frames[RECORD_WORDS * n + 10][0]) begin
      preset_pulse(8);
      return;
    end
    for (int k = 0; k < RW_COUNT; k++) begin
      value = record_word(n, k);
      if ((n == 0 && opt_write_first) || value != shadow[k])
        write_register(k, value);
    end
  endtask

  task automatic check_record(input check_t c);
    string what;
    logic [31:0] status;
    int seen;
    what = $sformatf(" after record %0d of case %s", c.record, case_name);
    status = record_word(c.record, 11);
    apb.read_check(ADDR_STATUS, {16'd0, status[15:0]}, {16'd0, status[31:16]}, what);
    apb.read_check(ADDR_FRAME_COUNT, record_word(c.record, 12), 32'hffff_ffff, what);
    apb.read_check(ADDR_LS_CODE_RG, record_word(c.record, 13), 32'hffff_ffff, what);
    apb.read_check(ADDR_LS_CODE_B, record_word(c.record, 14), 32'hffff_ffff, what);
    apb.read_check(ADDR_WHITE_LEVEL, record_word(c.record, 15), 32'hffff_ffff, what);
    seen = ls.strobes_seen - case_strobe_base;
    if (seen != strobes_before[c.record])
      fail($sformatf("%0d strobes seen%s, expected %0d", seen, what, strobes_before[c.record]));
    apb.write(ADDR_STATUS, STICKY);
  endtask

  task automatic case_registers();
    forever begin
      if (config_jobs.size() > 0) begin
        configure_record(config_jobs.pop_front());
      end else if (check_jobs.size() > 0 && cycle >= check_jobs[0].due) begin
        check_record(check_jobs.pop_front());
      end else if (driver_done && check_jobs.size() == 0) begin
        break;
      end else begin
        @(posedge pclk);
      end
    end
  endtask

  // replays records 0 to last_record of the loaded case; the register
  // thread runs beside the stimulus, as checks fall inside later records
  task automatic replay_case(input int last_record = -1, input bit write_first = 1,
                             input bit checks = 1, input int gap_cap = 0);
    if (last_record < 0)
      last_record = case_records - 1;
    opt_write_first = write_first;
    opt_checks = checks;
    opt_gap_cap = gap_cap;
    driver_done = 0;
    config_jobs.delete();
    check_jobs.delete();
    case_strobe_base = ls.strobes_seen;
    for (int n = 0; n < MAX_RECORDS; n++)
      record_outputs[n] = 0;
    fork
      drive_case(last_record);
      case_registers();
    join
    wait_cycles(LATENCY + 8);
  endtask

  // lines of a case record sent back to back as the bench's own traffic.
  // The case codes hold for its strobe only when no solve came between
  // rst_n and this frame, so with from_reset = 0 the caller expects the strobe.
  task automatic own_lines(input int record, input int first_row, input int rows,
                           input bit from_reset = 1);
    int row;
    int line;
    int last;
    logic [53:0] word;
    row = 0;
    line = record_first_line[record];
    last = line + int'(record_word(record, 9));
    while (line < last && row < first_row + rows) begin
      word = case_stim[line];
      if (row >= first_row)
        own_pixel(word[37] && first_row == 0, word[36], word[35:24], word[23:12], word[11:0], record);
      if (word[36])
        row++;
      line++;
    end
    drive_idle();
    if (first_row == 0 && line == last && case_frames[RECORD_WORDS*record + 10][4]) begin
      unity = 0;
      if (from_reset)
        expect_record_strobe(record, cycle);
    end
  endtask

  task automatic expect_record_strobe(input int n, input longint frame_end);
    ls.expect_strobe(case_frames[RECORD_WORDS*n + 13][11:0], case_frames[RECORD_WORDS*n + 13][27:16],
                     case_frames[RECORD_WORDS*n + 14][11:0], 1, frame_end, n);
  endtask

  // solver steps 2 to 4 for the frame in a case record, starting from the
  // codes that the registers show before it. The white level is the case's,
  // because it depends on the histogram alone.
  task automatic solve_record(input int n, input logic [31:0] code_rg, input logic [31:0] code_b,
                              output logic [31:0] next_rg, output logic [31:0] next_b);
    logic [11:0] peak [3];
    logic [11:0] white;
    logic [11:0] target [3];
    logic [53:0] word;
    int width;
    int height;
    int x;
    int y;

    width = int'(record_word(n, 1)[11:0]);
    height = int'(record_word(n, 1)[27:16]);
    white = record_word(n, 15)[11:0];
    peak = '{12'd0, 12'd0, 12'd0};
    x = 0;
    y = 0;
    for (int line = record_first_line[n]; line < record_first_line[n] + int'(record_word(n, 9)) && y < height;
         line++) begin
      word = case_stim[line];
      if (x < width)
        for (int c = 0; c < 3; c++)
          if (word[24 - 12*c +: 12] > peak[c])
            peak[c] = word[24 - 12*c +: 12];
      if (word[36]) begin
        x = 0;
        y++;
      end else begin
        x++;
      end
    end

    for (int c = 0; c < 3; c++) begin
      target[c] = peak[c] < white ? peak[c] : white;
      if (target[c] < record_word(n, 5)[27:16])
        target[c] = record_word(n, 5)[27:16];
    end
    slew_codes(code_rg, code_b, target, record_word(n, 8), next_rg, next_b);
  endtask

  // solver steps 3 and 4 from the codes before a solve, its targets and the
  // GAIN register
  task automatic slew_codes(input logic [31:0] code_rg, input logic [31:0] code_b,
                            input logic [11:0] target [3], input logic [31:0] gain_word,
                            output logic [31:0] next_rg, output logic [31:0] next_b);
    logic [11:0] code [3];
    logic signed [12:0] step;
    int largest;
    int gain;

    code = '{code_rg[11:0], code_rg[27:16], code_b[11:0]};
    largest = 1;
    for (int c = 0; c < 3; c++) begin
      step = $signed({1'b0, target[c]}) - $signed({1'b0, code[c]});
      step = step >>> gain_word[18:16];
      if (step == 13'sd0 && target[c] > code[c])
        step = 13'sd1;
      code[c] = code[c] + 12'(step);
      if (int'(code[c]) > largest)
        largest = int'(code[c]);
    end
    gain = 16773120 / largest;
    if (gain > int'(gain_word[13:0]))
      gain = int'(gain_word[13:0]);
    next_rg = {4'd0, code[1], 4'd0, code[0]};
    next_b = {2'd0, 14'(gain), 4'd0, code[2]};
  endtask

  // waits for the core to show every pixel sent so far
  task automatic drain();
    int limit;
    limit = 0;
    while (expected_out.size() > 0 && limit < 1000) begin
      @(negedge clk_core);
      limit++;
    end
  endtask

  // frame size in the core against the registers
  task automatic probe_frame_size(input bit expect_probe, input string what);
    logic [31:0] status;
    for (int line = 0; line < 2; line++)
      for (int x = 0; x < 8; x++)
        own_pixel(line == 0 && x == 0, x == 7, 12'($urandom), 12'($urandom), 12'($urandom));
    drive_idle();
    wait_pclk(25);
    apb.read(ADDR_STATUS, status);
    if (((status & FRAME_BROKEN) != 0) != expect_probe)
      fail($sformatf("%s: core frame size %s the registers (STATUS 0x%08x)", what,
                     expect_probe ? "lags" : "differs from", status));
    if ((status & INPUT_OPEN) == 0)
      fail($sformatf("%s: INPUT_OPEN clear after an accepted pix_in_sof", what));
    check_results(what, 16'd0, 32'h0fff_0fff, 32'h1000_0fff, 32'h0000_0fff);
  endtask

  // tests

  task automatic test_workload();
    real pixels_per_cycle;
    longint active;
    load_case("workload");
    replay_case();
    wait_cycles(2000);
    active = 0;
    for (int n = 0; n < case_records; n++)
      if (record_outputs[n] > 0)
        active += record_last_out[n] - record_first_out[n] + 1;
    pixels_per_cycle = active > 0 ? real'(outputs) / real'(active) : 0.0;
    if (outputs != int'(case_info[4]))
      fail($sformatf("%0d output pixels, case expects %0d", outputs, case_info[4]));
    if (ls.solve_quarter_count != int'(case_info[6]))
      fail($sformatf("%0d solves timed, case has %0d strobes", ls.solve_quarter_count, case_info[6]));
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE solve_quarter_cycles %0d", ls.solve_quarter_max);
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d core cycles", latency_min, latency_max));
  endtask

  // every strobe and every checked record carries the codes of the case
  task automatic test_slew_rise();
    load_case("slew_rise");
    replay_case();
    if (outputs != int'(case_info[4]))
      fail($sformatf("%0d output pixels, case expects %0d", outputs, case_info[4]));
  endtask

  // pixels in every cycle of the blanking after a complete frame, then the
  // next frame. The solve must still end within VBLANK_MIN, so that frame is
  // counted and shown with the new curves.
  task automatic test_blank_pixels();
    load_case("blank_pixels");
    ls.solve_quarter_limit = VBLANK_MIN_QUARTERS;
    replay_case();
    if (outputs != int'(case_info[4]))
      fail($sformatf("%0d output pixels, case expects %0d", outputs, case_info[4]));
  endtask

  task automatic test_frames();
    load_case("frames");
    replay_case();
    if (outputs != int'(case_info[4]))
      fail($sformatf("%0d output pixels, case expects %0d", outputs, case_info[4]));
    late_curves();
    one_pixel_lines();
  endtask

  // a skipped frame that streams back to back through the whole solve. A
  // curve write waits only for a pixel that reads its own macro, so the
  // solve must end and its strobe be captured while the stream runs, within
  // VBLANK_MIN of the frame end.
  task automatic late_curves();
    int width;
    string what;
    longint frame_end;
    longint captured;
    int quarters;
    logic [31:0] count;
    logic [31:0] code_rg;
    logic [31:0] code_b;
    logic [31:0] white;
    logic [31:0] next_rg;
    logic [31:0] next_b;

    note("curve writes against a streaming skipped frame");
    for (int k = 0; k < RW_COUNT; k++)
      write_register(k, record_word(0, k));
    apb.write(ADDR_STATUS, STICKY);
    wait_pclk(30);
    width = int'(shadow[1][11:0]);
    for (int pass = 0; pass < 2; pass++) begin
      what = $sformatf(" (curves written behind a streaming frame, pass %0d)", pass);
      read_results(count, code_rg, code_b, white);
      solve_record(0, code_rg, code_b, next_rg, next_b);
      own_lines(0, 0, 1000, 0);
      frame_end = cycle;
      ls.expect_strobe(next_rg[11:0], next_rg[27:16], next_b[11:0], 1, frame_end, 0);
      own_idle(20);
      captured = -1;
      for (int i = 0; i < STREAM_PIXELS; i++) begin
        own_pixel(i == 0, i % width == width - 1, 12'($urandom), 12'($urandom), 12'($urandom));
        if (captured < 0 && ls.pending() == 0)
          captured = cycle;
      end
      drive_idle();
      quarters = int'((captured - frame_end + 3) / 4);
      if (captured < 0)
        fail($sformatf("no strobe while the skipped frame streamed%s", what));
      else if (quarters > VBLANK_MIN_QUARTERS)
        fail($sformatf("strobe captured %0d quarter cycles after the frame end%s, expected at most %0d",
                       quarters, what, VBLANK_MIN_QUARTERS));
      for (int i = 0; i < 30000 && ls.pending() > 0; i++)
        drive_idle();
      wait_pclk(20);
      // CURVE_LATE is masked, since whether a write meets a read of its macro is open
      apb.read_check(ADDR_STATUS, FRAME_SKIPPED | INPUT_OPEN | 32'h1, (STICKY & ~CURVE_LATE) | 32'h7, what);
      check_results(what, 16'(count + 1), next_rg, next_b, record_word(0, 15));
      apb.write(ADDR_STATUS, STICKY);
    end
  endtask

  // with WIDTH = 1 two one-pixel lines make a complete frame, whose solve
  // gives undefined codes, and a two-pixel line breaks the next frame
  task automatic one_pixel_lines();
    logic [31:0] count;
    logic [31:0] count_after;
    logic [31:0] code_rg;
    logic [31:0] code_b;
    logic [31:0] white;
    note("frames of one-pixel lines");
    apb.read(ADDR_FRAME_COUNT, count);
    write_register(1, (32'd2 << 16) | 32'd1);
    own_idle(24576);
    own_pixel(1, 1, 12'd4000, 12'd100, 12'd7);
    own_pixel(0, 1, 12'd9, 12'd3000, 12'd2000);
    drive_idle();
    ls.expect_strobe(0, 0, 0, 0, cycle, -1);
    own_idle(24576);
    if (ls.pending() > 0)
      fail("no strobe after a complete frame of one-pixel lines");
    apb.read_check(ADDR_STATUS, INPUT_OPEN | 32'h1, STICKY | 32'h7, " (one-pixel lines, complete)");
    read_results(count_after, code_rg, code_b, white);
    if (count_after[15:0] != 16'(count + 1))
      fail($sformatf("FRAME_COUNT %0d after a complete frame of one-pixel lines, expected %0d",
                     count_after[15:0], 16'(count + 1)));
    own_pixel(1, 0, 12'd1, 12'd2, 12'd3);
    own_pixel(0, 1, 12'd4, 12'd5, 12'd6);
    own_pixel(0, 1, 12'd7, 12'd8, 12'd9);
    own_idle(2000);
    apb.read_check(ADDR_STATUS, FRAME_BROKEN | INPUT_OPEN | 32'h1, STICKY | 32'h7,
                   " (one-pixel lines, broken)");
    check_results(" (one-pixel lines, broken)", count_after[15:0], code_rg, code_b, white);
  endtask

  // With ZONE_W = 1 the zone row stays at 15 after the frame end, and each
  // two-pixel line reads zone columns 0 to 2 of rows 14 and 15. From the
  // cycle after the frame end the even-column banks read a new word of their
  // macro for rows 8 to 15 in every cycle, so the curves kept there cannot be
  // written until the stream stops, whatever the order of the writes. The
  // statistics of that frame are undefined, so MIN_LEVEL = 4095 makes every
  // target 4095 and its white level is not compared.
  localparam int LATE_HEIGHT = 32;
  localparam logic [31:0] LATE_GAIN_FIRST = 32'h0000_2000;
  localparam logic [31:0] LATE_GAIN = 32'h0001_2000;

  task automatic test_curve_late();
    string what;
    logic [11:0] pixel [3];
    logic [11:0] peak [3];
    logic [11:0] target [3];
    logic [11:0] white;
    logic [31:0] next_rg;
    logic [31:0] next_b;
    logic [31:0] late_rg;
    logic [31:0] late_b;
    int width;
    int largest;
    int quarters;
    longint frame_end;
    longint stream_end;
    longint captured;
    longint loaded;

    // legal frame, whose solve makes the curves valid
    width = 4 * zone_cols;
    write_register(1, (32'(LATE_HEIGHT) << 16) | 32'(width));
    write_register(2, (32'd2 << 16) | 32'd4);
    write_register(3, 32'h8000_4000);
    write_register(4, 32'h000f_ffff);
    write_register(5, 32'h0100_0bb8);
    write_register(6, 32'd1);
    write_register(8, LATE_GAIN_FIRST);
    wait_pclk(30);

    peak = '{12'd0, 12'd0, 12'd0};
    largest = 0;
    for (int y = 0; y < LATE_HEIGHT; y++)
      for (int x = 0; x < width; x++) begin
        for (int c = 0; c < 3; c++)
          pixel[c] = 12'($urandom_range(999));
        if (y == 3 && x == 5)
          pixel = '{12'd3000, 12'd2000, 12'd1200};
        for (int c = 0; c < 3; c++) begin
          if (pixel[c] > peak[c])
            peak[c] = pixel[c];
          if (int'(pixel[c]) > largest)
            largest = int'(pixel[c]);
        end
        own_pixel(x == 0 && y == 0, x == width - 1, pixel[0], pixel[1], pixel[2]);
      end
    frame_end = cycle + 1;
    drive_idle();
    unity = 0;

    // CLIP_COUNT = 1 puts the white level just above the largest pixel
    white = 12'((largest >> 4) * 16 + 16 > 4095 ? 4095 : (largest >> 4) * 16 + 16);
    for (int c = 0; c < 3; c++) begin
      target[c] = peak[c] < white ? peak[c] : white;
      if (target[c] < 12'd256)
        target[c] = 12'd256;
    end
    slew_codes(32'h0fff_0fff, 32'h1000_0fff, target, LATE_GAIN_FIRST, next_rg, next_b);
    ls.expect_strobe(next_rg[11:0], next_rg[27:16], next_b[11:0], 1, frame_end, -1);
    while (ls.pending() > 0 && cycle < frame_end + 4 * longint'(VBLANK_MIN_QUARTERS))
      drive_idle();
    wait_pclk(20);
    what = " (curve_late, legal frame)";
    apb.read_check(ADDR_STATUS, INPUT_OPEN | 32'h1, STICKY | 32'h7, what);
    check_results(what, 16'd1, next_rg, next_b, 32'(white));

    // ZONE_W = 1, held back by the stream
    write_register(1, (32'(LATE_HEIGHT) << 16) | 32'(zone_cols));
    write_register(2, (32'd2 << 16) | 32'd1);
    write_register(3, 32'h8000_ffff);
    write_register(5, 32'h0fff_0bb8);
    write_register(8, LATE_GAIN);
    apb.write(ADDR_STATUS, STICKY);
    wait_pclk(30);
    while (cycle + 1 < frame_end + 4 * longint'(VBLANK_MIN_QUARTERS))
      drive_idle();

    for (int y = 0; y < LATE_HEIGHT; y++)
      for (int x = 0; x < zone_cols; x++)
        own_pixel(x == 0 && y == 0, x == zone_cols - 1, 12'($urandom), 12'($urandom), 12'($urandom));
    frame_end = cycle + 1;
    slew_codes(next_rg, next_b, '{12'd4095, 12'd4095, 12'd4095}, LATE_GAIN, late_rg, late_b);
    ls.expect_strobe(late_rg[11:0], late_rg[27:16], late_b[11:0], 1, frame_end, -1);

    // A solve would have ended by VBLANK_MIN, so a write has waited by then
    // and STATUS shows it while the stream still runs.
    what = " (curve_late, two-pixel lines)";
    captured = -1;
    loaded = -1;
    stream_end = -1;
    fork
      begin
        for (int i = 0; i < STREAM_PIXELS; i++) begin
          own_pixel(0, i % 2 == 1, 12'($urandom), 12'($urandom), 12'($urandom));
          if (captured < 0 && ls.pending() == 0)
            captured = cycle;
        end
        stream_end = cycle + 1;
        drive_idle();
      end
      begin
        // 200 core cycles cover the status age of 12 pclk cycles
        while (cycle < frame_end + 4 * longint'(VBLANK_MIN_QUARTERS) + 200)
          @(posedge pclk);
        apb.read_check(ADDR_STATUS, CURVE_LATE | INPUT_OPEN | 32'h3, STICKY | 32'h7,
                       {what, " during the stream"});
        loaded = cycle;
      end
    join
    if (loaded >= stream_end)
      fail($sformatf("STATUS read during the stream completed %0d core cycles after it%s",
                     loaded - stream_end, what));

    if (captured >= 0) begin
      fail($sformatf("strobe captured %0d core cycles after the frame end, %0d before the stream ended%s",
                     captured - frame_end, stream_end - captured, what));
    end else begin
      while (ls.pending() > 0 && cycle < stream_end + 4 * longint'(VBLANK_MIN_QUARTERS))
        drive_idle();
      quarters = int'((cycle - stream_end + 3) / 4);
      if (ls.pending() > 0)
        fail($sformatf("no strobe within %0d quarter cycles of the stream end%s", VBLANK_MIN_QUARTERS, what));
      else
        note($sformatf("strobe captured %0d quarter cycles after the stream end", quarters));
    end
    wait_pclk(20);
    apb.read_check(ADDR_STATUS, CURVE_LATE | INPUT_OPEN | 32'h1, STICKY | 32'h7, what);
    apb.read_check(ADDR_FRAME_COUNT, 32'd2, 32'hffff_ffff, what);
    apb.read_check(ADDR_LS_CODE_RG, late_rg, 32'hffff_ffff, what);
    apb.read_check(ADDR_LS_CODE_B, late_b, 32'hffff_ffff, what);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] lane;
    logic [11:0] addr;
    logic [3:0] strb;
    int k;

    // reset values
    apb.read_check(ADDR_ID, ID_VALUE, 32'hffff_ffff, " (reset value)");
    check_registers(" (reset value)");
    check_status_reset(" (reset value)");

    // every bit and byte lane of the RW registers
    for (k = 0; k < RW_COUNT; k++) begin
      write_register(k, 32'hffff_ffff);
      apb.read_check(RW_ADDR[k], RW_MASK[k], 32'hffff_ffff, " (all ones)");
      write_register(k, 32'h0);
      apb.read_check(RW_ADDR[k], 32'h0, 32'hffff_ffff, " (all zeros)");
      for (int b = 0; b < 4; b++) begin
        lane = 32'hff << (8 * b);
        apb.write(RW_ADDR[k], 32'hffff_ffff, 4'(1 << b));
        apb.read_check(RW_ADDR[k], RW_MASK[k] & lane, 32'hffff_ffff, $sformatf(" (lane %0d set)", b));
        apb.write(RW_ADDR[k], 32'h0, 4'hf ^ 4'(1 << b));
        apb.read_check(RW_ADDR[k], RW_MASK[k] & lane, 32'hffff_ffff, $sformatf(" (lanes but %0d cleared)", b));
        apb.write(RW_ADDR[k], 32'h0, 4'(1 << b));
      end
      shadow[k] = 0;
    end

    // random values, strobes and low address bits
    for (int i = 0; i < 120; i++) begin
      k = $urandom_range(RW_COUNT - 1);
      value = $urandom;
      strb = 4'($urandom);
      addr = RW_ADDR[k] | 12'($urandom_range(3));
      apb.write(addr, value, strb);
      for (int b = 0; b < 4; b++)
        if (strb[b])
          shadow[k][8*b +: 8] = value[8*b +: 8] & RW_MASK[k][8*b +: 8];
      k = $urandom_range(RW_COUNT - 1);
      apb.read_check(RW_ADDR[k] | 12'($urandom_range(3)), shadow[k], 32'hffff_ffff, " (random)");
    end
    check_registers(" (random)");

    // writes to read-only registers are ignored without an error
    for (int i = 0; i < RO_COUNT; i++) begin
      apb.write(RO_ADDR[i], 32'hffff_ffff & ~STICKY);
      apb.write(RO_ADDR[i] | 12'h3, 32'h0, 4'hf);
    end
    apb.read_check(ADDR_ID, ID_VALUE, 32'hffff_ffff, " (after writes)");
    check_status_reset(" (after writes to read-only registers)");

    // unmapped addresses
    for (int a = 0; a < 64; a++) begin
      addr = 12'(a * 4) | 12'($urandom_range(3));
      if (!mapped(addr))
        check_unmapped(addr);
    end
    for (int i = 0; i < RW_COUNT + RO_COUNT; i++) begin
      addr = i < RW_COUNT ? RW_ADDR[i] : RO_ADDR[i - RW_COUNT];
      for (int bit_index = 6; bit_index < 12; bit_index++)
        if (!mapped(addr | 12'(1 << bit_index)))
          check_unmapped(addr | 12'(1 << bit_index));
    end
    for (int i = 0; i < 40; i++) begin
      addr = 12'($urandom_range(12'h055, 12'hfff));
      check_unmapped(addr);
    end
    check_registers(" (after unmapped writes)");
    apb.read_check(ADDR_ID, ID_VALUE, 32'hffff_ffff, " (after unmapped writes)");
    check_status_reset(" (after unmapped writes)");

    // defaults back, then sticky status bits from a broken and a skipped frame
    for (k = 0; k < RW_COUNT; k++)
      write_register(k, default_value(k));
    wait_pclk(20);
    own_pixel(1, 0, 12'd100, 12'd200, 12'd300);
    for (int i = 0; i < 6; i++)
      own_pixel(0, i == 5, 12'($urandom), 12'($urandom), 12'($urandom));
    own_idle(3);
    own_pixel(1, 0, 12'd5, 12'd6, 12'd7);
    own_idle(1);
    drain();
    wait_pclk(20);
    apb.read_check(ADDR_STATUS, FRAME_SKIPPED | FRAME_BROKEN | INPUT_OPEN,
                   STICKY | INPUT_OPEN | 32'h1, " (broken and skipped)");
    check_results(" (broken and skipped)", 16'd0, 32'h0fff_0fff, 32'h1000_0fff, 32'h0000_0fff);

    // clear one sticky bit at a time, through the right byte lane only
    apb.write(ADDR_STATUS, 32'h0);
    apb.write(ADDR_STATUS, STICKY | 32'h7, 4'b1101);
    apb.write(ADDR_STATUS, CURVE_LATE);
    apb.read_check(ADDR_STATUS, FRAME_SKIPPED | FRAME_BROKEN | INPUT_OPEN,
                   STICKY | INPUT_OPEN | 32'h1, " (no clear)");
    apb.write(ADDR_STATUS, FRAME_SKIPPED, 4'b0010);
    apb.read_check(ADDR_STATUS, FRAME_BROKEN | INPUT_OPEN, STICKY | INPUT_OPEN | 32'h1,
                   " (skipped cleared)");
    apb.write(ADDR_STATUS, FRAME_BROKEN | FRAME_SKIPPED);
    apb.read_check(ADDR_STATUS, INPUT_OPEN, STICKY | INPUT_OPEN | 32'h1, " (all cleared)");
    wait_pclk(20);
    apb.read_check(ADDR_STATUS, INPUT_OPEN, 32'hffff_fffd, " (stays clear)");
    check_registers(" (end)");

    // the second pass moves rst_n by half a pclk cycle
    for (int lead = 0; lead <= 6; lead += 6)
      for (int offset = -3; offset <= 15; offset++)
        clear_around_skip(offset, lead);
    check_registers(" (after the clear sweep)");
  endtask

  // FRAME_SKIPPED is cleared by a write that completes offset pclk cycles
  // after the pclk edge nearest the skipped pix_in_sof. The bit is set at
  // some pclk edge within 12 cycles after the event, which the ports do not
  // show, so it must read 1 after a clear that came before the event and 0
  // after one that came later than those 12 cycles. In between either value
  // is legal, and the sweep puts a clear on the edge of the set.
  task automatic clear_around_skip(input int offset, input int lead);
    realtime start;
    realtime skip_time;
    realtime clear_time;
    logic [31:0] status;
    string what;

    what = $sformatf(" (FRAME_SKIPPED cleared %0d pclk cycles after its event, lead %0d)", offset, lead);
    wait_cycles(lead);
    reset_pulse(1, 0);
    wait_cycles(OPEN_CYCLES);
    @(posedge pclk);
    start = $realtime;
    fork
      begin
        own_pixel(1, 0, 12'($urandom), 12'($urandom), 12'($urandom));
        own_pixel(0, 0, 12'($urandom), 12'($urandom), 12'($urandom));
        own_pixel(0, 1, 12'($urandom), 12'($urandom), 12'($urandom));
        while ($realtime < start + 78.0)
          drive_idle();
        own_pixel(1, 0, 12'($urandom), 12'($urandom), 12'($urandom));
        @(posedge clk_core);
        skip_time = $realtime;
        drive_idle();
      end
      begin
        repeat (4 + offset) @(posedge pclk);
        apb.write(ADDR_STATUS, FRAME_SKIPPED, 4'b0010);
        clear_time = $realtime - 1.0;
      end
    join
    // every trial lasts equally long, so only lead moves the event against
    // the status transfer, which restarts at rst_n
    while ($realtime < start + 260.0)
      @(posedge pclk);
    apb.read(ADDR_STATUS, status);
    if (clear_time < skip_time && status[8] !== 1'b1)
      fail($sformatf("STATUS 0x%08x%s: a clear before the event removed it", status, what));
    if (clear_time > skip_time + 120.0 && status[8] !== 1'b0)
      fail($sformatf("STATUS 0x%08x%s: the clear did not take", status, what));
    drain();
  endtask

  function automatic bit mapped(input logic [11:0] addr);
    return addr[11:2] <= 10'h009 || (addr[11:2] >= 10'h010 && addr[11:2] <= 10'h014);
  endfunction

  task automatic check_unmapped(input logic [11:0] addr);
    logic [31:0] data;
    apb.read(addr, data, 1);
    if (data != 0)
      fail($sformatf("read of unmapped 0x%03x returned 0x%08x", addr, data));
    apb.write(addr, 32'hffff_ffff, 4'hf, 1);
    apb.write(addr, 32'h0, 4'($urandom), 1);
  endtask

  // registers kept and status registers at reset values after rst_n alone
  task automatic after_core_reset(input string what);
    wait_cycles(OPEN_CYCLES);
    check_registers(what);
    check_status_reset(what);
  endtask

  task automatic test_reset_core();
    int launches;

    load_case("reset");
    for (int k = 0; k < RW_COUNT; k++)
      write_register(k, record_word(0, k));
    wait_pclk(30);

    note("rst_n in mid-solve");
    own_lines(1, 0, 1000);
    launches = ls.launches;
    own_idle(1500);
    if (ls.launches != launches)
      note("the solve had finished before the reset");
    fork
      reset_pulse(1, 0, RESET_CYCLES, 1);
      begin
        wait_cycles(3);
        apb.read_check(ADDR_CTRL, shadow[0], 32'hffff_ffff, " (during rst_n)");
      end
    join
    random_traffic(64, 0, 0);
    sof_while_closed();
    drive_idle();
    after_core_reset(" (after rst_n in mid-solve)");

    note("rst_n while ls_strobe is high, after one write");
    write_register(5, shadow[5]);
    own_lines(1, 0, 1000);
    launches = ls.launches;
    for (int i = 0; i < 30000 && ls.launches == launches; i++)
      drive_idle();
    if (ls.launches == launches) begin
      fail("no strobe after the first complete frame");
    end else begin
      if (ls.launch_r != case_frames[RECORD_WORDS + 13][11:0] || ls.launch_g != case_frames[RECORD_WORDS + 13][27:16]
          || ls.launch_b != case_frames[RECORD_WORDS + 14][11:0])
        fail($sformatf("codes %0d %0d %0d after the first frame, expected %0d %0d %0d",
                       ls.launch_r, ls.launch_g, ls.launch_b, case_frames[RECORD_WORDS + 13][11:0],
                       case_frames[RECORD_WORDS + 13][27:16], case_frames[RECORD_WORDS + 14][11:0]));
      wait_cycles(1);
      if (!ls_strobe)
        fail("ls_strobe low one cycle after it rose");
    end
    reset_pulse(1, 0, RESET_CYCLES, 1);
    random_traffic(64, 0, 0);
    sof_while_closed();
    drive_idle();
    after_core_reset(" (after rst_n with ls_strobe high)");

    note("rst_n while a frame streams, after two writes");
    write_register(6, shadow[6] ^ 32'h1);
    write_register(6, shadow[6] ^ 32'h1);
    wait_pclk(20);
    fork
      own_lines(1, 0, 12);
      begin
        wait_cycles(int'(record_word(1, 9)) / 5);
        fork
          reset_pulse(1, 0, RESET_CYCLES, 0);
          begin
            wait_cycles(2);
            write_register(7, shadow[7]);
          end
        join
      end
    join
    after_core_reset(" (after rst_n in a frame)");

    note("rst_n, then a probe frame from the opening edge");
    write_register(1, PROBE_FRAME_SIZE);
    wait_pclk(20);
    reset_pulse(1, 0);
    sof_while_closed();
    probe_frame_size(1, " (probe frame from the opening edge)");
    write_register(1, record_word(0, 1));
    wait_pclk(20);
    reset_pulse(1, 0);
    after_core_reset(" (before the reset case)");

    // the core must fetch the configuration again, so the case writes nothing
    note("reset case");
    replay_case(-1, 0, 1, 0);
  endtask

  // presetn points while pixels stream through with unity gain
  bit stream_stop = 0;

  task automatic background_stream();
    int x;
    x = 0;
    own_pixel(1, 0, 12'($urandom), 12'($urandom), 12'($urandom));
    while (!stream_stop) begin
      if ($urandom_range(7) == 0) begin
        drive_idle();
      end else begin
        x++;
        own_pixel(0, x % 97 == 0, 12'($urandom), 12'($urandom), 12'($urandom));
      end
    end
    drive_idle();
  endtask

  task automatic check_defaults_after_preset(input string what);
    check_registers(what);
    apb.read_check(ADDR_STATUS, INPUT_OPEN, STICKY | INPUT_OPEN, what);
  endtask

  // a write cut by presetn may land or not
  task automatic preset_in_transfer(input int k, input logic [31:0] value, input int offset);
    logic [31:0] data;
    @(posedge pclk);
    #1;
    apb.mark_aligned();
    apb.allow_extension = 1;
    fork
      apb.write(RW_ADDR[k], value);
      begin
        repeat (offset) #10.0;
        presetn = 0;
        #40.0;
        presetn = 1;
      end
    join
    reset_shadow();
    apb.read(RW_ADDR[k], data);
    apb.allow_extension = 0;
    if (data == (value & RW_MASK[k]))
      shadow[k] = data;
    else if (data != default_value(k))
      fail($sformatf("presetn in cycle %0d of a write: register 0x%03x reads 0x%08x", offset,
                     RW_ADDR[k], data));
  endtask

  task automatic preset_then_access(input string what);
    logic [31:0] data;
    preset_pulse(4);
    apb.allow_extension = 1;
    apb.read(ADDR_FRAME_SIZE, data);
    apb.allow_extension = 0;
    if (apb.last_wait_cycles < 2)
      fail($sformatf("%s: access in the first pclk cycle after presetn took %0d wait states",
                     what, apb.last_wait_cycles));
    if (data != default_value(1))
      fail($sformatf("%s: FRAME_SIZE 0x%08x right after presetn", what, data));
  endtask

  task automatic test_reset_apb();
    string what;

    note("presetn points while pixels stream");
    stream_stop = 0;
    fork
      background_stream();
      begin
        wait_cycles(200);
        for (int point = 0; point < 9; point++) begin
          what = $sformatf(" (presetn point %0d, streaming)", point);
          preset_point(point, what);
          wait_pclk(20);
          check_defaults_after_preset(what);
        end
        stream_stop = 1;
      end
    join
    drain();

    note("presetn points, then the frame size in the core");
    for (int point = 0; point < 9; point++) begin
      what = $sformatf(" (presetn point %0d, probe)", point);
      reset_pulse(1, 0);
      wait_cycles(OPEN_CYCLES);
      preset_point(point, what);
      wait_pclk(20);
      probe_frame_size(shadow[1] == PROBE_FRAME_SIZE, what);
    end

    note("rst_n after one and two writes, then the frame size in the core");
    for (int writes = 1; writes <= 2; writes++) begin
      what = $sformatf(" (rst_n after %0d writes, probe)", writes);
      reset_pulse(1, 0);
      wait_cycles(OPEN_CYCLES);
      write_register(1, PROBE_FRAME_SIZE);
      if (writes == 2)
        write_register(5, 32'h0123_0456);
      wait_pclk(20);
      reset_pulse(1, 0);
      sof_while_closed();
      probe_frame_size(1, what);
    end

    note("presetn case");
    reset_pulse(1, 1);
    wait_cycles(OPEN_CYCLES);
    load_case("preset");
    replay_case();
  endtask

  // presetn after one and two settled writes (points 0 and 1), in each cycle
  // of a write (2 to 4) and while the configuration transfer of a write is
  // under way (5 to 8)
  task automatic preset_point(input int point, input string what);
    if (point <= 1) begin
      write_register(1, PROBE_FRAME_SIZE);
      if (point == 1)
        write_register(6, 32'h0000_0777);
      wait_pclk(20);
      preset_then_access(what);
    end else if (point <= 4) begin
      preset_in_transfer(1, PROBE_FRAME_SIZE, point - 2);
      wait_pclk(4);
    end else begin
      write_register(1, PROBE_FRAME_SIZE);
      wait_pclk(2 * (point - 5));
      wait_cycles(point);
      preset_then_access(what);
    end
  endtask

  // a random register write that keeps frames from completing
  task automatic random_write();
    int k;
    logic [31:0] value;
    k = $urandom_range(RW_COUNT - 1);
    value = $urandom;
    if (k == 1)
      value = (32'($urandom_range(1024, 4095)) << 16) | 32'($urandom_range(2048, 4095));
    write_register(k, value);
  endtask

  task automatic reset_point(input bit core_only, input string what);
    sof_while_closed();
    drive_idle();
    if (core_only)
      after_core_reset(what);
    else begin
      wait_cycles(OPEN_CYCLES);
      check_registers(what);
      apb.read_check(ADDR_ID, ID_VALUE, 32'hffff_ffff, what);
      check_status_reset(what);
    end
    replay_case(1, 1, 0, 600);
  endtask

  task automatic test_reset_both();
    string what;
    load_case("reset");

    // a first frame and its solve under way
    replay_case(1, 1, 0, 600);

    for (int offset = 0; offset < 4; offset++) begin
      what = $sformatf("both resets at quarter offset %0d", offset);
      note(what);
      what = {" (", what, ")"};
      fork
        random_traffic($urandom_range(200, 600));
        begin
          random_write();
          random_write();
        end
      join
      wait (ls_clk == 0);
      @(posedge ls_clk);
      wait_cycles(offset);
      reset_pulse(1, 1);
      reset_point(0, what);
    end

    for (int offset = 0; offset < 10; offset++) begin
      if (offset % 2 == 1)
        what = $sformatf("rst_n at transfer offset %0d", offset);
      else
        what = $sformatf("both resets at transfer offset %0d", offset);
      note(what);
      what = {" (", what, ")"};
      fork
        random_traffic($urandom_range(100, 300));
        random_write();
      join
      random_write();
      wait_pclk(offset);
      wait_cycles(offset % 4);
      reset_pulse(1, offset % 2 == 0);
      reset_point(offset % 2 == 1, what);
    end

    note("both resets from random traffic, then the reset case");
    random_traffic(500);
    reset_pulse(1, 1);
    sof_while_closed();
    drive_idle();
    wait_cycles(OPEN_CYCLES);
    check_status_reset(" (both resets)");
    replay_case();
  endtask

  task automatic test_shift();
    load_case("reset");
    replay_case(1, 1, 0, 600);
    random_traffic(300);
    drain();

    note("scan shift");
    @(negedge clk_core);
    core_run = 0;
    @(negedge pclk);
    pclk_run = 0;
    #20;
    scan_mode = 1;
    scan_en = 1;
    #5;
    scan_run = 1;
    for (int i = 0; i < 400; i++) begin
      @(negedge scan_clk);
      scan_in = 16'($urandom);
      if (ls_clk)
        fail("ls_clk high in scan shift");
    end
    scan_run = 0;
    #20;
    scan_en = 0;
    scan_mode = 0;

    // rst_n goes low before the clocks start again, because the flip-flops
    // may hold scan data that would otherwise reach the outputs
    note("rst_n after shift, then a frame and its solve");
    #10;
    rst_n = 0;
    on_core_reset();
    #10;
    core_run = 1;
    pclk_run = 1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1;
    on_core_release();
    sof_while_closed();
    drive_idle();
    wait_cycles(OPEN_CYCLES);
    apb.write(ADDR_STATUS, STICKY);
    replay_case(1, 1, 0, 600);
    for (int i = 0; i < 30000 && ls.pending() > 0; i++)
      wait_cycles(1);
    if (ls.pending() > 0)
      fail("no strobe for the first frame after scan shift");
    own_lines(2, 0, 4);
    drain();

    note("scan capture, clocks stopped and scan_mode raised");
    @(negedge clk_core);
    core_run = 0;
    @(negedge pclk);
    pclk_run = 0;
    #20;
    scan_mode = 1;
    apb_on_scan = 1;
    #5;

    note("ZONE_RECIP written and read over scan_clk");
    scan_run = 1;
    write_register(3, ~shadow[3]);
    apb.read_check(RW_ADDR[3], shadow[3], 32'hffff_ffff, " over scan_clk");
    @(negedge scan_clk);
    scan_run = 0;
    #20;
    apb_on_scan = 0;
    scan_mode = 0;

    note("rst_n after capture, then the registers read over pclk");
    #10;
    rst_n = 0;
    on_core_reset();
    #10;
    core_run = 1;
    pclk_run = 1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1;
    on_core_release();
    check_registers(" after scan capture");
  endtask

  // status registers polled back to back while a solve commits and a
  // skipped frame starts. Each read shows one core state at most 12 pclk
  // cycles old, so a read loaded before an event shows the state before it
  // and one loaded 12 pclk cycles after it the state after it.
  task automatic test_status();
    load_case("reset");
    for (int k = 0; k < RW_COUNT; k++)
      write_register(k, record_word(0, k));
    wait_pclk(30);
    for (int offset = 0; offset < 12; offset++)
      status_around_solve(offset);
  endtask

  // offset moves rst_n, and with it every core event, by one core cycle
  // against pclk per trial
  task automatic status_around_solve(input int offset);
    string what;
    realtime frame_end;
    realtime skip_time;
    int launches;

    what = $sformatf(" (status around a solve, offset %0d)", offset);
    @(posedge pclk);
    wait_cycles(offset);
    reset_pulse(1, 0);
    sof_while_closed();
    own_lines(1, 0, 1000);
    frame_end = $realtime;
    launches = ls.launches;
    skip_time = 1.0e9;

    fork
      begin
        own_idle(150 + 8 * offset);
        own_pixel(1, 0, 12'($urandom), 12'($urandom), 12'($urandom));
        @(posedge clk_core);
        skip_time = $realtime;
        drive_idle();
      end
      poll_status(offset, frame_end, skip_time, launches, what);
    join
    if (ls.pending() > 0)
      fail($sformatf("no strobe%s", what));
    drain();
  endtask

  typedef struct {
    int          index;
    realtime     loaded;
    logic [31:0] data;
  } status_read_t;

  // offset also delays the polling by whole pclk cycles and rotates the
  // order of the registers, so each register is loaded at other points
  // around the events in each trial
  task automatic poll_status(input int offset, input realtime frame_end, ref realtime skip_time,
                             input int launches, input string what);
    logic [11:0] addr [5];
    logic [31:0] old_value [5];
    logic [31:0] new_value [5];
    bit seen_new [5];
    status_read_t reads[$];
    status_read_t r;
    realtime commit;
    realtime clear_time;
    bit cleared;

    addr = '{ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_LS_CODE_RG, ADDR_LS_CODE_B, ADDR_WHITE_LEVEL};
    old_value = '{32'h0, 32'h0, 32'h0fff_0fff, 32'h1000_0fff, 32'h0000_0fff};
    new_value[0] = 0;
    for (int i = 1; i < 5; i++)
      new_value[i] = record_word(1, 11 + i);
    seen_new = '{0, 0, 0, 0, 0};
    cleared = 0;
    clear_time = 1.0e9;
    commit = 1.0e9;

    // one group of back-to-back reads after another, with FRAME_SKIPPED
    // cleared once it has been read as set
    wait_pclk(offset);
    while (reads.size() < 1200) begin
      for (int k = 0; k < 5; k++) begin
        r.index = (k + offset) % 5;
        apb.read(addr[r.index], r.data);
        r.loaded = apb.last_capture;
        reads.push_back(r);
        if (r.index == 0 && r.data[8] === 1'b1 && !cleared) begin
          apb.write(ADDR_STATUS, FRAME_SKIPPED, 4'b0010);
          clear_time = apb.last_capture + 10.0;
          cleared = 1;
        end
      end
      if (ls.launches > launches)
        commit = ls.launch_time;
      if (r.loaded > commit + 2.0 * STATUS_AGE && cleared && r.loaded > clear_time + STATUS_AGE)
        break;
    end
    if (commit > 1.0e8 || !cleared)
      fail($sformatf("status poll%s: %s after %0d reads", what,
                     commit > 1.0e8 ? "no strobe" : "FRAME_SKIPPED never set", reads.size()));

    foreach (reads[n]) begin
      r = reads[n];
      if (r.index == 0) begin
        check_status_bits(r.data, r.loaded, frame_end, commit, skip_time, clear_time, what);
      end else if (r.data !== old_value[r.index] && r.data !== new_value[r.index]) begin
        fail($sformatf("read 0x%03x%s: 0x%08x, neither 0x%08x before the solve nor 0x%08x after it",
                       addr[r.index], what, r.data, old_value[r.index], new_value[r.index]));
      end else if (r.data === new_value[r.index]) begin
        seen_new[r.index] = 1;
        if (r.loaded < commit)
          fail($sformatf("read 0x%03x%s: 0x%08x loaded %0.1f ns before the codes changed",
                         addr[r.index], what, r.data, commit - r.loaded));
      end else if (r.loaded >= commit + STATUS_AGE) begin
        fail($sformatf("read 0x%03x%s: 0x%08x loaded %0.1f ns after the codes changed",
                       addr[r.index], what, r.data, r.loaded - commit));
      end else if (seen_new[r.index]) begin
        fail($sformatf("read 0x%03x%s: 0x%08x after it showed 0x%08x", addr[r.index], what, r.data,
                       new_value[r.index]));
      end
    end
  endtask

  // STATUS bits against the frame end, the commit of the solve and the
  // skipped frame, by the time its data was loaded
  task automatic check_status_bits(input logic [31:0] data, input realtime loaded,
                                   input realtime frame_end, input realtime commit,
                                   input realtime skip_time, input realtime clear_time,
                                   input string what);
    realtime release_time;
    string text;
    text = $sformatf("read 0x040%s: 0x%08x loaded", what, data);
    release_time = commit + 4.0 * core_period;
    if (data[31:11] !== 0 || data[7:3] !== 0 || data[10:9] !== 0 || data[2] !== 1'b1)
      fail($sformatf("%s, expected only INPUT_OPEN and the solve bits", text));
    if (data[0] !== 1'b0 && loaded < frame_end)
      fail($sformatf("%s before the frame ended", text));
    if (data[0] !== 1'b1 && loaded >= release_time + STATUS_AGE)
      fail($sformatf("%s %0.1f ns after the commit without CURVES_VALID", text, loaded - commit));
    if (data[1] !== 1'b0 && (loaded < frame_end || loaded >= release_time + STATUS_AGE))
      fail($sformatf("%s outside the solve with SOLVER_BUSY", text));
    if (data[1] !== 1'b1 && loaded >= (frame_end + commit) / 2.0 + STATUS_AGE && loaded < commit)
      fail($sformatf("%s in the second half of the solve without SOLVER_BUSY", text));
    if (data[8] !== 1'b0 && (loaded < skip_time || loaded >= clear_time))
      fail($sformatf("%s with FRAME_SKIPPED outside its event and clear", text));
    if (data[8] !== 1'b1 && loaded >= skip_time + STATUS_AGE && loaded < clear_time)
      fail($sformatf("%s %0.1f ns after the skipped frame without FRAME_SKIPPED", text,
                     loaded - skip_time));
  endtask

  // run control

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_dir));
    case (test_name)
      "workload":   watchdog_us = 150;
      "frames":     watchdog_us = 450;
      "apb":        watchdog_us = 100;
      "reset_core": watchdog_us = 250;
      "reset_apb":  watchdog_us = 150;
      "reset_both": watchdog_us = 300;
      "shift":      watchdog_us = 100;
      "status":     watchdog_us = 250;
      "slew_rise":  watchdog_us = 300;
      "blank_pixels": watchdog_us = 150;
      "curve_late": watchdog_us = 100;
      default:      watchdog_us = 10;
    endcase
    repeat (watchdog_us) #1000.0;
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int total;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    power_up();
    case (test_name)
      "workload":   test_workload();
      "frames":     test_frames();
      "apb":        test_apb();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "shift":      test_shift();
      "status":     test_status();
      "slew_rise":  test_slew_rise();
      "blank_pixels": test_blank_pixels();
      "curve_late": test_curve_late();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    wait_cycles(64);
    if (expected_out.size() > 0)
      fail($sformatf("%0d output pixels still expected at the end", expected_out.size()));
    total = errors + apb.errors + ls.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  end

endmodule

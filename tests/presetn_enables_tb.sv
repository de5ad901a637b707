`timescale 1ns / 1ps

module presetn_enables_tb;

  typedef logic [8:0][31:0] config_t;

  localparam int CORE_PS = 889;
  localparam int PCLK_PHASE_PS = 1700;
  localparam int PCLK_HALF_PS = 5000;
  localparam int NEAR_PS = 25;
  localparam int REPORT_LIMIT = 10;

  localparam config_t RESET_CONFIG = {
    32'h00022000, 32'h02400400, 32'h00002066, 32'h01000E00, 32'h0000040B,
    32'h01E50222, 32'h00870078, 32'h08700F00, 32'h00000003
  };
  localparam config_t CONFIG_MASK = {
    32'h00073FFF, 32'hFFFF0FFF, 32'h00FFFFFF, 32'h0FFF0FFF, 32'h000FFFFF,
    32'hFFFFFFFF, 32'h00FF01FF, 32'h0FFF0FFF, 32'h00000003
  };
  string register_names [9] = '{"CTRL", "FRAME_SIZE", "ZONE_SIZE", "ZONE_RECIP", "AVG_RECIP",
                                "LEVELS", "CLIP_COUNT", "TONE", "GAIN"};

  int iterations = 400;
  int seed = 1;
  int errors = 0;
  int reported = 0;

  logic clk_core = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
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
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // clk_core rises at 445 + 889 k ps, pclk at 6700 + 10000 k ps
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
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (4'hF),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  function automatic void fail(input string text);
    errors++;
    reported++;
    if (reported <= REPORT_LIMIT)
      $error("%s", text);
    else if (reported == REPORT_LIMIT + 1)
      $display("further errors are counted only");
  endfunction

  function automatic config_t received();
    received[0] = {30'd0, dut.u_regs.cfg_solve_en, dut.u_regs.cfg_apply_en};
    received[1] = {4'd0, dut.u_regs.cfg_height, 4'd0, dut.u_regs.cfg_width};
    received[2] = {8'd0, dut.u_regs.cfg_zone_h, 7'd0, dut.u_regs.cfg_zone_w};
    received[3] = {dut.u_regs.cfg_recip_y, dut.u_regs.cfg_recip_x};
    received[4] = {12'd0, dut.u_regs.cfg_avg_recip};
    received[5] = {4'd0, dut.u_regs.cfg_min_level, 4'd0, dut.u_regs.cfg_bright_thr};
    received[6] = {8'd0, dut.u_regs.cfg_clip_count};
    received[7] = {dut.u_regs.cfg_bright_weight, dut.u_regs.cfg_lift_gain, 4'd0, dut.u_regs.cfg_dark_level};
    received[8] = {13'd0, dut.u_regs.cfg_slew_shift, 2'd0, dut.u_regs.cfg_gain_max};
  endfunction

  function automatic string differences(input config_t got, input config_t expected, input string label);
    string text = "";
    for (int i = 0; i < 9; i++)
      if (got[i] !== expected[i])
        text = {text, $sformatf(" %s %h (%s %h)", register_names[i], got[i], label, expected[i])};
    return text;
  endfunction

  function automatic longint picoseconds(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  // enables against clk_core rises
  bit watching = 0;
  realtime core_rise = -1;
  bit capture_edge = 0;
  bit snapshot_edge = 0;
  int cfg_moves = 0;
  int snap_moves = 0;

  always @(posedge clk_core) begin
    core_rise = $realtime;
    capture_edge = dut.u_regs.u_gate_cfg.en;
    snapshot_edge = dut.u_regs.u_gate_snap.en;
  end

  // an enable that follows presetn through logic moves at the time of the
  // fall, so each change is judged when it happens and not at a later edge
  always @(dut.u_regs.u_gate_cfg.en) begin
    if (watching && $realtime != core_rise) begin
      cfg_moves++;
      fail($sformatf("u_gate_cfg enable went to %b at %.3f ns, %0d ps after the last clk_core rise (presetn %b)",
                     dut.u_regs.u_gate_cfg.en, $realtime, picoseconds($realtime - core_rise), presetn));
    end
  end

  always @(dut.u_regs.u_gate_snap.en) begin
    if (watching && $realtime != core_rise) begin
      snap_moves++;
      fail($sformatf("u_gate_snap enable went to %b at %.3f ns, %0d ps after the last clk_core rise (presetn %b)",
                     dut.u_regs.u_gate_snap.en, $realtime, picoseconds($realtime - core_rise), presetn));
    end
  end

  // received configuration against every whole configuration sent
  config_t model;
  config_t sent [$];
  config_t last_received;
  int received_changes = 0;

  function automatic bit was_sent(input config_t value);
    foreach (sent[i])
      if (sent[i] === value)
        return 1;
    return 0;
  endfunction

  always @(negedge clk_core) begin
    config_t now;
    if (watching) begin
      now = received();
      if (now !== last_received) begin
        received_changes++;
        if (!was_sent(now))
          fail($sformatf("received configuration at %.3f ns was never sent whole:%s", $realtime,
                         differences(now, model, "register file")));
        last_received = now;
      end
      if (dut.u_regs.cfg_ready !== 1'b1)
        fail($sformatf("cfg_ready is %b at %.3f ns", dut.u_regs.cfg_ready, $realtime));
    end
  end

  // apb
  task automatic apb_write(input int index, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = 12'(4 * (index + 1));
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    for (int wait_cycles = 0; !(apb_pready === 1'b1); wait_cycles++) begin
      if (wait_cycles == 20) begin
        fail($sformatf("write to %s not ready after 20 pclk cycles", register_names[index]));
        break;
      end
      @(negedge pclk);
    end
    if (apb_pslverr !== 1'b0)
      fail($sformatf("write to %s ended with pslverr %b", register_names[index], apb_pslverr));
    @(posedge pclk);
    model[index] = data & CONFIG_MASK[index];
    sent.push_back(model);
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // new modes and random levels
  task automatic write_configuration();
    int widths [4] = '{1920, 2560, 1280, 3200};
    int heights [4] = '{1080, 1440, 720, 1800};
    int mode;
    int zone_w;
    int zone_h;
    int extra;

    mode = $urandom_range(3);
    zone_w = widths[mode] / 32;
    zone_h = heights[mode] / 16;
    apb_write(1, {4'd0, 12'(heights[mode]), 4'd0, 12'(widths[mode])});
    apb_write(2, {8'd0, 8'(zone_h), 7'd0, 9'(zone_w)});
    if ($urandom_range(1)) begin
      apb_write(3, {16'(65536 / zone_h), 16'(65536 / zone_w)});
      apb_write(4, 32'(16777216 / (zone_w * zone_h)));
    end
    extra = $urandom_range(2);
    repeat (extra)
      apb_write(5 + $urandom_range(3), $urandom);
    if ($urandom_range(3) == 0)
      apb_write(0, 32'($urandom_range(3)));
  endtask

  realtime cycle_start;

  task automatic next_cycle();
    @(posedge clk_core);
    cycle_start = $realtime;
  endtask

  // waits for a cycle in which the gate enable is high, 1 ps after its rise
  task automatic find_open_cycle(input bit snapshot);
    for (int cycles = 0; cycles < 2000; cycles++) begin
      next_cycle();
      #1ps;
      if ((snapshot ? dut.u_regs.u_gate_snap.en : dut.u_regs.u_gate_cfg.en) === 1'b1)
        return;
    end
    fail($sformatf("no %s cycle within 2000 clk_core cycles at %.3f ns",
                   snapshot ? "snapshot" : "capture", $realtime));
  endtask

  function automatic int near_offset(input bit before_edge);
    return before_edge ? CORE_PS - $urandom_range(NEAR_PS, 2) : $urandom_range(NEAR_PS, 1);
  endfunction

  // presetn falls and their places
  int falls = 0;
  int near_core_edge = 0;
  int in_capture = 0;
  int before_capture_edge = 0;
  int after_capture_edge = 0;
  int in_snapshot = 0;
  int before_snapshot_edge = 0;
  int after_snapshot_edge = 0;

  task automatic presetn_pulse();
    int offset;

    // never on a pclk edge, and the one-picosecond step keeps it short of the next clk_core rise
    if ((picoseconds($realtime) - PCLK_PHASE_PS) % PCLK_HALF_PS == 0)
      #1ps;
    offset = picoseconds($realtime - core_rise);
    if (offset <= 0 || offset >= CORE_PS)
      fail($sformatf("presetn fall planned %0d ps after a clk_core rise", offset));

    falls++;
    if (offset <= NEAR_PS || CORE_PS - offset <= NEAR_PS)
      near_core_edge++;
    if (dut.u_regs.u_gate_cfg.en === 1'b1) begin
      in_capture++;
      if (CORE_PS - offset <= NEAR_PS)
        before_capture_edge++;
    end
    if (capture_edge && offset <= NEAR_PS)
      after_capture_edge++;
    if (dut.u_regs.u_gate_snap.en === 1'b1) begin
      in_snapshot++;
      if (CORE_PS - offset <= NEAR_PS)
        before_snapshot_edge++;
    end
    if (snapshot_edge && offset <= NEAR_PS)
      after_snapshot_edge++;

    // 4 pclk cycles, more than 16 clk_core cycles
    presetn = 0;
    #40;
    presetn = 1;
    model = RESET_CONFIG;
    sent.push_back(model);
  endtask

  // register file out of reset after 3 pclk cycles, then one transfer
  task automatic check_resent();
    config_t now;
    repeat (3 + 8) @(posedge pclk);
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    now = received();
    if (now !== RESET_CONFIG)
      fail($sformatf("after presetn at %.3f ns the received configuration is not the reset configuration:%s",
                     $realtime, differences(now, RESET_CONFIG, "reset")));
  endtask

  task automatic iteration();
    int place;
    int offset;

    write_configuration();
    place = $urandom_range(9);
    case (place)
      0, 1: begin
        find_open_cycle(0);
        offset = $urandom_range(CORE_PS - 2, 1);
      end
      2, 3: begin
        find_open_cycle(0);
        offset = near_offset(1);
      end
      4: begin
        find_open_cycle(0);
        offset = near_offset(0);
      end
      5: begin
        find_open_cycle(0);
        next_cycle();
        offset = near_offset(0);
      end
      6: begin
        find_open_cycle(1);
        offset = near_offset(1);
      end
      7: begin
        find_open_cycle(1);
        offset = $urandom_range(CORE_PS - 2, 1);
      end
      default: begin
        repeat ($urandom_range(60)) @(posedge clk_core);
        next_cycle();
        offset = $urandom_range(1) ? near_offset($urandom_range(1)) : $urandom_range(CORE_PS - 2, 1);
      end
    endcase
    #(offset * 1ps - ($realtime - cycle_start) * 1ns);
    presetn_pulse();
    check_resent();
    repeat ($urandom_range(40)) @(posedge clk_core);
  endtask

  initial begin
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("seed=%d", seed));
    #(iterations * 3000.0 + 10000.0);
    fail("watchdog");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // the reset synchronizers need a falling edge to assert
  initial begin
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    model = RESET_CONFIG;
    sent.push_back(model);

    #0.1;
    rst_n = 0;
    presetn = 0;
    #60;
    @(negedge clk_core);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    repeat (400) @(negedge clk_core);
    last_received = received();
    if (last_received !== RESET_CONFIG || dut.u_regs.cfg_ready !== 1'b1)
      fail($sformatf("no reset configuration after reset, cfg_ready %b:%s", dut.u_regs.cfg_ready,
                     differences(last_received, RESET_CONFIG, "reset")));
    watching = 1;

    for (int i = 0; i < iterations; i++)
      iteration();

    $display("seed %0d, %0d presetn falls, %0d within %0d ps of a clk_core rise",
             seed, falls, near_core_edge, NEAR_PS);
    $display("near a capture: %0d in a capture cycle (%0d within %0d ps before the capture edge), %0d within %0d ps after a capture edge",
             in_capture, before_capture_edge, NEAR_PS, after_capture_edge, NEAR_PS);
    $display("near a snapshot: %0d in a snapshot cycle (%0d within %0d ps before its edge), %0d within %0d ps after a snapshot edge",
             in_snapshot, before_snapshot_edge, NEAR_PS, after_snapshot_edge, NEAR_PS);
    $display("enable changes away from a clk_core rise: %0d at u_gate_cfg, %0d at u_gate_snap; %0d received configurations, each checked",
             cfg_moves, snap_moves, received_changes);

    // every place must have been reached for the run to count
    if (in_capture < iterations / 5 || before_capture_edge < iterations / 10 || after_capture_edge < iterations / 20
        || in_snapshot < iterations / 10 || before_snapshot_edge < iterations / 20)
      fail("too few presetn falls near a capture or a snapshot");

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

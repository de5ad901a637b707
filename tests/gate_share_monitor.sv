`timescale 1ns / 1ps

// The design and the counting window are taken from macros, so that the
// monitor runs as a second top beside any testbench that names its design
// instance dut.
`ifndef GATE_SHARE_DUT
`define GATE_SHARE_DUT ltm_tb.dut
`endif
`ifndef GATE_SHARE_WINDOW
`define GATE_SHARE_WINDOW 1'b1
`endif

module gate_share_monitor;

  localparam int GATES = 14;

  localparam string NAMES [GATES] = '{
    "u_curve/u_bank0_0/u_gate", "u_curve/u_bank0_1/u_gate",
    "u_curve/u_bank1_0/u_gate", "u_curve/u_bank1_1/u_gate",
    "u_curve/u_bank2_0/u_gate", "u_curve/u_bank2_1/u_gate",
    "u_curve/u_bank3_0/u_gate", "u_curve/u_bank3_1/u_gate",
    "u_hist/u_mem_even/u_gate_read", "u_hist/u_mem_even/u_gate_write",
    "u_hist/u_mem_odd/u_gate_read", "u_hist/u_mem_odd/u_gate_write",
    "u_zone/u_mem_even/u_gate", "u_zone/u_mem_odd/u_gate"
  };

  localparam string DOMAINS [GATES] = '{
    "clk_core", "clk_core", "clk_core", "clk_core",
    "clk_core", "clk_core", "clk_core", "clk_core",
    "clk_half", "clk_half", "clk_half", "clk_half",
    "clk_half", "clk_half"
  };

  wire scan_en = `GATE_SHARE_DUT.scan_en;
  wire window = `GATE_SHARE_WINDOW;
  wire counting = window && scan_en === 1'b0;

  wire [GATES-1:0] clocks = {
    `GATE_SHARE_DUT.u_zone.u_mem_odd.u_gate.clk,
    `GATE_SHARE_DUT.u_zone.u_mem_even.u_gate.clk,
    `GATE_SHARE_DUT.u_hist.u_mem_odd.u_gate_write.clk,
    `GATE_SHARE_DUT.u_hist.u_mem_odd.u_gate_read.clk,
    `GATE_SHARE_DUT.u_hist.u_mem_even.u_gate_write.clk,
    `GATE_SHARE_DUT.u_hist.u_mem_even.u_gate_read.clk,
    `GATE_SHARE_DUT.u_curve.u_bank3_1.u_gate.clk,
    `GATE_SHARE_DUT.u_curve.u_bank3_0.u_gate.clk,
    `GATE_SHARE_DUT.u_curve.u_bank2_1.u_gate.clk,
    `GATE_SHARE_DUT.u_curve.u_bank2_0.u_gate.clk,
    `GATE_SHARE_DUT.u_curve.u_bank1_1.u_gate.clk,
    `GATE_SHARE_DUT.u_curve.u_bank1_0.u_gate.clk,
    `GATE_SHARE_DUT.u_curve.u_bank0_1.u_gate.clk,
    `GATE_SHARE_DUT.u_curve.u_bank0_0.u_gate.clk
  };

  wire [GATES-1:0] gated = {
    `GATE_SHARE_DUT.u_zone.u_mem_odd.u_gate.gclk,
    `GATE_SHARE_DUT.u_zone.u_mem_even.u_gate.gclk,
    `GATE_SHARE_DUT.u_hist.u_mem_odd.u_gate_write.gclk,
    `GATE_SHARE_DUT.u_hist.u_mem_odd.u_gate_read.gclk,
    `GATE_SHARE_DUT.u_hist.u_mem_even.u_gate_write.gclk,
    `GATE_SHARE_DUT.u_hist.u_mem_even.u_gate_read.gclk,
    `GATE_SHARE_DUT.u_curve.u_bank3_1.u_gate.gclk,
    `GATE_SHARE_DUT.u_curve.u_bank3_0.u_gate.gclk,
    `GATE_SHARE_DUT.u_curve.u_bank2_1.u_gate.gclk,
    `GATE_SHARE_DUT.u_curve.u_bank2_0.u_gate.gclk,
    `GATE_SHARE_DUT.u_curve.u_bank1_1.u_gate.gclk,
    `GATE_SHARE_DUT.u_curve.u_bank1_0.u_gate.gclk,
    `GATE_SHARE_DUT.u_curve.u_bank0_1.u_gate.gclk,
    `GATE_SHARE_DUT.u_curve.u_bank0_0.u_gate.gclk
  };

  wire core_clock = `GATE_SHARE_DUT.u_clk_rst.clk_core_root;
  wire half_clock = `GATE_SHARE_DUT.u_clk_rst.clk_half;

  longint clock_edges [GATES];
  longint open_edges [GATES];
  longint core_edges = 0;
  longint half_edges = 0;

  initial
    for (int g = 0; g < GATES; g++) begin
      clock_edges[g] = 0;
      open_edges[g] = 0;
    end

  // Only a rise from 0 counts, because the four-state simulator also takes
  // a rise from X at power-up for an edge, which Verilator never sees.
  logic core_last = 1'bx;
  logic half_last = 1'bx;

  // the shortest time between rises, which a stopped clock only lengthens
  realtime core_rise = -1;
  realtime core_period = 0;

  always @(core_clock) begin
    if (core_last === 1'b0 && core_clock === 1'b1) begin
      if (core_rise >= 0 && (core_period == 0 || $realtime - core_rise < core_period))
        core_period = $realtime - core_rise;
      core_rise = $realtime;
    end
    if (counting && core_last === 1'b0 && core_clock === 1'b1)
      core_edges++;
    core_last = core_clock;
  end

  always @(half_clock) begin
    if (counting && half_last === 1'b0 && half_clock === 1'b1)
      half_edges++;
    half_last = half_clock;
  end

  for (genvar g = 0; g < GATES; g++) begin : gate
    logic clock_last = 1'bx;
    logic open_last = 1'bx;

    always @(clocks[g]) begin
      if (counting && clock_last === 1'b0 && clocks[g] === 1'b1)
        clock_edges[g]++;
      clock_last = clocks[g];
    end

    always @(gated[g]) begin
      if (counting && open_last === 1'b0 && gated[g] === 1'b1)
        open_edges[g]++;
      open_last = gated[g];
    end
  end

  // domain counts let the reader check each gate's clock against its root
  final begin
    $display("GATE_SHARE clk_core period %0d ps", $rtoi(core_period * 1000.0 + 0.5));
    $display("GATE_SHARE domain clk_core edges %0d", core_edges);
    $display("GATE_SHARE domain clk_half edges %0d", half_edges);
    for (int g = 0; g < GATES; g++)
      $display("GATE_SHARE gate %s domain %s clock %0d open %0d",
               NAMES[g], DOMAINS[g], clock_edges[g], open_edges[g]);
    $display("GATE_SHARE end %0d gates", GATES);
  end

endmodule

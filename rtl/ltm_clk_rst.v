module ltm_clk_rst (
  input  wire       clk_core,
  input  wire       pclk,
  input  wire       scan_clk,
  input  wire       scan_mode,
  input  wire       rst_n,
  input  wire       presetn,
  output wire       clk_core_root,
  output wire       clk_half,
  output wire       clk_quarter,
  output wire       pclk_root,
  output reg  [1:0] core_phase,
  output wire       rst_core,
  output wire       rst_half,
  output wire       rst_quarter,
  output wire       rst_pclk,
  output wire       core_reset_pclk,
  output wire       pclk_reset_core,
  output wire       ls_clk
);

  wire rst_core_sync;
  wire stop;
  reg  quarter_seen;
  reg  domain_reset;
  reg  ls_clk_q;

  // root scan muxes
  ltm_clock_mux u_mux_core (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_root)
  );

  ltm_clock_mux u_mux_pclk (
    .clk       (pclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root)
  );

  // reset synchronizers
  ltm_reset_sync u_sync_rst_core (
    .clk   (clk_core_root),
    .rst_n (rst_n),
    .rst   (rst_core_sync)
  );

  ltm_reset_sync u_sync_rst_pclk (
    .clk   (pclk_root),
    .rst_n (presetn),
    .rst   (rst_pclk)
  );

  // rst_n and the core release share one synchronizer into pclk, and the
  // handshakes restart only after the release
  ltm_reset_sync u_sync_core_pclk (
    .clk   (pclk_root),
    .rst_n (rst_n & ~domain_reset),
    .rst   (core_reset_pclk)
  );

  ltm_reset_sync u_sync_pclk_core (
    .clk   (clk_core_root),
    .rst_n (presetn),
    .rst   (pclk_reset_core)
  );

  // divider and reset sequencer
  assign stop = rst_core_sync | scan_mode;

  always @(posedge clk_core_root) begin
    if (stop) begin
      core_phase <= 2'd0;
      quarter_seen <= 1'b0;
      domain_reset <= 1'b1;
    end else begin
      core_phase <= core_phase + 2'd1;
      if (core_phase == 2'd3) begin
        quarter_seen <= 1'b1;
        if (quarter_seen)
          domain_reset <= 1'b0;
      end
    end
  end

  // the synchronizer output asserts the domain resets at once, and
  // domain_reset holds them until the common release edge
  assign rst_core = domain_reset | rst_core_sync;
  assign rst_half = domain_reset | rst_core_sync;
  assign rst_quarter = domain_reset | rst_core_sync;

  // divider gates
  ltm_icg u_gate_half (
    .clk     (clk_core_root),
    .en      (core_phase[0]),
    .scan_en (scan_mode),
    .gclk    (clk_half)
  );

  ltm_icg u_gate_quarter (
    .clk     (clk_core_root),
    .en      (core_phase == 2'd3),
    .scan_en (scan_mode),
    .gclk    (clk_quarter)
  );

  // light-source clock
  always @(posedge clk_core_root) begin
    if (stop | domain_reset)
      ls_clk_q <= 1'b0;
    else if (core_phase == 2'd3)
      ls_clk_q <= 1'b1;
    else if (core_phase == 2'd1)
      ls_clk_q <= 1'b0;
  end

  // gate the port with scan_mode and the asynchronous core reset because
  // ls_clk_q clears only at a clock edge
  assign ls_clk = ls_clk_q & ~scan_mode & ~rst_core_sync;

endmodule

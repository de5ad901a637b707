module ltm_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst
);

  wire stage1_qn;
  wire stage2_qn;

  // stage 1 is preset (QN high) and stage 2 cleared (QN low) in reset,
  // which lets the stages connect without an inverter
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_qn)
  );

  assign rst = ~stage2_qn;

endmodule

`timescale 1ns / 1ps

module apb_requester (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int errors = 0;

  // set by the caller around a transfer that may meet a reset
  bit allow_extension = 0;
  int last_wait_cycles = 0;

  // the completer loads read data at the pclk edge before the completing cycle
  realtime last_capture = 0;
  realtime pclk_rise = 0;

  // requester drives 1 ns after the pclk edge and samples the completer at
  // the falling edge, so neither side races the other
  realtime drive_time = -1.0;

  int edges_since_release = 99;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    pstrb = 0;
    pprot = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $error("apb: %s", text);
  endfunction

  task automatic align();
    if ($realtime != drive_time) begin
      @(posedge pclk);
      #1;
    end
  endtask

  // the caller has just driven at 1 ns after a pclk edge
  task automatic mark_aligned();
    drive_time = $realtime;
  endtask

  task automatic next_edge();
    @(posedge pclk);
    #1;
    drive_time = $realtime;
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit slverr);
    int wait_cycles;

    align();
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : $urandom;
    pstrb = write ? strb : 4'd0;
    pprot = 3'($urandom);
    next_edge();

    penable = 1;
    wait_cycles = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0)
        fail($sformatf("pready unknown in a transfer at 0x%03x", addr));
      wait_cycles++;
      if (wait_cycles > 64) begin
        fail($sformatf("transfer at 0x%03x never completed", addr));
        break;
      end
    end
    rdata = prdata;
    slverr = pslverr;
    last_capture = pclk_rise;
    if (!allow_extension && wait_cycles != 1)
      fail($sformatf("transfer at 0x%03x took %0d wait states, expected exactly 1", addr, wait_cycles));
    if (wait_cycles < 1)
      fail($sformatf("transfer at 0x%03x completed without a wait state", addr));
    last_wait_cycles = wait_cycles;
    next_edge();

    psel = 0;
    penable = 0;
    pwrite = 0;
    pstrb = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       input logic [3:0] strb = 4'hf, input bit expect_slverr = 0);
    logic [31:0] rdata;
    bit slverr;
    transfer(1, addr, data, strb, rdata, slverr);
    if (slverr !== expect_slverr)
      fail($sformatf("write 0x%03x: pslverr %0d, expected %0d", addr, slverr, expect_slverr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data,
                      input bit expect_slverr = 0);
    bit slverr;
    transfer(0, addr, 32'd0, 4'd0, data, slverr);
    if (slverr !== expect_slverr)
      fail($sformatf("read 0x%03x: pslverr %0d, expected %0d", addr, slverr, expect_slverr));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hffff_ffff, input string what = "");
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%03x%s: 0x%08x, expected 0x%08x (mask 0x%08x)",
                     addr, what, data, expected, mask));
  endtask

  // read data is 0 outside the completing cycle of a read
  always @(negedge pclk) begin
    if (!(psel && penable && !pwrite && pready === 1'b1) && prdata !== 32'd0)
      fail($sformatf("prdata 0x%08x outside a read completion", prdata));
  end

  always @(posedge pclk)
    pclk_rise = $realtime;

  // pready held low in reset and for 3 pclk cycles after it
  always @(posedge pclk) begin
    if (!presetn) begin
      edges_since_release = 0;
    end else if (edges_since_release < 99) begin
      edges_since_release++;
    end
  end

  always @(negedge pclk) begin
    if ((!presetn || edges_since_release < 3) && pready !== 1'b0)
      fail($sformatf("pready high while the register file is in reset (%0d edges after release)",
                     edges_since_release));
  end

endmodule

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  int errors = 0;
  int expected_length[CHAINS];
  int expected_inversions[CHAINS];
  int longest = 0;

  logic clk_core = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire pix_out_valid;
  wire pix_out_sof;
  wire pix_out_eol;
  wire [11:0] pix_out_r;
  wire [11:0] pix_out_g;
  wire [11:0] pix_out_b;
  wire ls_clk;
  wire ls_strobe;
  wire [11:0] ls_code_r;
  wire [11:0] ls_code_g;
  wire [11:0] ls_code_b;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $error("%s", text);
  endfunction

  // ls_clk while scan_mode is high
  always @(posedge ls_clk)
    if (scan_mode !== 1'b0)
      fail($sformatf("ls_clk rose at %0.1f ns with scan_mode high", $realtime));

  always @(scan_clk)
    if (scan_mode !== 1'b0 && ls_clk !== 1'b0)
      fail($sformatf("ls_clk is %b at %0.1f ns with scan_mode high", ls_clk, $realtime));

  // expected lengths and inversions, one line per chain
  task automatic read_chains();
    string file_name;
    int handle;
    int chain;
    int length;
    int inversions;

    if (!$value$plusargs("chains=%s", file_name))
      $fatal(1, "no +chains=FILE");
    handle = $fopen(file_name, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", file_name);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(handle, "%d %d %d\n", chain, length, inversions) != 3)
        $fatal(1, "%s: line %0d is not 'chain length inversions'", file_name, line + 1);
      expected_length[chain] = length;
      expected_inversions[chain] = inversions;
      if (length > longest)
        longest = length;
    end
    $fclose(handle);
  endtask

  // one scan cycle: sample at the falling edge, then drive the next bits
  task automatic shift(input logic [15:0] bits, output logic [15:0] sampled);
    @(negedge scan_clk);
    sampled = scan_out;
    scan_in = bits;
  endtask

  initial begin
    forever #2.5 scan_clk = ~scan_clk;
  end

  initial begin
    logic [15:0] sampled;
    logic [15:0] flushed;
    logic [15:0] pattern[$];
    logic [15:0] samples[$];
    int pattern_length;
    int measured[CHAINS];

    read_chains();
    pattern_length = longest + 64;

    // flush: zeros through every chain, after which each output is constant
    repeat (longest + 32)
      shift('0, sampled);
    shift('0, flushed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic settled;
      settled = expected_inversions[chain] % 2;
      if (flushed[chain] !== settled)
        fail($sformatf("chain %0d: scan_out is %b after the flush, expected %b",
                       chain, flushed[chain], settled));
    end

    // a leading one, random bits, then zeros until the pattern is out
    pattern.push_back('1);
    for (int bit_index = 1; bit_index < pattern_length; bit_index++)
      pattern.push_back(16'($urandom));
    for (int cycle = 0; cycle < pattern_length + longest + 32; cycle++) begin
      shift(cycle < pattern_length ? pattern[cycle] : 16'd0, sampled);
      samples.push_back(sampled);
    end

    // The first sample is taken before the first pattern edge, so the leading
    // one shows at the index that equals the chain length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      logic invert;

      measured[chain] = -1;
      for (int index = 0; index < samples.size(); index++)
        if (samples[index][chain] !== flushed[chain]) begin
          measured[chain] = index;
          break;
        end
      length = expected_length[chain];
      invert = expected_inversions[chain] % 2;
      if (measured[chain] != length)
        fail($sformatf("chain %0d: %0d flops counted, expected %0d", chain, measured[chain], length));

      mismatches = 0;
      for (int bit_index = 0; bit_index < pattern_length; bit_index++)
        if (samples[bit_index + length][chain] !== (pattern[bit_index][chain] ^ invert))
          mismatches++;
      if (mismatches > 0)
        fail($sformatf("chain %0d: %0d of %0d pattern bits came back wrong", chain, mismatches, pattern_length));
      $display("chain %2d: length %0d, counted %0d, %s, %0d bits checked", chain, length, measured[chain],
               invert ? "inverting" : "not inverting", pattern_length);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

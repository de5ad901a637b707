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
  bit core_run = 0;
  bit pclk_run = 0;
  bit scan_run = 1;
  int core_edges = 0;
  bit counting = 0;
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

  // ls_clk after shift
  string variant;
  bit watching = 0;
  int first_rise;
  int good_rises;
  int errors_before;
  logic held_strobe;
  logic [11:0] held_code[3];

  function automatic logic expected_ls_clk();
    return core_edges >= first_rise && (core_edges - first_rise) % 4 < 2;
  endfunction

  // The driver takes the codes held before the ls_clk edge, which the layout
  // clocks after ls_clk. In this netlist without delays both change in one
  // time step, so the values are taken at the falling core edge before.
  task automatic hold_outputs();
    held_strobe = ls_strobe;
    held_code = '{ls_code_r, ls_code_g, ls_code_b};
  endtask

  always @(negedge clk_core)
    if (watching) begin
      if (ls_clk !== expected_ls_clk())
        fail($sformatf("%s: ls_clk is %b at %0.3f ns after core edge %0d, expected %b",
                       variant, ls_clk, $realtime, core_edges, expected_ls_clk()));
      hold_outputs();
    end

  // the fourth rise takes the reset strobe
  always @(ls_clk)
    if (watching) begin
      int rise;
      logic strobe;

      if (ls_clk !== expected_ls_clk())
        fail($sformatf({"%s: ls_clk went %b at %0.3f ns, core edge %0d, with ls_strobe %b and codes",
                        " %0d %0d %0d; first rise expected at core edge %0d"},
                       variant, ls_clk, $realtime, core_edges, held_strobe,
                       held_code[0], held_code[1], held_code[2], first_rise));
      else if (ls_clk === 1'b0 && core_edges < first_rise)
        $display("%s: ls_clk fell at %0.3f ns, core edge %0d, rst_n %b",
                 variant, $realtime, core_edges, rst_n);
      else if (ls_clk === 1'b1) begin
        rise = (core_edges - first_rise) / 4 + 1;
        strobe = rise == 4;
        if (held_strobe !== strobe || held_code[0] !== 12'd4095 || held_code[1] !== 12'd4095
            || held_code[2] !== 12'd4095)
          fail($sformatf({"%s: ls_clk rise %0d at core edge %0d carries ls_strobe %b and codes",
                          " %0d %0d %0d, expected %b and 4095"},
                         variant, rise, core_edges, held_strobe, held_code[0], held_code[1], held_code[2],
                         strobe));
        else
          good_rises++;
      end
    end

  // a one into every scan flop
  task automatic load_ones();
    logic [15:0] sampled;

    // Every flop inverts, so a one ends in each flop where the bits alternate
    // and the last bit shifted is a one.
    for (int chain = 0; chain < CHAINS; chain++)
      if (expected_inversions[chain] != expected_length[chain])
        fail($sformatf("chain %0d: %0d inversions in %0d flops, so the load of ones does not fit it",
                       chain, expected_inversions[chain], expected_length[chain]));
    for (int cycle = longest + 32; cycle > 0; cycle--)
      shift(cycle % 2 ? 16'hffff : 16'h0000, sampled);
    @(posedge scan_clk);
    scan_run = 0;
    @(negedge scan_clk);
    #2.5;
    if (scan_out !== 16'd0)
      fail($sformatf("scan_out is %h after the load of ones, expected 0000", scan_out));
  endtask

  task automatic leave_shift(input string name, input int rise_edge);
    load_ones();
    scan_en = 0;
    #10;
    variant = name;
    first_rise = rise_edge;
    good_rises = 0;
    errors_before = errors;
    core_edges = 0;
    hold_outputs();
    watching = 1;
    scan_mode = 0;
    #10;
  endtask

  task automatic start_clocks();
    core_run = 1;
    pclk_run = 1;
  endtask

  task automatic finish_variant();
    wait (core_edges == first_rise + 15);
    @(negedge clk_core);
    watching = 0;
    counting = 0;
    if (good_rises != 4)
      fail($sformatf("%s: %0d of 4 ls_clk rises from core edge %0d were right",
                     variant, good_rises, first_rise));
    else if (errors == errors_before)
      $display("%s: ls_clk low until core edge %0d, then 4 rises with the reset codes", variant, first_rise);
    core_run = 0;
    pclk_run = 0;
    #20;
  endtask

  task automatic enter_shift();
    scan_mode = 1;
    scan_en = 1;
    #10;
    scan_run = 1;
  endtask

  // clocks, each stopped low while its run bit is clear
  initial begin
    forever begin
      #2.5;
      if (scan_run)
        scan_clk = 1;
      #2.5;
      scan_clk = 0;
    end
  end

  // The edge count moves before clk_core rises, so a change that the edge
  // causes in the netlist already sees its own edge number.
  initial begin
    forever begin
      #0.445;
      if (core_run) begin
        if (counting)
          core_edges++;
        clk_core = 1;
      end
      #0.444;
      clk_core = 0;
    end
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

    // the rst_n pulse after shift, at its shortest, with both clocks running
    leave_shift("after shift and rst_n", 14);
    rst_n = 0;
    start_clocks();
    #40;
    @(negedge clk_core);
    rst_n = 1;
    counting = 1;
    finish_variant();

    // Without the pulse the core synchronizer is already released, so the
    // sequencer starts the divider at edge 1 instead of 3. The release and
    // the first ls_clk rise then come two core edges earlier, at 8 and 12.
    enter_shift();
    leave_shift("after shift without rst_n", 12);
    counting = 1;
    start_clocks();
    finish_variant();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

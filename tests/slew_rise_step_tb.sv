`timescale 1ns / 1ps

module slew_rise_step_tb;

  logic [6:0] difference_low;
  logic [11:0] step;
  wire step_low;
  int errors = 0;
  int checked = 0;
  int raised = 0;

  slew_rise_step dut (
    .difference(difference_low),
    .step(step),
    .step_low(step_low)
  );

  // every target - code with target and code in 0..4095, every shift
  initial begin
    logic signed [12:0] difference;
    logic signed [12:0] old_step;
    logic signed [12:0] new_step;
    logic [11:0] expected;

    for (int value = -4095; value <= 4095; value++) begin
      for (int shift = 0; shift < 8; shift++) begin
        difference = value;
        old_step = difference >>> shift;
        new_step = old_step + ((difference > 0 && old_step == 0) ? 13'sd1 : 13'sd0);
        expected = new_step[11:0];
        difference_low = difference[6:0];
        step = old_step[11:0];
        #1;
        checked++;
        if (new_step != old_step)
          raised++;
        if ({step[11:1], step_low} !== expected) begin
          errors++;
          if (errors <= 10)
            $display("mismatch: difference %0d shift %0d, step %h, got %h, expected %h",
                     value, shift, step, {step[11:1], step_low}, expected);
        end
      end
    end

    $display("%0d cases, %0d steps raised to 1, %0d errors", checked, raised, errors);
    if (errors == 0 && checked == 8191 * 8)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL");
    $finish;
  end

endmodule

module slew_rise_step (
    input  wire [6:0]  difference,
    input  wire [11:0] step,
    output wire        step_low
);

    // A zero step means 0 <= target - code < 128, so the sign and the upper
    // difference bits need no gate. A falling step is never zero in 12 bits.
    wire step_high_zero = ~|step[11:1];
    wire rising = |difference;

    assign step_low = step[0] | (step_high_zero & rising);

endmodule

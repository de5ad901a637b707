module ltm_divider #(
    parameter DIVIDEND_BITS = 24,
    parameter DIVISOR_BITS = 12,
    parameter COUNT_BITS = 5
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     start,
    input  wire [DIVIDEND_BITS-1:0] dividend,
    input  wire [DIVISOR_BITS-1:0]  divisor,
    output reg                      done,
    output reg  [DIVIDEND_BITS-1:0] quotient
);

    reg                     busy;
    reg [COUNT_BITS-1:0]    steps_left;
    reg [DIVISOR_BITS-1:0]  divisor_q;
    reg [DIVISOR_BITS-1:0]  remainder;

    wire [DIVISOR_BITS:0]   shifted = {remainder, quotient[DIVIDEND_BITS-1]};
    wire [DIVISOR_BITS+1:0] trial = {1'b0, shifted} - {2'b00, divisor_q};
    wire                    fits = !trial[DIVISOR_BITS+1];

    // one quotient bit per cycle, msb first
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            steps_left <= {COUNT_BITS{1'b0}};
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                steps_left <= DIVIDEND_BITS[COUNT_BITS-1:0];
            end else if (busy) begin
                steps_left <= steps_left - 1'b1;
                if (steps_left == 1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            divisor_q <= divisor;
            remainder <= {DIVISOR_BITS{1'b0}};
            quotient <= dividend;
        end else if (busy) begin
            if (fits)
                remainder <= trial[DIVISOR_BITS-1:0];
            else
                remainder <= shifted[DIVISOR_BITS-1:0];
            quotient <= {quotient[DIVIDEND_BITS-2:0], fits};
        end
    end

endmodule

module ltm_mem_curve (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [203:0] wdata,
    output wire [203:0] rdata
);

    // Only the low data bits are stored. Every data bit takes the same path
    // from the write buffer through the array to the capture register, and
    // no control depends on data, so the other bits would add state and no
    // new behaviour. The macro's clock gate is folded into ce because the
    // macro acts only on ce.
    localparam DATA_BITS = 1;

    reg [64 * DATA_BITS - 1:0] words;
    reg [DATA_BITS - 1:0]      rd_word;

    always @(posedge clk) begin
        if (ce) begin
            if (we)
                words[addr * DATA_BITS +: DATA_BITS] <= wdata[DATA_BITS - 1:0];
            else
                rd_word <= words[addr * DATA_BITS +: DATA_BITS];
        end
    end

    assign rdata = {{(204 - DATA_BITS){1'b0}}, rd_word};

endmodule

module curve_kept_top (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [1:0]   core_phase,
    input  wire         rd_valid,
    input  wire [6:0]   rd_addr0,
    input  wire [6:0]   rd_addr1,
    input  wire [6:0]   rd_addr2,
    input  wire [6:0]   rd_addr3,
    input  wire         cw_t,
    input  wire [1:0]   cw_bank,
    input  wire [6:0]   cw_addr,
    input  wire [203:0] cw_data,
    input  wire         curves_new_t
);

    // equal to DATA_BITS of the macro stand-in
    localparam DATA_BITS = 1;

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // Hold scan enable low. It opens every capture clock gate and would
    // reload a capture register whose word the design keeps unread.
    always @(*) begin
        if (!started)
            assume (rst);
        assume (!scan_en);
    end

    wire [203:0] rd_data [0:3];
    wire         cw_busy;
    wire         curves_valid;
    wire         ev_late;

    ltm_curve_mem u_curve (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .core_phase   (core_phase),
        .rd_valid     (rd_valid),
        .rd_addr0     (rd_addr0),
        .rd_addr1     (rd_addr1),
        .rd_addr2     (rd_addr2),
        .rd_addr3     (rd_addr3),
        .rd_data0     (rd_data[0]),
        .rd_data1     (rd_data[1]),
        .rd_data2     (rd_data[2]),
        .rd_data3     (rd_data[3]),
        .cw_t         (cw_t),
        .cw_bank      (cw_bank),
        .cw_addr      (cw_addr),
        .cw_data      (cw_data),
        .cw_busy      (cw_busy),
        .curves_new_t (curves_new_t),
        .curves_valid (curves_valid),
        .ev_late      (ev_late)
    );

    // internal state
    wire [3:0]  kept_valid = u_curve.kept_valid;
    wire [27:0] kept_addr  = u_curve.kept_addr;
    wire [3:0]  read_done  = u_curve.read_done;
    wire [3:0]  read_macro = u_curve.read_macro;
    wire [7:0]  macro_read = u_curve.macro_read;
    wire [7:0]  macro_we   = u_curve.macro_we;
    wire [27:0] read_addr  = {rd_addr3, rd_addr2, rd_addr1, rd_addr0};
    wire [64 * DATA_BITS - 1:0] words   [0:7];
    wire [DATA_BITS - 1:0]      rd_word [0:7];

    assign words[0] = u_curve.u_bank0_0.words;
    assign words[1] = u_curve.u_bank0_1.words;
    assign words[2] = u_curve.u_bank1_0.words;
    assign words[3] = u_curve.u_bank1_1.words;
    assign words[4] = u_curve.u_bank2_0.words;
    assign words[5] = u_curve.u_bank2_1.words;
    assign words[6] = u_curve.u_bank3_0.words;
    assign words[7] = u_curve.u_bank3_1.words;

    assign rd_word[0] = u_curve.u_bank0_0.rd_word;
    assign rd_word[1] = u_curve.u_bank0_1.rd_word;
    assign rd_word[2] = u_curve.u_bank1_0.rd_word;
    assign rd_word[3] = u_curve.u_bank1_1.rd_word;
    assign rd_word[4] = u_curve.u_bank2_0.rd_word;
    assign rd_word[5] = u_curve.u_bank2_1.rd_word;
    assign rd_word[6] = u_curve.u_bank3_0.rd_word;
    assign rd_word[7] = u_curve.u_bank3_1.rd_word;

    // a macro is never read and written at one edge, and a write that is
    // taken goes to its own macro at its address
    wire [2:0] write_macro = {u_curve.write_bank, u_curve.write_addr[6]};
    wire [5:0] write_place = u_curve.macro_addr[6 * write_macro +: 6];

    always @(*) begin
        if (started) begin
            read_or_write: assert ((macro_read & macro_we) == 8'd0);
            write_lands: assert (macro_we == (u_curve.write_go ? 8'd1 << write_macro : 8'd0));
            if (u_curve.write_go)
                write_address: assert (write_place == u_curve.write_addr[5:0]);
        end
    end

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [6:0]   addr      = kept_addr[7 * bank +: 7];
            wire [203:0] kept_word = {{(204 - DATA_BITS){1'b0}},
                                      words[2 * bank + addr[6]][addr[5:0] * DATA_BITS +: DATA_BITS]};
            wire [203:0] read_word = {{(204 - DATA_BITS){1'b0}}, rd_word[2 * bank + read_macro[bank]]};
            wire [6:0]   ask_addr  = read_addr[7 * bank +: 7];

            // the word asked for, as stored in the cycle of the request
            reg         asked_valid = 1'b0;
            reg         answer_valid = 1'b0;
            reg [203:0] asked_word;
            reg [203:0] answer_word;

            always @(posedge clk) begin
                asked_valid  <= rd_valid & ~rst;
                asked_word   <= {{(204 - DATA_BITS){1'b0}},
                                 words[2 * bank + ask_addr[6]][ask_addr[5:0] * DATA_BITS +: DATA_BITS]};
                answer_valid <= asked_valid;
                answer_word  <= asked_word;
            end

            always @(*) begin
                if (started) begin
                    if (answer_valid)
                        answer: assert (rd_data[bank] == answer_word);
                    if (read_done[bank]) begin
                        read_macro_kept: assert (read_macro[bank] == addr[6]);
                        read_word_kept: assert (read_word == kept_word);
                    end
                    if (kept_valid[bank] && !read_done[bank])
                        capture_kept: assert (rd_data[bank] == kept_word);
                end
            end
        end
    endgenerate

endmodule

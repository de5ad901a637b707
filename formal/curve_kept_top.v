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

    // copy 0 is the design, copy 1 reads on every rd_valid
    wire [203:0] rd_data [0:1][0:3];
    wire [1:0]   cw_busy;
    wire [1:0]   curves_valid;
    wire [1:0]   ev_late;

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
        .rd_data0     (rd_data[0][0]),
        .rd_data1     (rd_data[0][1]),
        .rd_data2     (rd_data[0][2]),
        .rd_data3     (rd_data[0][3]),
        .cw_t         (cw_t),
        .cw_bank      (cw_bank),
        .cw_addr      (cw_addr),
        .cw_data      (cw_data),
        .cw_busy      (cw_busy[0]),
        .curves_new_t (curves_new_t),
        .curves_valid (curves_valid[0]),
        .ev_late      (ev_late[0])
    );

    ltm_curve_mem_always_read u_always_read (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .core_phase   (core_phase),
        .rd_valid     (rd_valid),
        .rd_addr0     (rd_addr0),
        .rd_addr1     (rd_addr1),
        .rd_addr2     (rd_addr2),
        .rd_addr3     (rd_addr3),
        .rd_data0     (rd_data[1][0]),
        .rd_data1     (rd_data[1][1]),
        .rd_data2     (rd_data[1][2]),
        .rd_data3     (rd_data[1][3]),
        .cw_t         (cw_t),
        .cw_bank      (cw_bank),
        .cw_addr      (cw_addr),
        .cw_data      (cw_data),
        .cw_busy      (cw_busy[1]),
        .curves_new_t (curves_new_t),
        .curves_valid (curves_valid[1]),
        .ev_late      (ev_late[1])
    );

    // internal state of both copies
    wire [3:0]  kept_valid [0:1];
    wire [27:0] kept_addr  [0:1];
    wire [3:0]  read_done  [0:1];
    wire [3:0]  read_macro [0:1];
    wire [64 * DATA_BITS - 1:0] words   [0:1][0:7];
    wire [DATA_BITS - 1:0]      rd_word [0:1][0:7];

    assign kept_valid[0] = u_curve.kept_valid;
    assign kept_addr[0]  = u_curve.kept_addr;
    assign read_done[0]  = u_curve.read_done;
    assign read_macro[0] = u_curve.read_macro;
    assign kept_valid[1] = u_always_read.kept_valid;
    assign kept_addr[1]  = u_always_read.kept_addr;
    assign read_done[1]  = u_always_read.read_done;
    assign read_macro[1] = u_always_read.read_macro;

    assign words[0][0] = u_curve.u_bank0_0.words;
    assign words[0][1] = u_curve.u_bank0_1.words;
    assign words[0][2] = u_curve.u_bank1_0.words;
    assign words[0][3] = u_curve.u_bank1_1.words;
    assign words[0][4] = u_curve.u_bank2_0.words;
    assign words[0][5] = u_curve.u_bank2_1.words;
    assign words[0][6] = u_curve.u_bank3_0.words;
    assign words[0][7] = u_curve.u_bank3_1.words;
    assign words[1][0] = u_always_read.u_bank0_0.words;
    assign words[1][1] = u_always_read.u_bank0_1.words;
    assign words[1][2] = u_always_read.u_bank1_0.words;
    assign words[1][3] = u_always_read.u_bank1_1.words;
    assign words[1][4] = u_always_read.u_bank2_0.words;
    assign words[1][5] = u_always_read.u_bank2_1.words;
    assign words[1][6] = u_always_read.u_bank3_0.words;
    assign words[1][7] = u_always_read.u_bank3_1.words;

    assign rd_word[0][0] = u_curve.u_bank0_0.rd_word;
    assign rd_word[0][1] = u_curve.u_bank0_1.rd_word;
    assign rd_word[0][2] = u_curve.u_bank1_0.rd_word;
    assign rd_word[0][3] = u_curve.u_bank1_1.rd_word;
    assign rd_word[0][4] = u_curve.u_bank2_0.rd_word;
    assign rd_word[0][5] = u_curve.u_bank2_1.rd_word;
    assign rd_word[0][6] = u_curve.u_bank3_0.rd_word;
    assign rd_word[0][7] = u_curve.u_bank3_1.rd_word;
    assign rd_word[1][0] = u_always_read.u_bank0_0.rd_word;
    assign rd_word[1][1] = u_always_read.u_bank0_1.rd_word;
    assign rd_word[1][2] = u_always_read.u_bank1_0.rd_word;
    assign rd_word[1][3] = u_always_read.u_bank1_1.rd_word;
    assign rd_word[1][4] = u_always_read.u_bank2_0.rd_word;
    assign rd_word[1][5] = u_always_read.u_bank2_1.rd_word;
    assign rd_word[1][6] = u_always_read.u_bank3_0.rd_word;
    assign rd_word[1][7] = u_always_read.u_bank3_1.rd_word;

    // same power-up state in both copies
    integer macro;

    always @(*) begin
        if (!started) begin
            assume (u_always_read.cw_seen == u_curve.cw_seen);
            assume (u_always_read.cw_busy == u_curve.cw_busy);
            assume (u_always_read.write_waited == u_curve.write_waited);
            assume (u_always_read.ev_late == u_curve.ev_late);
            assume (u_always_read.curves_new_seen == u_curve.curves_new_seen);
            assume (u_always_read.curves_valid == u_curve.curves_valid);
            assume (u_always_read.write_bank == u_curve.write_bank);
            assume (u_always_read.write_addr == u_curve.write_addr);
            assume (u_always_read.write_data == u_curve.write_data);
            assume (kept_valid[1] == kept_valid[0]);
            assume (kept_addr[1] == kept_addr[0]);
            assume (read_done[1] == read_done[0]);
            assume (read_macro[1] == read_macro[0]);
            assume (rd_data[1][0] == rd_data[0][0]);
            assume (rd_data[1][1] == rd_data[0][1]);
            assume (rd_data[1][2] == rd_data[0][2]);
            assume (rd_data[1][3] == rd_data[0][3]);
            for (macro = 0; macro < 8; macro = macro + 1) begin
                assume (words[1][macro] == words[0][macro]);
                assume (rd_word[1][macro] == rd_word[0][macro]);
            end
        end
    end

    // outputs
    always @(*) begin
        if (started) begin
            assert (rd_data[1][0] == rd_data[0][0]);
            assert (rd_data[1][1] == rd_data[0][1]);
            assert (rd_data[1][2] == rd_data[0][2]);
            assert (rd_data[1][3] == rd_data[0][3]);
            assert (cw_busy[1] == cw_busy[0]);
            assert (curves_valid[1] == curves_valid[0]);
            assert (ev_late[1] == ev_late[0]);
        end
    end

    // writes and control
    always @(*) begin
        if (started) begin
            assert (u_always_read.macro_we == u_curve.macro_we);
            assert (u_always_read.write_addr == u_curve.write_addr);
            assert (u_always_read.write_data == u_curve.write_data);
            assert (u_always_read.cw_seen == u_curve.cw_seen);
            assert (u_always_read.write_waited == u_curve.write_waited);
            assert (u_always_read.curves_new_seen == u_curve.curves_new_seen);
            assert (u_always_read.write_bank == u_curve.write_bank);
            assert (kept_valid[1] == kept_valid[0]);
            assert (kept_addr[1] == kept_addr[0]);
            assert (read_macro[1] == read_macro[0]);
            for (macro = 0; macro < 8; macro = macro + 1)
                assert (words[1][macro] == words[0][macro]);
        end
    end

    // kept words
    genvar copy;
    genvar bank;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
            for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
                wire [6:0]   addr      = kept_addr[copy][7 * bank +: 7];
                wire [203:0] kept_word = {{(204 - DATA_BITS){1'b0}},
                                          words[copy][2 * bank + addr[6]][addr[5:0] * DATA_BITS +: DATA_BITS]};
                wire [203:0] read_word = {{(204 - DATA_BITS){1'b0}}, rd_word[copy][2 * bank + read_macro[copy][bank]]};

                always @(*) begin
                    if (started && read_done[copy][bank]) begin
                        read_macro_kept: assert (read_macro[copy][bank] == addr[6]);
                        read_word_kept: assert (read_word == kept_word);
                    end
                end
            end
        end

        // design copy holds the kept word while the other copy rereads it
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_hold
            always @(*) begin
                if (started) begin
                    if (read_done[0][bank])
                        read_both: assert (read_done[1][bank]);
                    if (kept_valid[0][bank] && !read_done[0][bank])
                        capture_kept: assert (rd_data[0][bank] == g_copy[0].g_bank[bank].kept_word);
                    if (read_done[1][bank] && !read_done[0][bank])
                        capture_reread: assert (rd_data[0][bank] == g_copy[0].g_bank[bank].kept_word);
                end
            end
        end
    endgenerate

endmodule

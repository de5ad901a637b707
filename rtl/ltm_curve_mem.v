module ltm_curve_mem (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [1:0]   core_phase,

    input  wire         rd_valid,
    input  wire [6:0]   rd_addr0,
    input  wire [6:0]   rd_addr1,
    input  wire [6:0]   rd_addr2,
    input  wire [6:0]   rd_addr3,
    output reg  [203:0] rd_data0,
    output reg  [203:0] rd_data1,
    output reg  [203:0] rd_data2,
    output reg  [203:0] rd_data3,

    input  wire         cw_t,
    input  wire [1:0]   cw_bank,
    input  wire [6:0]   cw_addr,
    input  wire [203:0] cw_data,
    output reg          cw_busy,

    input  wire         curves_new_t,
    output reg          curves_valid,
    output reg          ev_late
);

    // Quarter-domain inputs are taken only at the core edge on which
    // core_phase leaves 0, one core period after the quarter edge.
    wire quarter_capture = core_phase == 2'd0;

    // write buffer
    // The buffer reloads at every capture edge while it is empty, which keeps
    // the quarter-domain toggle out of the clock gate enable.
    wire write_take = quarter_capture & ~cw_busy;
    wire write_clk;

    ltm_icg u_icg_write (
        .clk     (clk),
        .en      (write_take),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    reg [1:0]   write_bank;
    reg [6:0]   write_addr;
    reg [203:0] write_data;

    always @(posedge write_clk) begin
        write_bank <= cw_bank;
        write_addr <= cw_addr;
        write_data <= cw_data;
    end

    // a pending write goes in any cycle in which its macro is not read
    reg  cw_seen;
    reg  write_waited;
    wire write_met;
    wire write_go = cw_busy & ~write_met;

    always @(posedge clk) begin
        if (rst) begin
            cw_seen      <= 1'b0;
            cw_busy      <= 1'b0;
            write_waited <= 1'b0;
            ev_late      <= 1'b0;
        end else begin
            if (write_take && cw_t != cw_seen) begin
                cw_seen <= cw_t;
                cw_busy <= 1'b1;
            end else if (write_go) begin
                cw_busy <= 1'b0;
            end
            write_waited <= write_met;
            ev_late      <= write_met & ~write_waited;
        end
    end

    // curve store valid
    reg  curves_new_seen;
    wire curves_new_take = quarter_capture && curves_new_t != curves_new_seen;

    always @(posedge clk) begin
        if (rst) begin
            curves_new_seen <= 1'b0;
            curves_valid    <= 1'b0;
        end else if (curves_new_take) begin
            curves_new_seen <= curves_new_t;
            curves_valid    <= 1'b1;
        end
    end

    // kept words
    // Each bank keeps the address of the word that it last read and a valid
    // bit. A bank reads only when the address asked for differs from the kept
    // one or the kept word is not valid; otherwise its macros are not clocked
    // and its capture register holds the word. Reset, a curve write to the
    // bank and a new set of curves clear the valid bit.
    wire [27:0] read_addr = {rd_addr3, rd_addr2, rd_addr1, rd_addr0};
    reg  [3:0]  kept_valid;
    reg  [27:0] kept_addr;
    wire [3:0]  bank_read;
    wire [3:0]  bank_written;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_kept
            assign bank_read[k]    = rd_valid & (~kept_valid[k] | (read_addr[7 * k +: 7] != kept_addr[7 * k +: 7]));
            assign bank_written[k] = write_go & (write_bank == k);

            always @(posedge clk) begin
                if (bank_read[k])
                    kept_addr[7 * k +: 7] <= read_addr[7 * k +: 7];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst | curves_new_take)
            kept_valid <= 4'd0;
        else
            kept_valid <= (kept_valid | bank_read) & ~bank_written;
    end

    // macro controls, reads first
    wire [7:0]  macro_ce;
    wire [7:0]  macro_we;
    wire [47:0] macro_addr;
    wire [1631:0] macro_rdata;
    wire [7:0]  macro_read;
    wire [7:0]  macro_write;

    genvar b;
    genvar m;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            for (m = 0; m < 2; m = m + 1) begin : g_macro
                assign macro_read[2 * b + m]  = bank_read[b] & (read_addr[7 * b + 6] == m);
                assign macro_write[2 * b + m] = cw_busy & (write_bank == b) & (write_addr[6] == m);

                assign macro_ce[2 * b + m]   = macro_read[2 * b + m] | macro_write[2 * b + m];
                assign macro_we[2 * b + m]   = ~macro_read[2 * b + m] & macro_write[2 * b + m];
                assign macro_addr[12 * b + 6 * m +: 6] = macro_read[2 * b + m] ? read_addr[7 * b +: 6] : write_addr[5:0];
            end
        end
    endgenerate

    assign write_met = |(macro_read & macro_write);

    ltm_mem_curve u_bank0_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[0]),
        .we    (macro_we[0]),
        .addr  (macro_addr[5:0]),
        .wdata (write_data),
        .rdata (macro_rdata[203:0])
    );

    ltm_mem_curve u_bank0_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[1]),
        .we    (macro_we[1]),
        .addr  (macro_addr[11:6]),
        .wdata (write_data),
        .rdata (macro_rdata[407:204])
    );

    ltm_mem_curve u_bank1_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[2]),
        .we    (macro_we[2]),
        .addr  (macro_addr[17:12]),
        .wdata (write_data),
        .rdata (macro_rdata[611:408])
    );

    ltm_mem_curve u_bank1_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[3]),
        .we    (macro_we[3]),
        .addr  (macro_addr[23:18]),
        .wdata (write_data),
        .rdata (macro_rdata[815:612])
    );

    ltm_mem_curve u_bank2_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[4]),
        .we    (macro_we[4]),
        .addr  (macro_addr[29:24]),
        .wdata (write_data),
        .rdata (macro_rdata[1019:816])
    );

    ltm_mem_curve u_bank2_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[5]),
        .we    (macro_we[5]),
        .addr  (macro_addr[35:30]),
        .wdata (write_data),
        .rdata (macro_rdata[1223:1020])
    );

    ltm_mem_curve u_bank3_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[6]),
        .we    (macro_we[6]),
        .addr  (macro_addr[41:36]),
        .wdata (write_data),
        .rdata (macro_rdata[1427:1224])
    );

    ltm_mem_curve u_bank3_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[7]),
        .we    (macro_we[7]),
        .addr  (macro_addr[47:42]),
        .wdata (write_data),
        .rdata (macro_rdata[1631:1428])
    );

    // bank read mux and capture
    // A bank's capture register loads one cycle after a read of that bank
    // and holds otherwise.
    reg [3:0] read_done;
    reg [3:0] read_macro;

    always @(posedge clk) begin
        if (rst)
            read_done <= 4'd0;
        else
            read_done <= bank_read;
    end

    always @(posedge clk) begin
        read_macro <= {read_addr[27], read_addr[20], read_addr[13], read_addr[6]};
    end

    wire [3:0] capture_clk;

    ltm_icg u_icg_capture0 (
        .clk     (clk),
        .en      (read_done[0]),
        .scan_en (scan_en),
        .gclk    (capture_clk[0])
    );

    ltm_icg u_icg_capture1 (
        .clk     (clk),
        .en      (read_done[1]),
        .scan_en (scan_en),
        .gclk    (capture_clk[1])
    );

    ltm_icg u_icg_capture2 (
        .clk     (clk),
        .en      (read_done[2]),
        .scan_en (scan_en),
        .gclk    (capture_clk[2])
    );

    ltm_icg u_icg_capture3 (
        .clk     (clk),
        .en      (read_done[3]),
        .scan_en (scan_en),
        .gclk    (capture_clk[3])
    );

    always @(posedge capture_clk[0])
        rd_data0 <= read_macro[0] ? macro_rdata[407:204] : macro_rdata[203:0];

    always @(posedge capture_clk[1])
        rd_data1 <= read_macro[1] ? macro_rdata[815:612] : macro_rdata[611:408];

    always @(posedge capture_clk[2])
        rd_data2 <= read_macro[2] ? macro_rdata[1223:1020] : macro_rdata[1019:816];

    always @(posedge capture_clk[3])
        rd_data3 <= read_macro[3] ? macro_rdata[1631:1428] : macro_rdata[1427:1224];

endmodule

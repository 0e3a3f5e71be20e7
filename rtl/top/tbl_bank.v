// ============================================================================
// tbl_bank.v : one table bank with key compare and parity check
// ============================================================================

module tbl_bank (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         mbist_en,

    // Access from the grant registers
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   row,
    input  wire [255:0] wdata,

    // Lookup key, one cycle behind the access
    input  wire         lookup,
    input  wire [165:0] key,

    // Memory BIST
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    output reg          bist_fail,

    // Results
    output wire [255:0] read_data,
    output reg          hit,
    output reg  [31:0]  action,
    output reg          parity_error
);

    // The bank takes its own copy of the reset, one cycle behind the
    // synchronizer like every table unit, so that the reset reaches its flops
    // from beside them.
    reg bank_rst_n;

    always @(posedge core_clk) begin
        bank_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // BIST input registers
    // ------------------------------------------------------------------------

    reg       bist_ce_q;
    reg       bist_we_q;
    reg [7:0] bist_addr_q;
    reg       bist_data_q;
    reg       bist_check_q;
    reg       bist_expect_q;

    always @(posedge core_clk) begin
        if (!bank_rst_n) begin
            bist_ce_q     <= 1'b0;
            bist_we_q     <= 1'b0;
            bist_addr_q   <= 8'd0;
            bist_data_q   <= 1'b0;
            bist_check_q  <= 1'b0;
            bist_expect_q <= 1'b0;
        end else begin
            bist_ce_q     <= bist_ce;
            bist_we_q     <= bist_we;
            bist_addr_q   <= bist_addr;
            bist_data_q   <= bist_data;
            bist_check_q  <= bist_check;
            bist_expect_q <= bist_expect;
        end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    wire [255:0] ram_rdata;

    tte_ram_256x256 u_ram (
        .clk        (core_clk),
        .mbist_en   (mbist_en),
        .ce         (ce),
        .we         (we),
        .addr       (row),
        .wdata      (wdata),
        .bist_ce    (bist_ce_q),
        .bist_we    (bist_we_q),
        .bist_addr  (bist_addr_q),
        .bist_wdata ({256{bist_data_q}}),
        .rdata      (ram_rdata)
    );

    // ------------------------------------------------------------------------
    // Read data and key registers
    // ------------------------------------------------------------------------

    wire read_issue;
    reg  read_pending_q;

    assign read_issue = mbist_en ? (bist_ce_q & ~bist_we_q) : (ce & ~we);

    always @(posedge core_clk) begin
        if (!bank_rst_n)
            read_pending_q <= 1'b0;
        else
            read_pending_q <= read_issue;
    end

    wire         read_clk;
    reg  [255:0] read_data_q;

    tte_clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      (read_pending_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data_q <= ram_rdata;
    end

    assign read_data = read_data_q;

    wire         key_clk;
    reg  [165:0] key_q;

    tte_clock_gate u_key_gate (
        .clk         (core_clk),
        .enable      (lookup),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always @(posedge key_clk) begin
        key_q <= key;
    end

    // ------------------------------------------------------------------------
    // Compare and parity
    // ------------------------------------------------------------------------

    // The compare is split over two cycles. The first finds four parts of the
    // key equal and each word's parity, the second finishes both, so that the
    // results leave the bank from registers.
    wire [247:0] fields;
    wire [7:0]   word_parity;

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_word
            assign fields[31*word +: 31] = read_data_q[32*word +: 31];
            assign word_parity[word]     = ^read_data_q[32*word +: 32];
        end
    endgenerate

    wire [167:0] stored_key;
    wire [167:0] wanted_key;
    wire [3:0]   part_equal;

    assign stored_key = {2'b00, fields[165:0]};
    assign wanted_key = {2'b00, key_q};

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            assign part_equal[part] = (stored_key[42*part +: 42] == wanted_key[42*part +: 42]);
        end
    endgenerate

    reg        entry_valid_q;
    reg [3:0]  part_equal_q;
    reg [31:0] entry_action_q;
    reg [7:0]  word_parity_q;

    always @(posedge core_clk) begin
        entry_valid_q  <= fields[198];
        part_equal_q   <= part_equal;
        entry_action_q <= fields[197:166];
        word_parity_q  <= word_parity;
    end

    always @(posedge core_clk) begin
        hit          <= entry_valid_q & (&part_equal_q);
        action       <= entry_action_q;
        parity_error <= |word_parity_q;
    end

    // ------------------------------------------------------------------------
    // BIST compare
    // ------------------------------------------------------------------------

    reg check_access_q;
    reg expect_access_q;
    reg check_data_q;
    reg expect_data_q;
    reg check_part_q;
    reg expect_part_q;

    always @(posedge core_clk) begin
        if (!bank_rst_n) begin
            check_access_q  <= 1'b0;
            expect_access_q <= 1'b0;
            check_data_q    <= 1'b0;
            expect_data_q   <= 1'b0;
            check_part_q    <= 1'b0;
            expect_part_q   <= 1'b0;
        end else begin
            check_access_q  <= bist_check_q;
            expect_access_q <= bist_expect_q;
            check_data_q    <= check_access_q;
            expect_data_q   <= expect_access_q;
            check_part_q    <= check_data_q;
            expect_part_q   <= expect_data_q;
        end
    end

    // Both reductions are taken over eight 32-bit parts of the read data and
    // finished one cycle later, where the expected value only selects
    // between them.
    wire [7:0] any_one;
    wire [7:0] all_ones;
    reg  [7:0] any_one_q;
    reg  [7:0] all_ones_q;

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_bist_part
            assign any_one[word]  = |read_data_q[32*word +: 32];
            assign all_ones[word] = &read_data_q[32*word +: 32];
        end
    endgenerate

    always @(posedge core_clk) begin
        any_one_q  <= any_one;
        all_ones_q <= all_ones;
    end

    wire bist_mismatch;

    assign bist_mismatch = expect_part_q ? ~(&all_ones_q) : (|any_one_q);

    always @(posedge core_clk) begin
        if (!bank_rst_n)
            bist_fail <= 1'b0;
        else if (check_part_q & bist_mismatch)
            bist_fail <= 1'b1;
    end

endmodule

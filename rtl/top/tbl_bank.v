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
    output wire         parity_error
);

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
        if (!rst_n) begin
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
        if (!rst_n)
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

    wire [247:0] fields;
    wire [31:0]  part_parity;

    genvar word;
    genvar part;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_word
            assign fields[31*word +: 31] = read_data_q[32*word +: 31];
            for (part = 0; part < 4; part = part + 1) begin : g_part
                assign part_parity[8*part + word] = ^read_data_q[32*word + 8*part +: 8];
            end
        end
    endgenerate

    wire key_equal;

    assign key_equal = (fields[165:0] == key_q);

    // Each word's parity is taken over bytes here and finished after the
    // register, on the way to the merge, because a 32-bit parity tree is too
    // deep for the read data cycle.
    reg [31:0] part_parity_q;

    always @(posedge core_clk) begin
        hit           <= fields[198] & key_equal;
        action        <= fields[197:166];
        part_parity_q <= part_parity;
    end

    assign parity_error = |(part_parity_q[31:24] ^ part_parity_q[23:16] ^ part_parity_q[15:8] ^ part_parity_q[7:0]);

    // ------------------------------------------------------------------------
    // BIST compare
    // ------------------------------------------------------------------------

    reg check_access_q;
    reg expect_access_q;
    reg check_data_q;
    reg expect_data_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            check_access_q  <= 1'b0;
            expect_access_q <= 1'b0;
            check_data_q    <= 1'b0;
            expect_data_q   <= 1'b0;
        end else begin
            check_access_q  <= bist_check_q;
            expect_access_q <= bist_expect_q;
            check_data_q    <= check_access_q;
            expect_data_q   <= expect_access_q;
        end
    end

    // Both reductions run from the read data alone, so that the expected
    // value only selects between them.
    wire any_one;
    wire all_ones;
    wire bist_mismatch;

    assign any_one       = |read_data_q;
    assign all_ones      = &read_data_q;
    assign bist_mismatch = expect_data_q ? ~all_ones : any_one;

    always @(posedge core_clk) begin
        if (!rst_n)
            bist_fail <= 1'b0;
        else if (check_data_q & bist_mismatch)
            bist_fail <= 1'b1;
    end

endmodule

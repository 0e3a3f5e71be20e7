// ============================================================================
// tbl_arbiter.v : table grants for lookups, inserts and clear
// ============================================================================

module tbl_arbiter (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Table clear
    input  wire          table_ready,
    input  wire          clear_valid,
    input  wire [7:0]    clear_row,

    // Port heads, pipe p in slice p
    input  wire [3:0]    head_valid,
    input  wire [3:0]    head_half,
    input  wire [663:0]  head_key,
    input  wire [127:0]  head_rows,
    output wire [3:0]    head_grant,

    // Insert engine
    input  wire          ins_req,
    input  wire          ins_half,
    input  wire [31:0]   ins_rows,
    input  wire          ins_write,
    input  wire [1:0]    ins_way,
    input  wire [255:0]  ins_wdata,
    output wire          ins_grant,

    // Lanes, one for each half, the cycle after the grant
    output reg  [1:0]    lane_lookup,
    output reg  [3:0]    lane_pipe,
    output reg  [1:0]    lane_insert_read,
    output wire [331:0]  lane_key,

    // Bank access, bank 2w+h
    output reg  [7:0]    bank_ce,
    output reg  [7:0]    bank_we,
    output reg  [63:0]   lane_rows,
    output reg  [255:0]  write_data,

    // Lanes, two cycles after the grant
    output reg  [1:0]    lane_lookup_late,
    output wire [331:0]  lane_key_late
);

    // Local copy of the reset, as in every table unit
    reg arbiter_rst_n;

    always @(posedge core_clk) begin
        arbiter_rst_n <= rst_n;
    end

    // A local copy of table_ready keeps its fan-out off the grant paths
    reg ready_q;

    always @(posedge core_clk) begin
        if (!arbiter_rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= table_ready;
    end

    // ------------------------------------------------------------------------
    // Insert slot
    // ------------------------------------------------------------------------

    // The insert engine's request is registered on arrival, so that the
    // engine's own registers, which stand away from the grant logic, feed no
    // grant path. The engine drops its request when it sees the grant, and
    // the request register still shows it in the next cycle, which the
    // spacing count covers.
    reg         ins_req_q;
    reg         ins_half_q;
    reg  [31:0] ins_rows_q;
    reg         ins_write_q;
    reg  [1:0]  ins_way_q;

    always @(posedge core_clk) begin
        if (!arbiter_rst_n)
            ins_req_q <= 1'b0;
        else
            ins_req_q <= ins_req;
    end

    always @(posedge core_clk) begin
        ins_half_q  <= ins_half;
        ins_rows_q  <= ins_rows;
        ins_write_q <= ins_write;
        ins_way_q   <= ins_way;
    end

    reg  [3:0] spacing_q;
    wire [1:0] insert_lane;

    assign ins_grant      = ins_req_q & ready_q & (spacing_q == 4'd0);
    assign insert_lane[0] = ins_grant & ~ins_half_q;
    assign insert_lane[1] = ins_grant & ins_half_q;

    // The count starts at 15 in the cycle after a grant, so the next grant
    // comes 16 cycles after this one at the earliest.
    always @(posedge core_clk) begin
        if (!arbiter_rst_n)
            spacing_q <= 4'd0;
        else if (ins_grant)
            spacing_q <= 4'd15;
        else if (spacing_q != 4'd0)
            spacing_q <= spacing_q - 4'd1;
    end

    // ------------------------------------------------------------------------
    // Lookup grants, round robin in each half
    // ------------------------------------------------------------------------

    wire [7:0] grant;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_grant
            reg  [3:0] priority_q;
            wire [3:0] request;
            wire [3:0] masked;
            wire [3:0] first_masked;
            wire [3:0] first_any;
            wire [3:0] chosen;

            assign request = head_valid
                           & (half == 1 ? head_half : ~head_half)
                           & {4{ready_q & ~insert_lane[half]}};

            assign masked = request & priority_q;

            assign first_masked[0] = masked[0];
            assign first_masked[1] = masked[1] & ~masked[0];
            assign first_masked[2] = masked[2] & ~masked[1] & ~masked[0];
            assign first_masked[3] = masked[3] & ~masked[2] & ~masked[1] & ~masked[0];

            assign first_any[0] = request[0];
            assign first_any[1] = request[1] & ~request[0];
            assign first_any[2] = request[2] & ~request[1] & ~request[0];
            assign first_any[3] = request[3] & ~request[2] & ~request[1] & ~request[0];

            assign chosen = (masked != 4'd0) ? first_masked : first_any;

            assign grant[4*half +: 4] = chosen;

            // Priority goes to the pipes above the one granted
            always @(posedge core_clk) begin
                if (!arbiter_rst_n)
                    priority_q <= 4'b1111;
                else if (request != 4'd0)
                    priority_q <= {chosen[2] | chosen[1] | chosen[0],
                                   chosen[1] | chosen[0],
                                   chosen[0],
                                   1'b0};
            end
        end
    endgenerate

    assign head_grant = grant[3:0] | grant[7:4];

    // ------------------------------------------------------------------------
    // Grant registers
    // ------------------------------------------------------------------------

    wire [1:0] lookup_grant;
    wire [3:0] pipe_code;

    assign lookup_grant[0] = |grant[3:0];
    assign lookup_grant[1] = |grant[7:4];

    assign pipe_code[1:0] = {grant[3] | grant[2], grant[3] | grant[1]};
    assign pipe_code[3:2] = {grant[7] | grant[6], grant[7] | grant[5]};

    // Bank controls
    reg [7:0] bank_ce_next;
    reg [7:0] bank_we_next;

    integer way;
    integer lane;

    always @(*) begin
        for (way = 0; way < 4; way = way + 1) begin
            for (lane = 0; lane < 2; lane = lane + 1) begin
                bank_we_next[2*way+lane] = clear_valid
                                         | (insert_lane[lane] & ins_write_q & (ins_way_q == way[1:0]));
                bank_ce_next[2*way+lane] = bank_we_next[2*way+lane]
                                         | lookup_grant[lane]
                                         | (insert_lane[lane] & ~ins_write_q);
            end
        end
    end

    always @(posedge core_clk) begin
        if (!arbiter_rst_n) begin
            lane_lookup      <= 2'b00;
            lane_pipe        <= 4'd0;
            lane_insert_read <= 2'b00;
            bank_ce          <= 8'd0;
            bank_we          <= 8'd0;
        end else begin
            lane_lookup      <= lookup_grant;
            lane_pipe        <= pipe_code;
            lane_insert_read <= insert_lane & {2{~ins_write_q}};
            bank_ce          <= bank_ce_next;
            bank_we          <= bank_we_next;
        end
    end

    // Rows and keys
    wire [63:0] rows_next;

    generate
        for (half = 0; half < 2; half = half + 1) begin : g_lane
            wire [3:0]   chosen;
            wire [31:0]  lookup_rows;
            wire [165:0] key_next;
            wire         key_clk;
            reg  [165:0] key_q;

            assign chosen = grant[4*half +: 4];

            assign lookup_rows = ({32{chosen[0]}} & head_rows[31:0])
                               | ({32{chosen[1]}} & head_rows[63:32])
                               | ({32{chosen[2]}} & head_rows[95:64])
                               | ({32{chosen[3]}} & head_rows[127:96]);

            assign rows_next[32*half +: 32] = ({32{clear_valid}} & {4{clear_row}})
                                            | ({32{insert_lane[half]}} & ins_rows_q)
                                            | lookup_rows;

            assign key_next = ({166{chosen[0]}} & head_key[165:0])
                            | ({166{chosen[1]}} & head_key[331:166])
                            | ({166{chosen[2]}} & head_key[497:332])
                            | ({166{chosen[3]}} & head_key[663:498]);

            tte_clock_gate u_key_gate (
                .clk         (core_clk),
                .enable      (lookup_grant[half]),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                key_q <= key_next;
            end

            assign lane_key[166*half +: 166] = key_q;

            // Key for the banks, one cycle later
            wire         late_clk;
            reg  [165:0] late_key_q;

            tte_clock_gate u_late_gate (
                .clk         (core_clk),
                .enable      (lane_lookup[half]),
                .test_enable (scan_en),
                .gated_clk   (late_clk)
            );

            always @(posedge late_clk) begin
                late_key_q <= key_q;
            end

            assign lane_key_late[166*half +: 166] = late_key_q;
        end
    endgenerate

    always @(posedge core_clk) begin
        lane_rows <= rows_next;
    end

    always @(posedge core_clk) begin
        if (!arbiter_rst_n)
            lane_lookup_late <= 2'b00;
        else
            lane_lookup_late <= lane_lookup;
    end

    // Write data, zero while the table is cleared. It comes straight from the
    // insert engine's entry register, which holds still until the grant.
    wire write_clk;

    tte_clock_gate u_write_gate (
        .clk         (core_clk),
        .enable      ((ins_grant & ins_write_q) | clear_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= ins_wdata & {256{~clear_valid}};
    end

endmodule

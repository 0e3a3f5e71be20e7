// ============================================================================
// pipe_mbist.v : March C- controller for the pipe macros
// ============================================================================

module pipe_mbist (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         mbist_en,

    output wire         bist_payload_write_enable,
    output wire         bist_record_write_enable,
    output wire [6:0]   bist_write_address,
    output wire         bist_write_value,
    output wire         bist_payload_read_enable,
    output wire         bist_record_read_enable,
    output wire [6:0]   bist_read_address,
    input  wire [511:0] payload_read_data,
    input  wire [91:0]  record_read_data,

    output wire         mbist_done,
    output wire         mbist_fail,
    output wire [9:0]   mbist_result
);

    // ------------------------------------------------------------------------
    // March sequence
    // ------------------------------------------------------------------------

    // Elements: up w0, up (r0,w1), up (r1,w0), down (r0,w1), down (r1,w0),
    // up r0. Every address takes two cycles, a read and then a write, so
    // the operations keep the March order across addresses. The record
    // macros have 32 rows and take part only while the address is below 32.
    localparam [2:0] ELEMENT_LAST = 3'd5;

    reg        running_q;
    reg        finished_q;
    reg  [2:0] element_q;
    reg  [8:0] step_q;

    wire down        = (element_q == 3'd3) | (element_q == 3'd4);
    wire has_read    = (element_q != 3'd0);
    wire has_write   = (element_q != ELEMENT_LAST);
    wire read_value  = (element_q == 3'd2) | (element_q == 3'd4);
    wire write_value = (element_q == 3'd1) | (element_q == 3'd3);

    wire       stepping    = running_q & ~step_q[8];
    wire [6:0] address     = down ? ~step_q[7:1] : step_q[7:1];
    wire       element_end = running_q & step_q[8];

    always @(posedge core_clk) begin
        if (!rst_n) begin
            running_q  <= 1'b0;
            finished_q <= 1'b0;
            element_q  <= 3'd0;
            step_q     <= 9'd0;
        end else begin
            if (mbist_en & ~running_q & ~finished_q)
                running_q <= 1'b1;
            if (stepping)
                step_q <= step_q + 9'd1;
            if (element_end) begin
                step_q <= 9'd0;
                if (element_q == ELEMENT_LAST) begin
                    running_q  <= 1'b0;
                    finished_q <= 1'b1;
                end else begin
                    element_q <= element_q + 3'd1;
                end
            end
        end
    end

    wire read_now    = stepping & has_read & ~step_q[0];
    wire write_now   = stepping & has_write & step_q[0];
    wire record_rows = (address[6:5] == 2'b00);

    assign bist_payload_write_enable = write_now;
    assign bist_record_write_enable  = write_now & record_rows;
    assign bist_write_address        = address;
    assign bist_write_value          = write_value;
    assign bist_payload_read_enable  = read_now;
    assign bist_record_read_enable   = read_now & record_rows;
    assign bist_read_address         = address;

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    reg       compare_payload_q;
    reg       compare_record_q;
    reg       expect_q;
    reg [9:0] mismatch_q;
    reg [9:0] fail_q;
    reg       fail_any_q;
    reg       drain_q;
    reg       done_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            compare_payload_q <= 1'b0;
            compare_record_q  <= 1'b0;
        end else begin
            compare_payload_q <= read_now;
            compare_record_q  <= read_now & record_rows;
        end
    end

    always @(posedge core_clk) begin
        expect_q <= read_value;
    end

    // Each macro reads back all zeros or all ones
    wire [9:0] mismatch;

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_payload
            wire [63:0] data = payload_read_data[64*bank+63:64*bank];

            assign mismatch[bank] = compare_payload_q & (expect_q ? ~&data : |data);
        end
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_record
            wire [45:0] data = record_read_data[46*bank+45:46*bank];

            assign mismatch[8+bank] = compare_record_q & (expect_q ? ~&data : |data);
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!rst_n) begin
            mismatch_q <= 10'd0;
            fail_q     <= 10'd0;
            fail_any_q <= 1'b0;
            drain_q    <= 1'b0;
            done_q     <= 1'b0;
        end else begin
            mismatch_q <= mismatch;
            fail_q     <= fail_q | mismatch_q;
            fail_any_q <= |(fail_q | mismatch_q);
            drain_q    <= finished_q;
            done_q     <= drain_q;
        end
    end

    assign mbist_done   = done_q;
    assign mbist_fail   = fail_any_q;
    assign mbist_result = fail_q;

endmodule

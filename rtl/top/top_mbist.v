// ============================================================================
// top_mbist.v : March C- for the table banks, BIST results
// ============================================================================

module top_mbist (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        mbist_en,

    // Broadcast to the banks
    output reg         bist_ce,
    output reg         bist_we,
    output reg  [7:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_check,
    output reg         bist_expect,
    input  wire [7:0]  bank_fail,

    // Pipe controllers
    input  wire [3:0]  pipe_done,
    input  wire [3:0]  pipe_fail,
    input  wire [39:0] pipe_result,

    output reg         mbist_done,
    output reg         mbist_fail,
    output wire [47:0] mbist_result
);

    // ------------------------------------------------------------------------
    // March C- sequence
    // ------------------------------------------------------------------------

    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0). The banks run in parallel, one access a cycle.
    reg [2:0] element_q;
    reg       second_q;
    reg [7:0] address_q;
    reg       finished_q;
    reg [2:0] drain_q;
    reg       banks_done_q;

    wire running;
    wire two_accesses;
    wire descending;
    wire reads_ones;
    wire access_read;
    wire access_write;
    wire address_done;
    wire draining;
    wire sequence_clk;

    assign running      = mbist_en & ~finished_q;
    assign two_accesses = (element_q != 3'd0) & (element_q != 3'd5);
    assign descending   = (element_q == 3'd3) | (element_q == 3'd4);
    assign reads_ones   = (element_q == 3'd2) | (element_q == 3'd4);
    assign access_read  = (element_q == 3'd5) | (two_accesses & ~second_q);
    assign access_write = (element_q == 3'd0) | (two_accesses & second_q);
    assign address_done = ~two_accesses | second_q;
    assign draining     = finished_q & ~banks_done_q;

    // Sequence and drain clock, on while the test runs or drains and in
    // reset. Besides the local registers the enable takes mbist_en, a mode
    // pin held constant in every timing mode.
    tte_clock_gate u_sequence_gate (
        .clk         (core_clk),
        .enable      (running | draining | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always @(posedge sequence_clk) begin
        if (!rst_n) begin
            element_q  <= 3'd0;
            second_q   <= 1'b0;
            address_q  <= 8'd0;
            finished_q <= 1'b0;
        end else if (running) begin
            second_q <= two_accesses & ~second_q;
            if (address_done) begin
                address_q <= address_q + 8'd1;
                if (address_q == 8'd255) begin
                    if (element_q == 3'd5)
                        finished_q <= 1'b1;
                    else
                        element_q <= element_q + 3'd1;
                end
            end
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            bist_ce     <= 1'b0;
            bist_we     <= 1'b0;
            bist_addr   <= 8'd0;
            bist_data   <= 1'b0;
            bist_check  <= 1'b0;
            bist_expect <= 1'b0;
        end else begin
            bist_ce     <= running;
            bist_we     <= running & access_write;
            bist_addr   <= descending ? ~address_q : address_q;
            bist_data   <= (element_q != 3'd0) & ~reads_ones;
            bist_check  <= running & access_read;
            bist_expect <= reads_ones;
        end
    end

    // The last read reaches the bank fail flags five cycles after it leaves
    // here, and the result registers one cycle later.
    always @(posedge sequence_clk) begin
        if (!rst_n) begin
            drain_q      <= 3'd0;
            banks_done_q <= 1'b0;
        end else if (draining) begin
            drain_q      <= drain_q + 3'd1;
            banks_done_q <= (drain_q == 3'd5);
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    reg [47:0] result_q;
    reg [3:0]  pipe_done_q;
    reg [3:0]  pipe_fail_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            result_q    <= 48'd0;
            pipe_done_q <= 4'd0;
            pipe_fail_q <= 4'd0;
            mbist_done  <= 1'b0;
            mbist_fail  <= 1'b0;
        end else begin
            result_q    <= {bank_fail, pipe_result};
            pipe_done_q <= pipe_done;
            pipe_fail_q <= pipe_fail;
            mbist_done  <= banks_done_q & (&pipe_done_q);
            mbist_fail  <= (|result_q) | (|pipe_fail_q);
        end
    end

    assign mbist_result = result_q;

endmodule

// ============================================================================
// tbl_regs_counters.v : pipe event counters and lookup error counter
// ============================================================================

module tbl_regs_counters (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [3:0]  ev_pkt,
    input  wire [3:0]  ev_decap,
    input  wire [3:0]  ev_miss,
    input  wire [3:0]  ev_bypass,
    input  wire [3:0]  ev_malformed,
    input  wire [3:0]  ev_csum_bad,
    input  wire [3:0]  ev_lookup_error,
    input  wire [1:0]  lookup_errors,

    input  wire [4:0]  read_index,
    output wire [31:0] read_value,
    output reg  [31:0] lookup_error_count
);

    // ------------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------------

    reg  [27:0] event_q;
    reg  [1:0]  lookup_errors_q;

    wire [27:0] event_bits;

    genvar pipe;
    generate
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_event
            assign event_bits[7*pipe + 0] = ev_pkt[pipe];
            assign event_bits[7*pipe + 1] = ev_decap[pipe];
            assign event_bits[7*pipe + 2] = ev_miss[pipe];
            assign event_bits[7*pipe + 3] = ev_bypass[pipe];
            assign event_bits[7*pipe + 4] = ev_malformed[pipe];
            assign event_bits[7*pipe + 5] = ev_csum_bad[pipe];
            assign event_bits[7*pipe + 6] = ev_lookup_error[pipe];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!rst_n) begin
            event_q         <= 28'd0;
            lookup_errors_q <= 2'd0;
        end else begin
            event_q         <= event_bits;
            lookup_errors_q <= lookup_errors;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [1023:0] count_flat;

    // Counter c of pipe p sits at slot 8p+c, and slot 8p+7 reads 0. A counter
    // is clocked only in the cycles of its event and of reset. Its enable is
    // taken straight from the event register, because the gate's latch
    // samples it against an early clock.
    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_counter
            if ((slot % 8) == 7) begin : g_none
                assign count_flat[32*slot +: 32] = 32'd0;
            end else begin : g_count
                wire       count_event;
                wire       count_clk;
                reg [31:0] count_q;

                assign count_event = event_q[7*(slot/8) + (slot%8)];

                tte_clock_gate u_gate (
                    .clk         (core_clk),
                    .enable      (count_event | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (count_clk)
                );

                always @(posedge count_clk) begin
                    if (!rst_n)
                        count_q <= 32'd0;
                    else
                        count_q <= count_q + 32'd1;
                end

                assign count_flat[32*slot +: 32] = count_q;
            end
        end
    endgenerate

    // Lookup error counter, enabled by its registered error count
    wire error_clk;

    tte_clock_gate u_error_gate (
        .clk         (core_clk),
        .enable      ((|lookup_errors_q) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always @(posedge error_clk) begin
        if (!rst_n)
            lookup_error_count <= 32'd0;
        else
            lookup_error_count <= lookup_error_count + {30'd0, lookup_errors_q};
    end

    assign read_value = count_flat[32*read_index +: 32];

endmodule

// ============================================================================
// pipe_csum.v : outer and inner L4 checksum completion
// ============================================================================

module pipe_csum (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Beat entering the strip
    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire [511:0] beat_data,
    input  wire [63:0]  outer_mask,
    input  wire [63:0]  inner_mask,
    input  wire         outer_enable,
    input  wire [15:0]  outer_partial,
    input  wire         outer_short,
    input  wire         inner_enable,
    input  wire [15:0]  inner_partial,
    input  wire         inner_short,
    input  wire [1:0]   outer_ip_check,
    input  wire [1:0]   inner_ip_check,
    output wire         strip_room,

    // Strip output towards the egress
    input  wire         strip_out_valid,
    input  wire         strip_out_last,
    input  wire [47:0]  strip_out_user,
    output wire         strip_out_ready,
    output wire         egress_in_valid,
    input  wire         egress_in_ready,
    output wire [47:0]  egress_in_user,

    output wire         ev_csum_bad
);

    localparam LATENCY = 2;

    localparam [1:0] CHECK_GOOD = 2'd1;
    localparam [1:0] CHECK_BAD  = 2'd2;

    // ------------------------------------------------------------------------
    // Sums after each IP end
    // ------------------------------------------------------------------------

    // The beat sums stay in carry-save rows, to be folded into the packet
    // sum and the check in one cycle. The strip gives the last beat of a
    // short packet three cycles after its last input beat, and a later
    // status would stall it.
    wire [31:0] outer_rows;
    wire [31:0] inner_rows;

    pipe_word_sum u_outer_sum (
        .core_clk  (core_clk),
        .data      (beat_data),
        .byte_mask (outer_mask),
        .rows      (outer_rows)
    );

    pipe_word_sum u_inner_sum (
        .core_clk  (core_clk),
        .data      (beat_data),
        .byte_mask (inner_mask),
        .rows      (inner_rows)
    );

    // Packet terms alongside the trees, used on the last beat only
    localparam TERMS_WIDTH = 42;

    reg [LATENCY-1:0]     valid_q;
    reg [TERMS_WIDTH-1:0] terms_q [0:LATENCY-1];

    wire [TERMS_WIDTH-1:0] terms = {
        beat_first,
        beat_last,
        inner_ip_check,
        outer_ip_check,
        inner_short,
        inner_enable,
        inner_partial,
        outer_short,
        outer_enable,
        outer_partial
    };

    integer stage;

    always @(posedge core_clk) begin
        if (!rst_n)
            valid_q <= {LATENCY{1'b0}};
        else
            valid_q <= {valid_q[LATENCY-2:0], beat_valid};
    end

    always @(posedge core_clk) begin
        terms_q[0] <= terms;
        for (stage = 1; stage < LATENCY; stage = stage + 1)
            terms_q[stage] <= terms_q[stage-1];
    end

    wire                   sum_valid = valid_q[LATENCY-1];
    wire [TERMS_WIDTH-1:0] sum_terms = terms_q[LATENCY-1];
    wire                   sum_first = sum_terms[41];
    wire                   sum_last  = sum_terms[40];

    // One's complement carry-save row: the carry out of bit 15 wraps to bit 0
    function automatic [31:0] carry_save;
        input [15:0] first;
        input [15:0] second;
        input [15:0] third;
        reg   [15:0] majority;
        begin
            majority   = (first & second) | (first & third) | (second & third);
            carry_save = {first ^ second ^ third, majority[14:0], majority[15]};
        end
    endfunction

    // Accumulate over the packet
    reg  [15:0] outer_tail_q;
    reg  [15:0] inner_tail_q;

    wire [15:0] outer_carried = sum_first ? 16'd0 : outer_tail_q;
    wire [15:0] inner_carried = sum_first ? 16'd0 : inner_tail_q;

    wire [31:0] outer_rows_next = carry_save(outer_rows[31:16], outer_rows[15:0], outer_carried);
    wire [31:0] inner_rows_next = carry_save(inner_rows[31:16], inner_rows[15:0], inner_carried);

    wire [15:0] outer_tail;

    pipe_ones_add u_outer_accumulate (
        .a   (outer_rows_next[31:16]),
        .b   (outer_rows_next[15:0]),
        .sum (outer_tail)
    );

    wire [15:0] inner_tail;

    pipe_ones_add u_inner_accumulate (
        .a   (inner_rows_next[31:16]),
        .b   (inner_rows_next[15:0]),
        .sum (inner_tail)
    );

    wire tail_clk;

    tte_clock_gate u_tail_gate (
        .clk         (core_clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        outer_tail_q <= outer_tail;
        inner_tail_q <= inner_tail;
    end

    // ------------------------------------------------------------------------
    // Final check
    // ------------------------------------------------------------------------

    wire [15:0] final_outer_partial = sum_terms[15:0];
    wire        final_outer_enable  = sum_terms[16];
    wire        final_outer_short   = sum_terms[17];
    wire [15:0] final_inner_partial = sum_terms[33:18];
    wire        final_inner_enable  = sum_terms[34];
    wire        final_inner_short   = sum_terms[35];
    wire [1:0]  final_outer_ip      = sum_terms[37:36];
    wire [1:0]  final_inner_ip      = sum_terms[39:38];
    wire        final_valid         = sum_valid & sum_last;

    // Partial sum less the bytes after the IP end, taken on the last beat as
    // the partial sum plus the complements of the rows and the running sum
    wire [31:0] outer_less_beat = carry_save(final_outer_partial, ~outer_rows[31:16], ~outer_rows[15:0]);
    wire [31:0] outer_less_all  = carry_save(outer_less_beat[31:16], outer_less_beat[15:0], ~outer_carried);
    wire [31:0] inner_less_beat = carry_save(final_inner_partial, ~inner_rows[31:16], ~inner_rows[15:0]);
    wire [31:0] inner_less_all  = carry_save(inner_less_beat[31:16], inner_less_beat[15:0], ~inner_carried);

    wire [15:0] outer_check_sum;

    pipe_ones_add u_outer_check (
        .a   (outer_less_all[31:16]),
        .b   (outer_less_all[15:0]),
        .sum (outer_check_sum)
    );

    wire [15:0] inner_check_sum;

    pipe_ones_add u_inner_check (
        .a   (inner_less_all[31:16]),
        .b   (inner_less_all[15:0]),
        .sum (inner_check_sum)
    );

    wire outer_good = (&outer_check_sum) | ~(|outer_check_sum);
    wire inner_good = (&inner_check_sum) | ~(|inner_check_sum);

    // Without a check the partial field carries the status
    wire [1:0] outer_status = ~final_outer_enable ? final_outer_partial[1:0]
                            : (outer_good & ~final_outer_short) ? CHECK_GOOD
                            : CHECK_BAD;
    wire [1:0] inner_status = ~final_inner_enable ? final_inner_partial[1:0]
                            : (inner_good & ~final_inner_short) ? CHECK_GOOD
                            : CHECK_BAD;

    wire any_bad = (outer_status == CHECK_BAD) | (inner_status == CHECK_BAD)
                 | (final_outer_ip == CHECK_BAD) | (final_inner_ip == CHECK_BAD);

    reg csum_bad_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            csum_bad_q <= 1'b0;
        else
            csum_bad_q <= final_valid & any_bad;
    end

    assign ev_csum_bad = csum_bad_q;

    // ------------------------------------------------------------------------
    // Status queue and strip output
    // ------------------------------------------------------------------------

    // The L4 status is known only after the last beat has entered the strip.
    // It is inserted on the strip's last output beat, which waits for it.
    reg  [3:0] status_q [0:7];
    reg  [2:0] status_write_q;
    reg  [2:0] status_read_q;
    reg  [3:0] status_count_q;
    reg  [3:0] packets_q;
    reg        room_q;

    wire status_empty = (status_count_q == 4'd0);
    wire hold_last    = strip_out_last & status_empty;
    wire status_pop   = strip_out_valid & strip_out_last & egress_in_ready & ~status_empty;
    wire packet_in    = beat_valid & beat_first;

    wire [3:0] packets_next = packets_q + {3'd0, packet_in} - {3'd0, status_pop};

    wire status_clk;

    tte_clock_gate u_status_gate (
        .clk         (core_clk),
        .enable      (final_valid),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk) begin
        status_q[status_write_q] <= {inner_status, outer_status};
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            status_write_q <= 3'd0;
            status_read_q  <= 3'd0;
            status_count_q <= 4'd0;
            packets_q      <= 4'd0;
            room_q         <= 1'b0;
        end else begin
            if (final_valid)
                status_write_q <= status_write_q + 3'd1;
            if (status_pop)
                status_read_q <= status_read_q + 3'd1;
            status_count_q <= status_count_q + {3'd0, final_valid} - {3'd0, status_pop};
            packets_q      <= packets_next;
            room_q         <= (packets_next != 4'd8);
        end
    end

    assign strip_room = room_q;

    wire [3:0] status_head = status_q[status_read_q];

    assign strip_out_ready = egress_in_ready & ~hold_last;
    assign egress_in_valid = strip_out_valid & ~hold_last;
    // A beat ahead of the last can be completed by the last input beat, so
    // the check fields are cleared on every beat but the last.
    assign egress_in_user = strip_out_last ? {strip_out_user[47:44], status_head[3:2], strip_out_user[41:40],
                                              status_head[1:0], strip_out_user[37:0]}
                                           : {strip_out_user[47:45], 9'd0, strip_out_user[35:0]};

endmodule

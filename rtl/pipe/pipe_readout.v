// ============================================================================
// pipe_readout.v : in-order read of packets towards the strip
// ============================================================================

module pipe_readout (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Write side
    input  wire         commit,
    input  wire         record_written,

    // Packet records
    output wire         record_read_enable,
    output wire [4:0]   record_read_address,
    input  wire [91:0]  record_read_data,

    // Lookup responses
    input  wire         response_available,
    input  wire         response_hit,
    input  wire         response_error,
    input  wire [31:0]  response_action,
    output wire         response_pop,

    // End records
    input  wire [15:0]  end_frame_sum,
    input  wire [6:0]   end_count,
    input  wire         end_error,
    output wire         end_pop,

    // Payload
    output wire         payload_read_enable,
    output wire [6:0]   payload_read_address,
    input  wire [511:0] payload_read_data,
    output wire [6:0]   last_address_current,
    output wire [6:0]   last_address_next,
    input  wire         last_current,
    input  wire         last_next,

    // Space returned to admission
    output wire         payload_release,
    output wire         packet_release,

    // Strip input
    input  wire         strip_room,
    output wire         in_valid,
    input  wire         in_ready,
    output wire [511:0] in_data,
    output wire [63:0]  in_keep,
    output wire         in_last,
    output wire [47:0]  in_user,
    output wire [1:0]   in_strip_mode,
    output wire [6:0]   in_strip_start,
    output wire [7:0]   in_strip_len,
    output wire [15:0]  in_ethertype,

    // Checksum terms of the beat on the strip input
    output wire         check_first,
    output wire [63:0]  check_outer_mask,
    output wire [63:0]  check_inner_mask,
    output wire         check_outer_enable,
    output wire [15:0]  check_outer_partial,
    output wire         check_outer_short,
    output wire         check_inner_enable,
    output wire [15:0]  check_inner_partial,
    output wire         check_inner_short,

    // Events
    output wire         ev_pkt,
    output wire         ev_decap,
    output wire         ev_miss,
    output wire         ev_bypass,
    output wire         ev_malformed,
    output wire         ev_lookup_error
);

    localparam [3:0] RESULT_BYPASS       = 4'd0;
    localparam [3:0] RESULT_DECAP        = 4'd1;
    localparam [3:0] RESULT_HIT_KEPT     = 4'd2;
    localparam [3:0] RESULT_MISS         = 4'd3;
    localparam [3:0] RESULT_NOT_LOCAL    = 4'd4;
    localparam [3:0] RESULT_MALFORMED    = 4'd5;
    localparam [3:0] RESULT_LONG_HEADER  = 4'd6;
    localparam [3:0] RESULT_FRAGMENT     = 4'd7;
    localparam [3:0] RESULT_LOOKUP_ERROR = 4'd8;

    // Packet context: result, action, strip segment and checksum terms
    localparam CONTEXT_WIDTH = 125;

    // ------------------------------------------------------------------------
    // Flow control
    // ------------------------------------------------------------------------

    reg         active_q;
    reg         next_valid_q;
    reg  [5:0]  records_ready_q;
    reg  [4:0]  record_slot_q;
    reg  [7:0]  beats_ready_q;
    reg  [6:0]  read_address_q;
    reg  [6:0]  read_address_plus_q;
    reg         is_last_q;
    reg  [9:0]  beat_index_q;
    reg         first_q;
    reg         a_valid_q;
    reg         b_valid_q;
    reg         b_first_q;

    wire gate_open = ~b_first_q | strip_room;

    assign in_valid = b_valid_q & gate_open;

    wire b_advance = in_valid & in_ready;
    wire a_advance = a_valid_q & (~b_valid_q | b_advance);
    wire issue     = active_q & (beats_ready_q != 8'd0) & (~a_valid_q | a_advance);
    wire done      = issue & is_last_q;

    // The next record waits on the macro output until its packet starts
    wire next_candidate = (record_read_data[2:0] == 3'd1);
    wire start          = next_valid_q & (~active_q | done) & (~next_candidate | response_available);
    wire prefetch       = (records_ready_q != 6'd0) & (~next_valid_q | start);

    wire [6:0] read_address_next = issue ? read_address_plus_q : read_address_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            active_q            <= 1'b0;
            next_valid_q        <= 1'b0;
            records_ready_q     <= 6'd0;
            record_slot_q       <= 5'd0;
            beats_ready_q       <= 8'd0;
            read_address_q      <= 7'd0;
            read_address_plus_q <= 7'd1;
            is_last_q           <= 1'b0;
            beat_index_q        <= 10'd0;
            first_q             <= 1'b0;
            a_valid_q           <= 1'b0;
            b_valid_q           <= 1'b0;
        end else begin
            active_q            <= start | (active_q & ~done);
            next_valid_q        <= prefetch | (next_valid_q & ~start);
            records_ready_q     <= records_ready_q + {5'd0, record_written} - {5'd0, prefetch};
            if (prefetch)
                record_slot_q <= record_slot_q + 5'd1;
            beats_ready_q       <= beats_ready_q + {7'd0, commit} - {7'd0, issue};
            read_address_q      <= read_address_next;
            read_address_plus_q <= read_address_next + 7'd1;
            is_last_q           <= issue ? last_next : last_current;
            if (start)
                beat_index_q <= 10'd0;
            else if (issue)
                beat_index_q <= beat_index_q + 10'd1;
            first_q             <= start | (first_q & ~issue);
            a_valid_q           <= issue | (a_valid_q & ~a_advance);
            b_valid_q           <= a_advance | (b_valid_q & ~b_advance);
        end
    end

    assign record_read_enable   = prefetch;
    assign record_read_address  = record_slot_q;
    assign payload_read_enable  = issue;
    assign payload_read_address = read_address_q;
    assign last_address_current = read_address_q;
    assign last_address_next    = read_address_plus_q;
    assign payload_release      = issue;
    assign packet_release       = done;
    assign end_pop              = done;
    assign response_pop         = start & next_candidate;

    // ------------------------------------------------------------------------
    // Packet start
    // ------------------------------------------------------------------------

    wire [2:0] record_code = record_read_data[2:0];
    wire [1:0] record_mode = record_read_data[7:6];
    wire       hit         = next_candidate & response_hit & ~response_error;

    reg  [3:0] result;

    always @(*) begin
        if (~next_candidate)
            result = {1'b0, record_code};
        else if (response_error)
            result = RESULT_LOOKUP_ERROR;
        else if (~response_hit)
            result = RESULT_MISS;
        else if (record_mode != 2'd0)
            result = RESULT_DECAP;
        else
            result = RESULT_HIT_KEPT;
    end

    // Only a decapsulated packet is stripped
    wire [1:0] strip_mode = (hit & (record_mode != 2'd0)) ? record_mode : 2'd0;

    wire [CONTEXT_WIDTH-1:0] context_next = {
        record_read_data[91:26],
        record_read_data[25:8],
        strip_mode,
        record_read_data[5:3],
        hit ? response_action : 32'd0,
        result
    };

    reg  [CONTEXT_WIDTH-1:0] context_q;

    wire context_clk;

    tte_clock_gate u_context_gate (
        .clk         (core_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always @(posedge context_clk) begin
        context_q <= context_next;
    end

    // Events
    reg event_pkt_q;
    reg event_decap_q;
    reg event_miss_q;
    reg event_bypass_q;
    reg event_malformed_q;
    reg event_lookup_error_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            event_pkt_q          <= 1'b0;
            event_decap_q        <= 1'b0;
            event_miss_q         <= 1'b0;
            event_bypass_q       <= 1'b0;
            event_malformed_q    <= 1'b0;
            event_lookup_error_q <= 1'b0;
        end else begin
            event_pkt_q          <= start;
            event_decap_q        <= start & (result == RESULT_DECAP);
            event_miss_q         <= start & (result == RESULT_MISS);
            event_bypass_q       <= start & ((result == RESULT_BYPASS) | (result == RESULT_HIT_KEPT)
                                           | (result == RESULT_NOT_LOCAL) | (result == RESULT_FRAGMENT));
            event_malformed_q    <= start & ((result == RESULT_MALFORMED) | (result == RESULT_LONG_HEADER));
            event_lookup_error_q <= start & (result == RESULT_LOOKUP_ERROR);
        end
    end

    assign ev_pkt          = event_pkt_q;
    assign ev_decap        = event_decap_q;
    assign ev_miss         = event_miss_q;
    assign ev_bypass       = event_bypass_q;
    assign ev_malformed    = event_malformed_q;
    assign ev_lookup_error = event_lookup_error_q;

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    // The payload macros hold their read data, so the beat itself waits in
    // them while its context waits here.
    reg  [CONTEXT_WIDTH-1:0] a_context_q;
    reg                      a_first_q;
    reg                      a_last_q;
    reg  [9:0]               a_index_q;
    reg  [6:0]               a_count_q;
    reg  [15:0]              a_frame_end_q;
    reg                      a_error_q;
    reg  [15:0]              a_frame_sum_q;

    wire a_clk;

    tte_clock_gate u_a_gate (
        .clk         (core_clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    always @(posedge a_clk) begin
        a_context_q   <= context_q;
        a_first_q     <= first_q;
        a_last_q      <= is_last_q;
        a_index_q     <= beat_index_q;
        a_count_q     <= end_count;
        a_frame_end_q <= {beat_index_q, 6'd0} + {9'd0, end_count};
        a_error_q     <= end_error;
        a_frame_sum_q <= end_frame_sum;
    end

    // Context fields
    wire [3:0]  a_result      = a_context_q[3:0];
    wire [31:0] a_action      = a_context_q[35:4];
    wire [2:0]  a_tunnel      = a_context_q[38:36];
    wire [1:0]  a_strip_mode  = a_context_q[40:39];
    wire [5:0]  a_strip_start = a_context_q[46:41];
    wire [6:0]  a_strip_len   = a_context_q[53:47];
    wire        a_ipv6        = a_context_q[54];
    wire [1:0]  a_outer_ip    = a_context_q[56:55];
    wire [1:0]  a_inner_ip    = a_context_q[58:57];
    wire        a_outer_check = a_context_q[59];
    wire [15:0] a_outer_sum   = a_context_q[75:60];
    wire [15:0] a_outer_end   = a_context_q[91:76];
    wire        a_inner_check = a_context_q[92];
    wire [15:0] a_inner_sum   = a_context_q[108:93];
    wire [15:0] a_inner_end   = a_context_q[124:109];

    // Bytes of the beat, and bytes at or after each IP end
    wire outer_past   = (a_index_q > a_outer_end[15:6]);
    wire outer_within = (a_index_q == a_outer_end[15:6]);
    wire inner_past   = (a_index_q > a_inner_end[15:6]);
    wire inner_within = (a_index_q == a_inner_end[15:6]);

    reg  [63:0] keep;
    reg  [63:0] outer_after;
    reg  [63:0] inner_after;

    integer position;

    always @(*) begin
        for (position = 0; position < 64; position = position + 1) begin
            keep[position]        = ~a_last_q | (position < a_count_q);
            outer_after[position] = outer_past | (outer_within & (position >= a_outer_end[5:0]));
            inner_after[position] = inner_past | (inner_within & (position >= a_inner_end[5:0]));
        end
    end

    // Frame sum plus pseudo-header less prefix
    wire [15:0] outer_folded;

    pipe_ones_add u_outer_partial (
        .a   (a_frame_sum_q),
        .b   (a_outer_sum),
        .sum (outer_folded)
    );

    wire [15:0] inner_folded;

    pipe_ones_add u_inner_partial (
        .a   (a_frame_sum_q),
        .b   (a_inner_sum),
        .sum (inner_folded)
    );


    wire [47:0] user = {
        a_tunnel,
        a_last_q & a_error_q,
        2'b00,
        a_last_q ? a_inner_ip : 2'b00,
        2'b00,
        a_last_q ? a_outer_ip : 2'b00,
        a_result,
        a_action
    };

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    reg  [511:0] b_data_q;
    reg  [63:0]  b_keep_q;
    reg          b_last_q;
    reg  [47:0]  b_user_q;
    reg  [1:0]   b_strip_mode_q;
    reg  [5:0]   b_strip_start_q;
    reg  [6:0]   b_strip_len_q;
    reg          b_ipv6_q;
    reg  [63:0]  b_outer_mask_q;
    reg  [63:0]  b_inner_mask_q;
    reg          b_outer_check_q;
    reg  [15:0]  b_outer_partial_q;
    reg          b_outer_short_q;
    reg          b_inner_check_q;
    reg  [15:0]  b_inner_partial_q;
    reg          b_inner_short_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            b_first_q <= 1'b0;
        else if (a_advance)
            b_first_q <= a_first_q;
    end

    wire b_clk;

    tte_clock_gate u_b_gate (
        .clk         (core_clk),
        .enable      (a_advance),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
    );

    always @(posedge b_clk) begin
        b_data_q          <= payload_read_data;
        b_keep_q          <= keep;
        b_last_q          <= a_last_q;
        b_user_q          <= user;
        b_strip_mode_q    <= a_strip_mode;
        b_strip_start_q   <= a_strip_start;
        b_strip_len_q     <= a_strip_len;
        b_ipv6_q          <= a_ipv6;
        b_outer_mask_q    <= keep & outer_after;
        b_inner_mask_q    <= keep & inner_after;
        b_outer_check_q   <= a_outer_check;
        b_outer_partial_q <= a_outer_check ? outer_folded : a_outer_sum;
        b_outer_short_q   <= a_last_q & (a_outer_end > a_frame_end_q);
        b_inner_check_q   <= a_inner_check;
        b_inner_partial_q <= a_inner_check ? inner_folded : a_inner_sum;
        b_inner_short_q   <= a_last_q & (a_inner_end > a_frame_end_q);
    end

    assign in_data        = b_data_q;
    assign in_keep        = b_keep_q;
    assign in_last        = b_last_q;
    assign in_user        = b_user_q;
    assign in_strip_mode  = b_strip_mode_q;
    assign in_strip_start = {b_strip_start_q, 1'b0};
    assign in_strip_len   = {b_strip_len_q, 1'b0};
    assign in_ethertype   = b_ipv6_q ? 16'h86DD : 16'h0800;

    assign check_first         = b_first_q;
    assign check_outer_mask    = b_outer_mask_q;
    assign check_inner_mask    = b_inner_mask_q;
    assign check_outer_enable  = b_outer_check_q;
    assign check_outer_partial = b_outer_partial_q;
    assign check_outer_short   = b_outer_short_q;
    assign check_inner_enable  = b_inner_check_q;
    assign check_inner_partial = b_inner_partial_q;
    assign check_inner_short   = b_inner_short_q;

endmodule

// ============================================================================
// pipe_strip.v : segmented byte shifter for outer header removal
// ============================================================================

module pipe_strip (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_keep,
    input  wire         in_last,
    input  wire [47:0]  in_user,
    input  wire [1:0]   in_strip_mode,
    input  wire [6:0]   in_strip_start,
    input  wire [7:0]   in_strip_len,
    input  wire [15:0]  in_ethertype,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [511:0] out_data,
    output wire [63:0]  out_keep,
    output wire         out_last,
    output wire [47:0]  out_user
);

    // ------------------------------------------------------------------------
    // Slot control
    // ------------------------------------------------------------------------

    // Output beat j of a packet is built when input beat j leaves the oldest
    // stage, with beats j+1 and j+2 behind it. Inside a packet the slots
    // advance only with a new beat, and between packets they run freely, so
    // no slot ever has to produce two output beats.
    reg        coarse_valid;
    reg  [1:0] next_index;

    wire space;
    wire step;
    wire accept;

    assign space  = !coarse_valid | out_ready;
    assign step   = space & (in_valid | (next_index == 2'd0));
    assign accept = space & in_valid;

    assign in_ready = space;

    always @(posedge core_clk) begin
        if (!rst_n)
            next_index <= 2'd0;
        else if (accept & in_last)
            next_index <= 2'd0;
        else if (accept & (next_index != 2'd2))
            next_index <= next_index + 2'd1;
    end

    // ------------------------------------------------------------------------
    // Input beat fields
    // ------------------------------------------------------------------------

    // Segment start and length
    wire       strip_on;
    wire [7:0] strip_len;
    wire [6:0] keep_start;

    assign strip_on   = (in_strip_mode == 2'd1) | (in_strip_mode == 2'd2);
    assign strip_len  = strip_on ? in_strip_len : 8'd0;
    assign keep_start = (in_strip_mode == 2'd2) ? in_strip_start : 7'd0;

    // Byte count of the beat. A contiguous keep is a thermometer code, so
    // bit b of the count is set where the code ends in an odd block of 2^b.
    wire [6:0] in_count;

    genvar bit_index;
    genvar block;

    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_count
            localparam WIDTH = 1 << bit_index;
            localparam BLOCKS = 32 >> bit_index;

            wire [BLOCKS-1:0] block_end;

            for (block = 0; block < BLOCKS; block = block + 1) begin : g_block
                assign block_end[block] = in_keep[(2 * block + 1) * WIDTH - 1] & !in_keep[(2 * block + 2) * WIDTH - 1];
            end

            assign in_count[bit_index] = |block_end;
        end
    endgenerate

    assign in_count[6] = in_keep[63];

    // Bytes of the beat from the byte offset on. For a short beat the tail
    // runs from -62 to 0, and 64 plus the tail is the length of an output
    // beat that ends in it.
    wire [6:0] in_tail;
    wire       in_short;

    assign in_tail  = in_count - {1'b0, strip_len[5:0]};
    assign in_short = (in_count <= {1'b0, strip_len[5:0]});

    // ------------------------------------------------------------------------
    // Beat history
    // ------------------------------------------------------------------------

    reg          newest_valid;
    reg          newest_last;
    reg          newest_short;
    reg  [6:0]   newest_tail;
    reg  [1:0]   newest_index;
    reg  [47:0]  newest_user;
    reg  [511:0] newest_data;
    reg  [7:0]   newest_length;
    reg  [6:0]   newest_start;
    reg  [15:0]  newest_ethertype;

    reg          middle_valid;
    reg          middle_last;
    reg          middle_short;
    reg  [6:0]   middle_tail;
    reg  [1:0]   middle_index;
    reg  [47:0]  middle_user;
    reg  [511:0] middle_data;
    reg  [7:0]   middle_length;
    reg  [6:0]   middle_start;

    reg          oldest_valid;
    reg          oldest_last;
    reg          oldest_short;
    reg  [6:0]   oldest_tail;
    reg  [1:0]   oldest_index;
    reg  [47:0]  oldest_user;
    reg  [511:0] oldest_data;
    reg  [7:0]   oldest_length;
    reg  [6:0]   oldest_start;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            newest_valid <= 1'b0;
            middle_valid <= 1'b0;
            oldest_valid <= 1'b0;
        end else if (step) begin
            newest_valid <= in_valid;
            middle_valid <= newest_valid;
            oldest_valid <= middle_valid;
        end
    end

    // Stage clock gates
    wire middle_load;
    wire oldest_load;
    wire newest_clk;
    wire middle_clk;
    wire oldest_clk;

    assign middle_load = step & newest_valid;
    assign oldest_load = step & middle_valid;

    tte_clock_gate u_newest_gate (
        .clk         (core_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (newest_clk)
    );

    tte_clock_gate u_middle_gate (
        .clk         (core_clk),
        .enable      (middle_load),
        .test_enable (scan_en),
        .gated_clk   (middle_clk)
    );

    tte_clock_gate u_oldest_gate (
        .clk         (core_clk),
        .enable      (oldest_load),
        .test_enable (scan_en),
        .gated_clk   (oldest_clk)
    );

    always @(posedge newest_clk) begin
        newest_last      <= in_last;
        newest_short     <= in_short;
        newest_tail      <= in_tail;
        newest_index     <= next_index;
        newest_user      <= in_user;
        newest_data      <= in_data;
        newest_length    <= strip_len;
        newest_start     <= keep_start;
        newest_ethertype <= in_ethertype;
    end

    // EtherType rewrite
    // The two bytes ahead of the segment are replaced on the way into the
    // middle stage. The shifter never reads them from there, because they
    // always lie in the kept prefix.
    wire [7:0]   rewrite_start;
    wire [65:0]  rewrite_before;
    wire [511:0] rewrite_data;

    assign rewrite_start = {1'b0, newest_start} - {newest_index, 6'd0};

    genvar byte_index;

    generate
        for (byte_index = 0; byte_index < 66; byte_index = byte_index + 1) begin : g_rewrite_before
            localparam [6:0] POSITION = byte_index;

            assign rewrite_before[byte_index] = !rewrite_start[7] & (rewrite_start[6:0] > POSITION);
        end

        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_rewrite
            wire high_byte;
            wire low_byte;

            assign high_byte = rewrite_before[byte_index + 1] & !rewrite_before[byte_index + 2];
            assign low_byte  = rewrite_before[byte_index] & !rewrite_before[byte_index + 1];

            assign rewrite_data[8 * byte_index +: 8] = high_byte ? newest_ethertype[15:8] :
                                                       low_byte  ? newest_ethertype[7:0] :
                                                                   newest_data[8 * byte_index +: 8];
        end
    endgenerate

    always @(posedge middle_clk) begin
        middle_last   <= newest_last;
        middle_short  <= newest_short;
        middle_tail   <= newest_tail;
        middle_index  <= newest_index;
        middle_user   <= newest_user;
        middle_data   <= rewrite_data;
        middle_length <= newest_length;
        middle_start  <= newest_start;
    end

    always @(posedge oldest_clk) begin
        oldest_last   <= middle_last;
        oldest_short  <= middle_short;
        oldest_tail   <= middle_tail;
        oldest_index  <= middle_index;
        oldest_user   <= middle_user;
        oldest_data   <= middle_data;
        oldest_length <= middle_length;
        oldest_start  <= middle_start;
    end

    // ------------------------------------------------------------------------
    // Output beat length and user field
    // ------------------------------------------------------------------------

    // Output beat j starts in input beat j + whole, at the byte offset. That
    // beat is the first source and the beat after it the second.
    wire       whole_zero;
    wire       whole_one;
    wire [5:0] offset;

    assign whole_zero = (oldest_length[7:6] == 2'd0);
    assign whole_one  = (oldest_length[7:6] == 2'd1);
    assign offset     = oldest_length[5:0];

    wire       first_last;
    wire       first_short;
    wire [6:0] first_tail;
    wire       first_present;
    wire       second_last;
    wire       second_short;
    wire [6:0] second_tail;

    assign first_last    = whole_zero ? oldest_last  : whole_one ? middle_last  : newest_last;
    assign first_short   = whole_zero ? oldest_short : whole_one ? middle_short : newest_short;
    assign first_tail    = whole_zero ? oldest_tail  : whole_one ? middle_tail  : newest_tail;
    assign first_present = whole_zero | (whole_one & !oldest_last) | (!oldest_last & !middle_last);

    assign second_last  = whole_zero ? middle_last  : newest_last;
    assign second_short = whole_zero ? middle_short : newest_short;
    assign second_tail  = whole_zero ? middle_tail  : newest_tail;

    wire       emit;
    wire       emit_last;
    wire [6:0] emit_count;

    assign emit      = oldest_valid & first_present & !(first_last & first_short);
    assign emit_last = first_last | (second_last & second_short);

    // A short second beat ends the output beat at 64 plus its tail
    assign emit_count = first_last                   ? first_tail :
                        (second_last & second_short) ? {!second_tail[6], second_tail[5:0]} :
                                                       7'd64;

    // User field of the completing input beat, counted from beat j. The
    // last output beat takes the packet's last beat. A first beat that is
    // all kept prefix is completed by input beat 0.
    wire        offset_nonzero;
    wire        prefix_whole_beat;
    wire [1:0]  user_source;
    wire [47:0] emit_user;

    assign offset_nonzero    = (offset != 6'd0);
    assign prefix_whole_beat = (oldest_index == 2'd0) & oldest_start[6];

    assign user_source = emit_last         ? oldest_length[7:6] + {1'b0, !first_last} :
                         prefix_whole_beat ? 2'd0 :
                                             oldest_length[7:6] + {1'b0, offset_nonzero};

    assign emit_user = (user_source == 2'd0) ? oldest_user :
                       (user_source == 2'd1) ? middle_user :
                                               newest_user;

    // Kept prefix length in this output beat
    wire [7:0] prefix_start;
    wire [6:0] prefix_length;

    assign prefix_start  = {1'b0, oldest_start} - {oldest_index, 6'd0};
    assign prefix_length = prefix_start[7]             ? 7'd0 :
                           (prefix_start[6:0] > 7'd64) ? 7'd64 :
                                                         prefix_start[6:0];

    // ------------------------------------------------------------------------
    // Coarse shift, by 32, 16 and 8 bytes
    // ------------------------------------------------------------------------

    // Byte 63 of the second beat is never needed, since the offset is at most 63
    wire [511:0]  first_data;
    wire [503:0]  second_data;
    wire [1015:0] window;
    wire [759:0]  coarse_32;
    wire [631:0]  coarse_16;
    wire [567:0]  coarse_8;

    assign first_data  = whole_zero ? oldest_data : whole_one ? middle_data : newest_data;
    assign second_data = whole_zero ? middle_data[503:0] : newest_data[503:0];

    assign window    = {second_data, first_data};
    assign coarse_32 = offset[5] ? window[256 +: 760]    : window[0 +: 760];
    assign coarse_16 = offset[4] ? coarse_32[128 +: 632] : coarse_32[0 +: 632];
    assign coarse_8  = offset[3] ? coarse_16[64 +: 568]  : coarse_16[0 +: 568];

    reg          coarse_last;
    reg  [6:0]   coarse_count;
    reg  [47:0]  coarse_user;
    reg  [567:0] coarse_window;
    reg  [2:0]   coarse_offset;
    reg  [511:0] coarse_prefix;
    reg  [6:0]   coarse_prefix_length;

    always @(posedge core_clk) begin
        if (!rst_n)
            coarse_valid <= 1'b0;
        else if (step)
            coarse_valid <= emit;
        else if (out_ready)
            coarse_valid <= 1'b0;
    end

    wire coarse_load;
    wire coarse_clk;

    assign coarse_load = step & oldest_valid;

    tte_clock_gate u_coarse_gate (
        .clk         (core_clk),
        .enable      (coarse_load),
        .test_enable (scan_en),
        .gated_clk   (coarse_clk)
    );

    always @(posedge coarse_clk) begin
        coarse_last          <= emit_last;
        coarse_count         <= emit_count;
        coarse_user          <= emit_user;
        coarse_window        <= coarse_8;
        coarse_offset        <= offset[2:0];
        coarse_prefix        <= oldest_data;
        coarse_prefix_length <= prefix_length;
    end

    // ------------------------------------------------------------------------
    // Fine shift, by 4, 2 and 1 bytes, and prefix merge
    // ------------------------------------------------------------------------

    wire [535:0] fine_4;
    wire [519:0] fine_2;
    wire [511:0] fine_1;

    assign fine_4 = coarse_offset[2] ? coarse_window[32 +: 536] : coarse_window[0 +: 536];
    assign fine_2 = coarse_offset[1] ? fine_4[16 +: 520]        : fine_4[0 +: 520];
    assign fine_1 = coarse_offset[0] ? fine_2[8 +: 512]         : fine_2[0 +: 512];

    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_output
            localparam [6:0] POSITION = byte_index;

            wire in_prefix;

            assign in_prefix = (coarse_prefix_length > POSITION);

            assign out_data[8 * byte_index +: 8] = in_prefix ? coarse_prefix[8 * byte_index +: 8] : fine_1[8 * byte_index +: 8];
            assign out_keep[byte_index]          = (coarse_count > POSITION);
        end
    endgenerate

    assign out_valid = coarse_valid;
    assign out_last  = coarse_last;
    assign out_user  = coarse_user;

endmodule

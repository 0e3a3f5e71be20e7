// ============================================================================
// lane_stream.v : header sums and inner IP fields, one block a cycle
// ============================================================================

module lane_stream (
    input  wire            core_clk,
    input  wire            rst_n,
    input  wire [1023:128] header,
    input  wire [255:0]    start_data,
    input  wire            packet_start,
    input  wire [1:0]      first_blocks,
    input  wire            packet_long,
    input  wire            packet_slot,
    input  wire            reading,

    // sum points from the parser
    input  wire [6:0]      outer_start,
    input  wire [6:0]      address_start,
    input  wire [6:0]      address_end,
    input  wire            outer_valid,
    input  wire [6:0]      outer_end,
    input  wire            outer_end_valid,
    input  wire [7:0]      inner_start,
    input  wire            inner_ipv6,
    input  wire            inner_valid,
    input  wire            inner_ethernet,
    input  wire [4:0]      tunnel_end_block,

    // point captures
    output wire [7:0]      point_write,
    output wire [127:0]    point_value,

    // inner IP fields and the record they go to
    output reg             gather_slot,
    output wire            version_write,
    output wire [7:0]      version_ihl,
    output wire [7:1]      inner_l4_start,
    output wire            length_write,
    output wire [15:0]     length_word,
    output wire            fragment_write,
    output wire            fragment,
    output wire            protocol_write,
    output wire            protocol_tcp,
    output wire            protocol_udp,
    output wire            checksum_write,
    output wire            checksum_zero
);

    integer index;
    genvar  word;
    genvar  point;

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

    // One's complement adder, prefix carries with the end-around carry
    function automatic [15:0] add_around;
        input [15:0] first;
        input [15:0] second;
        reg   [15:0] generate_bits;
        reg   [15:0] propagate_bits;
        reg   [15:0] group_generate;
        reg   [15:0] group_propagate;
        reg   [15:0] next_generate;
        reg   [15:0] next_propagate;
        reg   [15:0] carry;
        integer      span;
        integer      bit_index;
        begin
            generate_bits   = first & second;
            propagate_bits  = first ^ second;
            group_generate  = generate_bits;
            group_propagate = propagate_bits;
            for (span = 1; span < 16; span = span * 2) begin
                next_generate  = group_generate;
                next_propagate = group_propagate;
                for (bit_index = span; bit_index < 16; bit_index = bit_index + 1) begin
                    next_generate[bit_index]  = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index - span]);
                    next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
                end
                group_generate  = next_generate;
                group_propagate = next_propagate;
            end
            carry[0] = group_generate[15];
            for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1)
                carry[bit_index] = group_generate[bit_index - 1] | (group_propagate[bit_index - 1] & group_generate[15]);
            add_around = propagate_bits ^ carry;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Block select
    // ------------------------------------------------------------------------

    // Blocks 0 and 1 are the packet's first two stages. A new start clears
    // the later blocks of the packet before it.
    reg [6:2] block_later;
    reg [2:0] block_index;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            block_later <= 5'd0;
            block_index <= 3'd0;
            gather_slot <= 1'b0;
        end
        else if (packet_start) begin
            block_later <= 5'd0;
            block_index <= 3'd0;
            gather_slot <= packet_slot;
        end
        else begin
            block_later <= {block_later[5:2], first_blocks[1]};
            block_index <= block_index + 3'd1;
        end
    end

    reg owner_long;

    always @(posedge core_clk) begin
        if (!rst_n)
            owner_long <= 1'b0;
        else if (packet_start)
            owner_long <= packet_long;
    end

    // Phase of the next block. No tunnel ends before block 2, where the
    // parser's registers become current.
    wire next_phase = inner_ethernet & (block_index >= 3'd2) & ({2'b00, block_index} >= tunnel_end_block) & ~packet_start;

    // The next block and its partial sums are registered a cycle ahead, so
    // that the sum cycle holds one carry-save row, the end-around adder and
    // the tap select. A start loads the header, so the blocks then come from
    // the lane's input, and the start is applied last because it drives
    // every bit.
    wire [6:0] header_select = {block_later[6:2], first_blocks};

    wire [127:0] pick_12 = ({128{header_select[0]}} & header[128 +: 128]) | ({128{header_select[1]}} & header[256 +: 128]);
    wire [127:0] pick_34 = ({128{header_select[2]}} & header[384 +: 128]) | ({128{header_select[3]}} & header[512 +: 128]);
    wire [127:0] pick_56 = ({128{header_select[4]}} & header[640 +: 128]) | ({128{header_select[5]}} & header[768 +: 128]);
    wire [127:0] pick_7  = {128{header_select[6]}} & header[896 +: 128];

    wire [127:0] header_block = (pick_12 | pick_34) | (pick_56 | pick_7);

    // Block 1 joins only behind the start of an empty frame, which leaves two
    // stage bits set.
    wire [127:0] start_block = start_data[127:0] | ({128{first_blocks[0]}} & start_data[255:128]);

    wire [127:0] next_block = packet_start ? start_block : header_block;

    wire [15:0] next_word [0:7];

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_next_word
            assign next_word[word] = {next_block[16*word +: 8], next_block[16*word + 8 +: 8]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Partial sums of the next block
    // ------------------------------------------------------------------------

    // Points lie at offsets 2, 6, 10 and 14 of a block, or at 0, 4, 8 and 12
    // behind an inner Ethernet header. A tap of phase 2 is the tap of phase 0
    // plus one more word, added through a gate rather than a multiplexer.
    wire [15:0] extra_0 = next_phase ? 16'd0 : next_word[0];
    wire [15:0] extra_1 = next_phase ? 16'd0 : next_word[2];
    wire [15:0] extra_2 = next_phase ? 16'd0 : next_word[4];
    wire [15:0] extra_3 = next_phase ? 16'd0 : next_word[6];

    wire [31:0] row_a = carry_save(next_word[0], next_word[1], extra_1);
    wire [31:0] row_b = carry_save(next_word[2], next_word[3], extra_2);
    wire [31:0] row_c = carry_save(next_word[0], next_word[1], next_word[2]);
    wire [31:0] row_d = carry_save(next_word[3], next_word[4], next_word[5]);

    wire [31:0] row_e = carry_save(row_d[15:0], next_word[6], next_word[7]);
    wire [31:0] row_f = carry_save(next_word[0], next_word[1], row_b[31:16]);
    wire [31:0] row_g = carry_save(row_c[31:16], row_c[15:0], row_d[31:16]);

    wire [31:0] row_h = carry_save(row_f[31:16], row_f[15:0], row_b[15:0]);
    wire [31:0] row_i = carry_save(row_g[31:16], row_g[15:0], row_d[15:0]);
    wire [31:0] row_j = carry_save(row_g[31:16], row_g[15:0], row_e[31:16]);

    wire [31:0] row_k = carry_save(row_i[31:16], row_i[15:0], extra_3);
    wire [31:0] row_l = carry_save(row_j[31:16], row_j[15:0], row_e[15:0]);

    reg [127:0] block;
    reg [15:0]  part_0;
    reg [31:0]  part_1;
    reg [31:0]  part_2;
    reg [31:0]  part_3;
    reg [31:0]  part_all;

    always @(posedge core_clk) begin
        block    <= next_block;
        part_0   <= extra_0;
        part_1   <= row_a;
        part_2   <= row_h;
        part_3   <= row_k;
        part_all <= row_l;
    end

    wire [15:0] block_word [0:7];

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_word
            assign block_word[word] = {block[16*word +: 8], block[16*word + 8 +: 8]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Running sum and taps
    // ------------------------------------------------------------------------

    // A start clears the running sum, so that the first block adds to zero
    // without a select in the sum cycle.
    reg [15:0] running;

    wire [31:0] row_1   = carry_save(running, part_1[31:16], part_1[15:0]);
    wire [31:0] row_2   = carry_save(running, part_2[31:16], part_2[15:0]);
    wire [31:0] row_3   = carry_save(running, part_3[31:16], part_3[15:0]);
    wire [31:0] row_all = carry_save(running, part_all[31:16], part_all[15:0]);

    wire [15:0] tap_0 = add_around(running, part_0);
    wire [15:0] tap_1 = add_around(row_1[31:16], row_1[15:0]);
    wire [15:0] tap_2 = add_around(row_2[31:16], row_2[15:0]);
    wire [15:0] tap_3 = add_around(row_3[31:16], row_3[15:0]);

    wire [15:0] running_next = add_around(row_all[31:16], row_all[15:0]);

    always @(posedge core_clk) begin
        if (packet_start)
            running <= 16'd0;
        else
            running <= running_next;
    end

    // ------------------------------------------------------------------------
    // Point captures
    // ------------------------------------------------------------------------

    wire sum_active = reading & owner_long;

    reg [7:1] inner_l4_word;
    reg       inner_l4_valid;

    wire [7:0] pseudo_start = inner_start + (inner_ipv6 ? 8'd8 : 8'd12);
    wire [7:0] pseudo_end   = inner_start + (inner_ipv6 ? 8'd40 : 8'd20);

    wire [7:0] point_position [0:7];
    wire [7:0] point_enable;

    assign point_position[0] = {1'b0, outer_start};
    assign point_position[1] = {1'b0, address_start};
    assign point_position[2] = {1'b0, address_end};
    assign point_position[3] = {1'b0, outer_end};
    assign point_position[4] = inner_start;
    assign point_position[5] = pseudo_start;
    assign point_position[6] = pseudo_end;
    assign point_position[7] = {inner_l4_word, 1'b0};

    // The parser's registers still hold the previous packet in blocks 0 and 1.
    // Only the outer start lies in block 0, and nothing past the addresses lies before block 2.
    wire past_first  = ~first_blocks[0];
    wire past_second = ~first_blocks[0] & ~first_blocks[1];

    assign point_enable = {{4{past_second}} & {inner_l4_valid, {3{inner_valid}}},
                           past_second & outer_end_valid,
                           {2{past_first & outer_valid}},
                           outer_valid};

    generate
        for (point = 0; point < 8; point = point + 1) begin : g_point
            wire [1:0] tap_select = point_position[point][3:2];
            wire       in_block   = point_enable[point] & ~point_position[point][7]
                                  & (point_position[point][6:4] == block_index);
            wire [15:0] tap_value = tap_select == 2'd0 ? tap_0
                                  : tap_select == 2'd1 ? tap_1
                                  : tap_select == 2'd2 ? tap_2
                                  :                      tap_3;

            // The outer start is not known in the first block, where only 14 can lie
            if (point == 0) begin : g_outer_start
                assign point_write[point] = sum_active & (first_blocks[0] | in_block);
                assign point_value[16*point +: 16] = first_blocks[0] ? tap_3 : tap_value;
            end
            // An inner IPv4 header may end on a block boundary at the end of the
            // frame or at 128, so that block is never read. Such a point takes
            // the running sum at the end of the block before.
            else if (point == 7) begin : g_inner_l4
                wire boundary = point_enable[point] & (point_position[point][3:0] == 4'd0)
                              & (point_position[point][7:4] == {1'b0, block_index} + 4'd1);

                assign point_write[point] = sum_active & ((in_block & (point_position[point][3:0] != 4'd0)) | boundary);
                assign point_value[16*point +: 16] = boundary ? running_next : tap_value;
            end
            else begin : g_other
                assign point_write[point] = sum_active & in_block;
                assign point_value[16*point +: 16] = tap_value;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Inner IP fields
    // ------------------------------------------------------------------------

    wire gather_active = sum_active & past_second & inner_valid;

    // Word positions, two bytes each, of the fields at the inner start
    wire [6:0] version_position  = inner_start[7:1];
    wire [6:0] length_position   = version_position + (inner_ipv6 ? 7'd2 : 7'd1);
    wire [6:0] fragment_position = version_position + 7'd3;
    wire [6:0] protocol_position = version_position + 7'd4;
    wire [6:0] checksum_position = inner_l4_word + 7'd3;

    wire version_hit  = gather_active & (version_position[6:3]  == {1'b0, block_index});
    wire length_hit   = gather_active & (length_position[6:3]   == {1'b0, block_index});
    wire fragment_hit = gather_active & (fragment_position[6:3] == {1'b0, block_index});
    wire protocol_hit = gather_active & (protocol_position[6:3] == {1'b0, block_index});
    wire checksum_hit = gather_active & inner_l4_valid & (checksum_position[6:3] == {1'b0, block_index});

    wire [7:0]  version_byte  = block_word[version_position[2:0]][15:8];
    wire [15:0] fragment_word = block_word[fragment_position[2:0]];
    wire [7:0]  protocol_byte = block_word[protocol_position[2:0]][7:0];

    // The checksum word is tested for zero before the word select
    reg [7:0] word_zero;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1)
            word_zero[index] = block_word[index] == 16'd0;
    end

    wire [7:1] l4_start_word = version_position + (inner_ipv6 ? 7'd20 : {2'b00, version_byte[3:0], 1'b0});

    always @(posedge core_clk) begin
        if (!rst_n)
            inner_l4_valid <= 1'b0;
        else if (packet_start)
            inner_l4_valid <= 1'b0;
        else if (version_hit)
            inner_l4_valid <= 1'b1;
    end

    always @(posedge core_clk) begin
        if (version_hit)
            inner_l4_word <= l4_start_word;
    end

    assign version_write  = version_hit;
    assign version_ihl    = version_byte;
    assign inner_l4_start = l4_start_word;

    assign length_write = length_hit;
    assign length_word  = block_word[length_position[2:0]];

    // IPv6 carries the next header in the fragment word's high byte
    assign fragment_write = fragment_hit;
    assign fragment       = inner_ipv6 ? (fragment_word[15:8] == 8'd44)
                          : (fragment_word[13] | (|fragment_word[12:0]));

    assign protocol_write = inner_ipv6 ? fragment_hit : protocol_hit;
    assign protocol_tcp   = inner_ipv6 ? (fragment_word[15:8] == 8'd6)  : (protocol_byte == 8'd6);
    assign protocol_udp   = inner_ipv6 ? (fragment_word[15:8] == 8'd17) : (protocol_byte == 8'd17);

    assign checksum_write = checksum_hit;
    assign checksum_zero  = word_zero[checksum_position[2:0]];

endmodule

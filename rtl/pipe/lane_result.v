// ============================================================================
// lane_result.v : result records, checksum completion and result outputs
// ============================================================================

module lane_result (
    input  wire          core_clk,
    input  wire          scan_en,

    // outer record
    input  wire          outer_write,
    input  wire          outer_slot,
    input  wire          outer_ipv6_in,
    input  wire [1:0]    outer_ip_mode_in,
    input  wire [1:0]    outer_l4_mode_in,
    input  wire          outer_l4_udp_in,
    input  wire          outer_l4_gre_in,
    input  wire [15:0]   outer_l4_length_in,
    input  wire [15:0]   outer_ip_end_in,
    input  wire [7:1]    frame_len_in,
    input  wire          frame_more_in,

    // result record
    input  wire          result_write,
    input  wire          result_slot,
    input  wire [2:0]    code_in,
    input  wire [2:0]    tunnel_type_in,
    input  wire [1:0]    strip_mode_in,
    input  wire [1:0]    strip_tags_in,
    input  wire [7:2]    strip_len_in,
    input  wire          strip_ipv6_in,
    input  wire [1:0]    inner_status_in,

    // inner start and key
    input  wire          key_write,
    input  wire          key_slot,
    input  wire [7:1]    inner_start_in,
    input  wire          inner_ipv6_in,
    input  wire [127:0]  key_source_in,
    input  wire [127:0]  key_destination_in,
    input  wire [31:0]   key_vni_in,

    // sums and inner IP fields, for the record of the packet being read
    input  wire          gather_slot,
    input  wire [7:0]    point_write,
    input  wire [127:0]  point_value,
    input  wire          version_write,
    input  wire [7:0]    version_ihl_in,
    input  wire [7:1]    inner_l4_start_in,
    input  wire          length_write,
    input  wire [15:0]   length_word_in,
    input  wire          fragment_write,
    input  wire          fragment_in,
    input  wire          protocol_write,
    input  wire          protocol_tcp_in,
    input  wire          protocol_udp_in,
    input  wire          checksum_write,
    input  wire          checksum_zero_in,

    // late stages
    input  wire          stage7_slot,
    input  wire          stage8_valid,
    input  wire          stage8_long,
    input  wire          stage8_ip,
    input  wire          stage8_ipv6,
    input  wire          stage9_valid,
    input  wire          output_long,
    input  wire          output_slot,
    input  wire          output_ip,
    input  wire          output_ipv6,

    output wire [3:0]    res_code,
    output wire [2:0]    res_tunnel_type,
    output wire [31:0]   res_vni,
    output wire [127:0]  res_outer_src,
    output wire [127:0]  res_outer_dst,
    output wire          res_outer_ipv6,
    output wire [1:0]    res_strip_mode,
    output wire [6:0]    res_strip_start,
    output wire [7:0]    res_strip_len,
    output wire [15:0]   res_ethertype,
    output reg  [1:0]    res_outer_ip_check,
    output reg  [1:0]    res_inner_ip_check,
    output wire [1:0]    res_outer_l4_mode,
    output wire [15:0]   res_outer_l4_prefix,
    output reg  [15:0]   res_outer_l4_pseudo,
    output wire [15:0]   res_outer_ip_end,
    output reg  [1:0]    res_inner_l4_mode,
    output wire [15:0]   res_inner_l4_prefix,
    output reg  [15:0]   res_inner_l4_pseudo,
    output reg  [15:0]   res_inner_ip_end
);

    localparam [1:0] CHECK_NONE        = 2'd0;
    localparam [1:0] CHECK_GOOD        = 2'd1;
    localparam [1:0] CHECK_BAD         = 2'd2;
    localparam [1:0] CHECK_NOT_CHECKED = 2'd3;

    // Inner IP check modes carried to the last cycle, with 1 meaning compute
    localparam [1:0] IP_COMPUTE = 2'd1;

    localparam [1:0] STATUS_IP          = 2'd1;
    localparam [1:0] STATUS_NOT_CHECKED = 2'd2;

    genvar slot;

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

    // One's complement sum of four words
    function automatic [15:0] sum_of_four;
        input [15:0] first;
        input [15:0] second;
        input [15:0] third;
        input [15:0] fourth;
        reg   [31:0] row_a;
        reg   [31:0] row_b;
        begin
            row_a       = carry_save(first, second, third);
            row_b       = carry_save(row_a[31:16], row_a[15:0], fourth);
            sum_of_four = add_around(row_b[31:16], row_b[15:0]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Two records, used by alternate long packets
    // ------------------------------------------------------------------------

    // Long packets can start four cycles apart, and a result leaves ten cycles
    // after its start, so one record is still being read when the next fills.

    wire         slot_outer_ipv6      [0:1];
    wire [1:0]   slot_outer_ip_mode   [0:1];
    wire [1:0]   slot_outer_l4_mode   [0:1];
    wire         slot_outer_l4_udp    [0:1];
    wire         slot_outer_l4_gre    [0:1];
    wire [15:0]  slot_outer_l4_length [0:1];
    wire [15:0]  slot_outer_ip_end    [0:1];
    wire [7:0]   slot_frame_len       [0:1];
    wire         slot_frame_more      [0:1];
    wire [3:0]   slot_code            [0:1];
    wire [2:0]   slot_tunnel_type     [0:1];
    wire [1:0]   slot_strip_mode      [0:1];
    wire [1:0]   slot_strip_tags      [0:1];
    wire [7:0]   slot_strip_len       [0:1];
    wire         slot_strip_ipv6      [0:1];
    wire [1:0]   slot_inner_status    [0:1];
    wire [7:0]   slot_inner_start     [0:1];
    wire         slot_inner_ipv6      [0:1];
    wire [127:0] slot_key_source      [0:1];
    wire [127:0] slot_key_destination [0:1];
    wire [31:0]  slot_key_vni         [0:1];
    wire [127:0] slot_points          [0:1];
    wire [7:0]   slot_version_ihl     [0:1];
    wire [7:0]   slot_inner_l4_start  [0:1];
    wire [15:0]  slot_length_word     [0:1];
    wire         slot_fragment        [0:1];
    wire         slot_protocol_tcp    [0:1];
    wire         slot_protocol_udp    [0:1];
    wire         slot_checksum_zero   [0:1];

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            lane_slot u_slot (
                .core_clk           (core_clk),
                .scan_en            (scan_en),
                .outer_write        (outer_write & (outer_slot == slot)),
                .outer_ipv6_in      (outer_ipv6_in),
                .outer_ip_mode_in   (outer_ip_mode_in),
                .outer_l4_mode_in   (outer_l4_mode_in),
                .outer_l4_udp_in    (outer_l4_udp_in),
                .outer_l4_gre_in    (outer_l4_gre_in),
                .outer_l4_length_in (outer_l4_length_in),
                .outer_ip_end_in    (outer_ip_end_in),
                .frame_len_in       (frame_len_in),
                .frame_more_in      (frame_more_in),
                .result_write       (result_write & (result_slot == slot)),
                .code_in            (code_in),
                .tunnel_type_in     (tunnel_type_in),
                .strip_mode_in      (strip_mode_in),
                .strip_tags_in      (strip_tags_in),
                .strip_len_in       (strip_len_in),
                .strip_ipv6_in      (strip_ipv6_in),
                .inner_status_in    (inner_status_in),
                .key_write          (key_write & (key_slot == slot)),
                .inner_start_in     (inner_start_in),
                .inner_ipv6_in      (inner_ipv6_in),
                .key_source_in      (key_source_in),
                .key_destination_in (key_destination_in),
                .key_vni_in         (key_vni_in),
                .point_write        (point_write & {8{gather_slot == slot}}),
                .point_value        (point_value),
                .version_write      (version_write & (gather_slot == slot)),
                .version_ihl_in     (version_ihl_in),
                .inner_l4_start_in  (inner_l4_start_in),
                .length_write       (length_write & (gather_slot == slot)),
                .length_word_in     (length_word_in),
                .fragment_write     (fragment_write & (gather_slot == slot)),
                .fragment_in        (fragment_in),
                .protocol_write     (protocol_write & (gather_slot == slot)),
                .protocol_tcp_in    (protocol_tcp_in),
                .protocol_udp_in    (protocol_udp_in),
                .checksum_write     (checksum_write & (gather_slot == slot)),
                .checksum_zero_in   (checksum_zero_in),
                .outer_ipv6         (slot_outer_ipv6[slot]),
                .outer_ip_mode      (slot_outer_ip_mode[slot]),
                .outer_l4_mode      (slot_outer_l4_mode[slot]),
                .outer_l4_udp       (slot_outer_l4_udp[slot]),
                .outer_l4_gre       (slot_outer_l4_gre[slot]),
                .outer_l4_length    (slot_outer_l4_length[slot]),
                .outer_ip_end       (slot_outer_ip_end[slot]),
                .frame_len          (slot_frame_len[slot]),
                .frame_more         (slot_frame_more[slot]),
                .code               (slot_code[slot]),
                .tunnel_type        (slot_tunnel_type[slot]),
                .strip_mode         (slot_strip_mode[slot]),
                .strip_tags         (slot_strip_tags[slot]),
                .strip_len          (slot_strip_len[slot]),
                .strip_ipv6         (slot_strip_ipv6[slot]),
                .inner_status       (slot_inner_status[slot]),
                .inner_start        (slot_inner_start[slot]),
                .inner_ipv6         (slot_inner_ipv6[slot]),
                .key_source         (slot_key_source[slot]),
                .key_destination    (slot_key_destination[slot]),
                .key_vni            (slot_key_vni[slot]),
                .points             (slot_points[slot]),
                .version_ihl        (slot_version_ihl[slot]),
                .inner_l4_start     (slot_inner_l4_start[slot]),
                .length_word        (slot_length_word[slot]),
                .fragment           (slot_fragment[slot]),
                .protocol_tcp       (slot_protocol_tcp[slot]),
                .protocol_udp       (slot_protocol_udp[slot]),
                .checksum_zero      (slot_checksum_zero[slot])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cycle 8: outer checks and inner IP decisions
    // ------------------------------------------------------------------------

    // The record select of cycles 8 and 9 drives some two hundred loads, so
    // each group of fields gets its own copy of it.
    reg address_slot_8;
    reg length_slot_8;
    reg outer_slot_8;
    reg frame_slot_8;
    reg field_slot_8;
    reg pseudo_slot_9;
    reg inner_slot_9;

    always @(posedge core_clk) begin
        address_slot_8 <= stage7_slot;
        length_slot_8  <= stage7_slot;
        outer_slot_8   <= stage7_slot;
        frame_slot_8   <= stage7_slot;
        field_slot_8   <= stage7_slot;
        pseudo_slot_9  <= address_slot_8;
        inner_slot_9   <= outer_slot_8;
    end

    wire [31:0] address_points = slot_points[address_slot_8][47:16];
    wire [31:0] outer_points   = {slot_points[outer_slot_8][63:48], slot_points[outer_slot_8][15:0]};

    wire [15:0] point_outer_start   = outer_points[15:0];
    wire [15:0] point_address_start = address_points[15:0];
    wire [15:0] point_address_end   = address_points[31:16];
    wire [15:0] point_outer_end     = outer_points[31:16];

    wire [1:0] outer_ip_mode = slot_outer_ip_mode[outer_slot_8];

    wire [1:0] outer_ip_check = ~stage8_long           ? ((stage8_ip & ~stage8_ipv6) ? CHECK_BAD : CHECK_NONE)
                              : outer_ip_mode == 2'd1 ? (point_outer_end == point_outer_start ? CHECK_GOOD : CHECK_BAD)
                              : outer_ip_mode == 2'd2 ? CHECK_BAD
                              :                         CHECK_NONE;

    wire [15:0] outer_protocol = slot_outer_l4_udp[length_slot_8] ? 16'd17 : 16'd6;
    wire [15:0] outer_pseudo   = slot_outer_l4_gre[length_slot_8] ? 16'd0
                               : sum_of_four(point_address_end, ~point_address_start,
                                             outer_protocol, slot_outer_l4_length[length_slot_8]);

    // Inner IP header, in order of the checks
    wire [7:0]  frame_len   = slot_frame_len[frame_slot_8];
    wire        frame_more  = slot_frame_more[frame_slot_8];
    wire [1:0]  status      = stage8_long ? slot_inner_status[frame_slot_8] : 2'd0;
    wire        ipv6        = slot_inner_ipv6[frame_slot_8];
    wire [7:0]  start       = slot_inner_start[frame_slot_8];
    wire [7:0]  version_ihl = slot_version_ihl[field_slot_8];
    wire [7:0]  l4_start    = slot_inner_l4_start[field_slot_8];
    wire [15:0] length      = slot_length_word[field_slot_8];
    wire [15:0] header_len  = {10'd0, version_ihl[3:0], 2'b00};

    wire [7:0] minimum_end = start + (ipv6 ? 8'd40 : 8'd20);
    wire [7:0] l4_end      = l4_start + 8'd8;

    wire minimum_in_frame  = frame_more | (frame_len >= minimum_end);
    wire l4_start_in_frame = frame_more | (frame_len >= l4_start);
    wire l4_in_frame       = frame_more | (frame_len >= l4_end);

    wire version_ok   = ipv6 ? (version_ihl[7:4] == 4'd6)
                      : ((version_ihl[7:4] == 4'd4) & (version_ihl[3:0] >= 4'd5));
    wire ip_too_short = ipv6 ? (length < 16'd8) : (length < (header_len + 16'd8));

    reg [1:0] inner_ip_mode;
    reg [1:0] inner_l4_mode;
    reg       l4_decided;

    always @(*) begin
        inner_ip_mode = CHECK_NONE;
        inner_l4_mode = 2'd0;
        l4_decided    = 1'b1;
        if (status == STATUS_NOT_CHECKED) begin
            inner_ip_mode = CHECK_NOT_CHECKED;
            inner_l4_mode = 2'd3;
        end
        else if (status != STATUS_IP) begin
            inner_ip_mode = CHECK_NONE;
        end
        else if (~minimum_in_frame) begin
            inner_ip_mode = ipv6 ? CHECK_NONE : CHECK_BAD;
            inner_l4_mode = 2'd2;
        end
        else if (minimum_end > 8'd128) begin
            inner_ip_mode = ipv6 ? CHECK_NONE : CHECK_NOT_CHECKED;
            inner_l4_mode = 2'd3;
        end
        else if (~version_ok) begin
            inner_ip_mode = ipv6 ? CHECK_NONE : CHECK_BAD;
        end
        else if (~ipv6 & ~l4_start_in_frame) begin
            inner_ip_mode = CHECK_BAD;
            inner_l4_mode = 2'd2;
        end
        else if (~ipv6 & (l4_start > 8'd128)) begin
            inner_ip_mode = CHECK_NOT_CHECKED;
            inner_l4_mode = 2'd3;
        end
        else begin
            inner_ip_mode = ipv6 ? CHECK_NONE : IP_COMPUTE;
            l4_decided    = 1'b0;
        end
    end

    wire [16:0] inner_end_sum = {9'd0, start} + (ipv6 ? ({1'b0, length} + 17'd40) : {1'b0, length});
    wire [15:0] inner_ip_end  = inner_end_sum[16] ? 16'hFFFF : inner_end_sum[15:0];
    wire [15:0] inner_length  = ipv6 ? length : (length - header_len);

    // The protocol is gathered as late as cycle 8, so the pseudo-header takes
    // TCP (6) here and adds 11 for UDP (17) in the next cycle.
    wire [16:0] base_sum   = {1'b0, inner_length} + 17'd6;
    wire [15:0] inner_base = base_sum[15:0] + {15'd0, base_sum[16]};

    wire outer_clock;

    tte_clock_gate u_outer_gate (
        .clk         (core_clk),
        .enable      (stage8_valid),
        .test_enable (scan_en),
        .gated_clk   (outer_clock)
    );

    reg [1:0]  late_ip_mode;
    reg        late_decided;
    reg [1:0]  late_mode;
    reg        late_bad;
    reg        late_beyond;
    reg [15:0] late_base;

    always @(posedge outer_clock) begin
        res_outer_ip_check  <= outer_ip_check;
        res_outer_l4_pseudo <= outer_pseudo;
        late_ip_mode        <= inner_ip_mode;
        late_decided        <= l4_decided;
        late_mode           <= inner_l4_mode;
        late_bad            <= ~l4_in_frame | ip_too_short;
        late_beyond         <= l4_end > 8'd128;
        late_base           <= inner_base;
        res_inner_ip_end    <= inner_ip_end;
    end

    // ------------------------------------------------------------------------
    // Cycle 9: inner sums and L4 mode
    // ------------------------------------------------------------------------

    wire [31:0] pseudo_points = slot_points[pseudo_slot_9][111:80];
    wire [31:0] inner_points  = {slot_points[inner_slot_9][127:112], slot_points[inner_slot_9][79:64]};

    wire [15:0] point_inner_start  = inner_points[15:0];
    wire [15:0] point_pseudo_start = pseudo_points[15:0];
    wire [15:0] point_pseudo_end   = pseudo_points[31:16];
    wire [15:0] point_inner_l4     = inner_points[31:16];

    wire udp = slot_protocol_udp[pseudo_slot_9];

    wire [1:0] inner_ip_check = late_ip_mode != IP_COMPUTE ? late_ip_mode
                              : point_inner_l4 == point_inner_start ? CHECK_GOOD
                              : CHECK_BAD;

    wire [1:0] inner_l4_check = late_decided                                          ? late_mode
                              : slot_fragment[inner_slot_9]                           ? 2'd3
                              : ~slot_protocol_tcp[inner_slot_9] & ~udp               ? 2'd0
                              : late_bad                                              ? 2'd2
                              : late_beyond                                           ? 2'd3
                              : udp & slot_checksum_zero[inner_slot_9]                ? 2'd0
                              :                                                         2'd1;

    wire [15:0] inner_pseudo = sum_of_four(point_pseudo_end, ~point_pseudo_start, late_base, udp ? 16'd11 : 16'd0);

    wire inner_clock;

    tte_clock_gate u_inner_gate (
        .clk         (core_clk),
        .enable      (stage9_valid),
        .test_enable (scan_en),
        .gated_clk   (inner_clock)
    );

    always @(posedge inner_clock) begin
        res_inner_ip_check  <= inner_ip_check;
        res_inner_l4_mode   <= inner_l4_check;
        res_inner_l4_pseudo <= inner_pseudo;
    end

    // ------------------------------------------------------------------------
    // Cycle 10: fields read straight from the record
    // ------------------------------------------------------------------------

    // The next packet that uses this record writes it from the end of cycle 10 on
    wire [1:0] strip_mode = output_long ? slot_strip_mode[output_slot] : 2'd0;

    assign res_code            = output_long ? slot_code[output_slot] : (output_ip ? 4'd5 : 4'd0);
    assign res_tunnel_type     = output_long ? slot_tunnel_type[output_slot] : 3'd0;
    assign res_vni             = slot_key_vni[output_slot];
    assign res_outer_src       = slot_key_source[output_slot];
    assign res_outer_dst       = slot_key_destination[output_slot];
    assign res_outer_ipv6      = output_long ? slot_outer_ipv6[output_slot] : output_ipv6;
    assign res_strip_mode      = strip_mode;
    assign res_strip_start     = strip_mode == 2'd2 ? 7'd14 + {3'd0, slot_strip_tags[output_slot], 2'b00} : 7'd0;
    assign res_strip_len       = strip_mode == 2'd0 ? 8'd0 : slot_strip_len[output_slot];
    assign res_ethertype       = strip_mode != 2'd2             ? 16'h0000
                               : slot_strip_ipv6[output_slot]   ? 16'h86DD
                               :                                  16'h0800;
    assign res_outer_l4_mode   = output_long ? slot_outer_l4_mode[output_slot] : (output_ip ? 2'd2 : 2'd0);
    assign res_outer_l4_prefix = slot_points[output_slot][63:48];
    assign res_outer_ip_end    = slot_outer_ip_end[output_slot];
    assign res_inner_l4_prefix = slot_points[output_slot][127:112];

endmodule

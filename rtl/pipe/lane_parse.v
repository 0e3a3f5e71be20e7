// ============================================================================
// lane_parse.v : outer headers, tunnel header and inner Ethernet
// ============================================================================

module lane_parse (
    input  wire          core_clk,
    input  wire          scan_en,
    input  wire [1023:0] header,
    input  wire [7:0]    header_len,
    input  wire          header_more,
    input  wire [15:0]   cfg_vxlan_port,
    input  wire [15:0]   cfg_geneve_port,
    input  wire          stage1_valid,
    input  wire          stage2_long,
    input  wire          stage3_long,

    // first cycle, for packets too short to reach the parser
    output wire          early_ip,
    output wire          early_ipv6,

    // stream positions
    output wire [6:0]    outer_start,
    output wire [6:0]    address_start,
    output wire [6:0]    address_end,
    output wire          outer_valid,
    output wire [6:0]    outer_end,
    output wire          outer_end_valid,
    output wire [7:0]    inner_start,
    output reg           inner_ipv6,
    output reg           inner_valid,
    output wire          inner_ethernet,
    output wire [4:0]    tunnel_end_block,

    // second cycle record
    output wire          outer_ipv6,
    output wire [1:0]    outer_ip_mode,
    output wire [1:0]    outer_l4_mode,
    output wire          outer_l4_udp,
    output wire          outer_l4_gre,
    output wire [15:0]   outer_l4_length,
    output wire [15:0]   outer_ip_end,

    // third cycle record
    output wire [2:0]    code,
    output wire [2:0]    tunnel_type,
    output wire [1:0]    strip_mode,
    output wire [1:0]    strip_tags,
    output wire [7:2]    strip_len,
    output wire          strip_ipv6,
    output wire [1:0]    inner_status,

    // fourth cycle key fields
    output wire [127:0]  key_source,
    output wire [127:0]  key_destination,
    output wire [31:0]   key_vni
);

    localparam [2:0] CODE_BYPASS    = 3'd0;
    localparam [2:0] CODE_TUNNEL    = 3'd1;
    localparam [2:0] CODE_MALFORMED = 3'd5;
    localparam [2:0] CODE_LONG      = 3'd6;
    localparam [2:0] CODE_FRAGMENT  = 3'd7;

    localparam [1:0] CLASS_OTHER    = 2'd0;
    localparam [1:0] CLASS_ETHERNET = 2'd1;
    localparam [1:0] CLASS_IPV4     = 2'd2;
    localparam [1:0] CLASS_IPV6     = 2'd3;

    localparam [1:0] STATUS_NONE        = 2'd0;
    localparam [1:0] STATUS_IP          = 2'd1;
    localparam [1:0] STATUS_NOT_CHECKED = 2'd2;

    localparam [1:0] PRE_BYPASS    = 2'd0;
    localparam [1:0] PRE_MALFORMED = 2'd1;
    localparam [1:0] PRE_FRAGMENT  = 2'd2;
    localparam [1:0] PRE_TUNNEL    = 2'd3;

    integer index;
    genvar  position;

    wire [7:0] header_byte [0:127];

    generate
        for (position = 0; position < 128; position = position + 1) begin : g_byte
            assign header_byte[position] = header[8*position +: 8];
        end
    endgenerate

    function automatic is_tpid;
        input [15:0] value;
        begin
            is_tpid = (value == 16'h8100) | (value == 16'h88A8);
        end
    endfunction

    function automatic [1:0] ether_class;
        input [15:0] value;
        begin
            if (value == 16'h6558)
                ether_class = CLASS_ETHERNET;
            else if (value == 16'h0800)
                ether_class = CLASS_IPV4;
            else if (value == 16'h86DD)
                ether_class = CLASS_IPV6;
            else
                ether_class = CLASS_OTHER;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Cycle 1: Ethernet, VLAN tags and the outer IP header fields
    // ------------------------------------------------------------------------

    wire [15:0] ether_type_12 = {header_byte[12], header_byte[13]};
    wire [15:0] ether_type_16 = {header_byte[16], header_byte[17]};
    wire [15:0] ether_type_20 = {header_byte[20], header_byte[21]};

    wire has_type_12 = header_more | (header_len >= 8'd14);
    wire has_type_16 = header_more | (header_len >= 8'd18);
    wire has_type_20 = header_more | (header_len >= 8'd22);

    wire first_tag  = has_type_12 & is_tpid(ether_type_12);
    wire second_tag = first_tag & has_type_16 & is_tpid(ether_type_16);

    wire [2:0] l2_candidate;
    assign l2_candidate[0] = has_type_12 & ~is_tpid(ether_type_12);
    assign l2_candidate[1] = first_tag & has_type_16 & ~is_tpid(ether_type_16);
    assign l2_candidate[2] = second_tag & has_type_20 & ~is_tpid(ether_type_20);

    wire ipv4_type = (l2_candidate[0] & (ether_type_12 == 16'h0800))
                         | (l2_candidate[1] & (ether_type_16 == 16'h0800))
                         | (l2_candidate[2] & (ether_type_20 == 16'h0800));
    wire ipv6_type = (l2_candidate[0] & (ether_type_12 == 16'h86DD))
                         | (l2_candidate[1] & (ether_type_16 == 16'h86DD))
                         | (l2_candidate[2] & (ether_type_20 == 16'h86DD));

    assign early_ip   = ipv4_type | ipv6_type;
    assign early_ipv6 = ipv6_type;

    // Minimum header held by the frame, 20 or 40 bytes from 14, 18 or 22
    wire minimum_present = l2_candidate[0] ? (header_more | (header_len >= (ipv6_type ? 8'd54 : 8'd34)))
                         : l2_candidate[1] ? (header_more | (header_len >= (ipv6_type ? 8'd58 : 8'd38)))
                         :                   (header_more | (header_len >= (ipv6_type ? 8'd62 : 8'd42)));

    // Outer IP fields at each candidate start
    reg [7:0]  l2_version_ihl;
    reg [15:0] l2_total_length;
    reg [15:0] l2_payload_length;
    reg [15:0] l2_fragment_word;
    reg [7:0]  l2_protocol;
    reg [12:0] l3_end_onehot;

    always @(*) begin
        l2_version_ihl    = 8'd0;
        l2_total_length   = 16'd0;
        l2_payload_length = 16'd0;
        l2_fragment_word  = 16'd0;
        l2_protocol       = 8'd0;
        for (index = 0; index < 3; index = index + 1) begin
            l2_version_ihl    = l2_version_ihl    | ({8{l2_candidate[index]}}  & header_byte[14 + 4*index]);
            l2_total_length   = l2_total_length   | ({16{l2_candidate[index]}} & {header_byte[16 + 4*index], header_byte[17 + 4*index]});
            l2_payload_length = l2_payload_length | ({16{l2_candidate[index]}} & {header_byte[18 + 4*index], header_byte[19 + 4*index]});
            l2_fragment_word  = l2_fragment_word  | ({16{l2_candidate[index]}} & {header_byte[20 + 4*index], header_byte[21 + 4*index]});
            l2_protocol       = l2_protocol       | ({8{l2_candidate[index]}}  & header_byte[23 + 4*index]);
        end
    end

    // L3 end one-hot over 34, 38 .. 82, from each candidate's own IHL
    wire [3:0] candidate_ihl_0 = header_byte[14][3:0];
    wire [3:0] candidate_ihl_1 = header_byte[18][3:0];
    wire [3:0] candidate_ihl_2 = header_byte[22][3:0];

    always @(*) begin
        for (index = 0; index < 13; index = index + 1) begin
            l3_end_onehot[index] = ipv4_type & (
                  (l2_candidate[0] & ({28'd0, candidate_ihl_0} == index + 5))
                | (l2_candidate[1] & ({28'd0, candidate_ihl_1} == index + 4))
                | (l2_candidate[2] & ({28'd0, candidate_ihl_2} == index + 3)));
        end
        l3_end_onehot[5] = l3_end_onehot[5] | (ipv6_type & l2_candidate[0]);
        l3_end_onehot[6] = l3_end_onehot[6] | (ipv6_type & l2_candidate[1]);
        l3_end_onehot[7] = l3_end_onehot[7] | (ipv6_type & l2_candidate[2]);
    end

    wire stage1_clock;

    tte_clock_gate u_stage1_gate (
        .clk         (core_clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clock)
    );

    reg [2:0]  stage1_l2_select;
    reg        stage1_ipv4;
    reg        stage1_ipv6;
    reg        stage1_truncated;
    reg [7:0]  stage1_version_ihl;
    reg [15:0] stage1_total_length;
    reg [15:0] stage1_payload_length;
    reg [15:0] stage1_fragment_word;
    reg [7:0]  stage1_protocol;
    reg [12:0] stage1_l3_onehot;

    always @(posedge stage1_clock) begin
        stage1_l2_select      <= l2_candidate;
        stage1_ipv4           <= ipv4_type;
        stage1_ipv6           <= ipv6_type;
        stage1_truncated      <= ~minimum_present;
        stage1_version_ihl    <= l2_version_ihl;
        stage1_total_length   <= l2_total_length;
        stage1_payload_length <= l2_payload_length;
        stage1_fragment_word  <= l2_fragment_word;
        stage1_protocol       <= l2_protocol;
        stage1_l3_onehot      <= l3_end_onehot;
    end

    wire       stage1_ip = stage1_ipv4 | stage1_ipv6;
    wire [6:0] l2_length = stage1_l2_select[2] ? 7'd22 : stage1_l2_select[1] ? 7'd18 : 7'd14;

    assign outer_start   = l2_length;
    assign address_start = l2_length + (stage1_ipv6 ? 7'd8 : 7'd12);
    assign address_end   = l2_length + (stage1_ipv6 ? 7'd40 : 7'd20);
    assign outer_valid   = stage1_ip;

    // ------------------------------------------------------------------------
    // Cycle 2: outer IP checks, L4 and tunnel header
    // ------------------------------------------------------------------------

    wire [3:0] version = stage1_version_ihl[7:4];
    wire [3:0] ihl     = stage1_version_ihl[3:0];

    wire       bad_version   = stage1_ipv6 ? (version != 4'd6) : ((version != 4'd4) | (ihl < 4'd5));
    wire [5:0] ip_header_len = stage1_ipv6 ? 6'd40 : {ihl, 2'b00};
    wire [6:0] l3_end        = l2_length + {1'b0, ip_header_len};
    wire       ihl_truncated = stage1_ipv4 & ~header_more & (header_len < {1'b0, l3_end});

    wire outer_malformed = stage1_ip & (stage1_truncated | bad_version | ihl_truncated);
    wire outer_fragment  = stage1_ipv6 ? (stage1_fragment_word[15:8] == 8'd44)
                         : (stage1_fragment_word[13] | (|stage1_fragment_word[12:0]));
    wire outer_ok        = stage1_ip & ~outer_malformed & ~outer_fragment;

    wire [7:0] protocol = stage1_ipv6 ? stage1_fragment_word[15:8] : stage1_protocol;

    wire is_tcp  = protocol == 8'd6;
    wire is_udp  = protocol == 8'd17;
    wire is_gre  = protocol == 8'd47;
    wire is_ipv4 = protocol == 8'd4;
    wire is_ipv6 = protocol == 8'd41;

    wire [16:0] ip_end_sum = {10'd0, l2_length}
                           + (stage1_ipv6 ? ({1'b0, stage1_payload_length} + 17'd40) : {1'b0, stage1_total_length});

    assign outer_ip_end    = ip_end_sum[16] ? 16'hFFFF : ip_end_sum[15:0];
    assign outer_l4_length = stage1_ipv6 ? stage1_payload_length : (stage1_total_length - {10'd0, ip_header_len});

    // The L4 header lies inside the IP packet only if the length allows eight bytes
    wire ip_too_short = stage1_ipv6 ? (stage1_payload_length < 16'd8)
                      : (stage1_total_length < ({10'd0, ip_header_len} + 16'd8));

    // Fields at the L3 end
    reg [7:0]  gre_flags;
    reg [2:0]  gre_version;
    reg [15:0] port_word;
    reg        checksum_zero;
    reg [7:0]  option_byte;
    reg [15:0] geneve_type;

    always @(*) begin
        gre_flags     = 8'd0;
        gre_version   = 3'd0;
        port_word     = 16'd0;
        checksum_zero = 1'b0;
        option_byte   = 8'd0;
        geneve_type   = 16'd0;
        for (index = 0; index < 13; index = index + 1) begin
            gre_flags     = gre_flags     | ({8{stage1_l3_onehot[index]}}  & header_byte[34 + 4*index]);
            gre_version   = gre_version   | ({3{stage1_l3_onehot[index]}}  & header_byte[35 + 4*index][2:0]);
            port_word     = port_word     | ({16{stage1_l3_onehot[index]}} & {header_byte[36 + 4*index], header_byte[37 + 4*index]});
            checksum_zero = checksum_zero | (stage1_l3_onehot[index] & ({header_byte[40 + 4*index], header_byte[41 + 4*index]} == 16'd0));
            option_byte   = option_byte   | ({8{stage1_l3_onehot[index]}}  & header_byte[42 + 4*index]);
            geneve_type   = geneve_type   | ({16{stage1_l3_onehot[index]}} & {header_byte[44 + 4*index], header_byte[45 + 4*index]});
        end
    end

    wire ports_present = header_more | (header_len >= ({1'b0, l3_end} + 8'd4));
    wire flags_present = header_more | (header_len > {1'b0, l3_end});
    wire l4_present    = header_more | (header_len >= ({1'b0, l3_end} + 8'd8));

    wire gre_checksum = gre_flags[7];
    wire gre_routing  = gre_flags[6];
    wire gre_key      = gre_flags[5];
    wire gre_sequence = gre_flags[4];

    wire vxlan_match  = port_word == cfg_vxlan_port;
    wire geneve_match = port_word == cfg_geneve_port;

    wire vxlan  = outer_ok & is_udp & ports_present & vxlan_match;
    wire geneve = outer_ok & is_udp & ports_present & ~vxlan_match & geneve_match;
    wire gre    = outer_ok & is_gre;
    wire ip_in_ip   = outer_ok & (is_ipv4 | is_ipv6);
    wire tunnel = vxlan | geneve | gre | ip_in_ip;

    wire [1:0] gre_option_count = {1'b0, gre_checksum} + {1'b0, gre_key} + {1'b0, gre_sequence};

    wire [8:0] tunnel_length = vxlan  ? 9'd16
                             : geneve ? (9'd16 + {1'b0, option_byte[5:0], 2'b00})
                             : gre    ? (9'd4 + {5'd0, gre_option_count, 2'b00})
                             :          9'd0;
    wire [8:0] tunnel_end    = {2'b00, l3_end} + tunnel_length;

    wire header_fault = (vxlan & ~option_byte[3])
                      | (geneve & (option_byte[7:6] != 2'd0))
                      | (gre & ((gre_version != 3'd0) | gre_routing));

    wire [1:0] inner_class = vxlan  ? CLASS_ETHERNET
                           : geneve ? ether_class(geneve_type)
                           : gre    ? ether_class(port_word)
                           : is_ipv6 ? CLASS_IPV6
                           :          CLASS_IPV4;

    wire [1:0] pre_code = ~stage1_ip          ? PRE_BYPASS
                        : outer_malformed ? PRE_MALFORMED
                        : outer_fragment  ? PRE_FRAGMENT
                        : ~tunnel         ? PRE_BYPASS
                        : header_fault    ? PRE_MALFORMED
                        :                   PRE_TUNNEL;

    wire [2:0] type_found = vxlan ? 3'd1 : geneve ? 3'd2 : gre ? 3'd3 : ip_in_ip ? 3'd4 : 3'd0;

    // Outer L4 check
    wire l4_candidate = is_udp | is_tcp | (is_gre & gre_checksum & flags_present);

    assign outer_ipv6    = stage1_ipv6;
    assign outer_ip_mode = ~stage1_ipv4     ? 2'd0
                         : outer_malformed ? 2'd2
                         :                   2'd1;
    assign outer_l4_mode = ~stage1_ip                    ? 2'd0
                         : stage1_truncated              ? 2'd2
                         : bad_version                   ? 2'd0
                         : ihl_truncated                 ? 2'd2
                         : outer_fragment                ? 2'd3
                         : ~l4_candidate                 ? 2'd0
                         : (~l4_present | ip_too_short)  ? 2'd2
                         : (is_udp & checksum_zero)      ? 2'd0
                         :                                 2'd1;
    assign outer_l4_udp  = is_udp;
    assign outer_l4_gre  = is_gre;

    // Second cycle registers, kept for the rest of the packet
    wire stage2_clock;

    tte_clock_gate u_stage2_gate (
        .clk         (core_clk),
        .enable      (stage2_long),
        .test_enable (scan_en),
        .gated_clk   (stage2_clock)
    );

    reg [1:0] stage2_pre_code;
    reg [2:0] stage2_type;
    reg [1:0] stage2_inner_class;
    reg [8:2] stage2_tunnel_quad;
    reg [6:2] stage2_l3_quad;
    reg       stage2_outer_ok;
    reg       stage2_gre_checksum;
    reg       stage2_gre_key;

    always @(posedge stage2_clock) begin
        stage2_pre_code     <= pre_code;
        stage2_type         <= type_found;
        stage2_inner_class  <= inner_class;
        stage2_tunnel_quad  <= tunnel_end[8:2];
        stage2_l3_quad      <= l3_end[6:2];
        stage2_outer_ok     <= stage1_ip & ~outer_malformed;
        stage2_gre_checksum <= gre_checksum;
        stage2_gre_key      <= gre_key;
    end

    // Every header boundary lies at 2 modulo 4, from the 14 bytes of Ethernet
    wire [8:0] stage2_tunnel_end = {stage2_tunnel_quad, 2'b10};

    assign outer_end        = {stage2_l3_quad, 2'b10};
    assign outer_end_valid  = stage2_outer_ok;
    assign inner_ethernet   = (stage2_pre_code == PRE_TUNNEL) & (stage2_inner_class == CLASS_ETHERNET);
    assign tunnel_end_block = stage2_tunnel_end[8:4];

    // ------------------------------------------------------------------------
    // Cycle 3: result code, strip segment and inner Ethernet
    // ------------------------------------------------------------------------

    wire ends_in_tunnel = ~header_more & ({1'b0, header_len} <= stage2_tunnel_end);
    wire beyond_window  = stage2_tunnel_end > 9'd128;

    assign code = (stage2_pre_code == PRE_BYPASS)    ? CODE_BYPASS
                : (stage2_pre_code == PRE_MALFORMED) ? CODE_MALFORMED
                : (stage2_pre_code == PRE_FRAGMENT)  ? CODE_FRAGMENT
                : ends_in_tunnel                 ? CODE_MALFORMED
                : beyond_window                  ? CODE_LONG
                :                                  CODE_TUNNEL;

    wire complete = code == CODE_TUNNEL;

    assign tunnel_type = stage2_type;

    wire inner_ip_direct = complete & stage2_inner_class[1];

    assign strip_mode  = ~complete                              ? 2'd0
                       : (stage2_inner_class == CLASS_ETHERNET) ? 2'd1
                       : inner_ip_direct                        ? 2'd2
                       :                                          2'd0;
    assign strip_tags  = {stage1_l2_select[2], stage1_l2_select[1]};
    assign strip_len   = strip_mode == 2'd2 ? (stage2_tunnel_end[7:2] - l2_length[6:2])
                       : strip_mode == 2'd1 ? stage2_tunnel_end[7:2]
                       :                      6'd0;
    assign strip_ipv6  = stage2_inner_class == CLASS_IPV6;

    // EtherType classes of the words at 46, 50 .. 126, where inner tags can lie
    reg [20:0] word_tpid;
    reg [20:0] word_ipv4;
    reg [20:0] word_ipv6;

    always @(*) begin
        for (index = 0; index < 21; index = index + 1) begin
            word_tpid[index] = is_tpid({header_byte[46 + 4*index], header_byte[47 + 4*index]});
            word_ipv4[index] = {header_byte[46 + 4*index], header_byte[47 + 4*index]} == 16'h0800;
            word_ipv6[index] = {header_byte[46 + 4*index], header_byte[47 + 4*index]} == 16'h86DD;
        end
    end

    // Tunnel end one-hot over 34, 38 .. 126
    reg [23:0] end_onehot;

    always @(*) begin
        for (index = 0; index < 24; index = index + 1)
            end_onehot[index] = {23'd0, stage2_tunnel_end} == 34 + 4*index;
    end

    reg [2:0] slot_tpid;
    reg [2:0] slot_ipv4;
    reg [2:0] slot_ipv6;

    always @(*) begin
        slot_tpid = 3'd0;
        slot_ipv4 = 3'd0;
        slot_ipv6 = 3'd0;
        for (index = 0; index < 24; index = index + 1) begin
            if (index < 21) begin
                slot_tpid[0] = slot_tpid[0] | (end_onehot[index] & word_tpid[index]);
                slot_ipv4[0] = slot_ipv4[0] | (end_onehot[index] & word_ipv4[index]);
                slot_ipv6[0] = slot_ipv6[0] | (end_onehot[index] & word_ipv6[index]);
            end
            if (index < 20) begin
                slot_tpid[1] = slot_tpid[1] | (end_onehot[index] & word_tpid[index + 1]);
                slot_ipv4[1] = slot_ipv4[1] | (end_onehot[index] & word_ipv4[index + 1]);
                slot_ipv6[1] = slot_ipv6[1] | (end_onehot[index] & word_ipv6[index + 1]);
            end
            if (index < 19) begin
                slot_tpid[2] = slot_tpid[2] | (end_onehot[index] & word_tpid[index + 2]);
                slot_ipv4[2] = slot_ipv4[2] | (end_onehot[index] & word_ipv4[index + 2]);
                slot_ipv6[2] = slot_ipv6[2] | (end_onehot[index] & word_ipv6[index + 2]);
            end
        end
    end

    // Inner tag words end at tunnel end + 14, 18 and 22
    wire [2:0] slot_in_frame;
    wire [2:0] slot_in_window;

    assign slot_in_frame[0]  = header_more | ({2'b00, header_len} >= ({1'b0, stage2_tunnel_end} + 10'd14));
    assign slot_in_frame[1]  = header_more | ({2'b00, header_len} >= ({1'b0, stage2_tunnel_end} + 10'd18));
    assign slot_in_frame[2]  = header_more | ({2'b00, header_len} >= ({1'b0, stage2_tunnel_end} + 10'd22));
    assign slot_in_window[0] = stage2_tunnel_end <= 9'd114;
    assign slot_in_window[1] = stage2_tunnel_end <= 9'd110;
    assign slot_in_window[2] = stage2_tunnel_end <= 9'd106;

    reg [1:0] ethernet_status;
    reg [1:0] ethernet_tags;
    reg       ethernet_ipv6;

    always @(*) begin
        ethernet_status = STATUS_NONE;
        ethernet_tags   = 2'd0;
        ethernet_ipv6   = 1'b0;
        if (~slot_in_frame[0])
            ethernet_status = STATUS_NONE;
        else if (~slot_in_window[0])
            ethernet_status = STATUS_NOT_CHECKED;
        else if (~slot_tpid[0]) begin
            ethernet_status = (slot_ipv4[0] | slot_ipv6[0]) ? STATUS_IP : STATUS_NONE;
            ethernet_ipv6   = slot_ipv6[0];
        end
        else if (~slot_in_frame[1])
            ethernet_status = STATUS_NONE;
        else if (~slot_in_window[1])
            ethernet_status = STATUS_NOT_CHECKED;
        else if (~slot_tpid[1]) begin
            ethernet_status = (slot_ipv4[1] | slot_ipv6[1]) ? STATUS_IP : STATUS_NONE;
            ethernet_tags   = 2'd1;
            ethernet_ipv6   = slot_ipv6[1];
        end
        else if (~slot_in_frame[2])
            ethernet_status = STATUS_NONE;
        else if (~slot_in_window[2])
            ethernet_status = STATUS_NOT_CHECKED;
        else begin
            ethernet_status = (~slot_tpid[2] & (slot_ipv4[2] | slot_ipv6[2])) ? STATUS_IP : STATUS_NONE;
            ethernet_tags   = 2'd2;
            ethernet_ipv6   = slot_ipv6[2];
        end
    end

    wire inner_is_ethernet = stage2_inner_class == CLASS_ETHERNET;

    assign inner_status = ~complete             ? STATUS_NONE
                        : inner_is_ethernet     ? ethernet_status
                        : stage2_inner_class[1] ? STATUS_IP
                        :                         STATUS_NONE;

    wire [7:1] ethernet_inner_word = stage2_tunnel_end[7:1] + 7'd7 + {4'd0, ethernet_tags, 1'b0};

    // Inner start for the stream: direct after cycle 2, behind Ethernet after cycle 3
    reg [7:1] inner_word;

    always @(posedge core_clk) begin
        if (stage1_valid) begin
            inner_valid <= 1'b0;
        end
        else if (stage2_long & (pre_code == PRE_TUNNEL) & inner_class[1] & (tunnel_end < 9'd128)) begin
            inner_word  <= tunnel_end[7:1];
            inner_ipv6  <= inner_class[0];
            inner_valid <= 1'b1;
        end
        else if (stage3_long & complete & inner_is_ethernet & (ethernet_status == STATUS_IP)) begin
            inner_word  <= ethernet_inner_word;
            inner_ipv6  <= ethernet_ipv6;
            inner_valid <= 1'b1;
        end
    end

    assign inner_start = {inner_word, 1'b0};

    // Code kept for the key cycle
    reg stage3_complete;

    always @(posedge core_clk) begin
        if (stage3_long)
            stage3_complete <= complete;
    end

    // ------------------------------------------------------------------------
    // Cycle 4: key fields
    // ------------------------------------------------------------------------

    // Addresses start at 22, 26 or 30 (IPv6) and 26, 30 or 34 (IPv4)
    reg [95:0] source_high;
    reg [95:0] destination_high;
    reg [31:0] source_low;
    reg [31:0] destination_low;

    always @(*) begin
        source_high      = 96'd0;
        destination_high = 96'd0;
        source_low       = 32'd0;
        destination_low  = 32'd0;
        for (index = 0; index < 3; index = index + 1) begin
            source_high      = source_high      | ({96{stage1_l2_select[index] & stage1_ipv6}} & {
                header_byte[22 + 4*index], header_byte[23 + 4*index], header_byte[24 + 4*index], header_byte[25 + 4*index],
                header_byte[26 + 4*index], header_byte[27 + 4*index], header_byte[28 + 4*index], header_byte[29 + 4*index],
                header_byte[30 + 4*index], header_byte[31 + 4*index], header_byte[32 + 4*index], header_byte[33 + 4*index]});
            destination_high = destination_high | ({96{stage1_l2_select[index] & stage1_ipv6}} & {
                header_byte[38 + 4*index], header_byte[39 + 4*index], header_byte[40 + 4*index], header_byte[41 + 4*index],
                header_byte[42 + 4*index], header_byte[43 + 4*index], header_byte[44 + 4*index], header_byte[45 + 4*index],
                header_byte[46 + 4*index], header_byte[47 + 4*index], header_byte[48 + 4*index], header_byte[49 + 4*index]});
            source_low       = source_low       | ({32{stage1_l2_select[index] & stage1_ipv6}} & {
                header_byte[34 + 4*index], header_byte[35 + 4*index], header_byte[36 + 4*index], header_byte[37 + 4*index]})
                                                | ({32{stage1_l2_select[index] & ~stage1_ipv6}} & {
                header_byte[26 + 4*index], header_byte[27 + 4*index], header_byte[28 + 4*index], header_byte[29 + 4*index]});
            destination_low  = destination_low  | ({32{stage1_l2_select[index] & stage1_ipv6}} & {
                header_byte[50 + 4*index], header_byte[51 + 4*index], header_byte[52 + 4*index], header_byte[53 + 4*index]})
                                                | ({32{stage1_l2_select[index] & ~stage1_ipv6}} & {
                header_byte[30 + 4*index], header_byte[31 + 4*index], header_byte[32 + 4*index], header_byte[33 + 4*index]});
        end
    end

    assign key_source      = {source_high, source_low};
    assign key_destination = {destination_high, destination_low};

    // VNI at L3 end + 12, GRE key at L3 end + 4 or + 8
    wire       vni_from_vxlan = (stage2_type == 3'd1) | (stage2_type == 3'd2);
    wire [1:0] vni_offset     = vni_from_vxlan ? 2'd3 : stage2_gre_checksum ? 2'd2 : 2'd1;

    // Word positions 38, 42 .. 94
    wire [14:0] vni_onehot = vni_offset == 2'd3 ? {stage1_l3_onehot, 2'b00}
                           : vni_offset == 2'd2 ? {1'b0, stage1_l3_onehot, 1'b0}
                           :                      {2'b00, stage1_l3_onehot};

    reg [31:0] vni_word;

    always @(*) begin
        vni_word = 32'd0;
        for (index = 0; index < 15; index = index + 1)
            vni_word = vni_word | ({32{vni_onehot[index]}} & {header_byte[38 + 4*index], header_byte[39 + 4*index],
                                                              header_byte[40 + 4*index], header_byte[41 + 4*index]});
    end

    wire vni_present = stage3_complete & (vni_from_vxlan | ((stage2_type == 3'd3) & stage2_gre_key));

    assign key_vni = ~vni_present   ? 32'd0
                   : vni_from_vxlan ? {8'd0, vni_word[31:8]}
                   :                  vni_word;

endmodule

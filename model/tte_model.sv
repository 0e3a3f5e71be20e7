// ============================================================================
// tte_model.sv : reference model of the pipe and the shared table
// ============================================================================

package tte_model_pkg;

    // -------------------------------------------------------------------------
    // Codes
    // -------------------------------------------------------------------------

    typedef byte unsigned frame_t[$];

    localparam int RESULT_BYPASS       = 0;
    localparam int RESULT_DECAP        = 1;
    localparam int RESULT_HIT_KEPT     = 2;
    localparam int RESULT_MISS         = 3;
    localparam int RESULT_NOT_LOCAL    = 4;
    localparam int RESULT_MALFORMED    = 5;
    localparam int RESULT_LONG_HEADER  = 6;
    localparam int RESULT_FRAGMENT     = 7;
    localparam int RESULT_LOOKUP_ERROR = 8;

    localparam int LANE_CANDIDATE = 1;

    localparam bit [1:0] CHECK_NONE        = 2'd0;
    localparam bit [1:0] CHECK_GOOD        = 2'd1;
    localparam bit [1:0] CHECK_BAD         = 2'd2;
    localparam bit [1:0] CHECK_NOT_CHECKED = 2'd3;

    localparam int TUNNEL_NONE   = 0;
    localparam int TUNNEL_VXLAN  = 1;
    localparam int TUNNEL_GENEVE = 2;
    localparam int TUNNEL_GRE    = 3;
    localparam int TUNNEL_IPIP   = 4;

    localparam int STRIP_NONE     = 0;
    localparam int STRIP_ETHERNET = 1;
    localparam int STRIP_IP       = 2;

    localparam int WINDOW = 128;

    // tx_tuser fields
    localparam bit [47:0] USER_ACTION      = 48'h0000_FFFF_FFFF;
    localparam bit [47:0] USER_RESULT      = 48'h000F_0000_0000;
    localparam bit [47:0] USER_OUTER_IP    = 48'h0030_0000_0000;
    localparam bit [47:0] USER_OUTER_L4    = 48'h00C0_0000_0000;
    localparam bit [47:0] USER_INNER_IP    = 48'h0300_0000_0000;
    localparam bit [47:0] USER_INNER_L4    = 48'h0C00_0000_0000;
    localparam bit [47:0] USER_FRAME_ERROR = 48'h1000_0000_0000;
    localparam bit [47:0] USER_TUNNEL      = 48'hE000_0000_0000;
    localparam bit [47:0] USER_CHECKS      = USER_OUTER_IP | USER_OUTER_L4 | USER_INNER_IP
                                           | USER_INNER_L4;
    localparam bit [47:0] USER_LAST_ONLY   = USER_CHECKS | USER_FRAME_ERROR;

    // -------------------------------------------------------------------------
    // Lane view of a packet
    // -------------------------------------------------------------------------

    // The fields that the specification leaves open for a case are set in
    // open_mask (tx_tuser bits), and the testbench does not compare them.
    typedef struct packed {
        logic [3:0]   code;
        logic [2:0]   tunnel_type;
        logic [31:0]  vni;
        logic [127:0] outer_src;
        logic [127:0] outer_dst;
        logic         outer_ipv6;
        logic [1:0]   strip_mode;
        logic [7:0]   strip_start;
        logic [7:0]   strip_len;
        logic [15:0]  ethertype;
        logic [1:0]   outer_ip_check;
        logic [1:0]   outer_l4_check;
        logic [1:0]   inner_ip_check;
        logic [1:0]   inner_l4_check;
        logic [47:0]  open_mask;
    } lane_view_t;

    typedef struct packed {
        logic         hit;
        logic         error;
        logic [31:0]  action;
    } lookup_t;

    typedef struct packed {
        logic [3:0]   result;
        logic [47:0]  user;
        logic [47:0]  open_mask;
        logic [165:0] key;
        logic         looked_up;
    } outcome_t;

    // -------------------------------------------------------------------------
    // Pipe configuration
    // -------------------------------------------------------------------------

    class pipe_config;
        bit         endpoint_valid   [8];
        bit         endpoint_ipv6    [8];
        bit [127:0] endpoint_address [8];
        bit [15:0]  vxlan_port;
        bit [15:0]  geneve_port;

        function new();
            clear();
        endfunction

        function void clear();
            for (int e = 0; e < 8; e++) begin
                endpoint_valid[e]   = 1'b0;
                endpoint_ipv6[e]    = 1'b0;
                endpoint_address[e] = '0;
            end
            vxlan_port  = 16'd4789;
            geneve_port = 16'd6081;
        endfunction

        // Configuration word write, as cfg_addr and cfg_wdata
        function void write(bit [7:0] address, bit [31:0] data);
            if (address < 8'h40) begin
                int e = address[5:3];
                if (address[2:0] < 3'd4)
                    endpoint_address[e][32 * address[1:0] +: 32] = data;
                else if (address[2:0] == 3'd4) begin
                    endpoint_valid[e] = data[0];
                    endpoint_ipv6[e]  = data[1];
                end
            end else if (address == 8'h40)
                vxlan_port = data[15:0];
            else if (address == 8'h41)
                geneve_port = data[15:0];
        endfunction

        // Lowest matching endpoint, or -1
        function int match(bit ipv6, bit [127:0] address);
            for (int e = 0; e < 8; e++) begin
                if (endpoint_valid[e] && endpoint_ipv6[e] == ipv6) begin
                    if (ipv6 && endpoint_address[e] == address)
                        return e;
                    if (!ipv6 && endpoint_address[e][31:0] == address[31:0])
                        return e;
                end
            end
            return -1;
        endfunction
    endclass

    // -------------------------------------------------------------------------
    // Reference functions
    // -------------------------------------------------------------------------

    class reference;

        // ---------------------------------------------------------------------
        // Byte access and one's-complement sums
        // ---------------------------------------------------------------------

        static function int unsigned byte_at(ref frame_t frame, input int offset);
            if (offset < 0 || offset >= frame.size())
                return 0;
            return frame[offset];
        endfunction

        static function int unsigned be16(ref frame_t frame, input int offset);
            return (byte_at(frame, offset) << 8) | byte_at(frame, offset + 1);
        endfunction

        static function bit [31:0] be32(ref frame_t frame, input int offset);
            return {16'(be16(frame, offset)), 16'(be16(frame, offset + 2))};
        endfunction

        static function bit [127:0] be128(ref frame_t frame, input int offset);
            bit [127:0] value = '0;
            for (int i = 0; i < 16; i++)
                value = {value[119:0], 8'(byte_at(frame, offset + i))};
            return value;
        endfunction

        static function bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
            bit [16:0] sum = a + b;
            return sum[15:0] + sum[16];
        endfunction

        // Sum of bytes start to stop - 1, with words aligned to byte 0
        static function bit [15:0] sum_range(ref frame_t frame, input int start, input int stop);
            bit [31:0] wide = 0;
            for (int i = start; i < stop; i++) begin
                if (i[0] == 1'b0)
                    wide += byte_at(frame, i) << 8;
                else
                    wide += byte_at(frame, i);
            end
            while (wide[31:16] != 0)
                wide = wide[15:0] + wide[31:16];
            return wide[15:0];
        endfunction

        static function bit [15:0] sum_address(bit ipv6, bit [127:0] address);
            bit [15:0] sum = 0;
            int words = ipv6 ? 8 : 2;
            for (int i = 0; i < words; i++)
                sum = ones_add(sum, address[16 * i +: 16]);
            return sum;
        endfunction

        static function bit [15:0] sum_pseudo(bit ipv6, bit [127:0] source, bit [127:0] destination,
                                                 int protocol, int length);
            bit [15:0] sum;
            sum = ones_add(sum_address(ipv6, source), sum_address(ipv6, destination));
            sum = ones_add(sum, protocol[15:0]);
            sum = ones_add(sum, length[15:0]);
            if (ipv6)
                sum = ones_add(sum, length[31:16]);
            return sum;
        endfunction

        static function bit sum_is_good(bit [15:0] sum);
            return sum == 16'hFFFF || sum == 16'h0000;
        endfunction

        // ---------------------------------------------------------------------
        // L4 check
        // ---------------------------------------------------------------------

        // An L4 check over the IP payload from l4_start to ip_end, with the
        // pseudo-header except for GRE. A UDP checksum of 0 means no checksum.
        // An IP packet too short for its L4 header fails on its lengths
        // alone, wherever that header lies. Beyond the window, only a frame
        // of 128 bytes or less is known to end before its IP packet.
        static function bit [1:0] l4_check(ref frame_t frame, input int l4_start, input int ip_end,
                                           input int protocol, input bit ipv6,
                                           input bit [127:0] source, input bit [127:0] destination,
                                           input bit fragment);
            bit [15:0] sum;
            if (fragment)
                return CHECK_NOT_CHECKED;
            if (protocol != 6 && protocol != 17 && protocol != 47)
                return CHECK_NONE;
            if (ip_too_short(frame, l4_start, ip_end, protocol))
                return CHECK_BAD;
            if (l4_start + 8 > WINDOW)
                return frame.size() <= WINDOW ? CHECK_BAD : CHECK_NOT_CHECKED;
            if (frame.size() < l4_start + 8)
                return CHECK_BAD;
            if (protocol == 17 && be16(frame, l4_start + 6) == 0)
                return CHECK_NONE;
            if (protocol == 47 && (byte_at(frame, l4_start) & 8'h80) == 0)
                return CHECK_NONE;
            if (frame.size() < ip_end)
                return CHECK_BAD;
            sum = sum_range(frame, l4_start, ip_end);
            if (protocol != 47)
                sum = ones_add(sum, sum_pseudo(ipv6, source, destination, protocol, ip_end - l4_start));
            return sum_is_good(sum) ? CHECK_GOOD : CHECK_BAD;
        endfunction

        // An IP packet is too short when it holds fewer than the first eight
        // bytes of its L4 header, the bytes that the window rule reads
        static function int l4_header_length(ref frame_t frame, input int l4_start, input int protocol);
            case (protocol)
                6, 17, 47: return 8;
                default:   return 0;
            endcase
        endfunction

        static function bit ip_too_short(ref frame_t frame, input int l4_start, input int ip_end,
                                         input int protocol);
            return ip_end < l4_start + l4_header_length(frame, l4_start, protocol);
        endfunction

        // A cut or short packet whose header says it carries no checksum (UDP
        // 0, GRE without C) is NONE by the checksum rule and BAD by the cut or
        // length rule, so its L4 check is not compared. The same holds for an
        // inner protocol other than TCP and UDP. A UDP checksum field beyond
        // the end of a short packet is no part of it.
        static function bit no_checksum_fault(ref frame_t frame, input int l4_start, input int ip_end,
                                              input int protocol);
            bit short_packet = ip_too_short(frame, l4_start, ip_end, protocol);
            if (l4_start + 8 > WINDOW || (frame.size() >= ip_end && !short_packet))
                return 1'b0;
            if (protocol == 17)
                return !short_packet && frame.size() >= l4_start + 8 && be16(frame, l4_start + 6) == 0;
            if (protocol == 47)
                return frame.size() > l4_start && (byte_at(frame, l4_start) & 8'h80) == 0;
            return 1'b0;
        endfunction

        // ---------------------------------------------------------------------
        // Inner headers
        // ---------------------------------------------------------------------

        // Inner IP header at offset, ipv6 as the tunnel or inner EtherType says
        static function void inner_ip_checks(ref frame_t frame, input int offset, input bit ipv6,
                                                inout lane_view_t view);
            int         length = frame.size();
            int         protocol;
            int         l4_start;
            int         ip_end;
            bit         fragment;
            bit [127:0] source;
            bit [127:0] destination;

            if (!ipv6) begin
                int header_length = 4 * (byte_at(frame, offset) & 15);
                ip_end = offset + be16(frame, offset + 2);

                // Header beyond the window: neither check, whatever the
                // protocol. A longer frame is judged by its headers alone. A
                // frame of 128 bytes or less ends inside this header, which
                // the cut rule makes BAD, and the two rules do not say which
                // wins.
                if (offset + (header_length > 20 ? header_length : 20) > WINDOW) begin
                    view.inner_ip_check = CHECK_NOT_CHECKED;
                    view.inner_l4_check = CHECK_NOT_CHECKED;
                    if (length <= WINDOW)
                        view.open_mask |= USER_INNER_IP | USER_INNER_L4;
                    return;
                end

                // A frame cut inside the header fails its check. Cut later,
                // the header can still be checked, and whether the cut makes
                // it BAD is not settled.
                if (length < offset + 20 || length < offset + header_length)
                    view.inner_ip_check = CHECK_BAD;
                else begin
                    view.inner_ip_check = sum_is_good(sum_range(frame, offset, offset + header_length))
                                          ? CHECK_GOOD : CHECK_BAD;
                    if (length < ip_end)
                        view.open_mask |= USER_INNER_IP;
                end
                if (length <= offset + 9) begin
                    view.open_mask |= USER_INNER_L4;
                    return;
                end
                protocol    = byte_at(frame, offset + 9);
                fragment    = (be16(frame, offset + 6) & 16'h3FFF) != 0;
                source      = {96'd0, be32(frame, offset + 12)};
                destination = {96'd0, be32(frame, offset + 16)};
                l4_start    = offset + header_length;
            end else begin
                view.inner_ip_check = CHECK_NONE;
                protocol = byte_at(frame, offset + 6);
                fragment = protocol == 44;
                ip_end   = offset + 40 + be16(frame, offset + 4);

                // Header beyond the window. A frame of 128 bytes or less ends
                // inside it and fails by the cut rule, where the next header
                // is seen to be TCP or UDP.
                if (offset + 40 > WINDOW) begin
                    view.inner_l4_check = CHECK_NOT_CHECKED;
                    if (length <= WINDOW) begin
                        if (length > offset + 6 && (protocol == 6 || protocol == 17))
                            view.inner_l4_check = CHECK_BAD;
                        else
                            view.open_mask |= USER_INNER_L4;
                    end
                    return;
                end

                if (length <= offset + 6) begin
                    view.open_mask |= USER_INNER_L4;
                    return;
                end
                source      = be128(frame, offset + 8);
                destination = be128(frame, offset + 24);
                l4_start    = offset + 40;
            end

            // A cut or short fragment falls under the fragment rule and the
            // cut or length rule, which agree only on a long frame cut
            // beyond the window
            if (fragment) begin
                bit agreed = length > WINDOW && l4_start + 8 > WINDOW;
                if (ip_too_short(frame, l4_start, ip_end, protocol) || (length < ip_end && !agreed))
                    view.open_mask |= USER_INNER_L4;
            end
            if (no_checksum_fault(frame, l4_start, ip_end, protocol))
                view.open_mask |= USER_INNER_L4;
            if (protocol != 6 && protocol != 17 && !fragment && length < ip_end)
                view.open_mask |= USER_INNER_L4;
            if (protocol != 6 && protocol != 17 && !fragment)
                view.inner_l4_check = CHECK_NONE;
            else
                view.inner_l4_check = l4_check(frame, l4_start, ip_end, protocol, ipv6,
                                               source, destination, fragment);
        endfunction

        // ---------------------------------------------------------------------
        // Parse
        // ---------------------------------------------------------------------

        static function lane_view_t parse(ref frame_t frame, input pipe_config settings);
            lane_view_t view;
            int         length = frame.size();
            int         offset = 12;
            int         tags = 0;
            int         ethertype;
            int         l2_length;
            int         ip;
            int         ip_header_length;
            int         ip_end;
            int         protocol;
            int         l4;
            bit         fragment;
            int         tunnel_end;
            int         inner_protocol;

            view = '0;

            // Ethernet and VLAN tags
            if (length < offset + 2)
                return view;
            ethertype = be16(frame, offset);
            while (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
                if (tags == 2)
                    return view;
                tags++;
                offset += 4;
                if (length < offset + 2)
                    return view;
                ethertype = be16(frame, offset);
            end
            l2_length = offset + 2;
            if (ethertype != 16'h0800 && ethertype != 16'h86DD)
                return view;
            view.outer_ipv6 = ethertype == 16'h86DD;
            ip = l2_length;

            // Outer IPv4. A frame that is too short for its header is
            // MALFORMED, and so is a bad version or IHL. Where both hold, the
            // outer L4 check may be BAD or NONE.
            if (!view.outer_ipv6) begin
                ip_header_length = 4 * (byte_at(frame, ip) & 15);
                if (length > ip && ((byte_at(frame, ip) >> 4) != 4 || ip_header_length < 20)) begin
                    view.code = RESULT_MALFORMED;
                    view.outer_ip_check = CHECK_BAD;
                    if (length < ip + 20)
                        view.open_mask |= USER_OUTER_L4;
                    return view;
                end
                if (length < ip + 20 || length < ip + ip_header_length) begin
                    view.code = RESULT_MALFORMED;
                    view.outer_ip_check = CHECK_BAD;
                    view.outer_l4_check = CHECK_BAD;
                    if (length >= ip + 8 && (be16(frame, ip + 6) & 16'h3FFF) != 0)
                        view.open_mask |= USER_RESULT | USER_CHECKS;
                    return view;
                end
                ip_end = ip + be16(frame, ip + 2);
                fragment = (be16(frame, ip + 6) & 16'h3FFF) != 0;
                protocol = byte_at(frame, ip + 9);
                view.outer_src = {96'd0, be32(frame, ip + 12)};
                view.outer_dst = {96'd0, be32(frame, ip + 16)};
                view.outer_ip_check = sum_is_good(sum_range(frame, ip, ip + ip_header_length))
                                      ? CHECK_GOOD : CHECK_BAD;
                // The frame ending inside the IP packet may also be read as BAD here
                if (length < ip_end)
                    view.open_mask |= USER_OUTER_IP;
            end else begin
                if (length > ip && (byte_at(frame, ip) >> 4) != 6) begin
                    view.code = RESULT_MALFORMED;
                    if (length < ip + 40)
                        view.open_mask |= USER_OUTER_L4;
                    return view;
                end
                if (length < ip + 40) begin
                    view.code = RESULT_MALFORMED;
                    view.outer_l4_check = CHECK_BAD;
                    if (length > ip + 6 && byte_at(frame, ip + 6) == 44)
                        view.open_mask |= USER_RESULT | USER_CHECKS;
                    return view;
                end
                ip_header_length = 40;
                ip_end = ip + 40 + be16(frame, ip + 4);
                protocol = byte_at(frame, ip + 6);
                fragment = protocol == 44;
                view.outer_src = be128(frame, ip + 8);
                view.outer_dst = be128(frame, ip + 24);
                view.outer_ip_check = CHECK_NONE;
            end
            l4 = ip + ip_header_length;

            if (fragment) begin
                view.code = RESULT_FRAGMENT;
                view.outer_l4_check = CHECK_NOT_CHECKED;
                return view;
            end

            view.outer_l4_check = l4_check(frame, l4, ip_end, protocol, view.outer_ipv6,
                                           view.outer_src, view.outer_dst, 1'b0);
            if (no_checksum_fault(frame, l4, ip_end, protocol))
                view.open_mask |= USER_OUTER_L4;

            // Tunnel header. Equal VXLAN and Geneve ports select VXLAN.
            case (protocol)
                17: begin
                    int port = be16(frame, l4 + 2);
                    int header = l4 + 8;
                    if (length < l4 + 4)
                        return view;
                    if (port == settings.vxlan_port) begin
                        view.tunnel_type = TUNNEL_VXLAN;
                        tunnel_end = header + 8;
                        inner_protocol = 16'h6558;
                        view.vni = {8'd0, be32(frame, header + 4) >> 8};
                        if ((byte_at(frame, header) & 8) == 0) begin
                            view.code = RESULT_MALFORMED;
                            return view;
                        end
                    end else if (port == settings.geneve_port) begin
                        view.tunnel_type = TUNNEL_GENEVE;
                        tunnel_end = header + 8 + 4 * (byte_at(frame, header) & 63);
                        inner_protocol = be16(frame, header + 2);
                        view.vni = {8'd0, be32(frame, header + 4) >> 8};
                        if ((byte_at(frame, header) >> 6) != 0) begin
                            view.code = RESULT_MALFORMED;
                            return view;
                        end
                    end else
                        return view;
                end
                47: begin
                    int flags = be16(frame, l4);
                    view.tunnel_type = TUNNEL_GRE;
                    tunnel_end = l4 + 4 + 4 * (flags[15] + flags[13] + flags[12]);
                    inner_protocol = be16(frame, l4 + 2);
                    view.vni = flags[13] ? be32(frame, l4 + 4 + 4 * flags[15]) : 32'd0;
                    if (flags[2:0] != 0 || flags[14]) begin
                        view.code = RESULT_MALFORMED;
                        return view;
                    end
                end
                4, 41: begin
                    view.tunnel_type = TUNNEL_IPIP;
                    tunnel_end = l4;
                    inner_protocol = protocol == 4 ? 16'h0800 : 16'h86DD;
                    view.vni = 0;
                end
                default:
                    return view;
            endcase

            // A header that runs past the window decides a frame over 128
            // bytes, whose end the lane does not see. A shorter frame is
            // found to end first.
            if (tunnel_end > WINDOW && length > WINDOW) begin
                view.code = RESULT_LONG_HEADER;
                return view;
            end
            if (length <= tunnel_end) begin
                view.code = RESULT_MALFORMED;
                return view;
            end

            // Complete tunnel header: a lookup candidate
            view.code = LANE_CANDIDATE;
            case (inner_protocol)
                // The inner Ethernet header is read as the outer one, with up
                // to two VLAN tags. A frame of 128 bytes or less that ends
                // inside it carries no inner IP header. An inner EtherType
                // beyond the window leaves both inner checks open, also where
                // a longer frame ends before it.
                16'h6558: begin
                    int type_offset = tunnel_end + 12;
                    int inner_type;
                    int inner_tags = 0;
                    view.strip_mode  = STRIP_ETHERNET;
                    view.strip_start = 0;
                    view.strip_len   = tunnel_end;
                    forever begin
                        if (type_offset + 2 > WINDOW && length > WINDOW) begin
                            view.inner_ip_check = CHECK_NOT_CHECKED;
                            view.inner_l4_check = CHECK_NOT_CHECKED;
                            view.open_mask |= USER_INNER_IP | USER_INNER_L4;
                            break;
                        end
                        if (length < type_offset + 2)
                            break;
                        inner_type = be16(frame, type_offset);
                        if (inner_type == 16'h8100 || inner_type == 16'h88A8) begin
                            if (inner_tags == 2)
                                break;
                            inner_tags++;
                            type_offset += 4;
                            continue;
                        end
                        if (inner_type == 16'h0800 || inner_type == 16'h86DD)
                            inner_ip_checks(frame, type_offset + 2, inner_type == 16'h86DD, view);
                        break;
                    end
                end
                16'h0800, 16'h86DD: begin
                    view.strip_mode  = STRIP_IP;
                    view.strip_start = l2_length;
                    view.strip_len   = tunnel_end - l2_length;
                    view.ethertype   = inner_protocol;
                    inner_ip_checks(frame, tunnel_end, inner_protocol == 16'h86DD, view);
                end
                default:
                    view.strip_mode = STRIP_NONE;
            endcase
            return view;
        endfunction

        // ---------------------------------------------------------------------
        // Key, outcome and output bytes
        // ---------------------------------------------------------------------

        static function bit [165:0] make_key(int tunnel_type, int endpoint, bit [31:0] vni, bit [127:0] source);
            return {tunnel_type[2:0], endpoint[2:0], vni, source};
        endfunction

        static function outcome_t finish(lane_view_t view, pipe_config settings, lookup_t lookup,
                                            bit frame_error);
            outcome_t outcome = '0;
            int       endpoint;

            outcome.open_mask = view.open_mask;
            if (view.code != LANE_CANDIDATE)
                outcome.result = view.code;
            else begin
                endpoint = settings.match(view.outer_ipv6, view.outer_dst);
                if (endpoint < 0)
                    outcome.result = RESULT_NOT_LOCAL;
                else begin
                    outcome.key = make_key(view.tunnel_type, endpoint, view.vni, view.outer_src);
                    outcome.looked_up = 1'b1;
                    if (lookup.error)
                        outcome.result = RESULT_LOOKUP_ERROR;
                    else if (!lookup.hit)
                        outcome.result = RESULT_MISS;
                    else if (view.strip_mode == STRIP_NONE)
                        outcome.result = RESULT_HIT_KEPT;
                    else
                        outcome.result = RESULT_DECAP;
                end
            end

            outcome.user[31:0]  = (outcome.result == RESULT_DECAP || outcome.result == RESULT_HIT_KEPT)
                                  ? lookup.action : 32'd0;
            outcome.user[35:32] = outcome.result;
            outcome.user[37:36] = view.outer_ip_check;
            outcome.user[39:38] = view.outer_l4_check;
            outcome.user[41:40] = view.inner_ip_check;
            outcome.user[43:42] = view.inner_l4_check;
            outcome.user[44]    = frame_error;
            outcome.user[47:45] = view.tunnel_type;
            return outcome;
        endfunction

        // Lookup key of a candidate, for the caller's table lookup
        static function bit key_of(lane_view_t view, pipe_config settings, output bit [165:0] key);
            int endpoint;
            key = '0;
            if (view.code != LANE_CANDIDATE)
                return 1'b0;
            endpoint = settings.match(view.outer_ipv6, view.outer_dst);
            if (endpoint < 0)
                return 1'b0;
            key = make_key(view.tunnel_type, endpoint, view.vni, view.outer_src);
            return 1'b1;
        endfunction

        static function frame_t output_frame(ref frame_t frame, input lane_view_t view, input int result);
            frame_t result_frame;
            if (result != RESULT_DECAP)
                return frame;
            if (view.strip_mode == STRIP_ETHERNET) begin
                for (int i = view.strip_len; i < frame.size(); i++)
                    result_frame.push_back(frame[i]);
            end else begin
                for (int i = 0; i < view.strip_start - 2; i++)
                    result_frame.push_back(frame[i]);
                result_frame.push_back(view.ethertype[15:8]);
                result_frame.push_back(view.ethertype[7:0]);
                for (int i = view.strip_start + view.strip_len; i < frame.size(); i++)
                    result_frame.push_back(frame[i]);
            end
            return result_frame;
        endfunction

        static function int event_counter(int result);
            case (result)
                RESULT_DECAP:        return 1;
                RESULT_MISS:         return 2;
                RESULT_BYPASS,
                RESULT_HIT_KEPT,
                RESULT_NOT_LOCAL,
                RESULT_FRAGMENT:     return 3;
                RESULT_MALFORMED,
                RESULT_LONG_HEADER:  return 4;
                default:             return 6;
            endcase
        endfunction

        static function bit any_bad(bit [47:0] user);
            return user[37:36] == CHECK_BAD || user[39:38] == CHECK_BAD
                || user[41:40] == CHECK_BAD || user[43:42] == CHECK_BAD;
        endfunction

        static function string result_name(int result);
            case (result)
                RESULT_BYPASS:       return "BYPASS";
                RESULT_DECAP:        return "DECAP";
                RESULT_HIT_KEPT:     return "HIT_KEPT";
                RESULT_MISS:         return "MISS";
                RESULT_NOT_LOCAL:    return "NOT_LOCAL";
                RESULT_MALFORMED:    return "MALFORMED";
                RESULT_LONG_HEADER:  return "LONG_HEADER";
                RESULT_FRAGMENT:     return "FRAGMENT";
                RESULT_LOOKUP_ERROR: return "LOOKUP_ERROR";
                default:             return $sformatf("code %0d", result);
            endcase
        endfunction

        static function string check_name(bit [1:0] check);
            case (check)
                CHECK_NONE:  return "NONE";
                CHECK_GOOD:  return "GOOD";
                CHECK_BAD:   return "BAD";
                default:     return "NOT_CHECKED";
            endcase
        endfunction

        static function string user_text(bit [47:0] user);
            return $sformatf("action %h %s type %0d checks %s/%s/%s/%s error %0d",
                             user[31:0], result_name(user[35:32]), user[47:45],
                             check_name(user[37:36]), check_name(user[39:38]),
                             check_name(user[41:40]), check_name(user[43:42]), user[44]);
        endfunction

        // ---------------------------------------------------------------------
        // Hash
        // ---------------------------------------------------------------------

        // CRC-32C, not reflected, initial 0, of {2'b00, key} taken a byte at a time
        static function bit [32:0] table_hash(bit [165:0] key);
            bit [167:0] message = {2'b00, key};
            bit [31:0]  crc = 32'd0;
            for (int i = 20; i >= 0; i--) begin
                crc ^= {message[8 * i +: 8], 24'd0};
                for (int b = 0; b < 8; b++)
                    crc = crc[31] ? ((crc << 1) ^ 32'h1EDC6F41) : (crc << 1);
            end
            return {^key, crc};
        endfunction

        static function int hash_row(bit [32:0] hash, int way);
            return hash[8 * way +: 8];
        endfunction

        // A key from base with only the free bits changed, whose hash equals
        // target on the care bits. The hash is linear over GF(2), so this is a
        // linear solve. variant picks among the keys of the kernel. Returns 0
        // and base when no such key exists.
        static function bit key_with_hash(bit [165:0] base, bit [165:0] free, bit [32:0] target,
                                             bit [32:0] care, int unsigned variant,
                                             output bit [165:0] key);
            bit [32:0]  basis_vector [33];
            bit [165:0] basis_change [33];
            bit         basis_used   [33];
            bit [165:0] kernel [$];
            bit [32:0]  vector;
            bit [165:0] change;

            for (int b = 0; b < 33; b++) begin
                basis_used[b] = 1'b0;
                basis_vector[b] = '0;
                basis_change[b] = '0;
            end
            for (int i = 0; i < 166; i++) begin
                if (!free[i])
                    continue;
                vector = table_hash(166'd1 << i) & care;
                change = 166'd1 << i;
                for (int b = 32; b >= 0; b--) begin
                    if (!vector[b])
                        continue;
                    if (basis_used[b]) begin
                        vector ^= basis_vector[b];
                        change ^= basis_change[b];
                    end else begin
                        basis_used[b] = 1'b1;
                        basis_vector[b] = vector;
                        basis_change[b] = change;
                        break;
                    end
                end
                if (vector == 0)
                    kernel.push_back(change);
            end

            key = base;
            vector = (target ^ table_hash(base)) & care;
            change = '0;
            for (int b = 32; b >= 0; b--) begin
                if (!vector[b])
                    continue;
                if (!basis_used[b])
                    return 1'b0;
                vector ^= basis_vector[b];
                change ^= basis_change[b];
            end
            for (int k = 0; k < kernel.size() && k < 32; k++)
                if (variant[k])
                    change ^= kernel[k];
            key = base ^ change;
            return 1'b1;
        endfunction

        // ---------------------------------------------------------------------
        // Entry format
        // ---------------------------------------------------------------------

        static function bit [255:0] encode_entry(bit valid, bit [165:0] key, bit [31:0] action);
            bit [247:0] fields = {49'd0, valid, action, key};
            bit [255:0] entry;
            for (int w = 0; w < 8; w++) begin
                entry[32 * w +: 31] = fields[31 * w +: 31];
                entry[32 * w + 31]  = ^fields[31 * w +: 31];
            end
            return entry;
        endfunction

        static function bit entry_parity_good(bit [255:0] entry);
            for (int w = 0; w < 8; w++)
                if (^entry[32 * w +: 32])
                    return 1'b0;
            return 1'b1;
        endfunction

    endclass

    // -------------------------------------------------------------------------
    // Table contents
    // -------------------------------------------------------------------------

    // Keys and actions as the commands left them. Faults planted in a bank
    // are described by the keys whose lookups they change.
    class table_model;
        bit [31:0] action_of [bit [165:0]];
        bit        error_key [bit [165:0]];
        bit        lost_key  [bit [165:0]];
        int        stash_count;

        function new();
            clear();
        endfunction

        function void clear();
            action_of.delete();
            error_key.delete();
            lost_key.delete();
            stash_count = 0;
        endfunction

        function lookup_t lookup(bit [165:0] key);
            lookup_t found = '0;
            if (error_key.exists(key)) begin
                found.error = 1'b1;
                return found;
            end
            if (action_of.exists(key) && !lost_key.exists(key)) begin
                found.hit = 1'b1;
                found.action = action_of[key];
            end
            return found;
        endfunction

        function int size();
            return action_of.size();
        endfunction
    endclass

endpackage

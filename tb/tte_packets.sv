// ============================================================================
// tte_packets.sv : test packet builder
// ============================================================================

package tte_packet_pkg;

    import tte_model_pkg::*;

    localparam int CSUM_GOOD = 0;
    localparam int CSUM_BAD  = 1;
    localparam int CSUM_ZERO = 2;

    localparam int INNER_ETHERNET = 0;
    localparam int INNER_IPV4     = 1;
    localparam int INNER_IPV6     = 2;
    localparam int INNER_OTHER    = 3;

    localparam int L4_UDP   = 17;
    localparam int L4_TCP   = 6;
    localparam int L4_ICMP  = 1;

    // ------------------------------------------------------------------------
    // Byte helpers
    // ------------------------------------------------------------------------

    function automatic void put16(ref frame_t frame, input bit [15:0] value);
        frame.push_back(value[15:8]);
        frame.push_back(value[7:0]);
    endfunction

    function automatic void put32(ref frame_t frame, input bit [31:0] value);
        put16(frame, value[31:16]);
        put16(frame, value[15:0]);
    endfunction

    function automatic void put_address(ref frame_t frame, input bit ipv6, input bit [127:0] address);
        if (ipv6) begin
            for (int i = 15; i >= 0; i--)
                frame.push_back(address[8 * i +: 8]);
        end else
            put32(frame, address[31:0]);
    endfunction

    function automatic void set16(ref frame_t frame, input int offset, input bit [15:0] value);
        frame[offset]     = value[15:8];
        frame[offset + 1] = value[7:0];
    endfunction

    function automatic void append(ref frame_t frame, input frame_t tail);
        foreach (tail[i])
            frame.push_back(tail[i]);
    endfunction

    function automatic void random_bytes(ref frame_t frame, input int count, input bit nonzero = 1'b0);
        for (int i = 0; i < count; i++) begin
            byte unsigned value = $urandom;
            if (nonzero && value == 0)
                value = 8'hA5;
            frame.push_back(value);
        end
    endfunction

    // Checksum field value that makes the region sum to 0xFFFF
    function automatic bit [15:0] checksum_of(bit [15:0] sum);
        return ~sum;
    endfunction

    // A wrong checksum field. A nonzero delta is added to the right field,
    // so that the region sums to exactly the delta.
    function automatic bit [15:0] spoil(bit [15:0] field, bit [15:0] pattern, bit [15:0] delta);
        return delta != 0 ? reference::ones_add(field, delta) : field ^ pattern;
    endfunction

    // ------------------------------------------------------------------------
    // Recipe
    // ------------------------------------------------------------------------

    class packet_recipe;

        // Outer Ethernet
        int          vlans           = 0;
        bit [2:0]    tag_is_8100     = 3'b010;
        bit [15:0]   outer_ethertype = 16'h0000;

        // Outer IP
        bit          outer_ipv6       = 1'b0;
        bit [127:0]  outer_src        = 128'h0a00_0001;
        bit [127:0]  outer_dst        = 128'h0a00_0002;
        int          outer_version    = -1;
        int          outer_ihl        = 5;
        bit          outer_more       = 1'b0;
        int          outer_offset     = 0;
        bit          outer_v6_fragment = 1'b0;
        int          outer_protocol   = -1;
        bit          outer_ip_bad     = 1'b0;
        bit [15:0]   outer_ip_delta   = 16'd0;
        int          outer_padding    = 0;
        frame_t      trailer;
        int          truncate_to      = 0;

        // Short IP packets: the L4 bytes that the IP length covers, or -1
        // for the whole segment, which stays in the frame either way. The
        // outer length applies to packets that are not tunneled. With
        // short_sum_right, the covered bytes and the pseudo-header sum right.
        int          outer_l4_length  = -1;
        int          inner_l4_length  = -1;
        bit          short_sum_right  = 1'b0;

        // Outer L4 and tunnel
        int          tunnel           = TUNNEL_VXLAN;
        int          plain_l4         = L4_UDP;
        bit [15:0]   udp_port         = 16'd0;
        int          outer_l4_mode    = CSUM_GOOD;
        bit [15:0]   outer_l4_delta   = 16'd0;
        bit [7:0]    vxlan_flags      = 8'h08;
        bit [23:0]   vni              = 24'h000001;
        int          geneve_version   = 0;
        int          geneve_words     = 0;
        bit          gre_checksum     = 1'b0;
        bit          gre_key_present  = 1'b0;
        bit          gre_sequence     = 1'b0;
        int          gre_version      = 0;
        bit          gre_routing      = 1'b0;
        bit [31:0]   gre_key          = 32'h0;

        // Inner packet
        int          inner            = INNER_ETHERNET;
        bit [15:0]   inner_protocol   = 16'h0;
        bit [15:0]   inner_ethertype  = 16'h0800;
        int          inner_vlans      = 0;
        bit [2:0]    inner_tag_is_8100 = 3'b001;
        bit          inner_ipv6       = 1'b0;
        int          inner_ihl        = 5;
        bit          inner_ip_bad     = 1'b0;
        bit [15:0]   inner_ip_delta   = 16'd0;
        bit          inner_more       = 1'b0;
        bit          inner_v6_fragment = 1'b0;
        int          inner_l4         = L4_UDP;
        int          inner_l4_mode    = CSUM_GOOD;
        bit [15:0]   inner_l4_delta   = 16'd0;
        int          payload_length   = 32;
        int          inner_padding    = 0;

        bit [15:0]   vxlan_port       = 16'd4789;
        bit [15:0]   geneve_port      = 16'd6081;

        // Bytes cut off by the last build, in order
        frame_t      cut_tail;

        function packet_recipe copy();
            packet_recipe other = new;
            other.vlans = vlans;
            other.tag_is_8100 = tag_is_8100;
            other.outer_ethertype = outer_ethertype;
            other.outer_ipv6 = outer_ipv6;
            other.outer_src = outer_src;
            other.outer_dst = outer_dst;
            other.outer_version = outer_version;
            other.outer_ihl = outer_ihl;
            other.outer_more = outer_more;
            other.outer_offset = outer_offset;
            other.outer_v6_fragment = outer_v6_fragment;
            other.outer_protocol = outer_protocol;
            other.outer_ip_bad = outer_ip_bad;
            other.outer_ip_delta = outer_ip_delta;
            other.outer_padding = outer_padding;
            other.trailer = trailer;
            other.truncate_to = truncate_to;
            other.outer_l4_length = outer_l4_length;
            other.inner_l4_length = inner_l4_length;
            other.short_sum_right = short_sum_right;
            other.tunnel = tunnel;
            other.plain_l4 = plain_l4;
            other.udp_port = udp_port;
            other.outer_l4_mode = outer_l4_mode;
            other.outer_l4_delta = outer_l4_delta;
            other.vxlan_flags = vxlan_flags;
            other.vni = vni;
            other.geneve_version = geneve_version;
            other.geneve_words = geneve_words;
            other.gre_checksum = gre_checksum;
            other.gre_key_present = gre_key_present;
            other.gre_sequence = gre_sequence;
            other.gre_version = gre_version;
            other.gre_routing = gre_routing;
            other.gre_key = gre_key;
            other.inner = inner;
            other.inner_protocol = inner_protocol;
            other.inner_ethertype = inner_ethertype;
            other.inner_vlans = inner_vlans;
            other.inner_tag_is_8100 = inner_tag_is_8100;
            other.inner_ipv6 = inner_ipv6;
            other.inner_ihl = inner_ihl;
            other.inner_ip_bad = inner_ip_bad;
            other.inner_ip_delta = inner_ip_delta;
            other.inner_more = inner_more;
            other.inner_v6_fragment = inner_v6_fragment;
            other.inner_l4 = inner_l4;
            other.inner_l4_mode = inner_l4_mode;
            other.inner_l4_delta = inner_l4_delta;
            other.payload_length = payload_length;
            other.inner_padding = inner_padding;
            other.vxlan_port = vxlan_port;
            other.geneve_port = geneve_port;
            return other;
        endfunction

        // Key field and tunnel type as the table sees them
        function int key_type();
            return tunnel;
        endfunction

        function bit [31:0] key_vni();
            case (tunnel)
                TUNNEL_VXLAN, TUNNEL_GENEVE: return {8'd0, vni};
                TUNNEL_GRE:                  return gre_key_present ? gre_key : 32'd0;
                default:                     return 32'd0;
            endcase
        endfunction

        function bit [127:0] key_source();
            return outer_ipv6 ? outer_src : {96'd0, outer_src[31:0]};
        endfunction

        // Key bits that a test may choose freely for this recipe
        function bit [165:0] free_key_bits();
            bit [165:0] free = '0;
            free[127:0] = outer_ipv6 ? {128{1'b1}} : {96'd0, {32{1'b1}}};
            case (tunnel)
                TUNNEL_VXLAN, TUNNEL_GENEVE: free[151:128] = '1;
                TUNNEL_GRE:                  if (gre_key_present) free[159:128] = '1;
                default: ;
            endcase
            return free;
        endfunction

        // Take the VNI or GRE key and the source from a key
        function void use_key(bit [165:0] key);
            if (outer_ipv6)
                outer_src = key[127:0];
            else
                outer_src = {96'd0, key[31:0]};
            if (tunnel == TUNNEL_VXLAN || tunnel == TUNNEL_GENEVE)
                vni = key[151:128];
            else if (tunnel == TUNNEL_GRE)
                gre_key = key[159:128];
        endfunction

        // --------------------------------------------------------------------
        // Inner IP packet
        // --------------------------------------------------------------------

        function frame_t l4_segment(bit ipv6, bit [127:0] source, bit [127:0] destination,
                                    int protocol, int mode, bit [15:0] delta, int length);
            frame_t segment;
            bit [15:0] sum;
            int header = protocol == L4_TCP ? 20 : 8;
            put16(segment, 16'($urandom_range(1024, 65535)));
            put16(segment, 16'($urandom_range(1, 65535)));
            if (protocol == L4_TCP) begin
                put32(segment, $urandom);
                put32(segment, $urandom);
                put16(segment, 16'h5018);
                put16(segment, 16'hFFFF);
                put16(segment, 16'h0000);
                put16(segment, 16'h0000);
            end else begin
                put16(segment, (protocol == L4_UDP) ? 16'(header + length) : 16'($urandom));
                put16(segment, 16'h0000);
            end
            random_bytes(segment, length);
            sum = reference::ones_add(reference::sum_range(segment, 0, segment.size()),
                           reference::sum_pseudo(ipv6, source, destination, protocol, segment.size()));
            if (protocol == L4_TCP)
                set16(segment, 16, mode == CSUM_BAD ? spoil(checksum_of(sum), 16'h0101, delta) : checksum_of(sum));
            else if (protocol == L4_UDP) begin
                bit [15:0] field = checksum_of(sum);
                if (field == 0)
                    field = 16'hFFFF;
                if (mode == CSUM_ZERO)
                    field = 0;
                else if (mode == CSUM_BAD)
                    field = spoil(field, 16'h0101, delta);
                set16(segment, 6, field);
            end
            return segment;
        endfunction

        // Source port chosen so that the first covered bytes of a segment and
        // its pseudo-header sum to 0xFFFF
        function void fit_short_sum(ref frame_t segment, input bit ipv6, input bit [127:0] source,
                                    input bit [127:0] destination, input int protocol, input int covered);
            bit [15:0] sum;
            if (covered < 2)
                return;
            set16(segment, 0, 16'h0000);
            sum = reference::ones_add(reference::sum_range(segment, 0, covered),
                                      reference::sum_pseudo(ipv6, source, destination, protocol, covered));
            set16(segment, 0, checksum_of(sum));
        endfunction

        function frame_t inner_ip_packet();
            frame_t packet;
            frame_t segment;
            bit [127:0] source = inner_ipv6 ? {$urandom, $urandom, $urandom, $urandom}
                                            : {96'd0, $urandom};
            bit [127:0] destination = inner_ipv6 ? {$urandom, $urandom, $urandom, $urandom}
                                                 : {96'd0, $urandom};
            int covered;
            segment = l4_segment(inner_ipv6, source, destination, inner_l4, inner_l4_mode, inner_l4_delta,
                                 payload_length);
            covered = inner_l4_length >= 0 ? inner_l4_length : segment.size();
            if (inner_l4_length >= 0 && short_sum_right)
                fit_short_sum(segment, inner_ipv6, source, destination, inner_l4, covered);
            if (!inner_ipv6) begin
                int header = 4 * inner_ihl;
                packet.push_back(8'h40 | inner_ihl[3:0]);
                packet.push_back(8'h00);
                put16(packet, 16'(header + covered));
                put16(packet, 16'($urandom));
                put16(packet, inner_more ? 16'h2000 : 16'h4000);
                packet.push_back(8'd64);
                packet.push_back(inner_l4[7:0]);
                put16(packet, 16'h0000);
                put_address(packet, 1'b0, source);
                put_address(packet, 1'b0, destination);
                for (int i = 20; i < header; i++)
                    packet.push_back(8'h01);
                set16(packet, 10, inner_ip_bad ? spoil(checksum_of(reference::sum_range(packet, 0, header)), 16'h0040, inner_ip_delta)
                                               : checksum_of(reference::sum_range(packet, 0, header)));
            end else begin
                int extra = inner_v6_fragment ? 8 : 0;
                put32(packet, 32'h6000_0000 | ($urandom & 32'h000F_FFFF));
                put16(packet, 16'(covered + extra));
                packet.push_back(inner_v6_fragment ? 8'd44 : inner_l4[7:0]);
                packet.push_back(8'd64);
                put_address(packet, 1'b1, source);
                put_address(packet, 1'b1, destination);
                if (inner_v6_fragment) begin
                    packet.push_back(inner_l4[7:0]);
                    packet.push_back(8'h00);
                    put16(packet, 16'h0001);
                    put32(packet, $urandom);
                end
            end
            append(packet, segment);
            return packet;
        endfunction

        // Everything after the tunnel header
        function frame_t inner_frame();
            frame_t packet;
            case (inner)
                INNER_ETHERNET: begin
                    put32(packet, $urandom);
                    put16(packet, 16'($urandom));
                    put32(packet, $urandom);
                    put16(packet, 16'($urandom));
                    for (int t = 0; t < inner_vlans; t++) begin
                        put16(packet, inner_tag_is_8100[t] ? 16'h8100 : 16'h88A8);
                        put16(packet, 16'($urandom) & 16'h0FFF);
                    end
                    put16(packet, inner_ethertype);
                    if (inner_ethertype == 16'h0800 || inner_ethertype == 16'h86DD)
                        append(packet, inner_ip_packet());
                    else
                        random_bytes(packet, payload_length);
                    random_bytes(packet, inner_padding, 1'b1);
                end
                INNER_IPV4, INNER_IPV6:
                    append(packet, inner_ip_packet());
                default:
                    random_bytes(packet, payload_length);
            endcase
            return packet;
        endfunction

        // --------------------------------------------------------------------
        // Tunnel and outer L4
        // --------------------------------------------------------------------

        function bit [15:0] carried_protocol();
            if (inner_protocol != 0)
                return inner_protocol;
            case (inner)
                INNER_ETHERNET: return 16'h6558;
                INNER_IPV4:     return 16'h0800;
                INNER_IPV6:     return 16'h86DD;
                default:        return 16'h88B5;
            endcase
        endfunction

        function int ip_protocol();
            if (outer_protocol >= 0)
                return outer_protocol;
            case (tunnel)
                TUNNEL_VXLAN, TUNNEL_GENEVE: return 17;
                TUNNEL_GRE:                  return 47;
                TUNNEL_IPIP:                 return inner_ipv6 ? 41 : 4;
                default:                     return plain_l4;
            endcase
        endfunction

        function frame_t outer_payload();
            frame_t payload;
            frame_t body;
            bit [15:0] sum;
            case (tunnel)
                TUNNEL_VXLAN, TUNNEL_GENEVE: begin
                    if (tunnel == TUNNEL_VXLAN) begin
                        body.push_back(vxlan_flags);
                        put16(body, 16'h0000);
                        body.push_back(8'h00);
                        put32(body, {vni, 8'h00});
                    end else begin
                        body.push_back({geneve_version[1:0], geneve_words[5:0]});
                        body.push_back(8'h00);
                        put16(body, carried_protocol());
                        put32(body, {vni, 8'h00});
                        for (int w = 0; w < geneve_words; w++)
                            put32(body, $urandom);
                    end
                    append(body, inner_frame());
                    payload = udp_datagram(udp_port != 0 ? udp_port
                                           : (tunnel == TUNNEL_VXLAN ? vxlan_port : geneve_port), body);
                end
                TUNNEL_GRE: begin
                    put16(payload, {gre_checksum, gre_routing, gre_key_present, gre_sequence,
                                    9'd0, gre_version[2:0]});
                    put16(payload, carried_protocol());
                    if (gre_checksum)
                        put32(payload, 32'd0);
                    if (gre_key_present)
                        put32(payload, gre_key);
                    if (gre_sequence)
                        put32(payload, $urandom);
                    append(payload, inner_frame());
                    if (gre_checksum) begin
                        sum = reference::sum_range(payload, 0, payload.size());
                        set16(payload, 4, outer_l4_mode == CSUM_BAD ? spoil(checksum_of(sum), 16'h0202, outer_l4_delta)
                                                                    : checksum_of(sum));
                    end
                end
                TUNNEL_IPIP:
                    payload = inner_frame();
                default: begin
                    if (plain_l4 == L4_UDP) begin
                        random_bytes(body, payload_length);
                        payload = udp_datagram(udp_port != 0 ? udp_port : 16'd53, body);
                    end else
                        payload = l4_segment(outer_ipv6, outer_src, outer_dst, plain_l4, outer_l4_mode, outer_l4_delta,
                                             payload_length);
                    if (outer_l4_length >= 0 && short_sum_right)
                        fit_short_sum(payload, outer_ipv6, outer_src, outer_dst, plain_l4, outer_l4_length);
                end
            endcase
            return payload;
        endfunction

        function frame_t udp_datagram(bit [15:0] port, frame_t body);
            frame_t datagram;
            bit [15:0] sum;
            bit [15:0] field;
            put16(datagram, 16'($urandom_range(1024, 65535)));
            put16(datagram, port);
            put16(datagram, 16'(8 + body.size()));
            put16(datagram, 16'h0000);
            append(datagram, body);
            sum = reference::ones_add(reference::sum_range(datagram, 0, datagram.size()),
                           reference::sum_pseudo(outer_ipv6, outer_src, outer_dst, 17, datagram.size()));
            field = checksum_of(sum);
            if (field == 0)
                field = 16'hFFFF;
            if (outer_l4_mode == CSUM_ZERO)
                field = 0;
            else if (outer_l4_mode == CSUM_BAD)
                field = spoil(field, 16'h0303, outer_l4_delta);
            set16(datagram, 6, field);
            return datagram;
        endfunction

        // --------------------------------------------------------------------
        // Whole frame
        // --------------------------------------------------------------------

        function frame_t build();
            frame_t frame;
            frame_t payload = outer_payload();
            int     protocol = ip_protocol();
            int     covered = tunnel == TUNNEL_NONE && outer_l4_length >= 0 ? outer_l4_length : payload.size();
            int     ip;

            put32(frame, 32'h02AA_BB00 | ($urandom & 8'hFF));
            put16(frame, 16'h0001);
            put32(frame, 32'h02CC_DD00 | ($urandom & 8'hFF));
            put16(frame, 16'h0002);
            for (int t = 0; t < vlans; t++) begin
                put16(frame, tag_is_8100[t] ? 16'h8100 : 16'h88A8);
                put16(frame, 16'($urandom) & 16'h0FFF);
            end
            if (outer_ethertype != 0)
                put16(frame, outer_ethertype);
            else
                put16(frame, outer_ipv6 ? 16'h86DD : 16'h0800);
            ip = frame.size();

            if (!outer_ipv6) begin
                int header = 4 * outer_ihl;
                int version = outer_version >= 0 ? outer_version : 4;
                frame.push_back({version[3:0], outer_ihl[3:0]});
                frame.push_back(8'h00);
                put16(frame, 16'(header + covered));
                put16(frame, 16'($urandom));
                put16(frame, {2'b00, outer_more, 13'(outer_offset)});
                frame.push_back(8'd64);
                frame.push_back(protocol[7:0]);
                put16(frame, 16'h0000);
                put_address(frame, 1'b0, outer_src);
                put_address(frame, 1'b0, outer_dst);
                for (int i = 20; i < header; i++)
                    frame.push_back(8'h01);
                set16(frame, ip + 10, outer_ip_bad ? spoil(checksum_of(reference::sum_range(frame, ip, ip + header)),
                                                           16'h0800, outer_ip_delta)
                                                   : checksum_of(reference::sum_range(frame, ip, ip + header)));
            end else begin
                int version = outer_version >= 0 ? outer_version : 6;
                put32(frame, {version[3:0], 28'h000_0000} | ($urandom & 32'h000F_FFFF));
                put16(frame, 16'(covered + (outer_v6_fragment ? 8 : 0)));
                frame.push_back(outer_v6_fragment ? 8'd44 : protocol[7:0]);
                frame.push_back(8'd64);
                put_address(frame, 1'b1, outer_src);
                put_address(frame, 1'b1, outer_dst);
                if (outer_v6_fragment) begin
                    frame.push_back(protocol[7:0]);
                    frame.push_back(8'h00);
                    put16(frame, 16'h0001);
                    put32(frame, $urandom);
                end
            end
            append(frame, payload);
            random_bytes(frame, outer_padding, 1'b1);
            append(frame, trailer);
            cut_tail.delete();
            if (truncate_to > 0)
                while (frame.size() > truncate_to)
                    cut_tail.push_front(frame.pop_back());
            return frame;
        endfunction

    endclass

    // ------------------------------------------------------------------------
    // Packet in flight and its expected output
    // ------------------------------------------------------------------------

    class packet_item;
        int          id;
        string       name;
        int          port;
        frame_t      frame;
        frame_t      cut_tail;
        bit          frame_error;
        frame_t      expected;
        bit [47:0]   user;
        bit [47:0]   open_mask;
        int          result;
        bit          looked_up;
        bit [165:0]  key;
        int          intended;
        bit          reported;
        longint      accepted_cycle;
    endclass

endpackage

// ============================================================================
// pipe_lane.v : parse lane for the first 128 bytes of a packet
// ============================================================================

module pipe_lane (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [15:0]   cfg_vxlan_port,
    input  wire [15:0]   cfg_geneve_port,

    input  wire          start,
    input  wire [1023:0] hdr_data,
    input  wire [7:0]    hdr_len,
    input  wire          hdr_more,
    output wire          ready,

    output reg           res_valid,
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
    output wire [1:0]    res_outer_ip_check,
    output wire [1:0]    res_inner_ip_check,
    output wire [1:0]    res_outer_l4_mode,
    output wire [15:0]   res_outer_l4_prefix,
    output wire [15:0]   res_outer_l4_pseudo,
    output wire [15:0]   res_outer_ip_end,
    output wire [1:0]    res_inner_l4_mode,
    output wire [15:0]   res_inner_l4_prefix,
    output wire [15:0]   res_inner_l4_pseudo,
    output wire [15:0]   res_inner_ip_end
);

    // Cycles from the start to res_valid
    localparam RESULT_LATENCY = 10;

    // ------------------------------------------------------------------------
    // Header capture and lane release
    // ------------------------------------------------------------------------

    wire accept = start & ready;

    wire header_clock;

    tte_clock_gate u_header_gate (
        .clk         (core_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (header_clock)
    );

    reg [1023:0] header;
    reg [7:0]    header_len;
    reg          header_more;

    always @(posedge header_clock) begin
        header      <= hdr_data;
        header_len  <= hdr_len;
        header_more <= hdr_more;
    end

    // The lane is busy one cycle for each 16 bytes of the frame
    wire [3:0] start_blocks = hdr_more ? 4'd8 : (hdr_len[7:4] + {3'd0, |hdr_len[3:0]});

    // A frame of three blocks or more holds an IP header and uses a record
    wire start_long = start_blocks >= 4'd3;

    reg [3:0] busy_count;
    reg       ready_reg;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            busy_count <= 4'd0;
            ready_reg  <= 1'b1;
        end
        else if (accept) begin
            busy_count <= start_blocks;
            ready_reg  <= start_blocks == 4'd0;
        end
        else if (busy_count != 4'd0) begin
            busy_count <= busy_count - 4'd1;
            ready_reg  <= busy_count == 4'd1;
        end
    end

    assign ready = ready_reg;

    wire reading = busy_count != 4'd0;

    // ------------------------------------------------------------------------
    // Packet stages
    // ------------------------------------------------------------------------

    reg next_slot;

    reg [RESULT_LATENCY-1:1] stage_valid;
    reg [RESULT_LATENCY-1:1] stage_long;
    reg [RESULT_LATENCY-1:1] stage_slot;
    reg [RESULT_LATENCY-1:2] stage_ip;
    reg [RESULT_LATENCY-1:2] stage_ipv6;
    reg                      output_long;
    reg                      output_slot;
    reg                      output_ip;
    reg                      output_ipv6;

    wire early_ip;
    wire early_ipv6;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            next_slot   <= 1'b0;
            stage_valid <= {(RESULT_LATENCY-1){1'b0}};
            stage_long  <= {(RESULT_LATENCY-1){1'b0}};
            res_valid   <= 1'b0;
        end
        else begin
            if (accept & start_long)
                next_slot <= ~next_slot;
            stage_valid <= {stage_valid[RESULT_LATENCY-2:1], accept};
            stage_long  <= {stage_long[RESULT_LATENCY-2:1], accept & start_long};
            res_valid   <= stage_valid[RESULT_LATENCY-1];
        end
    end

    always @(posedge core_clk) begin
        stage_slot  <= {stage_slot[RESULT_LATENCY-2:1], next_slot};
        stage_ip    <= {stage_ip[RESULT_LATENCY-2:2], early_ip};
        stage_ipv6  <= {stage_ipv6[RESULT_LATENCY-2:2], early_ipv6};
        output_long <= stage_long[RESULT_LATENCY-1];
        output_slot <= stage_slot[RESULT_LATENCY-1];
        output_ip   <= stage_ip[RESULT_LATENCY-1];
        output_ipv6 <= stage_ipv6[RESULT_LATENCY-1];
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    wire [6:0]   outer_start;
    wire [6:0]   address_start;
    wire [6:0]   address_end;
    wire         outer_valid;
    wire [6:0]   outer_end;
    wire         outer_end_valid;
    wire [7:0]   inner_start;
    wire         inner_ipv6;
    wire         inner_valid;
    wire         inner_ethernet;
    wire [4:0]   tunnel_end_block;

    wire         outer_ipv6;
    wire [1:0]   outer_ip_mode;
    wire [1:0]   outer_l4_mode;
    wire         outer_l4_udp;
    wire         outer_l4_gre;
    wire [15:0]  outer_l4_length;
    wire [15:0]  outer_ip_end;

    wire [2:0]   code;
    wire [2:0]   tunnel_type;
    wire [1:0]   strip_mode;
    wire [1:0]   strip_tags;
    wire [7:2]   strip_len;
    wire         strip_ipv6;
    wire [1:0]   inner_status;

    wire [127:0] key_source;
    wire [127:0] key_destination;
    wire [31:0]  key_vni;

    lane_parse u_parse (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .header           (header),
        .header_len       (header_len),
        .header_more      (header_more),
        .cfg_vxlan_port   (cfg_vxlan_port),
        .cfg_geneve_port  (cfg_geneve_port),
        .stage1_valid     (stage_valid[1]),
        .stage2_long      (stage_valid[2] & stage_long[2]),
        .stage3_long      (stage_valid[3] & stage_long[3]),
        .early_ip         (early_ip),
        .early_ipv6       (early_ipv6),
        .outer_start      (outer_start),
        .address_start    (address_start),
        .address_end      (address_end),
        .outer_valid      (outer_valid),
        .outer_end        (outer_end),
        .outer_end_valid  (outer_end_valid),
        .inner_start      (inner_start),
        .inner_ipv6       (inner_ipv6),
        .inner_valid      (inner_valid),
        .inner_ethernet   (inner_ethernet),
        .tunnel_end_block (tunnel_end_block),
        .outer_ipv6       (outer_ipv6),
        .outer_ip_mode    (outer_ip_mode),
        .outer_l4_mode    (outer_l4_mode),
        .outer_l4_udp     (outer_l4_udp),
        .outer_l4_gre     (outer_l4_gre),
        .outer_l4_length  (outer_l4_length),
        .outer_ip_end     (outer_ip_end),
        .code             (code),
        .tunnel_type      (tunnel_type),
        .strip_mode       (strip_mode),
        .strip_tags       (strip_tags),
        .strip_len        (strip_len),
        .strip_ipv6       (strip_ipv6),
        .inner_status     (inner_status),
        .key_source       (key_source),
        .key_destination  (key_destination),
        .key_vni          (key_vni)
    );

    wire         gather_slot;
    wire [7:0]   point_write;
    wire [127:0] point_value;
    wire         version_write;
    wire [7:0]   version_ihl;
    wire [7:1]   inner_l4_start;
    wire         length_write;
    wire [15:0]  length_word;
    wire         fragment_write;
    wire         fragment;
    wire         protocol_write;
    wire         protocol_tcp;
    wire         protocol_udp;
    wire         checksum_write;
    wire         checksum_zero;

    lane_stream u_stream (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .header           (header[1023:128]),
        .start_data       (hdr_data[255:0]),
        .packet_start     (accept),
        .first_blocks     (stage_valid[2:1]),
        .packet_long      (start_long),
        .packet_slot      (next_slot),
        .reading          (reading),
        .outer_start      (outer_start),
        .address_start    (address_start),
        .address_end      (address_end),
        .outer_valid      (outer_valid),
        .outer_end        (outer_end),
        .outer_end_valid  (outer_end_valid),
        .inner_start      (inner_start),
        .inner_ipv6       (inner_ipv6),
        .inner_valid      (inner_valid),
        .inner_ethernet   (inner_ethernet),
        .tunnel_end_block (tunnel_end_block),
        .point_write      (point_write),
        .point_value      (point_value),
        .gather_slot      (gather_slot),
        .version_write    (version_write),
        .version_ihl      (version_ihl),
        .inner_l4_start   (inner_l4_start),
        .length_write     (length_write),
        .length_word      (length_word),
        .fragment_write   (fragment_write),
        .fragment         (fragment),
        .protocol_write   (protocol_write),
        .protocol_tcp     (protocol_tcp),
        .protocol_udp     (protocol_udp),
        .checksum_write   (checksum_write),
        .checksum_zero    (checksum_zero)
    );

    lane_result u_result (
        .core_clk            (core_clk),
        .scan_en             (scan_en),
        .outer_write         (stage_valid[2] & stage_long[2]),
        .outer_slot          (stage_slot[2]),
        .outer_ipv6_in       (outer_ipv6),
        .outer_ip_mode_in    (outer_ip_mode),
        .outer_l4_mode_in    (outer_l4_mode),
        .outer_l4_udp_in     (outer_l4_udp),
        .outer_l4_gre_in     (outer_l4_gre),
        .outer_l4_length_in  (outer_l4_length),
        .outer_ip_end_in     (outer_ip_end),
        .frame_len_in        (header_len[7:1]),
        .frame_more_in       (header_more),
        .result_write        (stage_valid[3] & stage_long[3]),
        .result_slot         (stage_slot[3]),
        .code_in             (code),
        .tunnel_type_in      (tunnel_type),
        .strip_mode_in       (strip_mode),
        .strip_tags_in       (strip_tags),
        .strip_len_in        (strip_len),
        .strip_ipv6_in       (strip_ipv6),
        .inner_status_in     (inner_status),
        .key_write           (stage_valid[4] & stage_long[4]),
        .key_slot            (stage_slot[4]),
        .inner_start_in      (inner_start[7:1]),
        .inner_ipv6_in       (inner_ipv6),
        .key_source_in       (key_source),
        .key_destination_in  (key_destination),
        .key_vni_in          (key_vni),
        .gather_slot         (gather_slot),
        .point_write         (point_write),
        .point_value         (point_value),
        .version_write       (version_write),
        .version_ihl_in      (version_ihl),
        .inner_l4_start_in   (inner_l4_start),
        .length_write        (length_write),
        .length_word_in      (length_word),
        .fragment_write      (fragment_write),
        .fragment_in         (fragment),
        .protocol_write      (protocol_write),
        .protocol_tcp_in     (protocol_tcp),
        .protocol_udp_in     (protocol_udp),
        .checksum_write      (checksum_write),
        .checksum_zero_in    (checksum_zero),
        .stage7_slot         (stage_slot[RESULT_LATENCY-3]),
        .stage8_valid        (stage_valid[RESULT_LATENCY-2]),
        .stage8_long         (stage_long[RESULT_LATENCY-2]),
        .stage8_ip           (stage_ip[RESULT_LATENCY-2]),
        .stage8_ipv6         (stage_ipv6[RESULT_LATENCY-2]),
        .stage9_valid        (stage_valid[RESULT_LATENCY-1]),
        .output_long         (output_long),
        .output_slot         (output_slot),
        .output_ip           (output_ip),
        .output_ipv6         (output_ipv6),
        .res_code            (res_code),
        .res_tunnel_type     (res_tunnel_type),
        .res_vni             (res_vni),
        .res_outer_src       (res_outer_src),
        .res_outer_dst       (res_outer_dst),
        .res_outer_ipv6      (res_outer_ipv6),
        .res_strip_mode      (res_strip_mode),
        .res_strip_start     (res_strip_start),
        .res_strip_len       (res_strip_len),
        .res_ethertype       (res_ethertype),
        .res_outer_ip_check  (res_outer_ip_check),
        .res_inner_ip_check  (res_inner_ip_check),
        .res_outer_l4_mode   (res_outer_l4_mode),
        .res_outer_l4_prefix (res_outer_l4_prefix),
        .res_outer_l4_pseudo (res_outer_l4_pseudo),
        .res_outer_ip_end    (res_outer_ip_end),
        .res_inner_l4_mode   (res_inner_l4_mode),
        .res_inner_l4_prefix (res_inner_l4_prefix),
        .res_inner_l4_pseudo (res_inner_l4_pseudo),
        .res_inner_ip_end    (res_inner_ip_end)
    );

endmodule

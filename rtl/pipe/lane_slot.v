// ============================================================================
// lane_slot.v : result record of one packet in a lane
// ============================================================================

module lane_slot (
    input  wire          core_clk,
    input  wire          scan_en,

    // outer record, second cycle
    input  wire          outer_write,
    input  wire          outer_ipv6_in,
    input  wire [1:0]    outer_ip_mode_in,
    input  wire [1:0]    outer_l4_mode_in,
    input  wire          outer_l4_udp_in,
    input  wire          outer_l4_gre_in,
    input  wire [15:0]   outer_l4_length_in,
    input  wire [15:0]   outer_ip_end_in,
    input  wire [7:1]    frame_len_in,
    input  wire          frame_more_in,

    // result record, third cycle
    input  wire          result_write,
    input  wire [2:0]    code_in,
    input  wire [2:0]    tunnel_type_in,
    input  wire [1:0]    strip_mode_in,
    input  wire [1:0]    strip_tags_in,
    input  wire [7:2]    strip_len_in,
    input  wire          strip_ipv6_in,
    input  wire [1:0]    inner_status_in,

    // inner start and key, fourth cycle
    input  wire          key_write,
    input  wire [7:1]    inner_start_in,
    input  wire          inner_ipv6_in,
    input  wire [127:0]  key_source_in,
    input  wire [127:0]  key_destination_in,
    input  wire [31:0]   key_vni_in,

    // sums
    input  wire [7:0]    point_write,
    input  wire [127:0]  point_value,

    // inner IP fields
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

    output reg           outer_ipv6,
    output reg  [1:0]    outer_ip_mode,
    output reg  [1:0]    outer_l4_mode,
    output reg           outer_l4_udp,
    output reg           outer_l4_gre,
    output reg  [15:0]   outer_l4_length,
    output reg  [15:0]   outer_ip_end,
    output wire [7:0]    frame_len,
    output reg           frame_more,
    output wire [3:0]    code,
    output reg  [2:0]    tunnel_type,
    output reg  [1:0]    strip_mode,
    output reg  [1:0]    strip_tags,
    output wire [7:0]    strip_len,
    output reg           strip_ipv6,
    output reg  [1:0]    inner_status,
    output wire [7:0]    inner_start,
    output reg           inner_ipv6,
    output reg  [127:0]  key_source,
    output reg  [127:0]  key_destination,
    output reg  [31:0]   key_vni,
    output wire [127:0]  points,
    output reg  [7:0]    version_ihl,
    output wire [7:0]    inner_l4_start,
    output reg  [15:0]   length_word,
    output reg           fragment,
    output reg           protocol_tcp,
    output reg           protocol_udp,
    output reg           checksum_zero
);

    genvar point;

    // Offsets and lengths compared with them are even, and codes stop at 7.
    // A strip length is a multiple of 4 in mode 2 and 2 more in mode 1.
    reg [7:1] frame_words;
    reg [2:0] code_bits;
    reg [7:2] strip_quads;
    reg [7:1] inner_word;
    reg [7:1] inner_l4_word;

    assign frame_len      = {frame_words, 1'b0};
    assign code           = {1'b0, code_bits};
    assign strip_len      = {strip_quads, strip_mode == 2'd1, 1'b0};
    assign inner_start    = {inner_word, 1'b0};
    assign inner_l4_start = {inner_l4_word, 1'b0};

    // Outer record
    wire outer_clock;

    tte_clock_gate u_outer_gate (
        .clk         (core_clk),
        .enable      (outer_write),
        .test_enable (scan_en),
        .gated_clk   (outer_clock)
    );

    always @(posedge outer_clock) begin
        outer_ipv6      <= outer_ipv6_in;
        outer_ip_mode   <= outer_ip_mode_in;
        outer_l4_mode   <= outer_l4_mode_in;
        outer_l4_udp    <= outer_l4_udp_in;
        outer_l4_gre    <= outer_l4_gre_in;
        outer_l4_length <= outer_l4_length_in;
        outer_ip_end    <= outer_ip_end_in;
        frame_words     <= frame_len_in;
        frame_more      <= frame_more_in;
    end

    // Result record
    wire result_clock;

    tte_clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (result_write),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always @(posedge result_clock) begin
        code_bits    <= code_in;
        tunnel_type  <= tunnel_type_in;
        strip_mode   <= strip_mode_in;
        strip_tags   <= strip_tags_in;
        strip_quads  <= strip_len_in;
        strip_ipv6   <= strip_ipv6_in;
        inner_status <= inner_status_in;
    end

    // Inner start and key
    wire key_clock;

    tte_clock_gate u_key_gate (
        .clk         (core_clk),
        .enable      (key_write),
        .test_enable (scan_en),
        .gated_clk   (key_clock)
    );

    always @(posedge key_clock) begin
        inner_word      <= inner_start_in;
        inner_ipv6      <= inner_ipv6_in;
        key_source      <= key_source_in;
        key_destination <= key_destination_in;
        key_vni         <= key_vni_in;
    end

    // Sum points
    generate
        for (point = 0; point < 8; point = point + 1) begin : g_point
            wire       point_clock;
            reg [15:0] point_sum;

            tte_clock_gate u_point_gate (
                .clk         (core_clk),
                .enable      (point_write[point]),
                .test_enable (scan_en),
                .gated_clk   (point_clock)
            );

            always @(posedge point_clock) begin
                point_sum <= point_value[16*point +: 16];
            end

            assign points[16*point +: 16] = point_sum;
        end
    endgenerate

    // Inner IP fields
    wire version_clock;
    wire length_clock;

    tte_clock_gate u_version_gate (
        .clk         (core_clk),
        .enable      (version_write),
        .test_enable (scan_en),
        .gated_clk   (version_clock)
    );

    tte_clock_gate u_length_gate (
        .clk         (core_clk),
        .enable      (length_write),
        .test_enable (scan_en),
        .gated_clk   (length_clock)
    );

    always @(posedge version_clock) begin
        version_ihl    <= version_ihl_in;
        inner_l4_word  <= inner_l4_start_in;
    end

    always @(posedge length_clock) begin
        length_word <= length_word_in;
    end

    always @(posedge core_clk) begin
        if (fragment_write)
            fragment <= fragment_in;
        if (protocol_write) begin
            protocol_tcp <= protocol_tcp_in;
            protocol_udp <= protocol_udp_in;
        end
        if (checksum_write)
            checksum_zero <= checksum_zero_in;
    end

endmodule

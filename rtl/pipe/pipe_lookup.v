// ============================================================================
// pipe_lookup.v : endpoint match, lookup requests and responses
// ============================================================================

module pipe_lookup (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Configuration port
    input  wire         cfg_valid,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [15:0]  cfg_vxlan_port,
    output wire [15:0]  cfg_geneve_port,

    // Lane result in packet order
    input  wire         result_valid,
    input  wire [3:0]   res_code,
    input  wire [2:0]   res_tunnel_type,
    input  wire [31:0]  res_vni,
    input  wire [127:0] res_outer_src,
    input  wire [127:0] res_outer_dst,
    input  wire         res_outer_ipv6,
    input  wire [1:0]   res_strip_mode,
    input  wire [6:0]   res_strip_start,
    input  wire [7:0]   res_strip_len,
    input  wire [15:0]  res_ethertype,
    input  wire [1:0]   res_outer_ip_check,
    input  wire [1:0]   res_inner_ip_check,
    input  wire [1:0]   res_outer_l4_mode,
    input  wire [15:0]  res_outer_l4_prefix,
    input  wire [15:0]  res_outer_l4_pseudo,
    input  wire [15:0]  res_outer_ip_end,
    input  wire [1:0]   res_inner_l4_mode,
    input  wire [15:0]  res_inner_l4_prefix,
    input  wire [15:0]  res_inner_l4_pseudo,
    input  wire [15:0]  res_inner_ip_end,

    // Packet records
    output wire         record_write_enable,
    output wire [4:0]   record_write_address,
    output wire [91:0]  record_write_data,

    // Lookup port
    output wire         lk_req_valid,
    output wire [165:0] lk_req_key,
    output wire [32:0]  lk_req_hash,
    input  wire         lk_req_credit,
    input  wire         lk_rsp_valid,
    input  wire         lk_rsp_hit,
    input  wire [31:0]  lk_rsp_action,
    input  wire         lk_rsp_error,

    // Responses in request order
    input  wire         response_pop,
    output wire         response_available,
    output wire         response_hit,
    output wire         response_error,
    output wire [31:0]  response_action,

    output wire         lookup_ready,
    output wire [1:0]   key_release
);

    localparam [2:0] CODE_CANDIDATE = 3'd1;
    localparam [2:0] CODE_NOT_LOCAL = 3'd4;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    reg        cfg_valid_q;
    reg [7:0]  cfg_addr_q;
    reg [31:0] cfg_wdata_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            cfg_valid_q <= 1'b0;
        else
            cfg_valid_q <= cfg_valid;
    end

    wire cfg_clk;

    tte_clock_gate u_cfg_gate (
        .clk         (core_clk),
        .enable      (cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        cfg_addr_q  <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
    end

    wire endpoint_write = cfg_valid_q & (cfg_addr_q[7:6] == 2'b00);

    // Endpoint table
    wire [7:0]   endpoint_valid;
    wire [7:0]   endpoint_ipv6;
    wire [127:0] endpoint_address [0:7];

    genvar endpoint;
    genvar word;

    generate
        for (endpoint = 0; endpoint < 8; endpoint = endpoint + 1) begin : g_endpoint
            for (word = 0; word < 4; word = word + 1) begin : g_word
                wire word_clk;
                reg  [31:0] value_q;

                tte_clock_gate u_gate (
                    .clk         (core_clk),
                    .enable      (endpoint_write & (cfg_addr_q[5:0] == 8 * endpoint + word)),
                    .test_enable (scan_en),
                    .gated_clk   (word_clk)
                );

                always @(posedge word_clk) begin
                    value_q <= cfg_wdata_q;
                end

                assign endpoint_address[endpoint][32*word+31:32*word] = value_q;
            end

            reg valid_q;
            reg ipv6_q;

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                    ipv6_q  <= 1'b0;
                end else if (endpoint_write & (cfg_addr_q[5:0] == 8 * endpoint + 4)) begin
                    valid_q <= cfg_wdata_q[0];
                    ipv6_q  <= cfg_wdata_q[1];
                end
            end

            assign endpoint_valid[endpoint] = valid_q;
            assign endpoint_ipv6[endpoint]  = ipv6_q;
        end
    endgenerate

    // Tunnel ports
    reg [15:0] vxlan_port_q;
    reg [15:0] geneve_port_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            vxlan_port_q  <= 16'd4789;
            geneve_port_q <= 16'd6081;
        end else if (cfg_valid_q) begin
            if (cfg_addr_q == 8'h40)
                vxlan_port_q <= cfg_wdata_q[15:0];
            if (cfg_addr_q == 8'h41)
                geneve_port_q <= cfg_wdata_q[15:0];
        end
    end

    assign cfg_vxlan_port  = vxlan_port_q;
    assign cfg_geneve_port = geneve_port_q;

    // ------------------------------------------------------------------------
    // Endpoint match and packet record
    // ------------------------------------------------------------------------

    wire [7:0] endpoint_match;

    generate
        for (endpoint = 0; endpoint < 8; endpoint = endpoint + 1) begin : g_match
            wire low_equal  = (endpoint_address[endpoint][31:0] == res_outer_dst[31:0]);
            wire high_equal = (endpoint_address[endpoint][127:32] == res_outer_dst[127:32]);

            assign endpoint_match[endpoint] = endpoint_valid[endpoint]
                                            & (endpoint_ipv6[endpoint] == res_outer_ipv6)
                                            & low_equal
                                            & (high_equal | ~res_outer_ipv6);
        end
    endgenerate

    // Lowest matching endpoint
    wire [2:0] endpoint_index;

    assign endpoint_index[2] = ~|endpoint_match[3:0];
    assign endpoint_index[1] = endpoint_index[2] ? ~|endpoint_match[5:4] : ~|endpoint_match[1:0];
    assign endpoint_index[0] = endpoint_index[2]
                             ? (endpoint_index[1] ? ~endpoint_match[6] : ~endpoint_match[4])
                             : (endpoint_index[1] ? ~endpoint_match[2] : ~endpoint_match[0]);

    wire candidate    = (res_code == {1'b0, CODE_CANDIDATE});
    wire local_match  = |endpoint_match;
    wire needs_lookup = candidate & local_match;

    // One's-complement pseudo-header less prefix
    wire [15:0] outer_folded;

    pipe_ones_add u_outer_terms (
        .a   (res_outer_l4_pseudo),
        .b   (~res_outer_l4_prefix),
        .sum (outer_folded)
    );

    wire [15:0] inner_folded;

    pipe_ones_add u_inner_terms (
        .a   (res_inner_l4_pseudo),
        .b   (~res_inner_l4_prefix),
        .sum (inner_folded)
    );


    // Without a check, the sum field carries the final status
    wire        outer_check = (res_outer_l4_mode == 2'd1);
    wire        inner_check = (res_inner_l4_mode == 2'd1);
    wire [15:0] outer_sum   = outer_check ? outer_folded : {14'd0, res_outer_l4_mode};
    wire [15:0] inner_sum   = inner_check ? inner_folded : {14'd0, res_inner_l4_mode};

    // Header lengths are even, so bit 0 of the strip start and length is
    // always clear and is not stored.
    wire [2:0] record_code = (candidate & ~local_match) ? CODE_NOT_LOCAL : res_code[2:0];

    wire [91:0] record = {
        res_inner_ip_end,
        inner_sum,
        inner_check,
        res_outer_ip_end,
        outer_sum,
        outer_check,
        res_inner_ip_check,
        res_outer_ip_check,
        (res_ethertype == 16'h86DD),
        res_strip_len[7:1],
        res_strip_start[6:1],
        res_strip_mode,
        res_tunnel_type,
        record_code
    };

    reg         record_valid_q;
    reg  [4:0]  record_slot_q;
    reg  [91:0] record_q;
    reg         key_valid_q;
    reg  [165:0] key_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            record_valid_q <= 1'b0;
            record_slot_q  <= 5'd0;
            key_valid_q    <= 1'b0;
        end else begin
            record_valid_q <= result_valid;
            if (record_valid_q)
                record_slot_q <= record_slot_q + 5'd1;
            key_valid_q <= result_valid & needs_lookup;
        end
    end

    wire record_clk;

    tte_clock_gate u_record_gate (
        .clk         (core_clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        record_q <= record;
        key_q    <= {res_tunnel_type, endpoint_index, res_vni, res_outer_src};
    end

    assign record_write_enable  = record_valid_q;
    assign record_write_address = record_slot_q;
    assign record_write_data    = record_q;

    // ------------------------------------------------------------------------
    // Hash and key queue
    // ------------------------------------------------------------------------

    wire [32:0] key_hash;

    tbl_hash u_hash (
        .key  (key_q),
        .hash (key_hash)
    );

    reg          hashed_valid_q;
    reg  [198:0] hashed_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            hashed_valid_q <= 1'b0;
        else
            hashed_valid_q <= key_valid_q;
    end

    wire hashed_clk;

    tte_clock_gate u_hashed_gate (
        .clk         (core_clk),
        .enable      (key_valid_q),
        .test_enable (scan_en),
        .gated_clk   (hashed_clk)
    );

    always @(posedge hashed_clk) begin
        hashed_q <= {key_hash, key_q};
    end

    // Eight keys wait here for credits. Admission reserves a place for
    // every packet, so the queue never overflows.
    reg  [2:0] queue_write_q;
    reg  [2:0] queue_read_q;
    reg  [3:0] queue_count_q;
    reg  [2:0] credits_q;
    reg        credit_q;
    reg        ready_q;

    wire issue = (queue_count_q != 4'd0) & (credits_q != 3'd0);

    wire [198:0] queue_entry [0:7];

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_queue
            wire entry_clk;
            reg  [198:0] value_q;

            tte_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (hashed_valid_q & (queue_write_q == slot)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value_q <= hashed_q;
            end

            assign queue_entry[slot] = value_q;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!rst_n) begin
            queue_write_q <= 3'd0;
            queue_read_q  <= 3'd0;
            queue_count_q <= 4'd0;
            credits_q     <= 3'd0;
            credit_q      <= 1'b0;
            ready_q       <= 1'b0;
        end else begin
            if (hashed_valid_q)
                queue_write_q <= queue_write_q + 3'd1;
            if (issue)
                queue_read_q <= queue_read_q + 3'd1;
            queue_count_q <= queue_count_q + {3'd0, hashed_valid_q} - {3'd0, issue};
            credits_q     <= credits_q + {2'd0, credit_q} - {2'd0, issue};
            credit_q      <= lk_req_credit;
            if (credits_q == 3'd4)
                ready_q <= 1'b1;
        end
    end

    assign lookup_ready = ready_q;
    assign key_release  = {1'b0, record_valid_q & ~key_valid_q} + {1'b0, issue};

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------

    reg          request_valid_q;
    reg  [198:0] request_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            request_valid_q <= 1'b0;
        else
            request_valid_q <= issue;
    end

    wire request_clk;

    tte_clock_gate u_request_gate (
        .clk         (core_clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_q <= queue_entry[queue_read_q];
    end

    assign lk_req_valid = request_valid_q;
    assign lk_req_key   = request_q[165:0];
    assign lk_req_hash  = request_q[198:166];

    // ------------------------------------------------------------------------
    // Response port and queue
    // ------------------------------------------------------------------------

    reg        response_valid_q;
    reg [33:0] response_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            response_valid_q <= 1'b0;
        else
            response_valid_q <= lk_rsp_valid;
    end

    wire response_clk;

    tte_clock_gate u_response_gate (
        .clk         (core_clk),
        .enable      (lk_rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        response_q <= {lk_rsp_error, lk_rsp_hit, lk_rsp_action};
    end

    // Responses wait until their packet starts to leave. A packet holds its
    // metadata slot until then, so 32 places are enough.
    reg  [4:0] response_write_q;
    reg  [4:0] response_read_q;
    reg  [5:0] response_count_q;

    wire [33:0] response_entry [0:31];

    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_response
            wire entry_clk;
            reg  [33:0] value_q;

            tte_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (response_valid_q & (response_write_q == slot)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value_q <= response_q;
            end

            assign response_entry[slot] = value_q;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!rst_n) begin
            response_write_q <= 5'd0;
            response_read_q  <= 5'd0;
            response_count_q <= 6'd0;
        end else begin
            if (response_valid_q)
                response_write_q <= response_write_q + 5'd1;
            if (response_pop)
                response_read_q <= response_read_q + 5'd1;
            response_count_q <= response_count_q + {5'd0, response_valid_q} - {5'd0, response_pop};
        end
    end

    wire [33:0] response_head = response_entry[response_read_q];

    assign response_available = (response_count_q != 6'd0);
    assign response_action    = response_head[31:0];
    assign response_hit       = response_head[32];
    assign response_error     = response_head[33];

endmodule

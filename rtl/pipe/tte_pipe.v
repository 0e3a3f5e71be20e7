// ============================================================================
// tte_pipe.v : receive pipe partition
// ============================================================================

module tte_pipe #(
    parameter NUM_LANES = 3
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // MAC stream
    input  wire [511:0] rx_tdata,
    input  wire [63:0]  rx_tkeep,
    input  wire         rx_tlast,
    input  wire [15:0]  rx_tuser,
    input  wire         rx_tvalid,
    output wire         rx_tready,

    // Classifier stream
    output wire [511:0] tx_tdata,
    output wire [63:0]  tx_tkeep,
    output wire         tx_tlast,
    output wire [47:0]  tx_tuser,
    output wire         tx_tvalid,
    input  wire         tx_tready,

    // Lookup
    output wire         lk_req_valid,
    output wire [165:0] lk_req_key,
    output wire [32:0]  lk_req_hash,
    input  wire         lk_req_credit,
    input  wire         lk_rsp_valid,
    input  wire         lk_rsp_hit,
    input  wire [31:0]  lk_rsp_action,
    input  wire         lk_rsp_error,

    // Configuration and events
    input  wire         cfg_valid,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         ev_pkt,
    output wire         ev_decap,
    output wire         ev_miss,
    output wire         ev_bypass,
    output wire         ev_malformed,
    output wire         ev_csum_bad,
    output wire         ev_lookup_error,

    // Test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         mbist_en,
    output wire         mbist_done,
    output wire         mbist_fail,
    output wire [9:0]   mbist_result
);

    // Lane result packed into one word
    localparam RESULT_WIDTH = 433;

    // Chains are stitched in the layout
    assign scan_out = 8'd0;

    // The reset comes synchronous from the top's synchronizer
    wire rst_n = core_rst_n;

    // ------------------------------------------------------------------------
    // Ingress and beat sum
    // ------------------------------------------------------------------------

    wire         lookup_ready;
    wire         lane_available;
    wire         payload_release;
    wire         packet_release;
    wire [1:0]   key_release;
    wire         beat_valid;
    wire         beat_first;
    wire         beat_last;
    wire         beat_error;
    wire [511:0] beat_data;
    wire [63:0]  beat_keep;
    wire [6:0]   beat_count;

    pipe_ingress u_ingress (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .rx_tdata        (rx_tdata),
        .rx_tkeep        (rx_tkeep),
        .rx_tlast        (rx_tlast),
        .rx_tuser        (rx_tuser),
        .rx_tvalid       (rx_tvalid),
        .rx_tready       (rx_tready),
        .lookup_ready    (lookup_ready),
        .lane_available  (lane_available),
        .payload_release (payload_release),
        .packet_release  (packet_release),
        .key_release     (key_release),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_error      (beat_error),
        .beat_data       (beat_data),
        .beat_keep       (beat_keep),
        .beat_count      (beat_count)
    );

    wire         commit;
    wire         end_pop;
    wire [15:0]  end_frame_sum;
    wire [6:0]   end_count;
    wire         end_error;

    pipe_beat_sum u_beat_sum (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_error    (beat_error),
        .beat_data     (beat_data),
        .beat_keep     (beat_keep),
        .beat_count    (beat_count),
        .commit        (commit),
        .end_pop       (end_pop),
        .end_frame_sum (end_frame_sum),
        .end_count     (end_count),
        .end_error     (end_error)
    );

    // ------------------------------------------------------------------------
    // Dispatch and lanes
    // ------------------------------------------------------------------------

    wire [15:0]                      cfg_vxlan_port;
    wire [15:0]                      cfg_geneve_port;
    wire [NUM_LANES-1:0]             lane_start;
    wire [1023:0]                    hdr_data;
    wire [7:0]                       hdr_len;
    wire                             hdr_more;
    wire [NUM_LANES-1:0]             lane_valid;
    wire [NUM_LANES*RESULT_WIDTH-1:0] lane_result;

    pipe_dispatch #(
        .NUM_LANES (NUM_LANES)
    ) u_dispatch (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .beat_data      (beat_data),
        .beat_count     (beat_count),
        .lane_start     (lane_start),
        .hdr_data       (hdr_data),
        .hdr_len        (hdr_len),
        .hdr_more       (hdr_more),
        .lane_available (lane_available)
    );

    genvar lane;

    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            wire [3:0]   res_code;
            wire [2:0]   res_tunnel_type;
            wire [31:0]  res_vni;
            wire [127:0] res_outer_src;
            wire [127:0] res_outer_dst;
            wire         res_outer_ipv6;
            wire [1:0]   res_strip_mode;
            wire [6:0]   res_strip_start;
            wire [7:0]   res_strip_len;
            wire [15:0]  res_ethertype;
            wire [1:0]   res_outer_ip_check;
            wire [1:0]   res_inner_ip_check;
            wire [1:0]   res_outer_l4_mode;
            wire [15:0]  res_outer_l4_prefix;
            wire [15:0]  res_outer_l4_pseudo;
            wire [15:0]  res_outer_ip_end;
            wire [1:0]   res_inner_l4_mode;
            wire [15:0]  res_inner_l4_prefix;
            wire [15:0]  res_inner_l4_pseudo;
            wire [15:0]  res_inner_ip_end;

            pipe_lane u_lane (
                .core_clk            (core_clk),
                .rst_n               (rst_n),
                .scan_en             (scan_en),
                .cfg_vxlan_port      (cfg_vxlan_port),
                .cfg_geneve_port     (cfg_geneve_port),
                .start               (lane_start[lane]),
                .hdr_data            (hdr_data),
                .hdr_len             (hdr_len),
                .hdr_more            (hdr_more),
                .ready               (),
                .res_valid           (lane_valid[lane]),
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

            assign lane_result[lane*RESULT_WIDTH +: RESULT_WIDTH] = {
                res_inner_ip_end,
                res_inner_l4_pseudo,
                res_inner_l4_prefix,
                res_inner_l4_mode,
                res_outer_ip_end,
                res_outer_l4_pseudo,
                res_outer_l4_prefix,
                res_outer_l4_mode,
                res_inner_ip_check,
                res_outer_ip_check,
                res_ethertype,
                res_strip_len,
                res_strip_start,
                res_strip_mode,
                res_outer_ipv6,
                res_outer_dst,
                res_outer_src,
                res_vni,
                res_tunnel_type,
                res_code
            };
        end
    endgenerate

    wire                    result_valid;
    wire [RESULT_WIDTH-1:0] result;

    pipe_result_select #(
        .NUM_LANES (NUM_LANES),
        .WIDTH     (RESULT_WIDTH)
    ) u_result_select (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .lane_valid   (lane_valid),
        .lane_result  (lane_result),
        .result_valid (result_valid),
        .result       (result)
    );

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    wire         record_write_enable;
    wire [4:0]   record_write_address;
    wire [91:0]  record_write_data;
    wire         response_pop;
    wire         response_available;
    wire         response_hit;
    wire         response_error;
    wire [31:0]  response_action;

    pipe_lookup u_lookup (
        .core_clk             (core_clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .cfg_valid            (cfg_valid),
        .cfg_addr             (cfg_addr),
        .cfg_wdata            (cfg_wdata),
        .cfg_vxlan_port       (cfg_vxlan_port),
        .cfg_geneve_port      (cfg_geneve_port),
        .result_valid         (result_valid),
        .res_code             (result[3:0]),
        .res_tunnel_type      (result[6:4]),
        .res_vni              (result[38:7]),
        .res_outer_src        (result[166:39]),
        .res_outer_dst        (result[294:167]),
        .res_outer_ipv6       (result[295]),
        .res_strip_mode       (result[297:296]),
        .res_strip_start      (result[304:298]),
        .res_strip_len        (result[312:305]),
        .res_ethertype        (result[328:313]),
        .res_outer_ip_check   (result[330:329]),
        .res_inner_ip_check   (result[332:331]),
        .res_outer_l4_mode    (result[334:333]),
        .res_outer_l4_prefix  (result[350:335]),
        .res_outer_l4_pseudo  (result[366:351]),
        .res_outer_ip_end     (result[382:367]),
        .res_inner_l4_mode    (result[384:383]),
        .res_inner_l4_prefix  (result[400:385]),
        .res_inner_l4_pseudo  (result[416:401]),
        .res_inner_ip_end     (result[432:417]),
        .record_write_enable  (record_write_enable),
        .record_write_address (record_write_address),
        .record_write_data    (record_write_data),
        .lk_req_valid         (lk_req_valid),
        .lk_req_key           (lk_req_key),
        .lk_req_hash          (lk_req_hash),
        .lk_req_credit        (lk_req_credit),
        .lk_rsp_valid         (lk_rsp_valid),
        .lk_rsp_hit           (lk_rsp_hit),
        .lk_rsp_action        (lk_rsp_action),
        .lk_rsp_error         (lk_rsp_error),
        .response_pop         (response_pop),
        .response_available   (response_available),
        .response_hit         (response_hit),
        .response_error       (response_error),
        .response_action      (response_action),
        .lookup_ready         (lookup_ready),
        .key_release          (key_release)
    );

    // ------------------------------------------------------------------------
    // Buffer and memory BIST
    // ------------------------------------------------------------------------

    wire         payload_read_enable;
    wire [6:0]   payload_read_address;
    wire [511:0] payload_read_data;
    wire [6:0]   last_address_current;
    wire [6:0]   last_address_next;
    wire         last_current;
    wire         last_next;
    wire         record_read_enable;
    wire [4:0]   record_read_address;
    wire [91:0]  record_read_data;
    wire         bist_payload_write_enable;
    wire         bist_record_write_enable;
    wire [6:0]   bist_write_address;
    wire         bist_write_value;
    wire         bist_payload_read_enable;
    wire         bist_record_read_enable;
    wire [6:0]   bist_read_address;

    pipe_buffer u_buffer (
        .core_clk                  (core_clk),
        .rst_n                     (rst_n),
        .scan_en                   (scan_en),
        .payload_write_enable      (beat_valid),
        .payload_write_data        (beat_data),
        .payload_write_last        (beat_last),
        .payload_read_enable       (payload_read_enable),
        .payload_read_address      (payload_read_address),
        .payload_read_data         (payload_read_data),
        .last_address_current      (last_address_current),
        .last_address_next         (last_address_next),
        .last_current              (last_current),
        .last_next                 (last_next),
        .record_write_enable       (record_write_enable),
        .record_write_address      (record_write_address),
        .record_write_data         (record_write_data),
        .record_read_enable        (record_read_enable),
        .record_read_address       (record_read_address),
        .record_read_data          (record_read_data),
        .bist_select               (mbist_en),
        .bist_payload_write_enable (bist_payload_write_enable),
        .bist_record_write_enable  (bist_record_write_enable),
        .bist_write_address        (bist_write_address),
        .bist_write_value          (bist_write_value),
        .bist_payload_read_enable  (bist_payload_read_enable),
        .bist_record_read_enable   (bist_record_read_enable),
        .bist_read_address         (bist_read_address)
    );

    pipe_mbist u_mbist (
        .core_clk                  (core_clk),
        .rst_n                     (rst_n),
        .mbist_en                  (mbist_en),
        .bist_payload_write_enable (bist_payload_write_enable),
        .bist_record_write_enable  (bist_record_write_enable),
        .bist_write_address        (bist_write_address),
        .bist_write_value          (bist_write_value),
        .bist_payload_read_enable  (bist_payload_read_enable),
        .bist_record_read_enable   (bist_record_read_enable),
        .bist_read_address         (bist_read_address),
        .payload_read_data         (payload_read_data),
        .record_read_data          (record_read_data),
        .mbist_done                (mbist_done),
        .mbist_fail                (mbist_fail),
        .mbist_result              (mbist_result)
    );

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    wire         strip_room;
    wire         in_valid;
    wire         in_ready;
    wire [511:0] in_data;
    wire [63:0]  in_keep;
    wire         in_last;
    wire [47:0]  in_user;
    wire [1:0]   in_strip_mode;
    wire [6:0]   in_strip_start;
    wire [7:0]   in_strip_len;
    wire [15:0]  in_ethertype;
    wire         check_first;
    wire [63:0]  check_outer_mask;
    wire [63:0]  check_inner_mask;
    wire         check_outer_enable;
    wire [15:0]  check_outer_partial;
    wire         check_outer_short;
    wire         check_inner_enable;
    wire [15:0]  check_inner_partial;
    wire         check_inner_short;

    pipe_readout u_readout (
        .core_clk             (core_clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .commit               (commit),
        .record_written       (record_write_enable),
        .record_read_enable   (record_read_enable),
        .record_read_address  (record_read_address),
        .record_read_data     (record_read_data),
        .response_available   (response_available),
        .response_hit         (response_hit),
        .response_error       (response_error),
        .response_action      (response_action),
        .response_pop         (response_pop),
        .end_frame_sum        (end_frame_sum),
        .end_count            (end_count),
        .end_error            (end_error),
        .end_pop              (end_pop),
        .payload_read_enable  (payload_read_enable),
        .payload_read_address (payload_read_address),
        .payload_read_data    (payload_read_data),
        .last_address_current (last_address_current),
        .last_address_next    (last_address_next),
        .last_current         (last_current),
        .last_next            (last_next),
        .payload_release      (payload_release),
        .packet_release       (packet_release),
        .strip_room           (strip_room),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_data              (in_data),
        .in_keep              (in_keep),
        .in_last              (in_last),
        .in_user              (in_user),
        .in_strip_mode        (in_strip_mode),
        .in_strip_start       (in_strip_start),
        .in_strip_len         (in_strip_len),
        .in_ethertype         (in_ethertype),
        .check_first          (check_first),
        .check_outer_mask     (check_outer_mask),
        .check_inner_mask     (check_inner_mask),
        .check_outer_enable   (check_outer_enable),
        .check_outer_partial  (check_outer_partial),
        .check_outer_short    (check_outer_short),
        .check_inner_enable   (check_inner_enable),
        .check_inner_partial  (check_inner_partial),
        .check_inner_short    (check_inner_short),
        .ev_pkt               (ev_pkt),
        .ev_decap             (ev_decap),
        .ev_miss              (ev_miss),
        .ev_bypass            (ev_bypass),
        .ev_malformed         (ev_malformed),
        .ev_lookup_error      (ev_lookup_error)
    );

    // ------------------------------------------------------------------------
    // Checksums, strip and egress
    // ------------------------------------------------------------------------

    wire         strip_out_valid;
    wire         strip_out_ready;
    wire [511:0] strip_out_data;
    wire [63:0]  strip_out_keep;
    wire         strip_out_last;
    wire [47:0]  strip_out_user;
    wire         egress_in_valid;
    wire         egress_in_ready;
    wire [47:0]  egress_in_user;

    pipe_csum u_csum (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .beat_valid      (in_valid & in_ready),
        .beat_first      (check_first),
        .beat_last       (in_last),
        .beat_data       (in_data),
        .outer_mask      (check_outer_mask),
        .inner_mask      (check_inner_mask),
        .outer_enable    (check_outer_enable),
        .outer_partial   (check_outer_partial),
        .outer_short     (check_outer_short),
        .inner_enable    (check_inner_enable),
        .inner_partial   (check_inner_partial),
        .inner_short     (check_inner_short),
        .outer_ip_check  (in_user[37:36]),
        .inner_ip_check  (in_user[41:40]),
        .strip_room      (strip_room),
        .strip_out_valid (strip_out_valid),
        .strip_out_last  (strip_out_last),
        .strip_out_user  (strip_out_user),
        .strip_out_ready (strip_out_ready),
        .egress_in_valid (egress_in_valid),
        .egress_in_ready (egress_in_ready),
        .egress_in_user  (egress_in_user),
        .ev_csum_bad     (ev_csum_bad)
    );

    pipe_strip u_strip (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_keep        (in_keep),
        .in_last        (in_last),
        .in_user        (in_user),
        .in_strip_mode  (in_strip_mode),
        .in_strip_start (in_strip_start),
        .in_strip_len   (in_strip_len),
        .in_ethertype   (in_ethertype),
        .out_valid      (strip_out_valid),
        .out_ready      (strip_out_ready),
        .out_data       (strip_out_data),
        .out_keep       (strip_out_keep),
        .out_last       (strip_out_last),
        .out_user       (strip_out_user)
    );

    pipe_egress u_egress (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (egress_in_valid),
        .in_ready  (egress_in_ready),
        .in_data   (strip_out_data),
        .in_keep   (strip_out_keep),
        .in_last   (strip_out_last),
        .in_user   (egress_in_user),
        .tx_tdata  (tx_tdata),
        .tx_tkeep  (tx_tkeep),
        .tx_tlast  (tx_tlast),
        .tx_tuser  (tx_tuser),
        .tx_tvalid (tx_tvalid),
        .tx_tready (tx_tready)
    );

endmodule

// ============================================================================
// tte_top.v : tunnel termination engine top level
// ============================================================================

module tte_top (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          reg_clk,
    input  wire          reg_rst_n,

    // Pipe 0 streams
    input  wire [511:0]  rx0_tdata,
    input  wire [63:0]   rx0_tkeep,
    input  wire          rx0_tlast,
    input  wire [15:0]   rx0_tuser,
    input  wire          rx0_tvalid,
    output wire          rx0_tready,
    output wire [511:0]  tx0_tdata,
    output wire [63:0]   tx0_tkeep,
    output wire          tx0_tlast,
    output wire [47:0]   tx0_tuser,
    output wire          tx0_tvalid,
    input  wire          tx0_tready,

    // Pipe 1 streams
    input  wire [511:0]  rx1_tdata,
    input  wire [63:0]   rx1_tkeep,
    input  wire          rx1_tlast,
    input  wire [15:0]   rx1_tuser,
    input  wire          rx1_tvalid,
    output wire          rx1_tready,
    output wire [511:0]  tx1_tdata,
    output wire [63:0]   tx1_tkeep,
    output wire          tx1_tlast,
    output wire [47:0]   tx1_tuser,
    output wire          tx1_tvalid,
    input  wire          tx1_tready,

    // Pipe 2 streams
    input  wire [511:0]  rx2_tdata,
    input  wire [63:0]   rx2_tkeep,
    input  wire          rx2_tlast,
    input  wire [15:0]   rx2_tuser,
    input  wire          rx2_tvalid,
    output wire          rx2_tready,
    output wire [511:0]  tx2_tdata,
    output wire [63:0]   tx2_tkeep,
    output wire          tx2_tlast,
    output wire [47:0]   tx2_tuser,
    output wire          tx2_tvalid,
    input  wire          tx2_tready,

    // Pipe 3 streams
    input  wire [511:0]  rx3_tdata,
    input  wire [63:0]   rx3_tkeep,
    input  wire          rx3_tlast,
    input  wire [15:0]   rx3_tuser,
    input  wire          rx3_tvalid,
    output wire          rx3_tready,
    output wire [511:0]  tx3_tdata,
    output wire [63:0]   tx3_tkeep,
    output wire          tx3_tlast,
    output wire [47:0]   tx3_tuser,
    output wire          tx3_tvalid,
    input  wire          tx3_tready,

    // Register port
    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,

    // Test
    input  wire          test_mode,
    input  wire          scan_en,
    input  wire [35:0]   scan_in,
    output wire [35:0]   scan_out,
    input  wire          mbist_en,
    output wire          mbist_done,
    output wire          mbist_fail
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_sync_n;
    wire reg_rst_sync_n;

    tte_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_rst_sync_n)
    );

    tte_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .rst_out_n (reg_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Receive pipes
    // ------------------------------------------------------------------------

    wire [3:0]   lk_req_valid;
    wire [663:0] lk_req_key;
    wire [131:0] lk_req_hash;
    wire [3:0]   lk_req_credit;
    wire [3:0]   lk_rsp_valid;
    wire [3:0]   lk_rsp_hit;
    wire [127:0] lk_rsp_action;
    wire [3:0]   lk_rsp_error;

    wire [3:0]   cfg_valid;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;

    wire [3:0]   ev_pkt;
    wire [3:0]   ev_decap;
    wire [3:0]   ev_miss;
    wire [3:0]   ev_bypass;
    wire [3:0]   ev_malformed;
    wire [3:0]   ev_csum_bad;
    wire [3:0]   ev_lookup_error;

    wire [3:0]   pipe_mbist_done;
    wire [3:0]   pipe_mbist_fail;
    wire [39:0]  pipe_mbist_result;

    tte_pipe u_pipe0 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .rx_tdata        (rx0_tdata),
        .rx_tkeep        (rx0_tkeep),
        .rx_tlast        (rx0_tlast),
        .rx_tuser        (rx0_tuser),
        .rx_tvalid       (rx0_tvalid),
        .rx_tready       (rx0_tready),
        .tx_tdata        (tx0_tdata),
        .tx_tkeep        (tx0_tkeep),
        .tx_tlast        (tx0_tlast),
        .tx_tuser        (tx0_tuser),
        .tx_tvalid       (tx0_tvalid),
        .tx_tready       (tx0_tready),
        .lk_req_valid    (lk_req_valid[0]),
        .lk_req_key      (lk_req_key[165:0]),
        .lk_req_hash     (lk_req_hash[32:0]),
        .lk_req_credit   (lk_req_credit[0]),
        .lk_rsp_valid    (lk_rsp_valid[0]),
        .lk_rsp_hit      (lk_rsp_hit[0]),
        .lk_rsp_action   (lk_rsp_action[31:0]),
        .lk_rsp_error    (lk_rsp_error[0]),
        .cfg_valid       (cfg_valid[0]),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .ev_pkt          (ev_pkt[0]),
        .ev_decap        (ev_decap[0]),
        .ev_miss         (ev_miss[0]),
        .ev_bypass       (ev_bypass[0]),
        .ev_malformed    (ev_malformed[0]),
        .ev_csum_bad     (ev_csum_bad[0]),
        .ev_lookup_error (ev_lookup_error[0]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0]),
        .mbist_en        (mbist_en),
        .mbist_done      (pipe_mbist_done[0]),
        .mbist_fail      (pipe_mbist_fail[0]),
        .mbist_result    (pipe_mbist_result[9:0])
    );

    tte_pipe u_pipe1 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .rx_tdata        (rx1_tdata),
        .rx_tkeep        (rx1_tkeep),
        .rx_tlast        (rx1_tlast),
        .rx_tuser        (rx1_tuser),
        .rx_tvalid       (rx1_tvalid),
        .rx_tready       (rx1_tready),
        .tx_tdata        (tx1_tdata),
        .tx_tkeep        (tx1_tkeep),
        .tx_tlast        (tx1_tlast),
        .tx_tuser        (tx1_tuser),
        .tx_tvalid       (tx1_tvalid),
        .tx_tready       (tx1_tready),
        .lk_req_valid    (lk_req_valid[1]),
        .lk_req_key      (lk_req_key[331:166]),
        .lk_req_hash     (lk_req_hash[65:33]),
        .lk_req_credit   (lk_req_credit[1]),
        .lk_rsp_valid    (lk_rsp_valid[1]),
        .lk_rsp_hit      (lk_rsp_hit[1]),
        .lk_rsp_action   (lk_rsp_action[63:32]),
        .lk_rsp_error    (lk_rsp_error[1]),
        .cfg_valid       (cfg_valid[1]),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .ev_pkt          (ev_pkt[1]),
        .ev_decap        (ev_decap[1]),
        .ev_miss         (ev_miss[1]),
        .ev_bypass       (ev_bypass[1]),
        .ev_malformed    (ev_malformed[1]),
        .ev_csum_bad     (ev_csum_bad[1]),
        .ev_lookup_error (ev_lookup_error[1]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8]),
        .mbist_en        (mbist_en),
        .mbist_done      (pipe_mbist_done[1]),
        .mbist_fail      (pipe_mbist_fail[1]),
        .mbist_result    (pipe_mbist_result[19:10])
    );

    tte_pipe u_pipe2 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .rx_tdata        (rx2_tdata),
        .rx_tkeep        (rx2_tkeep),
        .rx_tlast        (rx2_tlast),
        .rx_tuser        (rx2_tuser),
        .rx_tvalid       (rx2_tvalid),
        .rx_tready       (rx2_tready),
        .tx_tdata        (tx2_tdata),
        .tx_tkeep        (tx2_tkeep),
        .tx_tlast        (tx2_tlast),
        .tx_tuser        (tx2_tuser),
        .tx_tvalid       (tx2_tvalid),
        .tx_tready       (tx2_tready),
        .lk_req_valid    (lk_req_valid[2]),
        .lk_req_key      (lk_req_key[497:332]),
        .lk_req_hash     (lk_req_hash[98:66]),
        .lk_req_credit   (lk_req_credit[2]),
        .lk_rsp_valid    (lk_rsp_valid[2]),
        .lk_rsp_hit      (lk_rsp_hit[2]),
        .lk_rsp_action   (lk_rsp_action[95:64]),
        .lk_rsp_error    (lk_rsp_error[2]),
        .cfg_valid       (cfg_valid[2]),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .ev_pkt          (ev_pkt[2]),
        .ev_decap        (ev_decap[2]),
        .ev_miss         (ev_miss[2]),
        .ev_bypass       (ev_bypass[2]),
        .ev_malformed    (ev_malformed[2]),
        .ev_csum_bad     (ev_csum_bad[2]),
        .ev_lookup_error (ev_lookup_error[2]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16]),
        .mbist_en        (mbist_en),
        .mbist_done      (pipe_mbist_done[2]),
        .mbist_fail      (pipe_mbist_fail[2]),
        .mbist_result    (pipe_mbist_result[29:20])
    );

    tte_pipe u_pipe3 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .rx_tdata        (rx3_tdata),
        .rx_tkeep        (rx3_tkeep),
        .rx_tlast        (rx3_tlast),
        .rx_tuser        (rx3_tuser),
        .rx_tvalid       (rx3_tvalid),
        .rx_tready       (rx3_tready),
        .tx_tdata        (tx3_tdata),
        .tx_tkeep        (tx3_tkeep),
        .tx_tlast        (tx3_tlast),
        .tx_tuser        (tx3_tuser),
        .tx_tvalid       (tx3_tvalid),
        .tx_tready       (tx3_tready),
        .lk_req_valid    (lk_req_valid[3]),
        .lk_req_key      (lk_req_key[663:498]),
        .lk_req_hash     (lk_req_hash[131:99]),
        .lk_req_credit   (lk_req_credit[3]),
        .lk_rsp_valid    (lk_rsp_valid[3]),
        .lk_rsp_hit      (lk_rsp_hit[3]),
        .lk_rsp_action   (lk_rsp_action[127:96]),
        .lk_rsp_error    (lk_rsp_error[3]),
        .cfg_valid       (cfg_valid[3]),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .ev_pkt          (ev_pkt[3]),
        .ev_decap        (ev_decap[3]),
        .ev_miss         (ev_miss[3]),
        .ev_bypass       (ev_bypass[3]),
        .ev_malformed    (ev_malformed[3]),
        .ev_csum_bad     (ev_csum_bad[3]),
        .ev_lookup_error (ev_lookup_error[3]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24]),
        .mbist_en        (mbist_en),
        .mbist_done      (pipe_mbist_done[3]),
        .mbist_fail      (pipe_mbist_fail[3]),
        .mbist_result    (pipe_mbist_result[39:30])
    );

    // The top's own chains are stitched in the layout
    assign scan_out[35:32] = 4'd0;

    // ------------------------------------------------------------------------
    // Table clear
    // ------------------------------------------------------------------------

    wire       table_ready;
    wire       clear_valid;
    wire [7:0] clear_row;

    tbl_init u_init (
        .core_clk    (core_clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .clear_valid (clear_valid),
        .clear_row   (clear_row),
        .table_ready (table_ready)
    );

    // ------------------------------------------------------------------------
    // Lookup ports
    // ------------------------------------------------------------------------

    wire [3:0]   head_valid;
    wire [3:0]   head_half;
    wire [663:0] head_key;
    wire [127:0] head_rows;
    wire [3:0]   head_grant;

    wire [3:0]   rsp_valid;
    wire [3:0]   rsp_hit;
    wire [127:0] rsp_action;
    wire [3:0]   rsp_error;

    genvar pipe;
    generate
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_port
            tbl_port u_port (
                .core_clk      (core_clk),
                .rst_n         (core_rst_sync_n),
                .scan_en       (scan_en),
                .table_ready   (table_ready),
                .lk_req_valid  (lk_req_valid[pipe]),
                .lk_req_key    (lk_req_key[166*pipe +: 166]),
                .lk_req_hash   (lk_req_hash[33*pipe +: 33]),
                .lk_req_credit (lk_req_credit[pipe]),
                .lk_rsp_valid  (lk_rsp_valid[pipe]),
                .lk_rsp_hit    (lk_rsp_hit[pipe]),
                .lk_rsp_action (lk_rsp_action[32*pipe +: 32]),
                .lk_rsp_error  (lk_rsp_error[pipe]),
                .head_valid    (head_valid[pipe]),
                .head_half     (head_half[pipe]),
                .head_key      (head_key[166*pipe +: 166]),
                .head_rows     (head_rows[32*pipe +: 32]),
                .head_grant    (head_grant[pipe]),
                .rsp_valid     (rsp_valid[pipe]),
                .rsp_hit       (rsp_hit[pipe]),
                .rsp_action    (rsp_action[32*pipe +: 32]),
                .rsp_error     (rsp_error[pipe])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------

    wire          ins_req;
    wire          ins_grant;
    wire          ins_half;
    wire [31:0]   ins_rows;
    wire          ins_write;
    wire [1:0]    ins_way;
    wire [255:0]  ins_wdata;
    wire          ins_rsp_valid;
    wire [1023:0] ins_rsp_data;

    wire [1:0]    lane_lookup;
    wire [3:0]    lane_pipe;
    wire [1:0]    lane_insert_read;
    wire [331:0]  lane_key;
    wire [7:0]    bank_ce;
    wire [7:0]    bank_we;
    wire [63:0]   lane_rows;
    wire [255:0]  write_data;
    wire [1:0]    lane_lookup_late;
    wire [331:0]  lane_key_late;

    tbl_arbiter u_arbiter (
        .core_clk         (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .table_ready      (table_ready),
        .clear_valid      (clear_valid),
        .clear_row        (clear_row),
        .head_valid       (head_valid),
        .head_half        (head_half),
        .head_key         (head_key),
        .head_rows        (head_rows),
        .head_grant       (head_grant),
        .ins_req          (ins_req),
        .ins_half         (ins_half),
        .ins_rows         (ins_rows),
        .ins_write        (ins_write),
        .ins_way          (ins_way),
        .ins_wdata        (ins_wdata),
        .ins_grant        (ins_grant),
        .lane_lookup      (lane_lookup),
        .lane_pipe        (lane_pipe),
        .lane_insert_read (lane_insert_read),
        .lane_key         (lane_key),
        .bank_ce          (bank_ce),
        .bank_we          (bank_we),
        .lane_rows        (lane_rows),
        .write_data       (write_data),
        .lane_lookup_late (lane_lookup_late),
        .lane_key_late    (lane_key_late)
    );

    // ------------------------------------------------------------------------
    // Banks, bank 2w+h holding half h of way w
    // ------------------------------------------------------------------------

    wire          bist_ce;
    wire          bist_we;
    wire [7:0]    bist_addr;
    wire          bist_data;
    wire          bist_check;
    wire          bist_expect;
    wire [7:0]    bank_fail;

    wire [2047:0] bank_read_data;
    wire [7:0]    bank_hit;
    wire [255:0]  bank_action;
    wire [7:0]    bank_parity_error;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            tbl_bank u_bank (
                .core_clk     (core_clk),
                .rst_n        (core_rst_sync_n),
                .scan_en      (scan_en),
                .mbist_en     (mbist_en),
                .ce           (bank_ce[bank]),
                .we           (bank_we[bank]),
                .row          (lane_rows[32*(bank%2) + 8*(bank/2) +: 8]),
                .wdata        (write_data),
                .lookup       (lane_lookup_late[bank%2]),
                .key          (lane_key_late[166*(bank%2) +: 166]),
                .bist_ce      (bist_ce),
                .bist_we      (bist_we),
                .bist_addr    (bist_addr),
                .bist_data    (bist_data),
                .bist_check   (bist_check),
                .bist_expect  (bist_expect),
                .bist_fail    (bank_fail[bank]),
                .read_data    (bank_read_data[256*bank +: 256]),
                .hit          (bank_hit[bank]),
                .action       (bank_action[32*bank +: 32]),
                .parity_error (bank_parity_error[bank])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stash
    // ------------------------------------------------------------------------

    wire [1:0]   stash_hit;
    wire [63:0]  stash_hit_action;
    wire [1:0]   stash_conflict;

    wire [3:0]   stash_valid;
    wire [663:0] stash_key;
    wire [127:0] stash_action;
    wire         stash_wr_en;
    wire [1:0]   stash_wr_index;
    wire         stash_wr_valid;
    wire [165:0] stash_wr_key;
    wire [31:0]  stash_wr_action;
    wire [2:0]   stash_count;

    tbl_stash u_stash (
        .core_clk        (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .lane_key        (lane_key),
        .lane_hit        (stash_hit),
        .lane_action     (stash_hit_action),
        .lane_conflict   (stash_conflict),
        .stash_valid     (stash_valid),
        .stash_key       (stash_key),
        .stash_action    (stash_action),
        .stash_wr_en     (stash_wr_en),
        .stash_wr_index  (stash_wr_index),
        .stash_wr_valid  (stash_wr_valid),
        .stash_wr_key    (stash_wr_key),
        .stash_wr_action (stash_wr_action),
        .stash_count     (stash_count)
    );

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    wire [1:0] lookup_errors;

    tbl_merge u_merge (
        .core_clk          (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .lane_lookup       (lane_lookup),
        .lane_pipe         (lane_pipe),
        .lane_insert_read  (lane_insert_read),
        .bank_read_data    (bank_read_data),
        .bank_hit          (bank_hit),
        .bank_action       (bank_action),
        .bank_parity_error (bank_parity_error),
        .stash_hit         (stash_hit),
        .stash_action      (stash_hit_action),
        .stash_conflict    (stash_conflict),
        .rsp_valid         (rsp_valid),
        .rsp_hit           (rsp_hit),
        .rsp_action        (rsp_action),
        .rsp_error         (rsp_error),
        .lookup_errors     (lookup_errors),
        .ins_rsp_valid     (ins_rsp_valid),
        .ins_rsp_data      (ins_rsp_data)
    );

    // ------------------------------------------------------------------------
    // Insert engine
    // ------------------------------------------------------------------------

    wire         cmd_start;
    wire [2:0]   cmd_opcode;
    wire [13:0]  cmd_arg;
    wire [165:0] cmd_key;
    wire [31:0]  cmd_action;
    wire         cmd_busy;
    wire [2:0]   cmd_outcome;
    wire [3:0]   cmd_moves;
    wire         cmd_stashed;
    wire         cmd_updated;
    wire [31:0]  res_action;
    wire [14:0]  res_loc;
    wire [1:0]   res_flags;
    wire [165:0] res_key;

    tbl_insert u_insert (
        .core_clk        (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .table_ready     (table_ready),
        .cmd_start       (cmd_start),
        .cmd_opcode      (cmd_opcode),
        .cmd_arg         (cmd_arg),
        .cmd_key         (cmd_key),
        .cmd_action      (cmd_action),
        .cmd_busy        (cmd_busy),
        .cmd_outcome     (cmd_outcome),
        .cmd_moves       (cmd_moves),
        .cmd_stashed     (cmd_stashed),
        .cmd_updated     (cmd_updated),
        .res_action      (res_action),
        .res_loc         (res_loc),
        .res_flags       (res_flags),
        .res_key         (res_key),
        .ins_req         (ins_req),
        .ins_grant       (ins_grant),
        .ins_half        (ins_half),
        .ins_rows        (ins_rows),
        .ins_write       (ins_write),
        .ins_way         (ins_way),
        .ins_wdata       (ins_wdata),
        .ins_rsp_valid   (ins_rsp_valid),
        .ins_rsp_data    (ins_rsp_data),
        .stash_valid     (stash_valid),
        .stash_key       (stash_key),
        .stash_action    (stash_action),
        .stash_wr_en     (stash_wr_en),
        .stash_wr_index  (stash_wr_index),
        .stash_wr_valid  (stash_wr_valid),
        .stash_wr_key    (stash_wr_key),
        .stash_wr_action (stash_wr_action)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    wire [47:0] mbist_result;

    top_mbist u_mbist (
        .core_clk     (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .mbist_en     (mbist_en),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bank_fail    (bank_fail),
        .pipe_done    (pipe_mbist_done),
        .pipe_fail    (pipe_mbist_fail),
        .pipe_result  (pipe_mbist_result),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .mbist_result (mbist_result)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    tbl_regs u_regs (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_sync_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .cmd_start       (cmd_start),
        .cmd_opcode      (cmd_opcode),
        .cmd_arg         (cmd_arg),
        .cmd_key         (cmd_key),
        .cmd_action      (cmd_action),
        .cmd_busy        (cmd_busy),
        .cmd_outcome     (cmd_outcome),
        .cmd_moves       (cmd_moves),
        .cmd_stashed     (cmd_stashed),
        .cmd_updated     (cmd_updated),
        .res_action      (res_action),
        .res_loc         (res_loc),
        .res_flags       (res_flags),
        .res_key         (res_key),
        .table_ready     (table_ready),
        .stash_count     (stash_count),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_result    (mbist_result),
        .lookup_errors   (lookup_errors),
        .ev_pkt          (ev_pkt),
        .ev_decap        (ev_decap),
        .ev_miss         (ev_miss),
        .ev_bypass       (ev_bypass),
        .ev_malformed    (ev_malformed),
        .ev_csum_bad     (ev_csum_bad),
        .ev_lookup_error (ev_lookup_error),
        .cfg_valid       (cfg_valid),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata)
    );

endmodule

// ============================================================================
// tbl_regs.v : register file, commands, counters and pipe configuration
// ============================================================================

module tbl_regs (
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    output reg          cmd_start,
    output reg  [2:0]   cmd_opcode,
    output reg  [13:0]  cmd_arg,
    output wire [165:0] cmd_key,
    output wire [31:0]  cmd_action,
    input  wire         cmd_busy,
    input  wire [2:0]   cmd_outcome,
    input  wire [3:0]   cmd_moves,
    input  wire         cmd_stashed,
    input  wire         cmd_updated,
    input  wire [31:0]  res_action,
    input  wire [14:0]  res_loc,
    input  wire [1:0]   res_flags,
    input  wire [165:0] res_key,

    input  wire         table_ready,
    input  wire [2:0]   stash_count,
    input  wire         mbist_done,
    input  wire         mbist_fail,
    input  wire [47:0]  mbist_result,
    input  wire [1:0]   lookup_errors,
    input  wire [3:0]   ev_pkt,
    input  wire [3:0]   ev_decap,
    input  wire [3:0]   ev_miss,
    input  wire [3:0]   ev_bypass,
    input  wire [3:0]   ev_malformed,
    input  wire [3:0]   ev_csum_bad,
    input  wire [3:0]   ev_lookup_error,

    output reg  [3:0]   cfg_valid,
    output reg  [7:0]   cfg_addr,
    output reg  [31:0]  cfg_wdata
);

    localparam [31:0] ID_VALUE = 32'h54544531;

    localparam [2:0] OP_INSERT     = 3'd1;
    localparam [2:0] OP_READ_ENTRY = 3'd4;

    localparam [2:0] OUTCOME_REJECTED = 3'd3;

    // Local copy of the core reset, as in every table unit. The register
    // port's core side takes it too, so that a command cannot start while the
    // insert engine is still held in reset.
    reg regs_rst_n;

    always @(posedge core_clk) begin
        regs_rst_n <= core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire        access;
    wire        access_write;
    wire [15:0] access_addr;
    wire [31:0] access_wdata;
    reg         access_done;
    wire [31:0] access_rdata;

    tbl_regs_port u_port (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .core_clk     (core_clk),
        .core_rst_n   (regs_rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .access       (access),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire in_local   = (access_addr[15:6] == 10'd0);
    wire in_counter = (access_addr[15:5] == 11'h008);
    wire in_config  = (access_addr[15:10] == 6'h04);
    wire in_all     = (access_addr[15:8] == 8'h14);

    wire write_access = access & access_write;
    wire local_write  = write_access & in_local;

    wire [6:0] key_write;

    genvar word;
    generate
        for (word = 0; word < 6; word = word + 1) begin : g_key_write
            assign key_write[word] = local_write & (access_addr[5:0] == 6'h08 + word);
        end
    endgenerate

    assign key_write[6] = local_write & (access_addr[5:0] == 6'h0E);

    wire command_write = local_write & (access_addr[5:0] == 6'h0F);

    // ------------------------------------------------------------------------
    // Key and action registers
    // ------------------------------------------------------------------------

    wire [31:0]  write_data = access_wdata & {32{regs_rst_n}};
    wire [165:0] key_words;
    wire [31:0]  action_q;

    // KEY5 holds key bits 165:160 only
    generate
        for (word = 0; word < 7; word = word + 1) begin : g_key
            localparam integer WIDTH = (word == 5) ? 6 : 32;

            wire             word_clk;
            reg [WIDTH-1:0]  word_q;

            tte_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (key_write[word] | ~regs_rst_n),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word_q <= write_data[WIDTH-1:0];
            end

            if (word < 6) begin : g_key_word
                assign key_words[32*word +: WIDTH] = word_q;
            end else begin : g_action_word
                assign action_q = word_q;
            end
        end
    endgenerate

    assign cmd_key    = key_words[165:0];
    assign cmd_action = action_q;

    // Key and action words written since the core reset
    reg  [6:0] written_q;

    always @(posedge core_clk) begin
        if (!regs_rst_n)
            written_q <= 7'd0;
        else
            written_q <= written_q | key_write;
    end

    // ------------------------------------------------------------------------
    // Command
    // ------------------------------------------------------------------------

    // A command written in the cycle after a start is still refused,
    // because the engine raises cmd_busy one cycle after cmd_start.
    wire busy_view = cmd_busy | cmd_start;

    // The core reset clears KEY0 to KEY5 and ACTION, so a key command is
    // rejected until its operands have been written again. Otherwise an
    // access held across the reset would run on the cleared words.
    wire [2:0] opcode = access_wdata[2:0];

    wire opcode_known     = (opcode != 3'd0) & (opcode <= OP_READ_ENTRY);
    wire action_ready     = written_q[6] | (opcode != OP_INSERT);
    wire operands_ready   = (opcode == OP_READ_ENTRY) | (&written_q[5:0] & action_ready);
    wire command_refused  = busy_view | ~operands_ready;
    wire command_accept   = command_write & opcode_known & ~command_refused;
    wire command_rejected = command_write & opcode_known & command_refused;

    reg  rejected_q;

    wire command_clk;

    tte_clock_gate u_command_gate (
        .clk         (core_clk),
        .enable      (command_accept | ~regs_rst_n),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        cmd_opcode <= write_data[2:0];
        cmd_arg    <= write_data[16:3];
    end

    always @(posedge core_clk) begin
        if (!regs_rst_n) begin
            cmd_start  <= 1'b0;
            rejected_q <= 1'b0;
        end else begin
            cmd_start <= command_accept;
            if (command_accept)
                rejected_q <= 1'b0;
            else if (command_rejected)
                rejected_q <= 1'b1;
        end
    end

    wire [2:0]  outcome_view = rejected_q ? OUTCOME_REJECTED : cmd_outcome;
    wire [31:0] command_status = {22'd0, cmd_updated, cmd_stashed, cmd_moves, outcome_view, busy_view};

    // ------------------------------------------------------------------------
    // Pipe configuration
    // ------------------------------------------------------------------------

    wire config_write = write_access & (in_config | in_all);

    reg  [3:0] config_pipes;

    always @(*) begin
        config_pipes = 4'b0000;
        if (in_all)
            config_pipes = 4'b1111;
        else
            config_pipes[access_addr[9:8]] = 1'b1;
    end

    wire config_clk;

    tte_clock_gate u_config_gate (
        .clk         (core_clk),
        .enable      (config_write | ~regs_rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        cfg_addr  <= access_addr[7:0] & {8{regs_rst_n}};
        cfg_wdata <= write_data;
    end

    always @(posedge core_clk) begin
        if (!regs_rst_n)
            cfg_valid <= 4'd0;
        else if (config_write)
            cfg_valid <= config_pipes;
        else
            cfg_valid <= 4'd0;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [31:0] counter_value;
    wire [31:0] lookup_error_count;

    tbl_regs_counters u_counters (
        .core_clk           (core_clk),
        .rst_n              (regs_rst_n),
        .scan_en            (scan_en),
        .ev_pkt             (ev_pkt),
        .ev_decap           (ev_decap),
        .ev_miss            (ev_miss),
        .ev_bypass          (ev_bypass),
        .ev_malformed       (ev_malformed),
        .ev_csum_bad        (ev_csum_bad),
        .ev_lookup_error    (ev_lookup_error),
        .lookup_errors      (lookup_errors),
        .read_index         (access_addr[4:0]),
        .read_value         (counter_value),
        .lookup_error_count (lookup_error_count)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [31:0] local_value;

    always @(*) begin
        case (access_addr[5:0])
            6'h00:   local_value = ID_VALUE;
            6'h01:   local_value = {25'd0, stash_count, mbist_fail, mbist_done, busy_view, table_ready};
            6'h08:   local_value = key_words[31:0];
            6'h09:   local_value = key_words[63:32];
            6'h0A:   local_value = key_words[95:64];
            6'h0B:   local_value = key_words[127:96];
            6'h0C:   local_value = key_words[159:128];
            6'h0D:   local_value = {26'd0, key_words[165:160]};
            6'h0E:   local_value = action_q;
            6'h10:   local_value = command_status;
            6'h11:   local_value = res_action;
            6'h12:   local_value = {17'd0, res_loc};
            6'h13:   local_value = {30'd0, res_flags};
            6'h18:   local_value = res_key[31:0];
            6'h19:   local_value = res_key[63:32];
            6'h1A:   local_value = res_key[95:64];
            6'h1B:   local_value = res_key[127:96];
            6'h1C:   local_value = res_key[159:128];
            6'h1D:   local_value = {26'd0, res_key[165:160]};
            6'h20:   local_value = mbist_result[31:0];
            6'h21:   local_value = {16'd0, mbist_result[47:32]};
            6'h22:   local_value = lookup_error_count;
            default: local_value = 32'd0;
        endcase
    end

    // Both groups are sampled every cycle and picked one cycle after the access
    reg  [31:0] local_read_q;
    reg  [31:0] counter_read_q;
    reg         local_pick_q;
    reg         counter_pick_q;

    always @(posedge core_clk) begin
        local_read_q   <= local_value;
        counter_read_q <= counter_value;
    end

    always @(posedge core_clk) begin
        if (!regs_rst_n) begin
            access_done    <= 1'b0;
            local_pick_q   <= 1'b0;
            counter_pick_q <= 1'b0;
        end else begin
            access_done    <= access;
            local_pick_q   <= access & ~access_write & in_local;
            counter_pick_q <= access & ~access_write & in_counter;
        end
    end

    assign access_rdata = (local_read_q & {32{local_pick_q}}) | (counter_read_q & {32{counter_pick_q}});

endmodule

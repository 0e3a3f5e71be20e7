// ============================================================================
// tbl_insert.v : insert engine for table commands and cuckoo moves
// ============================================================================

module tbl_insert (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          table_ready,

    input  wire          cmd_start,
    input  wire [2:0]    cmd_opcode,
    input  wire [13:0]   cmd_arg,
    input  wire [165:0]  cmd_key,
    input  wire [31:0]   cmd_action,
    output reg           cmd_busy,
    output reg  [2:0]    cmd_outcome,
    output reg  [3:0]    cmd_moves,
    output reg           cmd_stashed,
    output reg           cmd_updated,
    output reg  [31:0]   res_action,
    output reg  [14:0]   res_loc,
    output reg  [1:0]    res_flags,
    output reg  [165:0]  res_key,

    output reg           ins_req,
    input  wire          ins_grant,
    output wire          ins_half,
    output wire [31:0]   ins_rows,
    output reg           ins_write,
    output wire [1:0]    ins_way,
    output wire [255:0]  ins_wdata,
    input  wire          ins_rsp_valid,
    input  wire [1023:0] ins_rsp_data,

    input  wire [3:0]    stash_valid,
    input  wire [663:0]  stash_key,
    input  wire [127:0]  stash_action,
    output wire          stash_wr_en,
    output wire [1:0]    stash_wr_index,
    output wire          stash_wr_valid,
    output wire [165:0]  stash_wr_key,
    output wire [31:0]   stash_wr_action
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam [2:0] OP_INSERT     = 3'd1;
    localparam [2:0] OP_DELETE     = 3'd2;
    localparam [2:0] OP_SEARCH     = 3'd3;
    localparam [2:0] OP_READ_ENTRY = 3'd4;

    localparam [2:0] OUTCOME_DONE       = 3'd0;
    localparam [2:0] OUTCOME_NOT_FOUND  = 3'd1;
    localparam [2:0] OUTCOME_TABLE_FULL = 3'd2;

    localparam [4:0] S_IDLE        = 5'd0;
    localparam [4:0] S_WAIT_READY  = 5'd1;
    localparam [4:0] S_KEY_HASH    = 5'd2;
    localparam [4:0] S_READ_REQ    = 5'd3;
    localparam [4:0] S_READ_WAIT   = 5'd4;
    localparam [4:0] S_WRITE_REQ   = 5'd5;
    localparam [4:0] S_PROBE_CMP   = 5'd6;
    localparam [4:0] S_PROBE_NEXT  = 5'd7;
    localparam [4:0] S_STASH_LOAD  = 5'd8;
    localparam [4:0] S_STASH_CMP   = 5'd9;
    localparam [4:0] S_STASH_NEXT  = 5'd10;
    localparam [4:0] S_DECIDE      = 5'd11;
    localparam [4:0] S_WALK_HASH   = 5'd12;
    localparam [4:0] S_WALK_EXCL   = 5'd13;
    localparam [4:0] S_WALK_SEL    = 5'd14;
    localparam [4:0] S_WALK_EVAL   = 5'd15;
    localparam [4:0] S_MOVE_NEXT   = 5'd16;
    localparam [4:0] S_STASH_PLACE = 5'd17;
    localparam [4:0] S_STASH_WRITE = 5'd18;
    localparam [4:0] S_ENTRY_DONE  = 5'd19;
    localparam [4:0] S_FINISH      = 5'd20;
    localparam [4:0] S_KEY_ROWS    = 5'd21;
    localparam [4:0] S_WALK_NEXT   = 5'd22;

    // Phase decides where a bank read or write returns to
    localparam [1:0] PH_PROBE = 2'd0;
    localparam [1:0] PH_WALK  = 2'd1;
    localparam [1:0] PH_MOVE  = 2'd2;
    localparam [1:0] PH_ENTRY = 2'd3;

    localparam integer VALID_BIT = 204;

    // ------------------------------------------------------------------------
    // Entry format helpers
    // ------------------------------------------------------------------------

    function [247:0] entry_fields;
        input [255:0] entry;
        integer word;
        begin
            for (word = 0; word < 8; word = word + 1)
                entry_fields[31*word +: 31] = entry[32*word +: 31];
        end
    endfunction

    function [7:0] fields_parity;
        input [247:0] fields;
        integer word;
        begin
            for (word = 0; word < 8; word = word + 1)
                fields_parity[word] = ^fields[31*word +: 31];
        end
    endfunction

    function [255:0] entry_encode;
        input [247:0] fields;
        input [7:0]   parity;
        integer word;
        begin
            for (word = 0; word < 8; word = word + 1) begin
                entry_encode[32*word +: 31] = fields[31*word +: 31];
                entry_encode[32*word + 31] = parity[word];
            end
        end
    endfunction

    // First set bit of a four-way vector, taken in the order start, start+1, ...
    function [2:0] first_from;
        input [3:0] candidates;
        input [1:0] start;
        reg   [3:0] rotated;
        reg   [1:0] offset;
        begin
            case (start)
                2'd0:    rotated = candidates;
                2'd1:    rotated = {candidates[0], candidates[3:1]};
                2'd2:    rotated = {candidates[1:0], candidates[3:2]};
                default: rotated = {candidates[2:0], candidates[3]};
            endcase
            if (rotated[0])
                offset = 2'd0;
            else if (rotated[1])
                offset = 2'd1;
            else if (rotated[2])
                offset = 2'd2;
            else
                offset = 2'd3;
            first_from = {|candidates, start + offset};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Local copy of the reset, as in every table unit
    reg          insert_rst_n;

    always @(posedge core_clk) begin
        insert_rst_n <= rst_n;
    end

    reg  [4:0]   state_q;
    reg  [1:0]   phase_q;

    reg  [2:0]   opcode_q;
    reg  [11:0]  arg_q;
    reg  [165:0] command_key_q;
    reg  [31:0]  command_action_q;
    reg  [7:0]   command_parity_q;

    reg  [255:0] current_q;
    reg  [31:0]  rows_q;
    reg          half_q;
    reg  [3:0]   valid_q;
    reg          match_q;
    reg          found_q;
    reg          in_stash_q;
    reg  [1:0]   capture_way_q;
    reg  [1:0]   probe_way_q;
    reg  [1:0]   stash_index_q;
    reg  [1:0]   target_way_q;
    reg  [7:0]   target_row_q;
    reg  [3:0]   onpath_q;
    reg  [3:0]   allowed_q;
    reg  [3:0]   depth_q;

    reg  [15:0]  path_way_q;
    reg  [63:0]  path_row_q;
    reg  [7:0]   path_valid_q;

    // ------------------------------------------------------------------------
    // Field views
    // ------------------------------------------------------------------------

    wire [247:0] current_fields = entry_fields(current_q);
    wire [165:0] current_key    = current_fields[165:0];
    wire [31:0]  current_action = current_fields[197:166];
    wire         current_valid  = current_fields[198];

    wire [7:0] word_parity;

    genvar word_index;
    generate
        for (word_index = 0; word_index < 8; word_index = word_index + 1) begin : g_parity
            assign word_parity[word_index] = ^current_q[32*word_index +: 32];
        end
    endgenerate

    reg  [7:0] word_parity_q;

    always @(posedge core_clk) begin
        word_parity_q <= word_parity;
    end

    wire current_parity_error = |word_parity_q;

    wire [247:0] command_fields = {49'd0, 1'b1, command_action_q, command_key_q};
    wire [255:0] command_entry  = entry_encode(command_fields, command_parity_q);

    // The hash is taken over the two halves of the key, registered, and
    // added in the next cycle, because the whole tree is too deep for one.
    // The CRC starts at zero and has no final inversion, so the halves add.
    wire [32:0] low_hash;
    wire [32:0] high_hash;
    reg  [32:0] low_hash_q;
    reg  [32:0] high_hash_q;

    tbl_hash u_low_hash (
        .key  ({83'd0, current_key[82:0]}),
        .hash (low_hash)
    );

    tbl_hash u_high_hash (
        .key  ({current_key[165:83], 83'd0}),
        .hash (high_hash)
    );

    always @(posedge core_clk) begin
        low_hash_q  <= low_hash;
        high_hash_q <= high_hash;
    end

    wire [32:0] current_hash = low_hash_q ^ high_hash_q;

    // ------------------------------------------------------------------------
    // Response, stash and path views
    // ------------------------------------------------------------------------

    wire [3:0] response_valid;
    wire [3:0] free_ways = ~valid_q;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way
            assign response_valid[way] = ins_rsp_data[256*way + VALID_BIT];
        end
    endgenerate

    wire [255:0] response_entry = ins_rsp_data[256*capture_way_q +: 256];

    // An empty stash entry reads as zeros. Its key and action have no reset,
    // and a core reset clears only the valid bits.
    wire         stash_entry_valid  = stash_valid[stash_index_q];
    wire [165:0] stash_entry_key    = stash_key[166*stash_index_q +: 166] & {166{stash_entry_valid}};
    wire [31:0]  stash_entry_action = stash_action[32*stash_index_q +: 32] & {32{stash_entry_valid}};
    wire [255:0] stash_entry = entry_encode({49'd0, stash_entry_valid, stash_entry_action, stash_entry_key}, 8'd0);

    wire [2:0] stash_free_first = first_from(~stash_valid, 2'd0);
    wire [2:0] free_first       = first_from(free_ways, 2'd0);

    reg  [3:0] probe_above;

    always @(*) begin
        case (probe_way_q)
            2'd0:    probe_above = 4'b1110;
            2'd1:    probe_above = 4'b1100;
            2'd2:    probe_above = 4'b1000;
            default: probe_above = 4'b0000;
        endcase
    end

    wire [2:0] probe_following = first_from(valid_q & probe_above, 2'd0);

    // A moved entry tries the ways after its own, a new key starts at way 0
    wire       walk_started = (depth_q != 4'd0);
    wire [1:0] from_way     = path_way_q[1:0];
    wire [1:0] walk_start   = walk_started ? from_way + 2'd1 : 2'd0;

    reg  [3:0] from_mask;

    always @(*) begin
        from_mask = 4'b0000;
        if (walk_started)
            from_mask[from_way] = 1'b1;
    end

    wire [3:0] walk_allowed = ~from_mask & ~onpath_q;
    wire [2:0] allowed_first = first_from(walk_allowed, walk_start);
    wire [3:0] free_allowed  = allowed_q & ~valid_q;
    wire [2:0] free_allowed_first = first_from(free_allowed, walk_start);

    // The free way of a walk step is found in one cycle and used in the next
    reg  [2:0] free_target_q;

    always @(posedge core_clk) begin
        free_target_q <= free_allowed_first;
    end

    // A step back to a slot already on the path would overwrite an entry
    // that is held nowhere else once the moves are written, so such slots
    // are never chosen.
    reg  [3:0] onpath;
    integer    onpath_way;
    integer    onpath_slot;

    always @(*) begin
        for (onpath_way = 0; onpath_way < 4; onpath_way = onpath_way + 1) begin
            onpath[onpath_way] = 1'b0;
            for (onpath_slot = 0; onpath_slot < 8; onpath_slot = onpath_slot + 1) begin
                if (path_valid_q[onpath_slot]
                    && (path_way_q[2*onpath_slot +: 2] == onpath_way[1:0])
                    && (path_row_q[8*onpath_slot +: 8] == rows_q[8*onpath_way +: 8]))
                    onpath[onpath_way] = 1'b1;
            end
        end
    end

    wire [7:0] row_of_probe   = rows_q[8*probe_way_q +: 8];
    wire [7:0] row_of_free    = rows_q[8*free_first[1:0] +: 8];
    wire [7:0] row_of_capture = rows_q[8*capture_way_q +: 8];
    wire [7:0] row_of_target  = rows_q[8*free_target_q[1:0] +: 8];

    // ------------------------------------------------------------------------
    // Datapath load enables
    // ------------------------------------------------------------------------

    wire start_accept = cmd_start & (state_q == S_IDLE);

    wire in_wait_ready   = (state_q == S_WAIT_READY);
    wire in_read_wait    = (state_q == S_READ_WAIT);
    wire in_write_req    = (state_q == S_WRITE_REQ);
    wire in_decide       = (state_q == S_DECIDE);
    wire in_walk_next    = (state_q == S_WALK_NEXT);
    wire in_move_next    = (state_q == S_MOVE_NEXT);
    wire in_stash_place  = (state_q == S_STASH_PLACE);
    wire in_entry_done   = (state_q == S_ENTRY_DONE);
    wire in_finish       = (state_q == S_FINISH);

    wire op_insert       = (opcode_q == OP_INSERT);
    wire op_delete       = (opcode_q == OP_DELETE);
    wire op_search       = (opcode_q == OP_SEARCH);
    wire op_read_entry   = (opcode_q == OP_READ_ENTRY);
    wire op_key_command  = op_insert | op_delete | op_search;

    wire walk_push       = in_walk_next & ~free_target_q[2] & (allowed_q != 4'd0) & (depth_q != 4'd8);
    wire move_pop        = in_write_req & ins_grant & (phase_q == PH_MOVE);

    wire load_response   = in_read_wait & ins_rsp_valid;
    wire load_stash      = (state_q == S_STASH_LOAD);
    wire load_command    = (in_wait_ready & table_ready & op_key_command)
                         | (in_decide & op_insert & (found_q | free_first[2]))
                         | (in_move_next & ~walk_started)
                         | (in_stash_place & stash_free_first[2]);
    wire load_zero       = in_decide & op_delete & found_q;
    wire current_load    = load_response | load_stash | load_command | load_zero;

    wire rows_load       = (in_wait_ready & table_ready & op_read_entry)
                         | (state_q == S_KEY_ROWS)
                         | (state_q == S_WALK_HASH)
                         | (in_move_next & walk_started);

    wire result_load     = (in_decide & (op_search | op_delete))
                         | (in_finish & op_insert)
                         | in_entry_done;

    wire path_load       = start_accept | walk_push | move_pop;

    // The sequence registers hold in S_IDLE until a command starts. Their
    // gate takes state_q and cmd_start, a register of tbl_regs.
    wire sequence_load   = (state_q != S_IDLE) | cmd_start;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire command_clk;
    wire current_clk;
    wire rows_clk;
    wire path_clk;
    wire result_clk;
    wire result_key_clk;
    wire sequence_clk;

    tte_clock_gate u_command_gate (
        .clk         (core_clk),
        .enable      (start_accept),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    tte_clock_gate u_current_gate (
        .clk         (core_clk),
        .enable      (current_load),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    tte_clock_gate u_rows_gate (
        .clk         (core_clk),
        .enable      (rows_load),
        .test_enable (scan_en),
        .gated_clk   (rows_clk)
    );

    tte_clock_gate u_path_gate (
        .clk         (core_clk),
        .enable      (path_load | ~insert_rst_n),
        .test_enable (scan_en),
        .gated_clk   (path_clk)
    );

    tte_clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (result_load | ~insert_rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    tte_clock_gate u_result_key_gate (
        .clk         (core_clk),
        .enable      (in_entry_done | ~insert_rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_key_clk)
    );

    tte_clock_gate u_sequence_gate (
        .clk         (core_clk),
        .enable      (sequence_load | ~insert_rst_n),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    // ------------------------------------------------------------------------
    // Command latch
    // ------------------------------------------------------------------------

    always @(posedge command_clk) begin
        opcode_q         <= cmd_opcode;
        arg_q            <= cmd_arg[11:0];
        command_key_q    <= cmd_key;
        command_action_q <= cmd_action;
        command_parity_q <= fields_parity({49'd0, 1'b1, cmd_action, cmd_key});
    end

    // ------------------------------------------------------------------------
    // Current entry
    // ------------------------------------------------------------------------

    // Every table and stash write takes its data from here
    always @(posedge current_clk) begin
        if (load_response)
            current_q <= response_entry;
        else if (load_stash)
            current_q <= stash_entry;
        else if (load_command)
            current_q <= command_entry;
        else
            current_q <= 256'd0;
    end

    always @(posedge core_clk) begin
        match_q <= current_valid & (current_key == command_key_q);
    end

    // ------------------------------------------------------------------------
    // Rows
    // ------------------------------------------------------------------------

    always @(posedge rows_clk) begin
        if (in_wait_ready) begin
            rows_q <= {4{arg_q[7:0]}};
            half_q <= arg_q[10];
        end else if (in_move_next) begin
            rows_q <= {4{path_row_q[7:0]}};
        end else begin
            rows_q <= current_hash[31:0];
            if (state_q == S_KEY_ROWS)
                half_q <= current_hash[32];
        end
    end

    // ------------------------------------------------------------------------
    // Cuckoo path
    // ------------------------------------------------------------------------

    // Stack of the slots emptied by the moves, newest in slot 0
    always @(posedge path_clk) begin
        if (!insert_rst_n || start_accept) begin
            path_valid_q <= 8'd0;
        end else if (walk_push) begin
            path_way_q   <= {path_way_q[13:0], capture_way_q};
            path_row_q   <= {path_row_q[55:0], row_of_capture};
            path_valid_q <= {path_valid_q[6:0], 1'b1};
        end else begin
            path_way_q   <= {2'd0, path_way_q[15:2]};
            path_row_q   <= {8'd0, path_row_q[63:8]};
            path_valid_q <= {1'b0, path_valid_q[7:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Command sequence
    // ------------------------------------------------------------------------

    always @(posedge sequence_clk) begin
        if (!insert_rst_n) begin
            state_q       <= S_IDLE;
            phase_q       <= PH_PROBE;
            cmd_busy      <= 1'b0;
            cmd_outcome   <= OUTCOME_DONE;
            cmd_moves     <= 4'd0;
            cmd_stashed   <= 1'b0;
            cmd_updated   <= 1'b0;
            ins_req       <= 1'b0;
            ins_write     <= 1'b0;
            found_q       <= 1'b0;
            in_stash_q    <= 1'b0;
            capture_way_q <= 2'd0;
            probe_way_q   <= 2'd0;
            stash_index_q <= 2'd0;
            target_way_q  <= 2'd0;
            target_row_q  <= 8'd0;
            depth_q       <= 4'd0;
            valid_q       <= 4'd0;
            onpath_q      <= 4'd0;
            allowed_q     <= 4'd0;
        end else begin
            case (state_q)
                S_IDLE: begin
                    if (cmd_start) begin
                        state_q     <= S_WAIT_READY;
                        cmd_busy    <= 1'b1;
                        cmd_outcome <= OUTCOME_DONE;
                        cmd_moves   <= 4'd0;
                        cmd_stashed <= 1'b0;
                        cmd_updated <= 1'b0;
                        found_q     <= 1'b0;
                        in_stash_q  <= 1'b0;
                        depth_q     <= 4'd0;
                    end
                end

                S_WAIT_READY: begin
                    if (table_ready) begin
                        if (op_key_command) begin
                            state_q <= S_KEY_HASH;
                        end else if (op_read_entry && arg_q[11]) begin
                            state_q       <= S_STASH_LOAD;
                            phase_q       <= PH_ENTRY;
                            in_stash_q    <= 1'b1;
                            stash_index_q <= arg_q[1:0];
                        end else if (op_read_entry) begin
                            state_q       <= S_READ_REQ;
                            phase_q       <= PH_ENTRY;
                            ins_req       <= 1'b1;
                            ins_write     <= 1'b0;
                            capture_way_q <= arg_q[9:8];
                            target_way_q  <= arg_q[9:8];
                            target_row_q  <= arg_q[7:0];
                        end else begin
                            state_q <= S_FINISH;
                        end
                    end
                end

                S_KEY_HASH: begin
                    state_q <= S_KEY_ROWS;
                end

                S_KEY_ROWS: begin
                    state_q       <= S_READ_REQ;
                    phase_q       <= PH_PROBE;
                    ins_req       <= 1'b1;
                    ins_write     <= 1'b0;
                    probe_way_q   <= 2'd0;
                    capture_way_q <= 2'd0;
                end

                S_READ_REQ: begin
                    if (ins_grant) begin
                        state_q <= S_READ_WAIT;
                        ins_req <= 1'b0;
                    end
                end

                S_READ_WAIT: begin
                    if (ins_rsp_valid) begin
                        valid_q <= response_valid;
                        case (phase_q)
                            PH_PROBE: begin
                                state_q <= S_PROBE_CMP;
                            end
                            PH_WALK: begin
                                state_q <= S_WALK_EVAL;
                            end
                            PH_MOVE: begin
                                state_q   <= S_WRITE_REQ;
                                ins_req   <= 1'b1;
                                ins_write <= 1'b1;
                            end
                            default: begin
                                state_q <= S_ENTRY_DONE;
                            end
                        endcase
                    end
                end

                S_WRITE_REQ: begin
                    if (ins_grant) begin
                        ins_req   <= 1'b0;
                        ins_write <= 1'b0;
                        if (phase_q == PH_MOVE) begin
                            state_q      <= S_MOVE_NEXT;
                            target_way_q <= path_way_q[1:0];
                            target_row_q <= path_row_q[7:0];
                            depth_q      <= depth_q - 4'd1;
                        end else begin
                            state_q <= S_FINISH;
                        end
                    end
                end

                // Probe the candidate rows way by way, skipping empty ways
                S_PROBE_CMP: begin
                    state_q <= S_PROBE_NEXT;
                end

                S_PROBE_NEXT: begin
                    if (match_q) begin
                        state_q      <= S_DECIDE;
                        found_q      <= 1'b1;
                        target_way_q <= probe_way_q;
                        target_row_q <= row_of_probe;
                    end else if (probe_following[2]) begin
                        state_q       <= S_READ_REQ;
                        ins_req       <= 1'b1;
                        ins_write     <= 1'b0;
                        probe_way_q   <= probe_following[1:0];
                        capture_way_q <= probe_following[1:0];
                    end else begin
                        state_q       <= S_STASH_LOAD;
                        phase_q       <= PH_PROBE;
                        stash_index_q <= 2'd0;
                    end
                end

                S_STASH_LOAD: begin
                    if (phase_q == PH_ENTRY)
                        state_q <= S_ENTRY_DONE;
                    else
                        state_q <= S_STASH_CMP;
                end

                S_STASH_CMP: begin
                    state_q <= S_STASH_NEXT;
                end

                S_STASH_NEXT: begin
                    if (match_q) begin
                        state_q    <= S_DECIDE;
                        found_q    <= 1'b1;
                        in_stash_q <= 1'b1;
                    end else if (stash_index_q != 2'd3) begin
                        state_q       <= S_STASH_LOAD;
                        stash_index_q <= stash_index_q + 2'd1;
                    end else begin
                        state_q <= S_DECIDE;
                    end
                end

                S_DECIDE: begin
                    if (op_search) begin
                        state_q <= S_FINISH;
                        if (!found_q)
                            cmd_outcome <= OUTCOME_NOT_FOUND;
                    end else if (!found_q && op_delete) begin
                        state_q     <= S_FINISH;
                        cmd_outcome <= OUTCOME_NOT_FOUND;
                    end else if (found_q && in_stash_q) begin
                        state_q     <= S_STASH_WRITE;
                        cmd_updated <= op_insert;
                    end else if (found_q) begin
                        state_q     <= S_WRITE_REQ;
                        phase_q     <= PH_PROBE;
                        ins_req     <= 1'b1;
                        ins_write   <= 1'b1;
                        cmd_updated <= op_insert;
                    end else if (free_first[2]) begin
                        state_q      <= S_WRITE_REQ;
                        phase_q      <= PH_PROBE;
                        ins_req      <= 1'b1;
                        ins_write    <= 1'b1;
                        target_way_q <= free_first[1:0];
                        target_row_q <= row_of_free;
                    end else begin
                        state_q <= S_WALK_EXCL;
                    end
                end

                // Walk: one read of the mover's candidate rows per step
                S_WALK_HASH: begin
                    state_q <= S_WALK_EXCL;
                end

                S_WALK_EXCL: begin
                    state_q  <= S_WALK_SEL;
                    onpath_q <= onpath;
                end

                S_WALK_SEL: begin
                    state_q       <= S_READ_REQ;
                    phase_q       <= PH_WALK;
                    ins_req       <= 1'b1;
                    ins_write     <= 1'b0;
                    allowed_q     <= walk_allowed;
                    capture_way_q <= allowed_first[1:0];
                end

                S_WALK_EVAL: begin
                    state_q <= S_WALK_NEXT;
                end

                S_WALK_NEXT: begin
                    if (free_target_q[2]) begin
                        state_q      <= S_MOVE_NEXT;
                        target_way_q <= free_target_q[1:0];
                        target_row_q <= row_of_target;
                        cmd_moves    <= depth_q;
                    end else if (walk_push) begin
                        state_q <= S_WALK_HASH;
                        depth_q <= depth_q + 4'd1;
                    end else begin
                        state_q <= S_STASH_PLACE;
                    end
                end

                // Moves are written from the free end back to the new key
                S_MOVE_NEXT: begin
                    if (walk_started) begin
                        state_q       <= S_READ_REQ;
                        phase_q       <= PH_MOVE;
                        ins_req       <= 1'b1;
                        ins_write     <= 1'b0;
                        capture_way_q <= path_way_q[1:0];
                    end else begin
                        state_q   <= S_WRITE_REQ;
                        phase_q   <= PH_WALK;
                        ins_req   <= 1'b1;
                        ins_write <= 1'b1;
                    end
                end

                S_STASH_PLACE: begin
                    if (stash_free_first[2]) begin
                        state_q       <= S_STASH_WRITE;
                        in_stash_q    <= 1'b1;
                        stash_index_q <= stash_free_first[1:0];
                        cmd_stashed   <= 1'b1;
                    end else begin
                        state_q     <= S_FINISH;
                        cmd_outcome <= OUTCOME_TABLE_FULL;
                    end
                end

                S_STASH_WRITE: begin
                    state_q <= S_FINISH;
                end

                S_ENTRY_DONE: begin
                    state_q <= S_FINISH;
                end

                default: begin
                    state_q  <= S_IDLE;
                    cmd_busy <= 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    wire        result_hit   = in_entry_done ? current_valid : 1'b1;
    wire [14:0] result_where = in_stash_q ? {stash_index_q, 1'b1, 8'd0, 1'b0, 2'd0, result_hit}
                                          : {2'd0, 1'b0, target_row_q, half_q, target_way_q, result_hit};
    wire        result_none  = ~in_entry_done & (~found_q & ~in_finish | (cmd_outcome == OUTCOME_TABLE_FULL));

    always @(posedge result_clk) begin
        if (!insert_rst_n) begin
            res_action <= 32'd0;
            res_loc    <= 15'd0;
        end else if (result_none) begin
            res_action <= 32'd0;
            res_loc    <= 15'd0;
        end else begin
            res_action <= in_finish ? command_action_q : current_action;
            res_loc    <= result_where;
        end
    end

    // A read entry's flags are taken in the finish cycle, one cycle after
    // the entry, because the parity of the entry is registered first.
    always @(posedge sequence_clk) begin
        if (!insert_rst_n)
            res_flags <= 2'd0;
        else if (in_finish & op_read_entry)
            res_flags <= {current_parity_error & ~in_stash_q, current_valid};
    end

    always @(posedge result_key_clk) begin
        if (!insert_rst_n)
            res_key <= 166'd0;
        else
            res_key <= current_key;
    end

    // ------------------------------------------------------------------------
    // Table and stash requests
    // ------------------------------------------------------------------------

    assign ins_half  = half_q;
    assign ins_way   = target_way_q;
    assign ins_rows  = ins_write ? {4{target_row_q}} : rows_q;
    assign ins_wdata = current_q;

    assign stash_wr_en     = (state_q == S_STASH_WRITE);
    assign stash_wr_index  = stash_index_q;
    assign stash_wr_valid  = current_valid;
    assign stash_wr_key    = current_key;
    assign stash_wr_action = current_action;

endmodule

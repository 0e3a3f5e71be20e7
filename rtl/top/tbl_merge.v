// ============================================================================
// tbl_merge.v : lookup result merge and response steering
// ============================================================================

module tbl_merge (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Lanes, the cycle after the grant
    input  wire [1:0]    lane_lookup,
    input  wire [3:0]    lane_pipe,
    input  wire [1:0]    lane_insert_read,

    // Bank read data two cycles later, compare results four cycles later
    input  wire [2047:0] bank_read_data,
    input  wire [7:0]    bank_hit,
    input  wire [255:0]  bank_action,
    input  wire [7:0]    bank_parity_error,

    // Stash results, with the compare results
    input  wire [1:0]    stash_hit,
    input  wire [63:0]   stash_action,
    input  wire [1:0]    stash_conflict,

    // Responses, pipe p in slice p
    output wire [3:0]    rsp_valid,
    output wire [3:0]    rsp_hit,
    output wire [127:0]  rsp_action,
    output wire [3:0]    rsp_error,
    output wire [1:0]    lookup_errors,

    // Insert engine reads
    output reg           ins_rsp_valid,
    output wire [1023:0] ins_rsp_data
);

    // Local copy of the reset, as in every table unit
    reg merge_rst_n;

    always @(posedge core_clk) begin
        merge_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Lane control delay
    // ------------------------------------------------------------------------

    reg [1:0] lookup_q [0:3];
    reg [3:0] pipe_q   [0:3];
    reg [1:0] insert_read_q [0:1];

    always @(posedge core_clk) begin
        if (!merge_rst_n) begin
            lookup_q[0]      <= 2'b00;
            lookup_q[1]      <= 2'b00;
            lookup_q[2]      <= 2'b00;
            lookup_q[3]      <= 2'b00;
            insert_read_q[0] <= 2'b00;
            insert_read_q[1] <= 2'b00;
        end else begin
            lookup_q[0]      <= lane_lookup;
            lookup_q[1]      <= lookup_q[0];
            lookup_q[2]      <= lookup_q[1];
            lookup_q[3]      <= lookup_q[2];
            insert_read_q[0] <= lane_insert_read;
            insert_read_q[1] <= insert_read_q[0];
        end
    end

    always @(posedge core_clk) begin
        pipe_q[0] <= lane_pipe;
        pipe_q[1] <= pipe_q[0];
        pipe_q[2] <= pipe_q[1];
        pipe_q[3] <= pipe_q[2];
    end

    // ------------------------------------------------------------------------
    // Insert engine read response
    // ------------------------------------------------------------------------

    // The four ways' entries are registered here, each way beside its two
    // banks, before they travel to the insert engine. Every way has its own
    // copy of the half select, to keep the select's fan-out local.
    always @(posedge core_clk) begin
        if (!merge_rst_n)
            ins_rsp_valid <= 1'b0;
        else
            ins_rsp_valid <= |insert_read_q[1];
    end

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way
            reg  [1:0]   select_q;
            wire         response_clk;
            reg  [255:0] entry_q;

            always @(posedge core_clk) begin
                if (!merge_rst_n)
                    select_q <= 2'b00;
                else
                    select_q <= insert_read_q[0];
            end

            tte_clock_gate u_response_gate (
                .clk         (core_clk),
                .enable      (|select_q),
                .test_enable (scan_en),
                .gated_clk   (response_clk)
            );

            always @(posedge response_clk) begin
                entry_q <= ({256{select_q[0]}} & bank_read_data[256*(2*way) +: 256])
                         | ({256{select_q[1]}} & bank_read_data[256*(2*way+1) +: 256]);
            end

            assign ins_rsp_data[256*way +: 256] = entry_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merge, one lane for each half
    // ------------------------------------------------------------------------

    reg  [1:0]  response_valid_q;
    reg  [3:0]  response_pipe_q;
    reg  [1:0]  response_hit_q;
    reg  [63:0] response_action_q;
    reg  [1:0]  response_error_q;

    wire [1:0]  valid_next;
    wire [3:0]  pipe_next;
    wire [1:0]  hit_next;
    wire [63:0] action_next;
    wire [1:0]  error_next;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane

            // Merge input register, ways 0 to 3 and the stash as candidate 4
            wire        input_clk;
            reg         valid_q;
            reg  [1:0]  pipe_code_q;
            reg  [4:0]  hit_q;
            reg  [31:0] action_q [0:4];
            reg  [3:0]  parity_error_q;
            reg         stash_conflict_q;

            tte_clock_gate u_input_gate (
                .clk         (core_clk),
                .enable      (lookup_q[3][lane]),
                .test_enable (scan_en),
                .gated_clk   (input_clk)
            );

            always @(posedge core_clk) begin
                if (!merge_rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= lookup_q[3][lane];
            end

            always @(posedge input_clk) begin
                pipe_code_q      <= pipe_q[3][2*lane +: 2];
                hit_q            <= {stash_hit[lane],
                                     bank_hit[6+lane],
                                     bank_hit[4+lane],
                                     bank_hit[2+lane],
                                     bank_hit[lane]};
                action_q[0]      <= bank_action[32*(0+lane) +: 32];
                action_q[1]      <= bank_action[32*(2+lane) +: 32];
                action_q[2]      <= bank_action[32*(4+lane) +: 32];
                action_q[3]      <= bank_action[32*(6+lane) +: 32];
                action_q[4]      <= stash_action[32*lane +: 32];
                parity_error_q   <= {bank_parity_error[6+lane],
                                     bank_parity_error[4+lane],
                                     bank_parity_error[2+lane],
                                     bank_parity_error[lane]};
                stash_conflict_q <= stash_conflict[lane];
            end

            // Hits with different actions. An entry that is being moved is
            // found twice with one action, which is not an error.
            wire [9:0] conflict;

            assign conflict[0] = hit_q[0] & hit_q[1] & (action_q[0] != action_q[1]);
            assign conflict[1] = hit_q[0] & hit_q[2] & (action_q[0] != action_q[2]);
            assign conflict[2] = hit_q[0] & hit_q[3] & (action_q[0] != action_q[3]);
            assign conflict[3] = hit_q[0] & hit_q[4] & (action_q[0] != action_q[4]);
            assign conflict[4] = hit_q[1] & hit_q[2] & (action_q[1] != action_q[2]);
            assign conflict[5] = hit_q[1] & hit_q[3] & (action_q[1] != action_q[3]);
            assign conflict[6] = hit_q[1] & hit_q[4] & (action_q[1] != action_q[4]);
            assign conflict[7] = hit_q[2] & hit_q[3] & (action_q[2] != action_q[3]);
            assign conflict[8] = hit_q[2] & hit_q[4] & (action_q[2] != action_q[4]);
            assign conflict[9] = hit_q[3] & hit_q[4] & (action_q[3] != action_q[4]);

            wire        error;
            wire [31:0] hit_action;

            assign error = (|parity_error_q) | stash_conflict_q | (|conflict);

            assign hit_action = ({32{hit_q[0]}} & action_q[0])
                              | ({32{hit_q[1]}} & action_q[1])
                              | ({32{hit_q[2]}} & action_q[2])
                              | ({32{hit_q[3]}} & action_q[3])
                              | ({32{hit_q[4]}} & action_q[4]);

            assign valid_next[lane]           = valid_q;
            assign pipe_next[2*lane +: 2]     = pipe_code_q;
            assign hit_next[lane]             = |hit_q;
            assign action_next[32*lane +: 32] = hit_action;
            assign error_next[lane]           = error;
        end
    endgenerate

    // Response register
    always @(posedge core_clk) begin
        if (!merge_rst_n)
            response_valid_q <= 2'b00;
        else
            response_valid_q <= valid_next;
    end

    always @(posedge core_clk) begin
        response_pipe_q   <= pipe_next;
        response_hit_q    <= hit_next;
        response_action_q <= action_next;
        response_error_q  <= error_next;
    end

    // ------------------------------------------------------------------------
    // Steering
    // ------------------------------------------------------------------------

    // A pipe is granted at most once a cycle, so at most one lane answers it.
    // An error clears the hit and the action here, to keep the error out of
    // the merge cycle.
    genvar pipe;
    generate
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_pipe
            wire [1:0] select;
            wire [1:0] found;

            assign select[0] = response_valid_q[0] & (response_pipe_q[1:0] == pipe);
            assign select[1] = response_valid_q[1] & (response_pipe_q[3:2] == pipe);
            assign found     = select & ~response_error_q;

            assign rsp_valid[pipe]           = |select;
            assign rsp_hit[pipe]             = |(found & response_hit_q);
            assign rsp_error[pipe]           = |(select & response_error_q);
            assign rsp_action[32*pipe +: 32] = ({32{found[0]}} & response_action_q[31:0])
                                             | ({32{found[1]}} & response_action_q[63:32]);
        end
    endgenerate

    assign lookup_errors = {1'b0, response_valid_q[0] & response_error_q[0]}
                         + {1'b0, response_valid_q[1] & response_error_q[1]};

endmodule

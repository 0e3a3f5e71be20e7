// ============================================================================
// tbl_stash.v : four-entry stash and its lookup compare
// ============================================================================

module tbl_stash (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Lane keys the cycle after the grant, results four cycles later
    input  wire [331:0] lane_key,
    output reg  [1:0]   lane_hit,
    output reg  [63:0]  lane_action,
    output reg  [1:0]   lane_conflict,

    // Insert engine
    output reg  [3:0]   stash_valid,
    output wire [663:0] stash_key,
    output wire [127:0] stash_action,
    input  wire         stash_wr_en,
    input  wire [1:0]   stash_wr_index,
    input  wire         stash_wr_valid,
    input  wire [165:0] stash_wr_key,
    input  wire [31:0]  stash_wr_action,

    output wire [2:0]   stash_count
);

    // Local copy of the reset, as in every table unit
    reg stash_rst_n;

    always @(posedge core_clk) begin
        stash_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (!stash_rst_n)
            stash_valid <= 4'd0;
        else if (stash_wr_en)
            stash_valid[stash_wr_index] <= stash_wr_valid;
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            wire         entry_clk;
            reg  [165:0] key_q;
            reg  [31:0]  action_q;

            tte_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (stash_wr_en & (stash_wr_index == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                key_q    <= stash_wr_key;
                action_q <= stash_wr_action;
            end

            assign stash_key[166*entry +: 166]  = key_q;
            assign stash_action[32*entry +: 32] = action_q;
        end
    endgenerate

    assign stash_count = {2'b00, stash_valid[0]}
                       + {2'b00, stash_valid[1]}
                       + {2'b00, stash_valid[2]}
                       + {2'b00, stash_valid[3]};

    // ------------------------------------------------------------------------
    // Key compare
    // ------------------------------------------------------------------------

    // The compare of the entries as they stand in the cycle after the grant,
    // the cycle in which the banks are read, is registered as four parts of
    // each key and finished in the next cycle. Entry valid goes with part 0.
    wire [7:0] match;

    genvar lane;
    genvar part;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_compare
            wire [167:0] key;

            assign key = {2'b00, lane_key[166*lane +: 166]};

            for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
                wire [167:0] stored_key;
                wire [3:0]   part_equal;
                reg  [3:0]   part_equal_q;

                assign stored_key = {2'b00, stash_key[166*entry +: 166]};

                for (part = 0; part < 4; part = part + 1) begin : g_part
                    if (part == 0) begin : g_first
                        assign part_equal[part] = stash_valid[entry] & (stored_key[41:0] == key[41:0]);
                    end else begin : g_other
                        assign part_equal[part] = (stored_key[42*part +: 42] == key[42*part +: 42]);
                    end
                end

                always @(posedge core_clk) begin
                    part_equal_q <= part_equal;
                end

                assign match[4*lane + entry] = &part_equal_q;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Actions of the matches
    // ------------------------------------------------------------------------

    // The actions are selected with the finished compare, from a copy that
    // trails the entries by one cycle, so that a stash write in the compare
    // cycle cannot give a match the action of another entry.
    reg [3:0]   written_q;
    reg [127:0] trailing_action_q;
    reg [5:0]   differ_q;

    always @(posedge core_clk) begin
        if (!stash_rst_n)
            written_q <= 4'd0;
        else
            written_q <= {4{stash_wr_en}} & (4'b0001 << stash_wr_index);
    end

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_trailing
            wire trailing_clk;

            tte_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (written_q[entry]),
                .test_enable (scan_en),
                .gated_clk   (trailing_clk)
            );

            always @(posedge trailing_clk) begin
                trailing_action_q[32*entry +: 32] <= stash_action[32*entry +: 32];
            end
        end
    endgenerate

    // Entries whose actions differ
    always @(posedge core_clk) begin
        differ_q[0] <= (stash_action[31:0]  != stash_action[63:32]);
        differ_q[1] <= (stash_action[31:0]  != stash_action[95:64]);
        differ_q[2] <= (stash_action[31:0]  != stash_action[127:96]);
        differ_q[3] <= (stash_action[63:32] != stash_action[95:64]);
        differ_q[4] <= (stash_action[63:32] != stash_action[127:96]);
        differ_q[5] <= (stash_action[95:64] != stash_action[127:96]);
    end

    wire [1:0]  hit_next;
    wire [63:0] action_next;
    wire [1:0]  conflict_next;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_select
            wire [3:0] found;

            assign found = match[4*lane +: 4];

            assign hit_next[lane] = |found;

            assign action_next[32*lane +: 32] = ({32{found[0]}} & trailing_action_q[31:0])
                                              | ({32{found[1]}} & trailing_action_q[63:32])
                                              | ({32{found[2]}} & trailing_action_q[95:64])
                                              | ({32{found[3]}} & trailing_action_q[127:96]);

            assign conflict_next[lane] = (found[0] & found[1] & differ_q[0])
                                       | (found[0] & found[2] & differ_q[1])
                                       | (found[0] & found[3] & differ_q[2])
                                       | (found[1] & found[2] & differ_q[3])
                                       | (found[1] & found[3] & differ_q[4])
                                       | (found[2] & found[3] & differ_q[5]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Delay to the bank results
    // ------------------------------------------------------------------------

    reg [1:0]  hit_q;
    reg [63:0] action_q;
    reg [1:0]  conflict_q;
    reg [1:0]  hit_late_q;
    reg [63:0] action_late_q;
    reg [1:0]  conflict_late_q;

    always @(posedge core_clk) begin
        hit_q           <= hit_next;
        action_q        <= action_next;
        conflict_q      <= conflict_next;
        hit_late_q      <= hit_q;
        action_late_q   <= action_q;
        conflict_late_q <= conflict_q;
        lane_hit        <= hit_late_q;
        lane_action     <= action_late_q;
        lane_conflict   <= conflict_late_q;
    end

endmodule

// ============================================================================
// pipe_word_sum.v : one's-complement sum of a masked beat
// ============================================================================

module pipe_word_sum (
    input  wire         core_clk,
    input  wire [511:0] data,
    input  wire [63:0]  byte_mask,
    output wire [15:0]  sum
);

    // Big-endian words aligned to byte 0
    wire [15:0] word [0:31];

    genvar index;

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_word
            assign word[index][15:8] = data[16*index+7:16*index] & {8{byte_mask[2*index]}};
            assign word[index][7:0]  = data[16*index+15:16*index+8] & {8{byte_mask[2*index+1]}};
        end
    endgenerate

    // First three levels of the tree
    wire [16:0] level1 [0:15];
    wire [17:0] level2 [0:7];
    wire [18:0] level3 [0:3];

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_level1
            assign level1[index] = {1'b0, word[2*index]} + {1'b0, word[2*index+1]};
        end
        for (index = 0; index < 8; index = index + 1) begin : g_level2
            assign level2[index] = {1'b0, level1[2*index]} + {1'b0, level1[2*index+1]};
        end
        for (index = 0; index < 4; index = index + 1) begin : g_level3
            assign level3[index] = {1'b0, level2[2*index]} + {1'b0, level2[2*index+1]};
        end
    endgenerate

    reg [18:0] stage1_q [0:3];

    integer slot;

    always @(posedge core_clk) begin
        for (slot = 0; slot < 4; slot = slot + 1)
            stage1_q[slot] <= level3[slot];
    end

    // Last two levels
    wire [19:0] level4_low  = {1'b0, stage1_q[0]} + {1'b0, stage1_q[1]};
    wire [19:0] level4_high = {1'b0, stage1_q[2]} + {1'b0, stage1_q[3]};

    reg [20:0] stage2_q;

    always @(posedge core_clk) begin
        stage2_q <= {1'b0, level4_low} + {1'b0, level4_high};
    end

    // Fold the high bits back in
    wire [15:0] fold_second;

    pipe_ones_add u_fold (
        .a   (stage2_q[15:0]),
        .b   ({11'd0, stage2_q[20:16]}),
        .sum (fold_second)
    );


    reg [15:0] sum_q;

    always @(posedge core_clk) begin
        sum_q <= fold_second;
    end

    assign sum = sum_q;

endmodule

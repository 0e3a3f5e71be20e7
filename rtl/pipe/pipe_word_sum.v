// ============================================================================
// pipe_word_sum.v : carry-save one's-complement sum of a masked beat
// ============================================================================

module pipe_word_sum (
    input  wire         core_clk,
    input  wire [511:0] data,
    input  wire [63:0]  byte_mask,
    output wire [31:0]  rows
);

    genvar index;

    // One's complement carry-save row: the carry out of bit 15 wraps to bit 0
    function automatic [31:0] carry_save;
        input [15:0] first;
        input [15:0] second;
        input [15:0] third;
        reg   [15:0] majority;
        begin
            majority   = (first & second) | (first & third) | (second & third);
            carry_save = {first ^ second ^ third, majority[14:0], majority[15]};
        end
    endfunction

    // Big-endian words aligned to byte 0
    wire [511:0] words;

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_word
            assign words[16*index+15:16*index+8] = data[16*index+7:16*index] & {8{byte_mask[2*index]}};
            assign words[16*index+7:16*index]    = data[16*index+15:16*index+8] & {8{byte_mask[2*index+1]}};
        end
    endgenerate

    // The words stay in carry-save rows with the end-around carry. The two
    // rows of the second cycle are left for the user to add, so that it can
    // fold in further rows first.

    // ------------------------------------------------------------------------
    // Cycle 1: 32 words to 7 rows
    // ------------------------------------------------------------------------

    wire [351:0] level1;
    wire [239:0] level2;
    wire [159:0] level3;
    wire [111:0] level4;

    generate
        for (index = 0; index < 10; index = index + 1) begin : g_level1
            assign level1[32*index +: 32] = carry_save(words[48*index +: 16], words[48*index+16 +: 16], words[48*index+32 +: 16]);
        end
        for (index = 0; index < 7; index = index + 1) begin : g_level2
            assign level2[32*index +: 32] = carry_save(level1[48*index +: 16], level1[48*index+16 +: 16], level1[48*index+32 +: 16]);
        end
        for (index = 0; index < 5; index = index + 1) begin : g_level3
            assign level3[32*index +: 32] = carry_save(level2[48*index +: 16], level2[48*index+16 +: 16], level2[48*index+32 +: 16]);
        end
        for (index = 0; index < 3; index = index + 1) begin : g_level4
            assign level4[32*index +: 32] = carry_save(level3[48*index +: 16], level3[48*index+16 +: 16], level3[48*index+32 +: 16]);
        end
    endgenerate

    assign level1[351:320] = words[511:480];
    assign level2[239:224] = level1[351:336];
    assign level4[111:96]  = level3[159:144];

    reg [111:0] stage1_q;

    always @(posedge core_clk) begin
        stage1_q <= level4;
    end

    // ------------------------------------------------------------------------
    // Cycle 2: 7 rows to 2
    // ------------------------------------------------------------------------

    wire [79:0] level5;
    wire [63:0] level6;
    wire [47:0] level7;
    wire [31:0] level8;

    generate
        for (index = 0; index < 2; index = index + 1) begin : g_level5
            assign level5[32*index +: 32] = carry_save(stage1_q[48*index +: 16], stage1_q[48*index+16 +: 16], stage1_q[48*index+32 +: 16]);
        end
    endgenerate

    assign level5[79:64] = stage1_q[111:96];
    assign level6[31:0]  = carry_save(level5[15:0], level5[31:16], level5[47:32]);
    assign level6[63:32] = level5[79:48];
    assign level7[31:0]  = carry_save(level6[15:0], level6[31:16], level6[47:32]);
    assign level7[47:32] = level6[63:48];
    assign level8        = carry_save(level7[15:0], level7[31:16], level7[47:32]);

    reg [31:0] stage2_q;

    always @(posedge core_clk) begin
        stage2_q <= level8;
    end

    assign rows = stage2_q;

endmodule
